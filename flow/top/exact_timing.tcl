# the fix stage's figures as sign-off reads them: each corner and mode timed in an OpenROAD session of its own
# (corner_timing.tcl) on the DEF and SPEF that signoff_parasitics wrote, the sessions side by side
# After exact_timing NAME:
#   ::exact_ends   dict {setup|hold CORNER} -> dict PIN -> slack (ps), the worse of the two modes, for every endpoint
#                  below the window
#   ::exact_worst  dict setup|hold -> worst slack (ps) over corners and modes
#   ::exact_count  dict setup|hold -> endpoints that miss, the most of any corner and mode
#   ::exact_total  dict setup|hold -> total negative slack (ps), the worst of any corner and mode
# Corners are named as in the session: slow, typical and fast.
set ::exact_script [file join [file dirname [info script]] corner_timing.tcl]
set ::exact_corners [dict create slow [list LIBS_SS SLICE_LIB 1] typical [list LIBS_TT SLICE_LIB_TYPICAL 0] \
  fast [list LIBS_FF SLICE_LIB_FAST 0]]
set ::exact_modes [dict create func TOP_SDC shift SHIFT_SDC]

# The clock gates' output arcs carry a when condition; with the test enable held at 1 (shift mode) OpenSTA passes no
# rising edge through them and leaves every register behind a gate untimed, where sign-off times them (run top-30:
# hold in shift mode read -8.9 ps at FF where sign-off read -23.3). The sessions read run-time copies of the
# sequential libraries without that condition, as sign-off does.
proc exact_libraries {libraries} {
  set dir [file join $::env(OUT_DIR) exact libs]
  file mkdir $dir
  lmap lib $libraries {
    if {![string match *_SEQ_* [file tail $lib]]} {
      set lib
    } else {
      set copy [file join $dir [file tail $lib]]
      if {![file exists $copy]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
        if {$count == 0} {
          error "exact timing: no clock gate's when condition in $lib"
        }
        set file [open $copy.part w]
        puts -nonewline $file $text
        close $file
        file rename -force $copy.part $copy
      }
      set copy
    }
  }
}

proc exact_timing {name {window 15.0}} {
  set dir [file join $::env(OUT_DIR) exact]
  file mkdir $dir
  set def [file join $::env(OUT_DIR) $name.def]
  set spef [file join $::env(OUT_DIR) $name.spef]
  set jobs {}
  set outs {}
  dict for {corner spec} $::exact_corners {
    lassign $spec libs view setup
    dict for {mode sdc} $::exact_modes {
      set out [file join $dir $name.$corner.$mode.tsv]
      set log [file join $::env(OUT_DIR) logs $name.$corner.$mode.timing.log]
      file delete -force $out
      set libraries [concat [exact_libraries $::env($libs)] [list $::env($view)]]
      lappend jobs [format {env PLATFORM_DIR=%s SLICE_LEF=%s CORNER_TIMING_LIBS="%s" CORNER_TIMING_DEF=%s \
          CORNER_TIMING_SPEF=%s CORNER_TIMING_SDC=%s CORNER_TIMING_WINDOW=%s CORNER_TIMING_SETUP=%d \
          CORNER_TIMING_OUT=%s openroad -exit -no_init -no_splash %s > %s 2>&1 & pids="$pids $!"} \
        $::env(PLATFORM_DIR) $::env(SLICE_LEF) $libraries $def $spef $::env($sdc) $window $setup $out \
        $::exact_script $log]
      lappend outs [list $corner $mode $out $log]
    }
  }
  set script "pids=''\n[join $jobs \n]\nfailed=0\nfor pid in \$pids; do wait \$pid || failed=1; done\nexit \$failed"
  if {[catch {exec bash -c $script} message]} {
    error "timing of $name at the corners failed: $message (see the logs $name.*.timing.log)"
  }
  set ::exact_ends [dict create]
  set ::exact_worst [dict create setup 1e9 hold 1e9]
  set ::exact_count [dict create setup 0 hold 0]
  set ::exact_total [dict create setup 0.0 hold 0.0]
  foreach item $outs {
    lassign $item corner mode out log
    if {![file exists $out]} {
      error "timing of $name at $corner in $mode wrote nothing (see $log)"
    }
    set file [open $out]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set sides {}
    foreach line $lines {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        end {
          lassign $fields -> side pin slack
          set key [list $side $corner]
          if {![dict exists $::exact_ends $key $pin] || $slack < [dict get $::exact_ends $key $pin]} {
            dict set ::exact_ends $key $pin $slack
          }
        }
        worst {
          lassign $fields -> side slack total count
          lappend sides $side
          dict set ::exact_worst $side [expr {min([dict get $::exact_worst $side], $slack)}]
          dict set ::exact_count $side [expr {max([dict get $::exact_count $side], $count)}]
          dict set ::exact_total $side [expr {min([dict get $::exact_total $side], $total)}]
        }
        default {
          error "timing of $name at $corner in $mode: unparsed line '$line' in $out"
        }
      }
    }
    if {"hold" ni $sides || ([lindex [dict get $::exact_corners $corner] 2] && "setup" ni $sides)} {
      error "timing of $name at $corner in $mode: a side's summary is missing in $out"
    }
  }
  list [dict get $::exact_worst setup] [dict get $::exact_worst hold]
}

# the session's pin of a name as the timer writes it
proc exact_pin {name} {
  get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}
