# Procedures around the layout tool's own timing settings, for the stages that take their decisions on
# sign-off's figures. pnr_run exports its path as PNR_TIMING_HOOKS.

# time a gate's inputs that carry one signal one by one, as OpenROAD's timer and sign-off do (the layout tool
# takes them as switching together, which put the top's clock 4 ps later at the clock mux at SS)
proc timing_like_signoff {} {
  set_joint_inputs 0
}
