# The constraints of each mode, which every configuration shares. They take
# clk's period from the configuration's design file, named in its [vars].
[[mode]]
name = "func"
sdc = ["constraints/esm_func.sdc"]
vars = { ESM_DESIGN = "$design_file" }

[[mode]]
name = "shift"
sdc = ["constraints/esm_shift.sdc"]
vars = { ESM_DESIGN = "$design_file" }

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
