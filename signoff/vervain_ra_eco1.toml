include = "signoff/vervain_ra.limits.toml"
name = "vervain_ra-eco1"
design = "build/eco/design.json"

[vars]
flow = "build/eco/flow"
start = "build/flow"
src = "build/eco/src"

[files]
synth = "$flow/synth/vervain_ra.v"
def = "$flow/final/vervain_ra.def"
gds = "$flow/final/vervain_ra.gds"

# Frozen since release 1.0

[frozen]
start = "$start/final/vervain_ra.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_agent_core/u_snoop_resolver/head_*", "u_agent_core/u_snoop_resolver/keep_ack_*", "u_agent_core/u_tracker/copyback_reserve*", "u_agent_core/u_tracker/s1_applied*", "u_keep_ack_sync/*", "u_link_rx/keep_*", "u_link_tx/keep_sent*", "u_agent_core/u_snoop_resolver/s2_keep_*", "u_agent_core.u_snoop_resolver.s2_keep_*"]
reason = "the patch adds 44 registers (the keep lines' acknowledgement levels in link receive and transmit, their synchronizer, the resolver's edge detection and head compare, and the tracker's applied marks and credit reserve), which join the clock tree as new sinks on existing leaf nets, and removes the 8 registers of the lookup-time kept-answer hit in S2 (s2_keep_hit and s2_keep_line), whose function moved to the answer-time compare; placement is not kept, since the change sweeps the cells of the replaced logic (878 in ECO 2, runs/eco2.rst), which the check counts as removed, while the goal cells_moved holds every kept cell in place"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Test-mode bench of the patched copy

[[extra_bench]]
top = "vervain_ra_test_tb"
files = ["$src/tb/vervain_ra_test_tb.sv"]
plusargs = ["+test=scan"]

# SRAM macros

[[macro]]
name = "fakeram_256x64"
model = ["$src/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$src/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$src/macros/fakeregfile_128x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first global placement; the ECO's new flops are scan flops stitched into a neighbouring chain"

# Inputs that the logic never reads

[[allow]]
what = "unread_input"
names = ["fab_srsp_hdr[10]", "fab_srsp_hdr[11]", "fab_srsp_hdr[12]", "fab_srsp_hdr[13]", "fab_srsp_hdr[14]", "fab_srsp_hdr[15]"]
reason = "bits 15 to 10 of the snoop-response header are zero in the interface specification and carry nothing, so the agent ignores them"

[[allow]]
what = "unread_input"
names = ["lnk_rx_flit[60]", "lnk_rx_flit[61]", "lnk_rx_flit[62]", "lnk_rx_flit[63]"]
reason = "bits 63 to 60 of slot 0 and of a data-flit header are unused in every message that the home sends, and the interface specification has unused bits ignored when received"

# Crossings: resets

[[crossing]]
scheme = "reset"
from = ["agent_rst_n", "link_rst_n", "cfg_rst_n"]
to = ["u_agent_reset.*", "u_agent_crossing_reset.*", "u_agent_cfg_reset.*", "u_link_reset.*", "u_link_cfg_reset.*", "u_cfg_reset.*"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through two-flop synchronizers in every clock that it clears"

[[crossing]]
scheme = "reset"
from = ["agent_rst_n", "link_rst_n", "cfg_rst_n"]
to = ["u_agent_reset.*", "u_agent_crossing_reset.*", "u_agent_cfg_reset.*", "u_link_reset.*", "u_link_cfg_reset.*", "u_cfg_reset.*"]
modes = ["shift", "capture"]
reason = "under test the same synchronizers release the resets, on scan_clk in shift and on each domain's capture clock in capture; no reset bypasses them"

[[crossing]]
scheme = "other"
from = ["agent_rst_n", "link_rst_n"]
to = ["u_occ_agent.*", "u_occ_link.*"]
reason = "each OCC clears its own flops straight from its domain's reset pin, so the PLL-side gate is open while the clock starts; at a release in functional mode every OCC flop reloads its reset value, and test_mode changes only with the resets asserted or the clocks stopped"

# Crossings: synchronizers

[[crossing]]
scheme = "synchroniser"
from = ["u_msg_fifo.write_gray", "u_msg_fifo.read_gray", "u_data_fifo.write_gray", "u_data_fifo.read_gray", "u_rx_queue.write_gray", "u_rx_queue.read_gray"]
reason = "Gray-coded pointers of the transmit FIFOs and of each receive-queue bank, each moving one step per clock at most, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.agent_request", "u_reg_port.agent_ack", "u_reg_port.link_request", "u_reg_port.link_ack"]
reason = "request and acknowledge toggles of the register port's handshakes with the agent and link domains, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.session_open"]
reason = "link session state, a level that changes once per session, into a two-flop synchronizer on the agent clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.pairs_sent_gray"]
reason = "Gray count of data pairs taken at the link pins, one step per link cycle at most, into two-flop synchronizers on the agent clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.beat0_toggle"]
reason = "one toggle per read-data line, flipped by each ReadData beat 0, each bit into its own two-flop synchronizer on the agent clock and compared alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.keep_ack_level"]
reason = "one level per keep line, cleared when a kept answer's resent header leaves lnk_tx and set by its CopyBackAck, each bit into its own two-flop synchronizer on the agent clock, where only a rising edge acts"

# Crossings: qualified words

[[crossing]]
scheme = "qualified"
from = ["u_msg_fifo.storage", "u_data_fifo.storage"]
reason = "transmit FIFO words, loaded into the pop side's head register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_rx_queue.bank_entry"]
reason = "receive-queue entries, read on the agent clock only below the synchronized write pointer of their bank"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_credits", "u_reg_port.copyback_credits", "u_reg_port.tracker_cap", "u_reg_port.agent_select", "u_reg_port.agent_clear", "u_reg_port.link_clear"]
reason = "register values and access commands, settled before the request toggle and taken on the agent or link clock when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.agent_snapshot", "u_reg_port.link_snapshot"]
reason = "read snapshots, held from the acknowledge toggle and taken on the register-port clock when the synchronized acknowledge arrives"

# Bench figures of release 1.0, which the fix must not move

[[goal]]
figure = "tx_line_change"
value = "bench_tx_line_cycles - 2"
min = 0
max = 0

[[goal]]
figure = "rx_line_change"
value = "bench_rx_line_cycles - 2"
min = 0
max = 0

[[goal]]
figure = "copyback_latency_change"
value = "bench_copyback_latency_cycles - 3"
min = 0
max = 0

[[goal]]
figure = "snoop_latency_change"
value = "bench_snoop_latency_cycles - 2"
min = 0
max = 0

# Size of the change, within the bounds that the Functional ECO guide set
# before the first run on the patch (section Bounds). Cells added are the
# copied cells, the new registers and the routed repair's buffers together,
# and cells removed the swept cells and the removed registers.

[[goal]]
figure = "cells_added"
max = 2540

[[goal]]
figure = "cells_removed"
max = 1510

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5000

# Faults of this design's own hazards, planted in the patched copy

[[fault]]
name = "snoop_misses_new_copyback"
build = "patch -p1 --fuzz=0 -d build/eco/src < tests/cases/faults/snoop_misses_new_copyback.patch"
fails = "bench"

[[fault]]
name = "occ_third_pulse"
build = "patch -p1 --fuzz=0 -d build/eco/src < tests/cases/faults/occ_third_pulse.patch"
command = "bash build/eco/src/tests/units/run_infra.sh"
says = "FAIL sim_occ"
