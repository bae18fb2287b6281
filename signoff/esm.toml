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
  ["M7", 3.944, 15.39], ["M7", 14.744, 15.39], ["M7", 25.544, 15.39], ["M7", 36.344, 15.39], ["M7", 47.144, 15.39], ["M7", 57.944, 15.39], ["M7", 68.744, 15.39], ["M7", 79.544, 15.39], ["M7", 90.344, 15.39], ["M7", 101.144, 15.39], ["M7", 111.944, 15.39], ["M7", 122.744, 15.39], ["M7", 133.544, 15.39],
  ["M7", 3.944, 36.99], ["M7", 14.744, 36.99], ["M7", 25.544, 36.99], ["M7", 36.344, 36.99], ["M7", 47.144, 36.99], ["M7", 57.944, 36.99], ["M7", 68.744, 36.99], ["M7", 79.544, 36.99], ["M7", 90.344, 36.99], ["M7", 101.144, 36.99], ["M7", 111.944, 36.99], ["M7", 122.744, 36.99], ["M7", 133.544, 36.99],
  ["M7", 3.944, 58.59], ["M7", 14.744, 58.59], ["M7", 25.544, 58.59], ["M7", 36.344, 58.59], ["M7", 47.144, 58.59], ["M7", 57.944, 58.59], ["M7", 68.744, 58.59], ["M7", 79.544, 58.59], ["M7", 90.344, 58.59], ["M7", 101.144, 58.59], ["M7", 111.944, 58.59], ["M7", 122.744, 58.59], ["M7", 133.544, 58.59],
  ["M7", 3.944, 80.19], ["M7", 14.744, 80.19], ["M7", 25.544, 80.19], ["M7", 36.344, 80.19], ["M7", 47.144, 80.19], ["M7", 57.944, 80.19], ["M7", 68.744, 80.19], ["M7", 79.544, 80.19], ["M7", 90.344, 80.19], ["M7", 101.144, 80.19], ["M7", 111.944, 80.19], ["M7", 122.744, 80.19], ["M7", 133.544, 80.19],
  ["M7", 3.944, 101.79], ["M7", 14.744, 101.79], ["M7", 25.544, 101.79], ["M7", 36.344, 101.79], ["M7", 47.144, 101.79], ["M7", 57.944, 101.79], ["M7", 68.744, 101.79], ["M7", 79.544, 101.79], ["M7", 90.344, 101.79], ["M7", 101.144, 101.79], ["M7", 111.944, 101.79], ["M7", 122.744, 101.79], ["M7", 133.544, 101.79],
  ["M7", 3.944, 123.39], ["M7", 14.744, 123.39], ["M7", 25.544, 123.39], ["M7", 36.344, 123.39], ["M7", 47.144, 123.39], ["M7", 57.944, 123.39], ["M7", 68.744, 123.39], ["M7", 79.544, 123.39], ["M7", 90.344, 123.39], ["M7", 101.144, 123.39], ["M7", 111.944, 123.39], ["M7", 122.744, 123.39], ["M7", 133.544, 123.39],
  ["M7", 3.944, 144.99], ["M7", 14.744, 144.99], ["M7", 25.544, 144.99], ["M7", 36.344, 144.99], ["M7", 47.144, 144.99], ["M7", 57.944, 144.99], ["M7", 68.744, 144.99], ["M7", 79.544, 144.99], ["M7", 90.344, 144.99], ["M7", 101.144, 144.99], ["M7", 111.944, 144.99], ["M7", 122.744, 144.99], ["M7", 133.544, 144.99],
  ["M7", 3.944, 166.59], ["M7", 14.744, 166.59], ["M7", 25.544, 166.59], ["M7", 36.344, 166.59], ["M7", 47.144, 166.59], ["M7", 57.944, 166.59], ["M7", 68.744, 166.59], ["M7", 79.544, 166.59], ["M7", 90.344, 166.59], ["M7", 101.144, 166.59], ["M7", 111.944, 166.59], ["M7", 122.744, 166.59], ["M7", 133.544, 166.59],
  ["M7", 3.944, 188.19], ["M7", 14.744, 188.19], ["M7", 25.544, 188.19], ["M7", 36.344, 188.19], ["M7", 47.144, 188.19], ["M7", 57.944, 188.19], ["M7", 68.744, 188.19], ["M7", 79.544, 188.19], ["M7", 90.344, 188.19], ["M7", 101.144, 188.19], ["M7", 111.944, 188.19], ["M7", 122.744, 188.19], ["M7", 133.544, 188.19],
  ["M7", 3.944, 209.79], ["M7", 14.744, 209.79], ["M7", 25.544, 209.79], ["M7", 36.344, 209.79], ["M7", 47.144, 209.79], ["M7", 57.944, 209.79], ["M7", 68.744, 209.79], ["M7", 79.544, 209.79], ["M7", 90.344, 209.79], ["M7", 101.144, 209.79], ["M7", 111.944, 209.79], ["M7", 122.744, 209.79], ["M7", 133.544, 209.79],
]
sources.VSS = [
  ["M7", 3.080, 18.09], ["M7", 13.880, 18.09], ["M7", 24.680, 18.09], ["M7", 35.480, 18.09], ["M7", 46.280, 18.09], ["M7", 57.080, 18.09], ["M7", 67.880, 18.09], ["M7", 78.680, 18.09], ["M7", 89.480, 18.09], ["M7", 100.280, 18.09], ["M7", 111.080, 18.09], ["M7", 121.880, 18.09], ["M7", 132.680, 18.09],
  ["M7", 3.080, 39.69], ["M7", 13.880, 39.69], ["M7", 24.680, 39.69], ["M7", 35.480, 39.69], ["M7", 46.280, 39.69], ["M7", 57.080, 39.69], ["M7", 67.880, 39.69], ["M7", 78.680, 39.69], ["M7", 89.480, 39.69], ["M7", 100.280, 39.69], ["M7", 111.080, 39.69], ["M7", 121.880, 39.69], ["M7", 132.680, 39.69],
  ["M7", 3.080, 61.29], ["M7", 13.880, 61.29], ["M7", 24.680, 61.29], ["M7", 35.480, 61.29], ["M7", 46.280, 61.29], ["M7", 57.080, 61.29], ["M7", 67.880, 61.29], ["M7", 78.680, 61.29], ["M7", 89.480, 61.29], ["M7", 100.280, 61.29], ["M7", 111.080, 61.29], ["M7", 121.880, 61.29], ["M7", 132.680, 61.29],
  ["M7", 3.080, 82.89], ["M7", 13.880, 82.89], ["M7", 24.680, 82.89], ["M7", 35.480, 82.89], ["M7", 46.280, 82.89], ["M7", 57.080, 82.89], ["M7", 67.880, 82.89], ["M7", 78.680, 82.89], ["M7", 89.480, 82.89], ["M7", 100.280, 82.89], ["M7", 111.080, 82.89], ["M7", 121.880, 82.89], ["M7", 132.680, 82.89],
  ["M7", 3.080, 104.49], ["M7", 13.880, 104.49], ["M7", 24.680, 104.49], ["M7", 35.480, 104.49], ["M7", 46.280, 104.49], ["M7", 57.080, 104.49], ["M7", 67.880, 104.49], ["M7", 78.680, 104.49], ["M7", 89.480, 104.49], ["M7", 100.280, 104.49], ["M7", 111.080, 104.49], ["M7", 121.880, 104.49], ["M7", 132.680, 104.49],
  ["M7", 3.080, 126.09], ["M7", 13.880, 126.09], ["M7", 24.680, 126.09], ["M7", 35.480, 126.09], ["M7", 46.280, 126.09], ["M7", 57.080, 126.09], ["M7", 67.880, 126.09], ["M7", 78.680, 126.09], ["M7", 89.480, 126.09], ["M7", 100.280, 126.09], ["M7", 111.080, 126.09], ["M7", 121.880, 126.09], ["M7", 132.680, 126.09],
  ["M7", 3.080, 147.69], ["M7", 13.880, 147.69], ["M7", 24.680, 147.69], ["M7", 35.480, 147.69], ["M7", 46.280, 147.69], ["M7", 57.080, 147.69], ["M7", 67.880, 147.69], ["M7", 78.680, 147.69], ["M7", 89.480, 147.69], ["M7", 100.280, 147.69], ["M7", 111.080, 147.69], ["M7", 121.880, 147.69], ["M7", 132.680, 147.69],
  ["M7", 3.080, 169.29], ["M7", 13.880, 169.29], ["M7", 24.680, 169.29], ["M7", 35.480, 169.29], ["M7", 46.280, 169.29], ["M7", 57.080, 169.29], ["M7", 67.880, 169.29], ["M7", 78.680, 169.29], ["M7", 89.480, 169.29], ["M7", 100.280, 169.29], ["M7", 111.080, 169.29], ["M7", 121.880, 169.29], ["M7", 132.680, 169.29],
  ["M7", 3.080, 190.89], ["M7", 13.880, 190.89], ["M7", 24.680, 190.89], ["M7", 35.480, 190.89], ["M7", 46.280, 190.89], ["M7", 57.080, 190.89], ["M7", 67.880, 190.89], ["M7", 78.680, 190.89], ["M7", 89.480, 190.89], ["M7", 100.280, 190.89], ["M7", 111.080, 190.89], ["M7", 121.880, 190.89], ["M7", 132.680, 190.89],
  ["M7", 3.080, 212.49], ["M7", 13.880, 212.49], ["M7", 24.680, 212.49], ["M7", 35.480, 212.49], ["M7", 46.280, 212.49], ["M7", 57.080, 212.49], ["M7", 67.880, 212.49], ["M7", 78.680, 212.49], ["M7", 89.480, 212.49], ["M7", 100.280, 212.49], ["M7", 111.080, 212.49], ["M7", 121.880, 212.49], ["M7", 132.680, 212.49],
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
