foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
# one corner a session, as sign-off times the top: the corner's libraries and the slices' view of the same corner
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(FLAT_SLICE_VIEW)
read_def $::env(FLAT_TOP_DEF)
write_verilog $::env(FLAT_OUT)/koeiachain_nhr.v
# a gate's inputs that carry one signal timed one by one, as sign-off's timer does
source $::env(PNR_TIMING_HOOKS)
timing_like_signoff

# a top that is not routed yet gets its wires estimated from the placement
# the estimate is written before the constraints are read, because nets held by case analysis would be left out
if {$::env(FLAT_WRITE_SPEF) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_WRITE_SPEF)
}

# the slices stay boxes here, so the reference pin is the top's own register nearest the mean clock arrival at
# this corner, on the top's extraction where there is one
if {$::env(FLAT_READ_SPEF) ne ""} {
  read_spef $::env(FLAT_READ_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set pin [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "none"}]
  puts "reference $name $pin"
}
