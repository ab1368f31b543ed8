name = "mvpbs-rev2"
include = ["signoff/mvpbs.limits.toml", "signoff/mvpbs.bumps.toml"]
design = "eco/rev2/design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/rev2/mvpbs/1_synth.v"
odb = "build/rev2/mvpbs/6_final.odb"
gds = "build/rev2/mvpbs/6_final.gds"

# Revision 2 is an ECO on the base's routed top with the revised lanes' views. The overrun flag is one new
# flip-flop on an existing leaf of the core clock, and checks/eco_cells.py counts the cells.
[frozen]
start = "build/mvpbs/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_core_regs.overrun_reg"]
reason = "after netlist freeze the floorplan, pins, macros and clock tree are frozen, and a change joins existing clock leaves"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the revised lane, and the hub as built for the base
[[macro]]
name = "mvpbs_lane"
lef = "build/rev2/mvpbs_lane/views/mvpbs_lane.lef"
gds = "build/rev2/mvpbs_lane/6_final.gds"
lib = { slow = "build/rev2/mvpbs_lane/views/mvpbs_lane_SS.lib", typical = "build/rev2/mvpbs_lane/views/mvpbs_lane_TT.lib", fast = "build/rev2/mvpbs_lane/views/mvpbs_lane_FF.lib" }
report = "build/signoff/mvpbs_lane-rev2/report.json"

[[macro]]
name = "mvpbs_hub"
lef = "build/mvpbs_hub/views/mvpbs_hub.lef"
gds = "build/mvpbs_hub/6_final.gds"
lib = { slow = "build/mvpbs_hub/views/mvpbs_hub_SS.lib", typical = "build/mvpbs_hub/views/mvpbs_hub_TT.lib", fast = "build/mvpbs_hub/views/mvpbs_hub_FF.lib" }
report = "build/signoff/mvpbs_hub/report.json"

[[mode]]
name = "func"
sdc = ["constraints/mvpbs.func.sdc", "eco/rev2/mvpbs.rounding.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvpbs.shift.sdc", "eco/rev2/mvpbs.rounding.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by location after synthesis"

# scan data in functional mode: scan_en is held low, so no flip-flop of the partitions' chains takes it
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_hub.scan_in", "u_lane*.scan_in"]
modes = ["func"]
reason = "with scan_en held low every scan flip-flop takes its D input, as the equivalence of the netlist with the RTL shows; the scan inputs are timed in shift mode"

# The result words that are unused at one table per pass are tied low inside the hub (signoff/mvpbs_hub.toml);
# at this level they come from the hub's pins, so they are not listed here.

# the register port's responses (doc/interface.rst, Register map)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at 4-byte aligned addresses; unaligned address bits 1:0 are ignored, as the specification states"

# the specification's bound on one change at the top
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
