s/assign root_enable = active | busy | reset;/assign root_enable = 1'b1;/
