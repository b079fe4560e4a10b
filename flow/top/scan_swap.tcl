source [file join [file dirname [info script]] libs.tcl]

read_db $::env(OUT_DIR)/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# every flop to its scan twin, but the scan stages of the slices' chains
# DFFHQN and SDFH both give only QN, so the swap keeps each register's polarity. The stages in gen_scan_pipe are
# on the slices' chains already, as plain flops, and stay so.
proc is_scan_stage {name} {
  string match {gen_scan_pipe*} $name
}
set swapped 0
set stages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  if {[is_scan_stage [$inst getName]]} {
    incr stages
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set region [$inst getRegion]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
puts "swapped $swapped flops to scan flops, kept $stages scan stages"

set plain 0
foreach inst [get_cells -quiet -filter "ref_name =~ DFF*"] {
  if {![is_scan_stage [get_full_name $inst]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
if {$stages != 64} {
  error "$stages scan stages, not the 8 slices' 4 chains at both ends"
}

write_db $::env(OUT_DIR)/2_scan.odb
