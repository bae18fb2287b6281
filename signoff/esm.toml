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

# The chip's M8 straps are taken to cross the block every 21.6 um, twice the
# pitch of its M7 straps, with VDD and VSS 10.8 um apart. The drop is judged
# with a source wherever an M8 strap crosses an M7 strap of its net.
[power]
sources.VDD = [
  ["M7", 3.944, 5.4], ["M7", 14.744, 5.4], ["M7", 25.544, 5.4], ["M7", 36.344, 5.4], ["M7", 47.144, 5.4], ["M7", 57.944, 5.4], ["M7", 68.744, 5.4], ["M7", 79.544, 5.4], ["M7", 90.344, 5.4], ["M7", 101.144, 5.4], ["M7", 111.944, 5.4], ["M7", 122.744, 5.4], ["M7", 133.544, 5.4],
  ["M7", 3.944, 27.0], ["M7", 14.744, 27.0], ["M7", 25.544, 27.0], ["M7", 36.344, 27.0], ["M7", 47.144, 27.0], ["M7", 57.944, 27.0], ["M7", 68.744, 27.0], ["M7", 79.544, 27.0], ["M7", 90.344, 27.0], ["M7", 101.144, 27.0], ["M7", 111.944, 27.0], ["M7", 122.744, 27.0], ["M7", 133.544, 27.0],
  ["M7", 3.944, 48.6], ["M7", 14.744, 48.6], ["M7", 25.544, 48.6], ["M7", 36.344, 48.6], ["M7", 47.144, 48.6], ["M7", 57.944, 48.6], ["M7", 68.744, 48.6], ["M7", 79.544, 48.6], ["M7", 90.344, 48.6], ["M7", 101.144, 48.6], ["M7", 111.944, 48.6], ["M7", 122.744, 48.6], ["M7", 133.544, 48.6],
  ["M7", 3.944, 70.2], ["M7", 14.744, 70.2], ["M7", 25.544, 70.2], ["M7", 36.344, 70.2], ["M7", 47.144, 70.2], ["M7", 57.944, 70.2], ["M7", 68.744, 70.2], ["M7", 79.544, 70.2], ["M7", 90.344, 70.2], ["M7", 101.144, 70.2], ["M7", 111.944, 70.2], ["M7", 122.744, 70.2], ["M7", 133.544, 70.2],
  ["M7", 3.944, 91.8], ["M7", 14.744, 91.8], ["M7", 25.544, 91.8], ["M7", 36.344, 91.8], ["M7", 47.144, 91.8], ["M7", 57.944, 91.8], ["M7", 68.744, 91.8], ["M7", 79.544, 91.8], ["M7", 90.344, 91.8], ["M7", 101.144, 91.8], ["M7", 111.944, 91.8], ["M7", 122.744, 91.8], ["M7", 133.544, 91.8],
  ["M7", 3.944, 113.4], ["M7", 14.744, 113.4], ["M7", 25.544, 113.4], ["M7", 36.344, 113.4], ["M7", 47.144, 113.4], ["M7", 57.944, 113.4], ["M7", 68.744, 113.4], ["M7", 79.544, 113.4], ["M7", 90.344, 113.4], ["M7", 101.144, 113.4], ["M7", 111.944, 113.4], ["M7", 122.744, 113.4], ["M7", 133.544, 113.4],
  ["M7", 3.944, 135.0], ["M7", 14.744, 135.0], ["M7", 25.544, 135.0], ["M7", 36.344, 135.0], ["M7", 47.144, 135.0], ["M7", 57.944, 135.0], ["M7", 68.744, 135.0], ["M7", 79.544, 135.0], ["M7", 90.344, 135.0], ["M7", 101.144, 135.0], ["M7", 111.944, 135.0], ["M7", 122.744, 135.0], ["M7", 133.544, 135.0],
  ["M7", 3.944, 156.6], ["M7", 14.744, 156.6], ["M7", 25.544, 156.6], ["M7", 36.344, 156.6], ["M7", 47.144, 156.6], ["M7", 57.944, 156.6], ["M7", 68.744, 156.6], ["M7", 79.544, 156.6], ["M7", 90.344, 156.6], ["M7", 101.144, 156.6], ["M7", 111.944, 156.6], ["M7", 122.744, 156.6], ["M7", 133.544, 156.6],
  ["M7", 3.944, 178.2], ["M7", 14.744, 178.2], ["M7", 25.544, 178.2], ["M7", 36.344, 178.2], ["M7", 47.144, 178.2], ["M7", 57.944, 178.2], ["M7", 68.744, 178.2], ["M7", 79.544, 178.2], ["M7", 90.344, 178.2], ["M7", 101.144, 178.2], ["M7", 111.944, 178.2], ["M7", 122.744, 178.2], ["M7", 133.544, 178.2],
  ["M7", 3.944, 199.8], ["M7", 14.744, 199.8], ["M7", 25.544, 199.8], ["M7", 36.344, 199.8], ["M7", 47.144, 199.8], ["M7", 57.944, 199.8], ["M7", 68.744, 199.8], ["M7", 79.544, 199.8], ["M7", 90.344, 199.8], ["M7", 101.144, 199.8], ["M7", 111.944, 199.8], ["M7", 122.744, 199.8], ["M7", 133.544, 199.8],
]
sources.VSS = [
  ["M7", 3.080, 16.2], ["M7", 13.880, 16.2], ["M7", 24.680, 16.2], ["M7", 35.480, 16.2], ["M7", 46.280, 16.2], ["M7", 57.080, 16.2], ["M7", 67.880, 16.2], ["M7", 78.680, 16.2], ["M7", 89.480, 16.2], ["M7", 100.280, 16.2], ["M7", 111.080, 16.2], ["M7", 121.880, 16.2], ["M7", 132.680, 16.2],
  ["M7", 3.080, 37.8], ["M7", 13.880, 37.8], ["M7", 24.680, 37.8], ["M7", 35.480, 37.8], ["M7", 46.280, 37.8], ["M7", 57.080, 37.8], ["M7", 67.880, 37.8], ["M7", 78.680, 37.8], ["M7", 89.480, 37.8], ["M7", 100.280, 37.8], ["M7", 111.080, 37.8], ["M7", 121.880, 37.8], ["M7", 132.680, 37.8],
  ["M7", 3.080, 59.4], ["M7", 13.880, 59.4], ["M7", 24.680, 59.4], ["M7", 35.480, 59.4], ["M7", 46.280, 59.4], ["M7", 57.080, 59.4], ["M7", 67.880, 59.4], ["M7", 78.680, 59.4], ["M7", 89.480, 59.4], ["M7", 100.280, 59.4], ["M7", 111.080, 59.4], ["M7", 121.880, 59.4], ["M7", 132.680, 59.4],
  ["M7", 3.080, 81.0], ["M7", 13.880, 81.0], ["M7", 24.680, 81.0], ["M7", 35.480, 81.0], ["M7", 46.280, 81.0], ["M7", 57.080, 81.0], ["M7", 67.880, 81.0], ["M7", 78.680, 81.0], ["M7", 89.480, 81.0], ["M7", 100.280, 81.0], ["M7", 111.080, 81.0], ["M7", 121.880, 81.0], ["M7", 132.680, 81.0],
  ["M7", 3.080, 102.6], ["M7", 13.880, 102.6], ["M7", 24.680, 102.6], ["M7", 35.480, 102.6], ["M7", 46.280, 102.6], ["M7", 57.080, 102.6], ["M7", 67.880, 102.6], ["M7", 78.680, 102.6], ["M7", 89.480, 102.6], ["M7", 100.280, 102.6], ["M7", 111.080, 102.6], ["M7", 121.880, 102.6], ["M7", 132.680, 102.6],
  ["M7", 3.080, 124.2], ["M7", 13.880, 124.2], ["M7", 24.680, 124.2], ["M7", 35.480, 124.2], ["M7", 46.280, 124.2], ["M7", 57.080, 124.2], ["M7", 67.880, 124.2], ["M7", 78.680, 124.2], ["M7", 89.480, 124.2], ["M7", 100.280, 124.2], ["M7", 111.080, 124.2], ["M7", 121.880, 124.2], ["M7", 132.680, 124.2],
  ["M7", 3.080, 145.8], ["M7", 13.880, 145.8], ["M7", 24.680, 145.8], ["M7", 35.480, 145.8], ["M7", 46.280, 145.8], ["M7", 57.080, 145.8], ["M7", 67.880, 145.8], ["M7", 78.680, 145.8], ["M7", 89.480, 145.8], ["M7", 100.280, 145.8], ["M7", 111.080, 145.8], ["M7", 121.880, 145.8], ["M7", 132.680, 145.8],
  ["M7", 3.080, 167.4], ["M7", 13.880, 167.4], ["M7", 24.680, 167.4], ["M7", 35.480, 167.4], ["M7", 46.280, 167.4], ["M7", 57.080, 167.4], ["M7", 67.880, 167.4], ["M7", 78.680, 167.4], ["M7", 89.480, 167.4], ["M7", 100.280, 167.4], ["M7", 111.080, 167.4], ["M7", 121.880, 167.4], ["M7", 132.680, 167.4],
  ["M7", 3.080, 189.0], ["M7", 13.880, 189.0], ["M7", 24.680, 189.0], ["M7", 35.480, 189.0], ["M7", 46.280, 189.0], ["M7", 57.080, 189.0], ["M7", 67.880, 189.0], ["M7", 78.680, 189.0], ["M7", 89.480, 189.0], ["M7", 100.280, 189.0], ["M7", 111.080, 189.0], ["M7", 121.880, 189.0], ["M7", 132.680, 189.0],
  ["M7", 3.080, 210.6], ["M7", 13.880, 210.6], ["M7", 24.680, 210.6], ["M7", 35.480, 210.6], ["M7", 46.280, 210.6], ["M7", 57.080, 210.6], ["M7", 67.880, 210.6], ["M7", 78.680, 210.6], ["M7", 89.480, 210.6], ["M7", 100.280, 210.6], ["M7", 111.080, 210.6], ["M7", 121.880, 210.6], ["M7", 132.680, 210.6],
]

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
