# bad case for scripts/check_scan_deselect.py: scan_en held at 1, so every scan flop takes SI
create_clock -name clk -period 666.7 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
