# Settings of the fix stage's clock offset (flow/fix.tcl), by level. The top's hub clock pin is set later by a
# weaker buffer in place of the last stage of its feed, by what the hold of the hub's ingress controls and
# credits allows at FF. Flat timing read the lanes' data into the hub 11.5 ps tighter at FF than the views (run
# 240: 6.0 against 17.5 ps), which offset_lane_allowance keeps back. Stages further up the feed gain more at SS
# against FF (a HB1xp67 in place of clkbuf_feed_hub_14: +8.2 and +2.3 ps). Runs 250 to 252 died in the stage's
# detailed route with the resized stages' nets open (DRT-0206, FLW-0128): the stage took its list of nets to route
# again after the offset, so those nets were left out; flow/fix.tcl now counts the offset's stages as resized.
# The masters are clock buffers only; three stages from the pin are open to the rounds.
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
