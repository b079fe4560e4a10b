# clock arrivals at the fast corner, on the extracted wires of the routed top, for the skew stage
# One corner a session: with two loaded, an arrival reads the worst of them. Derates are left out, as the skew
# stage compares registers with the mean of the ports' registers.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
# the platform's list of fast libraries, as sign-off reads them
foreach lib $::env(LIBS_FF) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB_FAST)

read_db $::env(OUT_DIR)/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
signoff_parasitics skew_fast
read_sdc $::env(TOP_SDC)
foreach kind {-cell_delay -net_delay} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 $kind
  }
}

# a clock pin's arrival as the skew check reads it: the middle of its early and late rising arrival
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# every pin of the clock network: register and gate clock pins and the clock buffers' pins
set out [open $::env(OUT_DIR)/reports/skew_fast_arrivals.tsv w]
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [pin_arrival $pin]
  if {$arrival ne ""} {
    puts $out "[get_full_name $pin]\t$arrival"
    incr count
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clock_* $name] || [string match clkbuf_* $name] || [string match *u_icg* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [pin_arrival $pin] ne ""} {
          puts $out "[get_full_name $pin]\t[pin_arrival $pin]"
          incr count
        }
      }
    }
  }
}
close $out
puts "fast corner: $count clock pins written"
