# Chromite-RXEQ, ECO 1 (turnaround register) on release 1.2: sign-off configuration
# The same limits as the release; the design file names the patched copy of the sources.
# Release 1.4 carries ECO 1 in its RTL. This file runs at commit 090f681, where it
# stands as signoff/rxeq_turn.toml.
include = "signoff/rxeq.limits.toml"
design = "eco/turnaround/design.json"
# A flat block of about 70,000 cells and 18 macros: every tool gets three times its time-out
patience = 3

# The ECO's build folder and the release's; -D points a run at others
[vars]
build = "build/turn"
release = "build/rxeq"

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

# The ECO starts from release 1.2's final database. The one exception: the
# new flops of TURN, its counter, its wait flag and the decode flop of 0016h
# join existing core_clk leaves, so the clock tree gains 36 sinks. The check
# leaves filler and decap cells out of placement (run signoff-turn-1 failed
# the FILLER* and DECAP* exceptions as matching no change).
[frozen]
start = "$release/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_train_ctl.turn*", "u_regs.u_core.hit_turn*"]
reason = "the new flops of TURN are added sinks of existing core_clk leaves"

# Goals from the patch's own count, set before the first ECO run (turn-1).
# The patch added 199 cells in turn-1: 36 scan flops, 126 cells of their cones
# and 37 of the read term. The repair may add up to 51 buffers: hold on the 36
# new scan steps and the new register inputs, and slew on the read select's 17
# loads. From run turn-2 the patch also gives the new flops of each leaf a
# scan enable buffer (9 cells), which leaves 42 for the repair; the bound is
# not raised.
[[goal]]
figure = "cells_added"
max = 250

# No released cell is removed, resized or moved
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 199 new nets and 80 released nets with new pins (the patch's count on the
# tree stage's database; 71 on the release's final database), two nets for
# each repair buffer (102), and up to 39 neighbours that the router rewires
# (the release's first ECO pass rewired 28). From run turn-2 the 9 scan enable
# buffers add 9 nets; the bound is not raised.
# Raised from 420 to 460 before run turn-5, for the spacing stage: run turn-3
# rerouted 415 nets and missed the untouched setup limit (its worst untouched
# path lost 1.55 ps to coupling from new wires). The spacing stage routes the
# touched nets that couple to untouched near-critical paths again with one
# free track each side; in its rehearsal on turn-3's database the router moved
# 36 neighbours' wires for the 10 such nets, 27 of them released nets that no
# earlier pass had changed. 415 + 27 = 442, and 18 nets of room for a run that
# routes differently.
[[goal]]
figure = "nets_rerouted"
max = 460
