# Settings of the fix stage's clock offset (flow/fix.tcl), by level. The top's hub clock pin is set later by
# weaker clock buffers in place of the last stages of its feed, within the hold at FF of the hub inputs that take
# no hold delay (setup at SS under offset_setup_keep) and the setup at SS of the hub's outputs. Flat timing reads
# the lanes' data into the hub offset_lane_allowance tighter at FF than the views (run 240: 6.0 against
# 17.5 ps), so the views hold those data to the allowance plus offset_hold_floor: on the base's top by the
# offset's room, and on a revision's top, whose lanes can read tighter under the base's offset, by hold delay
# cells at the hub's pins. The masters are clock buffers only; three stages from the pin are open to the rounds.
if {$::env(LEVEL) eq "mvpbs"} {
  set clock_offset_partition u_hub
  set offset_sources {u_lane0 u_lane1 u_lane2 u_lane3}
  set offset_stages 3
  set offset_masters {BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  set offset_setup_keep 50
  set offset_hold_floor 1.0
  set offset_lane_allowance 11.5
  set offset_setup_floor 5
}
