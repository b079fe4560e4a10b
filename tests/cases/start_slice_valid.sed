s/^      input_lookup_valid <= 1'b0;$/      input_lookup_valid <= input_lookup_valid;/
