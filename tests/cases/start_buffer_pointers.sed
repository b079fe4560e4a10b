/^      write_pointer <= 2'd0;$/d
/^      read_pointer <= 2'd0;$/d
