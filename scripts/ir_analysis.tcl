foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBERTY) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline and blocks, for the map
set stream [open $::env(IR_OUT)/blocks.txt w]
set die [$block getDieArea]
puts $stream [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "block %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $stream

# cell power from the full-load activity
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

# grid resistance
# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance $::env(IR_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(IR_M9_RESISTANCE)

# macros and slices at their own power, which their liberty views leave out
foreach {instance power} $::env(IR_INSTANCE_POWER) {
  set_pdnsim_inst_power -inst $instance -power $power
}

# feed points of one pin shape: its centre, or with a step above 0 points that far apart along its longer side,
# which spread the pad's current over its whole length on the strap
proc pad_feeds {box dbu step} {
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  if {$step <= 0} {
    return [list [list $cx $cy]]
  }
  set points {}
  if {$y1 - $y0 >= $x1 - $x0} {
    set count [expr {max(1, int(floor(($y1 - $y0) / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend points [list $cx [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]]
    }
  } else {
    set count [expr {max(1, int(floor(($x1 - $x0) / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] $cy]
    }
  }
  return $points
}

# bump array
# the top's supply pins are the bump pads on M9: each pad feeds its net on each strap under it, at the strap's
# centre or, with a feed step, along the pad's whole length
set feeds(VDD) {}
set feeds(VSS) {}
if {$::env(IR_BUMP_PITCH) ne ""} {
  foreach net {VDD VSS} {
    foreach terminal [[$block findNet $net] getBTerms] {
      foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            lappend feeds($net) {*}[pad_feeds $box $dbu $::env(IR_FEED_STEP)]
          }
        }
      }
    }
  }
}

# static drop of each rail
foreach net {VDD VSS} {
  set supply [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $supply
  set sources {}
  if {[llength $feeds($net)]} {
    set path $::env(IR_OUT)/$net.vsrc
    set stream [open $path w]
    foreach feed $feeds($net) {
      puts $stream [format "%.4f,%.4f,0,%s" {*}$feed $supply]
    }
    close $stream
    set sources [list -vsrc $path]
    puts "feeds $net [llength $feeds($net)]"
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $::env(IR_OUT)/$net.csv \
    -error_file $::env(IR_OUT)/$net.errors
}
