include = "signoff/mvpbs_lane.limits.toml"
design = "designs/mvpbs_lane.json"
patience = 3

[files]
synth = "build/mvpbs_lane/1_synth.v"
odb = "build/mvpbs_lane/6_final.odb"
gds = "build/mvpbs_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the bench runs the lanes where they stand, in the whole unit
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the lane alone, for what no port of the unit shows: its outputs held outside their valid edges and its
# requests dropped in reset
[[extra_bench]]
top = "mvpbs_lane_tb"
files = ["tb/mvpbs_lane_tb.sv"]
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
