include = "signoff/esm.limits.toml"
design = "design.json"

[files]
synth = "build/esm/synth.v"
def = "build/esm/final.def"
gds = "build/esm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esm_shift.sdc"]

# ports whose budgets the specification leaves open
[[timing.port]]
name = ["clk", "hclk", "rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ing_*", "res_*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the hclk and clk segments of a scan chain"
