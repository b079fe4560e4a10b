s/^  logic wr_clk;$/  logic wr_clk;\n  logic rst_n_late;/
s/^    slice_rst_n <= rst_n;$/    rst_n_late <= rst_n;\n    slice_rst_n <= rst_n_late;/
