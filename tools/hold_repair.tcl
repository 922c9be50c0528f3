# Hold repair without padding. laypnr's hold repair also pads ends that meet the hold margin
# narrowly, for coupling and variation (RSZ-9495, up to 0.6 % of the area); on the release 1.3
# base that took 1,823 of the global route stage's 2,165 hold buffers, where 19 ends missed. The
# margin (HOLD_SLACK_MARGIN) already covers the estimate's gap to sign-off and the hold goal, so the
# flow's repairs keep nothing in hand past it (-hold_missed_only).
if {[info commands repair_timing_helper_padded] eq ""} {
  rename repair_timing_helper repair_timing_helper_padded
  proc repair_timing_helper {args} {
    repair_timing_helper_padded {*}$args -hold_missed_only
  }
}
