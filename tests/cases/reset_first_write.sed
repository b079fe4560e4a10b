/u_write_assembler (/,/);/s/\.rst_n(core_rst_n)/.rst_n(slice_rst_n[0])/
