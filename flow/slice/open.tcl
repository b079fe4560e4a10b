source flow/slice/report.tcl
# the layout tool's own commands, reached through procedures (wiring_check, routed_timing_repair)
source $::env(PNR_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}

# setup at the slow corner, hold at the slow and the fast one
if {[info exists ::env(LIBERTY_FAST)] && $::env(LIBERTY_FAST) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIBERTY) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBERTY_FAST) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# behind the clock tree the port budgets follow the tree
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
