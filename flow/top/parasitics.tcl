# sign-off's reading of the parasitics for the layout stages' decisions: the database written as DEF, extracted
# by OpenROAD (extract.tcl) and read back as SPEF, for every corner
# On the final layout of run top-26 timing on these read setup -28.8 ps and hold -24.2 ps at SS, where sign-off read
# -29.0 and -24.4 ps (run top-signoff-08); on the layout tool's own extraction the flow had read hold -26 ps where
# sign-off read -52 ps (runs top-25 and top-signoff-07).
proc signoff_parasitics {name} {
  set def [file join $::env(OUT_DIR) $name.def]
  set spef [file join $::env(OUT_DIR) $name.spef]
  file delete -force $spef
  write_def $def
  set log [file join $::env(OUT_DIR) logs $name.extract.log]
  if {[catch {exec env PLATFORM_DIR=$::env(PLATFORM_DIR) SLICE_LEF=$::env(SLICE_LEF) EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
      openroad -exit -no_init -no_splash $::signoff_extract_script > $log 2>@1} message]} {
    error "extraction for $name failed: $message (see $log)"
  }
  if {![file exists $spef]} {
    error "extraction for $name wrote no SPEF (see $log)"
  }
  read_spef $spef
  puts "parasitics of $name read as sign-off extracts them"
}
set ::signoff_extract_script [file join [file dirname [info script]] extract.tcl]
