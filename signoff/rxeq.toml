# Chromite-RXEQ, level rxeq: sign-off configuration that follows the implementation
include = "signoff/rxeq.limits.toml"
design = "design.json"
# A flat block of about 70,000 cells and 18 macros: every tool gets three times its time-out
patience = 3

# The flow's build folder; -D build=... points a run at another one
[vars]
build = "build/rxeq"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

# Port drivers and loads of both modes, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional mode: scan chain ends, half a period of their chain's clock each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Shift mode: the tester applies every data input 4 ns after the scan_clk edge and strobes
# every data output 4 ns before the next edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [4.0, 4.0]
output_ns = [4.0, 4.0]

# Scan is stitched after placement: the RTL ties scan_out low and leaves scan_in unread
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the 16 chains after placement"

# Crossings of the specification, section 9.2. Synthesis merges the top bit of each Gray
# pointer with the top bit of its binary count, so the binary registers stand among the sources.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ebuf.wr_gray", "g_lane[*].u_ebuf.wr_bin", "g_lane[*].u_ebuf.rd_gray", "g_lane[*].u_ebuf.rd_bin"]
reason = "elastic buffer write and read pointers, 5-bit Gray counts through two-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ebuf.wdropped"]
reason = "elastic buffer dropped-write flag, a level through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_train_ctl.cap_start_tgl", "g_lane[*].u_lane_fe.cap_done_tgl", "g_lane[*].u_lane_fe.ts1_tgl", "u_regs.u_core.ts1_ack_tgl"]
reason = "capture start, capture done, TS1 and TS1 acknowledge toggles between core and lanes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.req_tgl", "u_regs.u_core.ack_tgl"]
reason = "register request and acknowledge toggles between reg_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_train_ctl.core_alive", "g_lane[*].u_lane_fe.lane_alive", "u_regs.u_port.alive", "u_regs.u_core.reply"]
reason = "admission levels: core_alive and lane_alive, and the register port's alive and reply"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_ebuf.storage"]
reason = "elastic buffer entries, held in the lane domain and read at the pointer that the synchronised write pointer makes valid"

[[crossing]]
scheme = "qualified"
from = ["u_train_ctl.cap_slot"]
reason = "capture slot, held while the start toggle is in flight"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_fe.ts1_fields"]
reason = "TS1 fields, held until the TS1 toggle is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.req_addr", "u_regs.u_port.req_we", "u_regs.u_port.req_wdata"]
reason = "register address, write flag and data, held while the request toggle is in flight"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.ack_rdata"]
reason = "register read data, held while the acknowledge toggle is in flight"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "each reset input reaches its own reset synchroniser and a two-stage synchroniser in every partner domain"

# Shift mode has its own reset entry, so that scan structure never widens the functional one
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "in shift mode the reset inputs still reach only their synchronisers, all on scan_clk"
