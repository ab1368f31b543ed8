# Where each partition sits in the top's 414.72 x 276.48 um box (1.5:1, 114,663 um2), from the partitions'
# sizes: lanes 1 to 3 side by side above the hub, lane 0 in the vertical arm above lane 1 and pushed right
# against the notch, the factor SRAM left of lane 0. The notch takes the top-right 30% of the box, as tall as
# the arm above the lane row allows. Origins are multiples of 1.728 um in x and 2.16 um in y, so that rows and
# the M4 and M5 tracks of a partition line up with the top's.
proc arrangement {lane_size hub_size} {
  lassign $lane_size lane_width lane_height
  lassign $hub_size hub_width hub_height
  set x_grid 1.728
  set margin 4.32
  # result streams leave the hub straight down to the die's bottom edge
  set bottom_margin 2.16
  set channel 8.64
  # The channel above the hub carries the broadcast's high half and the factor bus, about 400 nets, on M2,
  # M4 and M6. At 8.64 um the top's global route overflowed there.
  set hub_channel 10.8
  set width 414.72
  set height 276.48
  set sram_width 16.72

  set hub_x [expr {ceil(($width - $hub_width) / 2 / $x_grid) * $x_grid}]
  set hub_y $bottom_margin
  set row_y [expr {$hub_y + $hub_height + $hub_channel}]
  # the notch ends a core margin above lanes 2 and 3, and its width makes up 30% of the box
  set notch_height [expr {$height - ($row_y + $lane_height + 1.08)}]
  set notch_width [expr {ceil(0.3 * $width * $height / $notch_height / 0.054) * 0.054}]
  set lanes_width [expr {3 * $lane_width + 2 * $channel}]
  set lane1_x [expr {ceil(($hub_x + ($hub_width - $lanes_width) / 2) / $x_grid) * $x_grid}]
  set lane2_x [expr {ceil(($lane1_x + $lane_width + $channel) / $x_grid) * $x_grid}]
  set lane3_x [expr {ceil(($lane2_x + $lane_width + $channel) / $x_grid) * $x_grid}]

  set notch_x [expr {$width - $notch_width}]
  set lane0_x [expr {floor(($notch_x - 2.0 - $lane_width) / $x_grid) * $x_grid}]
  set lane0_y [expr {$row_y + $lane_height + $channel}]
  set notch_y [expr {$height - $notch_height}]
  set sram_x [expr {floor(($lane0_x - $channel - $sram_width) / $x_grid) * $x_grid}]

  if {$row_y + $lane_height > $notch_y} {
    utl::error FLW 90 "lanes 2 and 3 reach into the notch"
  }
  if {$lane0_y + $lane_height + $margin > $height} {
    utl::error FLW 91 "lane 0 does not fit in the vertical arm"
  }
  return [dict create \
    lane_size $lane_size \
    hub_size $hub_size \
    die [list 0 0 $width $height] \
    notch [list $notch_x $notch_y $width $height] \
    u_hub [list $hub_x $hub_y] \
    u_lane0 [list $lane0_x $lane0_y] \
    u_lane1 [list $lane1_x $row_y] \
    u_lane2 [list $lane2_x $row_y] \
    u_lane3 [list $lane3_x $row_y] \
    sram [list $sram_x $lane0_y]]
}
