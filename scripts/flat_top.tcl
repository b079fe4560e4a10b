foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
# the top's netlist from its layout, and where the top is not routed yet its wires estimated from the placement
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(FLAT_SLICE_VIEW)
read_def $::env(FLAT_TOP_DEF)
write_verilog $::env(FLAT_OUT)/koeiachain_nhr.v
# a top that is not routed yet gets its wires estimated from the placement
# the estimate is written before the constraints are read, because nets held by case analysis would be left out
if {$::env(FLAT_WRITE_SPEF) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_WRITE_SPEF)
}
