# the ports' reference register of one corner and mode, chosen as sign-off chooses it: the top alone in OpenROAD,
# from its DEF and its parasitics, with the slices as their view of that corner; the register nearest the mean
# clock arrival, where the constraints' at_mean_arrival leaves out a hard block's pins as it does in sign-off
# (on the layout of commit e6f8c31 the layout tool's session, and OpenSTA without the layout, chose other
# registers at SS, and the whole chip's port paths then read about 3.5 ps worse than sign-off read them)
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(FLAT_SLICE_VIEW)
read_def $::env(FLAT_TOP_DEF)
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set pin [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "none"}]
  puts "reference $name $pin"
}
