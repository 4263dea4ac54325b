include = "signoff/vervain_ra.limits.toml"
design = "$description"

[vars]
flow = "build/flow"
# make gatesim-grade2 gives the description of the second speed grade
description = "design.json"

[files]
synth = "$flow/synth/vervain_ra.v"
def = "$flow/final/vervain_ra.def"
gds = "$flow/final/vervain_ra.gds"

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

# Test-mode bench: shift, capture pulses of each OCC and the register port
# in shift, which the functional bench holds off

[[extra_bench]]
top = "vervain_ra_test_tb"
files = ["tb/vervain_ra_test_tb.sv"]
plusargs = ["+test=scan"]

# SRAM macros, with the project's own models on the LEF's pins

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first global placement"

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

# Faults of this design's own hazards

[[fault]]
patch = "tests/cases/faults/snoop_misses_new_copyback.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/occ_third_pulse.patch"
command = "bash tests/units/run_infra.sh"
says = "FAIL sim_occ"
