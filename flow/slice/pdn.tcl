add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 over cells and macros, M6 as the partition's supply pins
# a VDD and VSS pair of M6 straps every 5.4 um takes 16 of the 84 M6 tracks there, with the 0.072 um spacing of
# wide metal, so 81% stay free for the top
# The rails reach M5 only through single V2 to V4 stacks, which set most of the drop, so M5 straps are placed at
# half the M6 pitch. A rail in the narrowest channel then meets at least two straps of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(GRID_PIN_WIDTH) -spacing 0.096 -pitch [expr {2 * $::env(GRID_STRAP_PITCH)}] -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' supply pins are horizontal M4 bars, met by the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
