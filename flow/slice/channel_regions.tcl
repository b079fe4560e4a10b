# channel regions
# placement wires go straight across the macros, where no horizontal layer is left, so a cell that drives
# or reads one macro only would often land in the wrong channel and its wire would detour through the
# band. Each cell whose macro pins all face one channel is kept in that channel, and every other cell is
# kept out of the channels, so that a net between channels runs through a band and not over a macro.
# Cells that repair adds join no region by themselves, so this runs again after the first repair.
proc keep_in_channels {block} {
  set groups [dict create]
  foreach group [$block getGroups] {
    if {![string match channel_* [$group getName]]} {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    dict set groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $group
  }
  if {![dict size $groups]} {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set name "channel_[dict size $groups]"
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region {*}$channel
      $region setRegionType EXCLUSIVE
      dict set groups $channel [odb::dbGroup_create $region $name]
    }
  }

  set facing [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    dict for {channel group} $groups {
      lassign $channel x0 y0 x1 y1
      if {$pin_edge >= $x0 && $pin_edge <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        dict set facing [$inst getName] $channel
      }
    }
  }

  set kept 0
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set channels {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::env(CHANNEL_NET_PINS)} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $facing $name]} {
          lappend channels [dict get $facing $name]
        }
      }
    }
    set channels [lsort -unique $channels]
    if {[llength $channels] == 1} {
      [dict get $groups [lindex $channels 0]] addInst $inst
      incr kept
      continue
    }

    # a cell added since the last call (a repair, hold or clock buffer) stays in the channel where it was
    # put. The legalizer moves any other cell out of a region, up to half a column away.
    if {![info exists ::channel_cells] || [dict exists $::channel_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {channel group} $groups {
      lassign $channel x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr added
        break
      }
    }
  }

  # a register loaded by a channel's mux stands in that channel too; left out, it was pushed to the end of
  # the channel and its D wire ran up to 70 um unbuffered
  set loaded {}
  foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || $data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$data getNet] getITerms] {
      set group [[$iterm getInst] getGroup]
      if {[$iterm isOutputSignal] && $group ne "NULL" && [string match channel_* [$group getName]]} {
        lappend loaded $group $inst
      }
    }
  }
  foreach {group inst} $loaded {
    $group addInst $inst
    incr kept
  }

  set ::channel_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::channel_cells [$inst getName] 1
  }
  puts "channel regions: $kept cells added by their macro pins, $added new cells kept where they were put"
}
