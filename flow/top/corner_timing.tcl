# timing of the routed top at one corner and in one mode, in a session of its own, as sign-off times it: OpenROAD's
# timer, the stage's DEF and its OpenROAD extraction, the platform's libraries of the corner and the slices' view of
# the same corner, and the mode's constraints read behind the clock tree
# A session that loads several corners picks one register for the ports' reference at all of them, where sign-off,
# with one corner a session, picks the one nearest the mean at that corner; the layout tool's timer also takes a
# gate's inputs that carry one signal as switching together. On the layout of run top-signoff-10 the fix stage's
# session so read setup -10.1 ps where sign-off read -3.8, and hold at TT -16.8 ps at an output that sign-off passed
# by 58.7 ps (run top-30). The fix stage decides on these figures instead.
#
# Writes CORNER_TIMING_OUT: one line for each endpoint whose slack lies below CORNER_TIMING_WINDOW (ps),
#   end  setup|hold  PIN  SLACK_PS
# and one line for each side with the worst slack, the total negative slack and the count of endpoints that miss,
#   worst  setup|hold  SLACK_PS  TNS_PS  COUNT
# Times are in the constraints' unit (ps). Setup is timed only where CORNER_TIMING_SETUP is 1 (the slow corner).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
foreach lib $::env(CORNER_TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(CORNER_TIMING_DEF)
read_spef $::env(CORNER_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORNER_TIMING_SDC)

set window $::env(CORNER_TIMING_WINDOW)
set out [open $::env(CORNER_TIMING_OUT).part w]
set sides [list hold min]
if {$::env(CORNER_TIMING_SETUP)} {
  lappend sides setup max
}
foreach {side delay} $sides {
  set count 0
  set total 0.0
  set worst 1e9
  set seen {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $window] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    puts $out [format "end\t%s\t%s\t%.3f" $side $pin $slack]
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
    set worst [expr {min($worst, $slack)}]
  }
  if {[dict size $seen] == 0} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  }
  puts $out [format "worst\t%s\t%.3f\t%.3f\t%d" $side $worst $total $count]
}
close $out
file rename -force $::env(CORNER_TIMING_OUT).part $::env(CORNER_TIMING_OUT)
puts "corner timing written: $::env(CORNER_TIMING_OUT)"
