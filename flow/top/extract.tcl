# OpenROAD's extraction of a routed top, as sign-off reads the layout: the DEF with the kit's via resistances
# The layout tool's own extraction gave the register trunks about 5% less capacitance, and the top's late clock
# pins came up to 31 ps earlier than in sign-off (run top-25), so the skew and fix stages take their
# decisions on these parasitics.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(EXTRACT_DEF)

# the cut layers' resistance from the platform's RC script (kilo-ohm there); cuts above the last one given take
# its value
set file [open [file join $platform setRC.tcl]]
set text [read $file]
close $file
set tech [ord::get_db_tech]
set last 0.0
set count 0
foreach {-> layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "extract: no cut layer $layer in the technology"
  }
  set last [expr {$value * 1000.0}]
  $cut setResistance $last
  incr count
}
if {$count == 0} {
  error "extract: no via resistance in [file join $platform setRC.tcl]"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] == 0.0} {
    $layer setResistance $last
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $count cut layers from the platform, SPEF written"
