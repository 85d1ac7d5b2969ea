include = "signoff/cat_chip.limits.toml"
design = "design.json"

# On the 2,725 um die a timing session of func, bist or jtag took 45 to 60
# minutes beside a second run on the machine, and run 16 lost its func
# session at the slow corner to the 60-minute time-out, so every tool gets
# three times its time.
patience = 3

# The flow variant whose results are judged (make passes FLOW_VARIANT)
[vars]
variant = "main"

[files]
synth = "build/flow/results/ihp-sg13g2/cat_chip/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cat_chip/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cat_chip/$variant/cat_chip.gds"

# Corners
# The kit's corners, with the pads' Liberty at the same core supply.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# Port budgets that the specification leaves to the project
# In the scan modes the tester drives the signal pads 4 to 12 ns after
# clk_core and strobes them 12 ns before its next edge, out_clk 8 ns. scan_en is timed
# like the link wherever a mode leaves it free.
[[timing.port]]
name = ["link_valid", "link_data*", "tms", "tdi"]
modes = ["scan_shift", "scan_capture"]
input_ns = [4.0, 12.0]

[[timing.port]]
name = ["out_valid", "out_data*", "out_err", "tdo"]
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 12.0]

# out_clk is clk_core itself in test mode and is strobed while it is low
[[timing.port]]
name = ["out_clk"]
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_en"]
modes = ["bist", "jtag"]
input_ns = [1.0, 3.0]

# Decks
# Over 10,000 cells a release runs the kit's main rules without the extra
# ones; a full run here does the same, so that one make signoff ends inside
# a working day (the extra decks run on one core each and had not all ended
# after 165 minutes on run 10's 3.5 mm die). The main deck, density and LVS
# are run in full; the extra rules are left out and listed in the README.
[decks]
extra_rules = false

# Banks
# Our own model of the bank, from the datasheet, takes the faults that the
# testbench sets in the bank_fault package; the kit's model has no such hook.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64.sv"]

# Output pads
# The board's 8 pF lies above the output pads' Liberty limits (2.6 pF, and
# 0.7 pF for the tri-state tdo pad), while their delay tables reach 30 pF
# and 10 pF.
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_tdo/pad"]
reason = "the board's 8 pF is inside the pads' delay tables but above their max_capacitance"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.write_gray_q", "u_core.u_link_rx.write_pointer_q"]
reason = "Gray write pointer of the link FIFO into the core; synthesis merges its top bit with the binary pointer's"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.fifo_q"]
reason = "link FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.mbist_run", "u_core.u_jtag_tap.test_logic_reset"]
reason = "MBIST start and TAP reset levels from tck into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_ctrl.done_q", "u_core.u_mbist_ctrl.result_fail_q"]
reason = "MBIST status into tck; it is static while the TAP captures it after a run"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.stage*", "u_core.u_fifo_reset_sync.stage*", "u_core.u_link_reset_sync.stage*"]
modes = ["func", "bist", "jtag"]
reason = "core reset pad, asserted asynchronously and released through a synchronizer on clk_core for the core and the FIFO's read side and on link_clk for the capture and write side"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_core.u_tck_reset_sync.stage*"]
modes = ["func", "bist", "jtag"]
reason = "TAP reset pad, asserted asynchronously and released through a synchronizer on tck"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_core.u_link_capture_sync.stage*", "u_core.u_link_read_sync.stage*"]
modes = ["func", "bist", "jtag"]
reason = "link reset pad, asserted asynchronously and released through a synchronizer on link_clk and one on clk_core; their levels reset no flop but stop the capture and make the read side drop the FIFO's words, so the parser's strobes change only on clk_core edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "link_rst_n", "trst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the reset pads while the chains shift and capture"

[[crossing]]
scheme = "static"
from = ["clk_core", "rst_n", "scan_en", "link_clk", "link_rst_n", "link_valid", "link_data", "u_core.u_half_div.clk_div", "u_core.u_out_tx.out_valid", "u_core.u_out_tx.out_data", "u_core.u_out_tx.out_err"]
to = ["u_core.u_jtag_tap.boundary_q", "u_core.u_jtag_tap.tdo"]
modes = ["func", "bist", "jtag"]
reason = "boundary cells sample the pads and the core's outputs in Capture-DR; under EXTEST the board holds the pads, and the sample of a running pad carries no timing"

[[crossing]]
scheme = "static"
from = ["link_clk"]
to = ["u_core.u_jtag_tap.boundary_q"]
modes = ["scan_shift", "scan_capture"]
reason = "the boundary cell of the link_clk pad samples it; in test mode only clk_core runs"

[[crossing]]
scheme = "other"
from = ["link_valid", "link_data"]
to = ["u_core.u_link_rx.capture_valid_q", "u_core.u_link_rx.capture_data_q"]
modes = ["jtag"]
reason = "under EXTEST the board test controller drives the link pads from tck, so the link receiver takes them asynchronously; its words are of no use until the core is reset after the test"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied off) that the scan stitch puts wherever a chain passes from one clock branch to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added after synthesis, and test mode hands out_data[7:0] to the chain ends"

# Power and drop are judged at the heavier load. The first MBIST run on all
# twelve banks draws more than the sustained workload (flow/report_power.py
# measures both), so its window in the bench run mbist is the workload.
[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
