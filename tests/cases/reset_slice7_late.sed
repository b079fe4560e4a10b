/u_transport7 (/,/);/s/\.rst_n(core_rst_n)/.rst_n(slice_rst_n[6])/
