s/\.test_enable(scan_en),/.test_enable(1'b1),/
