name = "mvpbs_lane-rev2"
include = "signoff/mvpbs_lane.limits.toml"
design = "eco/rev2/mvpbs_lane.json"
patience = 3

[files]
synth = "build/rev2/mvpbs_lane/1_synth.v"
odb = "build/rev2/mvpbs_lane/6_final.odb"
gds = "build/rev2/mvpbs_lane/6_final.gds"

# Revision 2 is an ECO on the base's routed lane. The rounding adds the a'[0] mark's seven flip-flops on
# existing clock leaves and removes the 96 result flip-flops of the cleared bits, so those are the tree's
# only changed sinks. Leaf buffers of the E6 gate's tree that drove cleared bits alone stay in place but
# reach no register, so the check counts them as removed. Placement and wiring change at the patch alone,
# and checks/eco_cells.py counts the cells.
[frozen]
start = "build/mvpbs_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "origin_request_reg", "origin_delay[0]_reg", "origin_delay[1]_reg", "origin_delay[2]_reg",
  "origin_delay[3]_reg", "origin_delay[4]_reg", "origin_delay[5]_reg",
  "res_data[0]_reg", "res_data[1]_reg", "res_data[2]_reg", "res_data[3]_reg", "res_data[4]_reg", "res_data[5]_reg",
  "res_data[6]_reg", "res_data[7]_reg", "res_data[8]_reg", "res_data[9]_reg", "res_data[10]_reg", "res_data[11]_reg",
  "res_data[12]_reg", "res_data[13]_reg", "res_data[14]_reg", "res_data[15]_reg", "res_data[16]_reg", "res_data[17]_reg",
  "res_data[18]_reg", "res_data[19]_reg", "res_data[20]_reg", "res_data[21]_reg", "res_data[22]_reg", "res_data[23]_reg",
  "res_data[24]_reg", "res_data[25]_reg", "res_data[26]_reg", "res_data[27]_reg", "res_data[28]_reg", "res_data[29]_reg",
  "res_data[30]_reg", "res_data[31]_reg", "res_data[32]_reg", "res_data[33]_reg", "res_data[34]_reg", "res_data[35]_reg",
  "res_data[36]_reg", "res_data[37]_reg", "res_data[38]_reg", "res_data[39]_reg", "res_data[40]_reg", "res_data[41]_reg",
  "res_data[42]_reg", "res_data[43]_reg", "res_data[44]_reg", "res_data[45]_reg", "res_data[46]_reg", "res_data[47]_reg",
  "res_data[64]_reg", "res_data[65]_reg", "res_data[66]_reg", "res_data[67]_reg", "res_data[68]_reg", "res_data[69]_reg",
  "res_data[70]_reg", "res_data[71]_reg", "res_data[72]_reg", "res_data[73]_reg", "res_data[74]_reg", "res_data[75]_reg",
  "res_data[76]_reg", "res_data[77]_reg", "res_data[78]_reg", "res_data[79]_reg", "res_data[80]_reg", "res_data[81]_reg",
  "res_data[82]_reg", "res_data[83]_reg", "res_data[84]_reg", "res_data[85]_reg", "res_data[86]_reg", "res_data[87]_reg",
  "res_data[88]_reg", "res_data[89]_reg", "res_data[90]_reg", "res_data[91]_reg", "res_data[92]_reg", "res_data[93]_reg",
  "res_data[94]_reg", "res_data[95]_reg", "res_data[96]_reg", "res_data[97]_reg", "res_data[98]_reg", "res_data[99]_reg",
  "res_data[100]_reg", "res_data[101]_reg", "res_data[102]_reg", "res_data[103]_reg", "res_data[104]_reg", "res_data[105]_reg",
  "res_data[106]_reg", "res_data[107]_reg", "res_data[108]_reg", "res_data[109]_reg", "res_data[110]_reg", "res_data[111]_reg",
  "clkbuf_*_clk_e6",
]
reason = "after netlist freeze the floorplan, pins, macros and clock tree are frozen, and a change joins existing clock leaves"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the bench runs the lanes where they stand, in the whole unit
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the lane alone, for what no port of the unit shows, with the rounding in its model
[[extra_bench]]
top = "mvpbs_lane_tb"
files = ["build/rev2/tb/mvpbs_lane_tb.sv"]
plusargs = ["+test=schedule +seed=1", "+test=reset +seed=2 +verilator+rand+reset+2"]

[[mode]]
name = "func"
sdc = ["constraints/mvpbs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvpbs_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by location after synthesis"

# partition budgets, derived in the specification's budget table
[[timing.port]]
name = "rd_data*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "lane_id*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the rounded values keep their top 16 bits only
[[allow]]
what = "constant_output"
names = [
  "res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]", "res_data[7]",
  "res_data[8]", "res_data[9]", "res_data[10]", "res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]",
  "res_data[16]", "res_data[17]", "res_data[18]", "res_data[19]", "res_data[20]", "res_data[21]", "res_data[22]", "res_data[23]",
  "res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]",
  "res_data[32]", "res_data[33]", "res_data[34]", "res_data[35]", "res_data[36]", "res_data[37]", "res_data[38]", "res_data[39]",
  "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]",
  "res_data[64]", "res_data[65]", "res_data[66]", "res_data[67]", "res_data[68]", "res_data[69]", "res_data[70]", "res_data[71]",
  "res_data[72]", "res_data[73]", "res_data[74]", "res_data[75]", "res_data[76]", "res_data[77]", "res_data[78]", "res_data[79]",
  "res_data[80]", "res_data[81]", "res_data[82]", "res_data[83]", "res_data[84]", "res_data[85]", "res_data[86]", "res_data[87]",
  "res_data[88]", "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]", "res_data[94]", "res_data[95]",
  "res_data[96]", "res_data[97]", "res_data[98]", "res_data[99]", "res_data[100]", "res_data[101]", "res_data[102]", "res_data[103]",
  "res_data[104]", "res_data[105]", "res_data[106]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]",
]
reason = "revision 2 rounds every result word to its top 16 bits and clears bits 47 to 0, as the specification's rounding provision states"

# the specification's bound on one change in a partition
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
