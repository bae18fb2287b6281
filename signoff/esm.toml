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

# The chip's M8 straps are taken to come in VDD and VSS pairs 2.7 um apart,
# a pair every 21.6 um (twice the pitch of the block's M7 straps), with the
# northmost pair over the top row of SRAMs. The drop is judged with a
# source wherever an M8 strap crosses an M7 strap of its net.
[power]
sources.VDD = [
  ["M7", 3.944, 13.5], ["M7", 14.744, 13.5], ["M7", 25.544, 13.5], ["M7", 36.344, 13.5], ["M7", 47.144, 13.5], ["M7", 57.944, 13.5], ["M7", 68.744, 13.5], ["M7", 79.544, 13.5], ["M7", 90.344, 13.5], ["M7", 101.144, 13.5], ["M7", 111.944, 13.5], ["M7", 122.744, 13.5], ["M7", 133.544, 13.5],
  ["M7", 3.944, 35.1], ["M7", 14.744, 35.1], ["M7", 25.544, 35.1], ["M7", 36.344, 35.1], ["M7", 47.144, 35.1], ["M7", 57.944, 35.1], ["M7", 68.744, 35.1], ["M7", 79.544, 35.1], ["M7", 90.344, 35.1], ["M7", 101.144, 35.1], ["M7", 111.944, 35.1], ["M7", 122.744, 35.1], ["M7", 133.544, 35.1],
  ["M7", 3.944, 56.7], ["M7", 14.744, 56.7], ["M7", 25.544, 56.7], ["M7", 36.344, 56.7], ["M7", 47.144, 56.7], ["M7", 57.944, 56.7], ["M7", 68.744, 56.7], ["M7", 79.544, 56.7], ["M7", 90.344, 56.7], ["M7", 101.144, 56.7], ["M7", 111.944, 56.7], ["M7", 122.744, 56.7], ["M7", 133.544, 56.7],
  ["M7", 3.944, 78.3], ["M7", 14.744, 78.3], ["M7", 25.544, 78.3], ["M7", 36.344, 78.3], ["M7", 47.144, 78.3], ["M7", 57.944, 78.3], ["M7", 68.744, 78.3], ["M7", 79.544, 78.3], ["M7", 90.344, 78.3], ["M7", 101.144, 78.3], ["M7", 111.944, 78.3], ["M7", 122.744, 78.3], ["M7", 133.544, 78.3],
  ["M7", 3.944, 99.9], ["M7", 14.744, 99.9], ["M7", 25.544, 99.9], ["M7", 36.344, 99.9], ["M7", 47.144, 99.9], ["M7", 57.944, 99.9], ["M7", 68.744, 99.9], ["M7", 79.544, 99.9], ["M7", 90.344, 99.9], ["M7", 101.144, 99.9], ["M7", 111.944, 99.9], ["M7", 122.744, 99.9], ["M7", 133.544, 99.9],
  ["M7", 3.944, 121.5], ["M7", 14.744, 121.5], ["M7", 25.544, 121.5], ["M7", 36.344, 121.5], ["M7", 47.144, 121.5], ["M7", 57.944, 121.5], ["M7", 68.744, 121.5], ["M7", 79.544, 121.5], ["M7", 90.344, 121.5], ["M7", 101.144, 121.5], ["M7", 111.944, 121.5], ["M7", 122.744, 121.5], ["M7", 133.544, 121.5],
  ["M7", 3.944, 143.1], ["M7", 14.744, 143.1], ["M7", 25.544, 143.1], ["M7", 36.344, 143.1], ["M7", 47.144, 143.1], ["M7", 57.944, 143.1], ["M7", 68.744, 143.1], ["M7", 79.544, 143.1], ["M7", 90.344, 143.1], ["M7", 101.144, 143.1], ["M7", 111.944, 143.1], ["M7", 122.744, 143.1], ["M7", 133.544, 143.1],
  ["M7", 3.944, 164.7], ["M7", 14.744, 164.7], ["M7", 25.544, 164.7], ["M7", 36.344, 164.7], ["M7", 47.144, 164.7], ["M7", 57.944, 164.7], ["M7", 68.744, 164.7], ["M7", 79.544, 164.7], ["M7", 90.344, 164.7], ["M7", 101.144, 164.7], ["M7", 111.944, 164.7], ["M7", 122.744, 164.7], ["M7", 133.544, 164.7],
  ["M7", 3.944, 186.3], ["M7", 14.744, 186.3], ["M7", 25.544, 186.3], ["M7", 36.344, 186.3], ["M7", 47.144, 186.3], ["M7", 57.944, 186.3], ["M7", 68.744, 186.3], ["M7", 79.544, 186.3], ["M7", 90.344, 186.3], ["M7", 101.144, 186.3], ["M7", 111.944, 186.3], ["M7", 122.744, 186.3], ["M7", 133.544, 186.3],
  ["M7", 3.944, 207.9], ["M7", 14.744, 207.9], ["M7", 25.544, 207.9], ["M7", 36.344, 207.9], ["M7", 47.144, 207.9], ["M7", 57.944, 207.9], ["M7", 68.744, 207.9], ["M7", 79.544, 207.9], ["M7", 90.344, 207.9], ["M7", 101.144, 207.9], ["M7", 111.944, 207.9], ["M7", 122.744, 207.9], ["M7", 133.544, 207.9],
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
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken on htrans[1] alone: IDLE and BUSY both get a zero-wait OKAY, NONSEQ and SEQ are treated alike"

# the register handshake between hclk and clk, and the core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack"]
reason = "the request and its acknowledge, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_in_reset"]
reason = "the core's reset status, sampled by the fabric through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_address", "u_ahb.req_wdata"]
reason = "held stable while the synchronized request is high, and taken by the core on it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_error", "u_regs.rsp_rdata"]
reason = "held stable while the synchronized acknowledge is high, and taken by the fabric on it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n may change at any time and reaches the core through two plain flops on clk"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the hclk and clk segments of a scan chain"
