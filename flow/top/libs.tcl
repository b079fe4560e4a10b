set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
# the layout tool's own commands, reached through procedures (wiring_check, routed_timing_repair)
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] .. checks.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# setup at the slow corner; a stage given the fast slice view also repairs hold at the fast corner
set corners {SS}
if {[info exists ::env(SLICE_LIB_FAST)] && $::env(SLICE_LIB_FAST) ne ""} {
  set corners {SS FF}
  define_corners slow fast
}
foreach corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner [dict get {SS slow FF fast} $corner]] : {}}]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$options [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
    }
  }
}

# slices are black boxes until their timing view exists
if {$::env(SLICE_LIB) ne "" && [file exists $::env(SLICE_LIB)]} {
  if {[llength $corners] > 1} {
    read_liberty -corner slow $::env(SLICE_LIB)
    read_liberty -corner fast $::env(SLICE_LIB_FAST)
  } else {
    read_liberty $::env(SLICE_LIB)
  }
}

# the stages up to the ECO also time setup from the scan inputs into SI pins, which the functional constraints
# leave out from the fix stage on (see there)
set ::scan_setup_timed 1
