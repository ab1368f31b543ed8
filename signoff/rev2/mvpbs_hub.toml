name = "mvpbs_hub-rev2"
include = "signoff/mvpbs_hub.limits.toml"
design = "eco/rev2/mvpbs_hub.json"
patience = 3

# Neither change of revision 2 touches the hub, so its database is the base's, and the bench runs it
# beside the revised lanes and top.
[files]
synth = "build/mvpbs_hub/1_synth.v"
odb = "build/mvpbs_hub/6_final.odb"
gds = "build/mvpbs_hub/6_final.gds"

[frozen]
start = "build/mvpbs_hub/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "revision 2 changes the lanes and the top only, and the hub ships as built for the base"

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
input_ns = [0.02, 0.4]

[[timing.port]]
name = "lane_res_data*"
modes = ["func"]
input_ns = [0.02, 0.4]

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
name = "slot_*"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "fac_*"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "bank_release*"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "credit_live"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "enable"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane_r*_data*"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "fac_*"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "bank_release*"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "credit_live"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "enable"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# result words unused at one table per pass, tied low (the specification's beat format)
[[allow]]
what = "constant_output"
names = [
  "res0_data[192]", "res0_data[193]", "res0_data[194]", "res0_data[195]", "res0_data[196]", "res0_data[197]",
  "res0_data[198]", "res0_data[199]", "res0_data[200]", "res0_data[201]", "res0_data[202]", "res0_data[203]",
  "res0_data[204]", "res0_data[205]", "res0_data[206]", "res0_data[207]", "res0_data[208]", "res0_data[209]",
  "res0_data[210]", "res0_data[211]", "res0_data[212]", "res0_data[213]", "res0_data[214]", "res0_data[215]",
  "res0_data[216]", "res0_data[217]", "res0_data[218]", "res0_data[219]", "res0_data[220]", "res0_data[221]",
  "res0_data[222]", "res0_data[223]", "res0_data[224]", "res0_data[225]", "res0_data[226]", "res0_data[227]",
  "res0_data[228]", "res0_data[229]", "res0_data[230]", "res0_data[231]", "res0_data[232]", "res0_data[233]",
  "res0_data[234]", "res0_data[235]", "res0_data[236]", "res0_data[237]", "res0_data[238]", "res0_data[239]",
  "res0_data[240]", "res0_data[241]", "res0_data[242]", "res0_data[243]", "res0_data[244]", "res0_data[245]",
  "res0_data[246]", "res0_data[247]", "res0_data[248]", "res0_data[249]", "res0_data[250]", "res0_data[251]",
  "res0_data[252]", "res0_data[253]", "res0_data[254]", "res0_data[255]", "res1_data[128]", "res1_data[129]",
  "res1_data[130]", "res1_data[131]", "res1_data[132]", "res1_data[133]", "res1_data[134]", "res1_data[135]",
  "res1_data[136]", "res1_data[137]", "res1_data[138]", "res1_data[139]", "res1_data[140]", "res1_data[141]",
  "res1_data[142]", "res1_data[143]", "res1_data[144]", "res1_data[145]", "res1_data[146]", "res1_data[147]",
  "res1_data[148]", "res1_data[149]", "res1_data[150]", "res1_data[151]", "res1_data[152]", "res1_data[153]",
  "res1_data[154]", "res1_data[155]", "res1_data[156]", "res1_data[157]", "res1_data[158]", "res1_data[159]",
  "res1_data[160]", "res1_data[161]", "res1_data[162]", "res1_data[163]", "res1_data[164]", "res1_data[165]",
  "res1_data[166]", "res1_data[167]", "res1_data[168]", "res1_data[169]", "res1_data[170]", "res1_data[171]",
  "res1_data[172]", "res1_data[173]", "res1_data[174]", "res1_data[175]", "res1_data[176]", "res1_data[177]",
  "res1_data[178]", "res1_data[179]", "res1_data[180]", "res1_data[181]", "res1_data[182]", "res1_data[183]",
  "res1_data[184]", "res1_data[185]", "res1_data[186]", "res1_data[187]", "res1_data[188]", "res1_data[189]",
  "res1_data[190]", "res1_data[191]", "res1_data[192]", "res1_data[193]", "res1_data[194]", "res1_data[195]",
  "res1_data[196]", "res1_data[197]", "res1_data[198]", "res1_data[199]", "res1_data[200]", "res1_data[201]",
  "res1_data[202]", "res1_data[203]", "res1_data[204]", "res1_data[205]", "res1_data[206]", "res1_data[207]",
  "res1_data[208]", "res1_data[209]", "res1_data[210]", "res1_data[211]", "res1_data[212]", "res1_data[213]",
  "res1_data[214]", "res1_data[215]", "res1_data[216]", "res1_data[217]", "res1_data[218]", "res1_data[219]",
  "res1_data[220]", "res1_data[221]", "res1_data[222]", "res1_data[223]", "res1_data[224]", "res1_data[225]",
  "res1_data[226]", "res1_data[227]", "res1_data[228]", "res1_data[229]", "res1_data[230]", "res1_data[231]",
  "res1_data[232]", "res1_data[233]", "res1_data[234]", "res1_data[235]", "res1_data[236]", "res1_data[237]",
  "res1_data[238]", "res1_data[239]", "res1_data[240]", "res1_data[241]", "res1_data[242]", "res1_data[243]",
  "res1_data[244]", "res1_data[245]", "res1_data[246]", "res1_data[247]", "res1_data[248]", "res1_data[249]",
  "res1_data[250]", "res1_data[251]", "res1_data[252]", "res1_data[253]", "res1_data[254]", "res1_data[255]",
  "res2_data[128]", "res2_data[129]", "res2_data[130]", "res2_data[131]", "res2_data[132]", "res2_data[133]",
  "res2_data[134]", "res2_data[135]", "res2_data[136]", "res2_data[137]", "res2_data[138]", "res2_data[139]",
  "res2_data[140]", "res2_data[141]", "res2_data[142]", "res2_data[143]", "res2_data[144]", "res2_data[145]",
  "res2_data[146]", "res2_data[147]", "res2_data[148]", "res2_data[149]", "res2_data[150]", "res2_data[151]",
  "res2_data[152]", "res2_data[153]", "res2_data[154]", "res2_data[155]", "res2_data[156]", "res2_data[157]",
  "res2_data[158]", "res2_data[159]", "res2_data[160]", "res2_data[161]", "res2_data[162]", "res2_data[163]",
  "res2_data[164]", "res2_data[165]", "res2_data[166]", "res2_data[167]", "res2_data[168]", "res2_data[169]",
  "res2_data[170]", "res2_data[171]", "res2_data[172]", "res2_data[173]", "res2_data[174]", "res2_data[175]",
  "res2_data[176]", "res2_data[177]", "res2_data[178]", "res2_data[179]", "res2_data[180]", "res2_data[181]",
  "res2_data[182]", "res2_data[183]", "res2_data[184]", "res2_data[185]", "res2_data[186]", "res2_data[187]",
  "res2_data[188]", "res2_data[189]", "res2_data[190]", "res2_data[191]", "res2_data[192]", "res2_data[193]",
  "res2_data[194]", "res2_data[195]", "res2_data[196]", "res2_data[197]", "res2_data[198]", "res2_data[199]",
  "res2_data[200]", "res2_data[201]", "res2_data[202]", "res2_data[203]", "res2_data[204]", "res2_data[205]",
  "res2_data[206]", "res2_data[207]", "res2_data[208]", "res2_data[209]", "res2_data[210]", "res2_data[211]",
  "res2_data[212]", "res2_data[213]", "res2_data[214]", "res2_data[215]", "res2_data[216]", "res2_data[217]",
  "res2_data[218]", "res2_data[219]", "res2_data[220]", "res2_data[221]", "res2_data[222]", "res2_data[223]",
  "res2_data[224]", "res2_data[225]", "res2_data[226]", "res2_data[227]", "res2_data[228]", "res2_data[229]",
  "res2_data[230]", "res2_data[231]", "res2_data[232]", "res2_data[233]", "res2_data[234]", "res2_data[235]",
  "res2_data[236]", "res2_data[237]", "res2_data[238]", "res2_data[239]", "res2_data[240]", "res2_data[241]",
  "res2_data[242]", "res2_data[243]", "res2_data[244]", "res2_data[245]", "res2_data[246]", "res2_data[247]",
  "res2_data[248]", "res2_data[249]", "res2_data[250]", "res2_data[251]", "res2_data[252]", "res2_data[253]",
  "res2_data[254]", "res2_data[255]", "res3_data[128]", "res3_data[129]", "res3_data[130]", "res3_data[131]",
  "res3_data[132]", "res3_data[133]", "res3_data[134]", "res3_data[135]", "res3_data[136]", "res3_data[137]",
  "res3_data[138]", "res3_data[139]", "res3_data[140]", "res3_data[141]", "res3_data[142]", "res3_data[143]",
  "res3_data[144]", "res3_data[145]", "res3_data[146]", "res3_data[147]", "res3_data[148]", "res3_data[149]",
  "res3_data[150]", "res3_data[151]", "res3_data[152]", "res3_data[153]", "res3_data[154]", "res3_data[155]",
  "res3_data[156]", "res3_data[157]", "res3_data[158]", "res3_data[159]", "res3_data[160]", "res3_data[161]",
  "res3_data[162]", "res3_data[163]", "res3_data[164]", "res3_data[165]", "res3_data[166]", "res3_data[167]",
  "res3_data[168]", "res3_data[169]", "res3_data[170]", "res3_data[171]", "res3_data[172]", "res3_data[173]",
  "res3_data[174]", "res3_data[175]", "res3_data[176]", "res3_data[177]", "res3_data[178]", "res3_data[179]",
  "res3_data[180]", "res3_data[181]", "res3_data[182]", "res3_data[183]", "res3_data[184]", "res3_data[185]",
  "res3_data[186]", "res3_data[187]", "res3_data[188]", "res3_data[189]", "res3_data[190]", "res3_data[191]",
  "res3_data[192]", "res3_data[193]", "res3_data[194]", "res3_data[195]", "res3_data[196]", "res3_data[197]",
  "res3_data[198]", "res3_data[199]", "res3_data[200]", "res3_data[201]", "res3_data[202]", "res3_data[203]",
  "res3_data[204]", "res3_data[205]", "res3_data[206]", "res3_data[207]", "res3_data[208]", "res3_data[209]",
  "res3_data[210]", "res3_data[211]", "res3_data[212]", "res3_data[213]", "res3_data[214]", "res3_data[215]",
  "res3_data[216]", "res3_data[217]", "res3_data[218]", "res3_data[219]", "res3_data[220]", "res3_data[221]",
  "res3_data[222]", "res3_data[223]", "res3_data[224]", "res3_data[225]", "res3_data[226]", "res3_data[227]",
  "res3_data[228]", "res3_data[229]", "res3_data[230]", "res3_data[231]", "res3_data[232]", "res3_data[233]",
  "res3_data[234]", "res3_data[235]", "res3_data[236]", "res3_data[237]", "res3_data[238]", "res3_data[239]",
  "res3_data[240]", "res3_data[241]", "res3_data[242]", "res3_data[243]", "res3_data[244]", "res3_data[245]",
  "res3_data[246]", "res3_data[247]", "res3_data[248]", "res3_data[249]", "res3_data[250]", "res3_data[251]",
  "res3_data[252]", "res3_data[253]", "res3_data[254]", "res3_data[255]",
]
reason = "at TABLES_PER_PASS = 1 word 3 of stream 0 and words 2 and 3 of streams 1 to 3 carry no value and are driven low"
