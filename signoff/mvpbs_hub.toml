include = "signoff/mvpbs_hub.limits.toml"
design = "designs/mvpbs_hub.json"
patience = 3

[files]
synth = "build/mvpbs_hub/1_synth.v"
odb = "build/mvpbs_hub/6_final.odb"
gds = "build/mvpbs_hub/6_final.gds"

# the bench runs the hub where it stands, in the whole unit
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mvpbs_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvpbs_hub.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by location after synthesis"

# partition budgets, derived in the specification's budget table
[[timing.port]]
name = "lane_rd_data*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_res_data*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
