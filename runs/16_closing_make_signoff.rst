Closing run on the 53% outline
==============================

Run 16 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 0beaf12, with an empty HOME, at 8 threads (``NUM_CORES=8
SIGNOFF_JOBS=8``). It rebuilt the chip from the RTL on the 2,725 um die with
the ``clk_core`` spine, mode-by-mode repair after the tree and in the ECO,
and the per-beam BIST port registers, ran the sign-off command in every mode
and corner, and then our own checks in groups side by side. A first
start at 43f1e94 (called run15 in the build folders) was stopped in its tree
step, since the clk_half sample fix and the record flag were still to come.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 13 s
     - as run 14
   * - global placement
     - 4 min 26 s
     - 49.6% with the banks, setup met at placement
   * - tree step
     - 9 min 56 s
     - 2 trunk stages over 1,969 um, 7 branches on the 4 x 4 grid; 8
       chains of 1,117 and 1,116 flops, shift cycles equal to lengths, 125
       lockup latches
   * - global route
     - 5 min 5 s
     - no overflow (Metal2 32.4%, Metal3 30.3%)
   * - detailed route
     - 55 min 36 s
     - 0 violations after the first pass, then antenna rounds of 341, 38,
       4 and 1 nets, each routed again to 0
   * - ECO
     - about 35 min
     - 303 buffers for 90 slew, 159 fanout and 27 capacitance faults, a
       tree of 42 buffers for each of the six BIST data registers, 10
       buffers and 11 resized cells for setup, 35 hold buffers; 884 nets
       routed again to 0 violations
   * - final, GDS, seal ring and fill
     - about 17 min
     - ``cat_chip.gds`` check passes

The tree step ended with every mode met on placement parasitics::

    [INFO FLW-0801] func after all modes: setup/slow 0.210, hold/slow 0.173, setup/fast 1.435, hold/fast 0.101
    [INFO FLW-0801] scan_shift after all modes: setup/slow 2.151, hold/slow 0.333, setup/fast 5.111, hold/fast 0.101
    [INFO FLW-0801] jtag after all modes: setup/slow 0.398, hold/slow 0.173, setup/fast 1.803, hold/fast 0.101
    [INFO FLW-0521] Clock sample u_core/u_jtag_tap/boundary_q\[12\]$_DFFE_PN0P_/D: hold slack 0.211 ns in scan_shift.

Sign-off
--------

The sign-off command ran 2 h 0 min and printed SIGNOFF FAIL: 17 checks
passed, drc, lvs, corners, parasitics, sdc, constrained and exceptions
failed, and routing, slack, clocks and electrical were open. ``--record``
wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 13 (2,600 um die)
     - Run 16 (2,725 um die)
   * - goals
     - die_area_um2 not yet a goal; search 4,142 cycles
     - die 7,425,625 um2 (band 7.40 to 7.43 M), search 4,142 cycles of
       4,160, 0 dropped events
   * - utilization (sign-off's figure)
     - 61.0%
     - 53.7%, 1,076,689 um2 of cells and 57,494 placed cells
   * - setup, func, bist and jtag
     - -1.929 ns at slow
     - -2.227 ns at slow (beam 4's accumulator clock gate enable), +1.498
       ns at typical, +2.011 ns at fast
   * - hold, func, bist and jtag
     - met
     - -1.190, -0.766 and -0.539 ns at slow, typical and fast, from the
       output word registers into ``out_data`` on clk_half; removal -0.114
       ns at fast from ``u_output_reset/release_q`` into the same registers
   * - setup, scan modes
     - met
     - -0.588 ns at slow on the test-mode reset bound into beam 2's BIST
       port registers
   * - hold, scan modes
     - -0.030 ns at fast
     - +0.003 ns at fast
   * - slew, capacitance and fanout at slow
     - 326, 87 and 1 pins
     - 191, 82 and 11 pins
   * - power and drop at the MBIST load
     - 149.2 mW, 1.15%
     - 145.9 mW, 1.00% on VDD and 0.86% on VSS
   * - DRC
     - clean
     - M3Fil.h in 4 windows (Metal3 22.2% to 23.1%)
   * - LVS and routing
     - pass (LVS), top-layer tool row (routing)
     - 19 open clock nets, 47 Min_Area markers on Metal4 and Metal5, and
       the top-layer tool row

The timing figures above come from the reports that every timing session
wrote. The func session at the slow corner had not ended after the
60-minute time-out, beside run 17 on the machine, so the timing items
(corners, parasitics, sdc, constrained, exceptions) failed as a tool error
and slack, clocks and electrical ended without a verdict::

    corners error run openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The scan modes' sessions, which have no divided clock, ended in about 30
minutes. The configuration now sets ``patience = 3``.

Own checks
----------

Our own checks ran in five groups after the sign-off command, in 37 minutes.
The run took 4 h 44 min (2 h 9 min to the sealed GDS, 1 h 59 min of
sign-off) and ended with ``signoff: 2 of 17 steps failed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - figures-clocks
     - FAIL: insertion 3.038 ns (limit 3.5), skew 0.886 ns (limit 0.6) at
       slow on sign-off's extraction; banks 0.79 to 0.87 ns ahead of the
       register mean; worst clock-network slew 0.497 ns at the out_clk pad
   * - figures-layout
     - pass: chains within 0.09%, utilization 52.98%, hold buffers 0.12%,
       TM2.bR clean
   * - scan-sim, scan-capture, scan-bad, chain-summary
     - pass: 18,390 shift bits and 8,106 capture bits with 0 mismatches,
       824 capture flops excluded; every bad case fails as it should
   * - reset-sim, gate-bad
     - pass
   * - mbist-sim, mbist-bad
     - pass: March C- with a fault in each bank in turn and every TAP
       instruction on the final netlist
   * - bsdl-check, bsdl-bad, padlist, padlist-bad
     - pass: 41 of 41 boundary cells at their pads
   * - figures-power
     - pass: MBIST 134.34 mW in the core (drop 1.140% VDD), search window
       126.54 mW (1.22%), workload 96.96 mW (0.98%); run 13's search window
       had read 1.67%
   * - signal-layers
     - pass: no signal or clock wire above Metal5 in 51,986 nets

The hand-off views were not yet among the steps of commit 0beaf12.

Causes and next fixes
---------------------

Open clock nets. The 19 open nets are all trunk, root and spine nets of
``clk_core`` on the wide rule, and each open sits at a Metal1 pin of a
buffer (for example ``clk_core_trunk_2`` at ``clk_core_tap_banks/A``). The
47 Min_Area markers are on the same nets on Metal4 and Metal5. Sign-off's
routing check on the router's own result (``5_3_fillcell.odb``, variant
route16) finds no open and no violation, and on the ECO's result
(``5_route.odb``, variant eco16) all 19 opens and 47 markers, so the ECO's
incremental reroute breaks these nets, and nothing in the flow checks for
opens. The next run must keep the wide-rule nets out of the ECO's reroute
(or reroute them on their rule) and check every stage's result for opens.
The skew figure of 0.886 ns rests on a tree that is partly in pieces.

Hold into clk_half. The flow's repair leaves hold and removal between
``clk_core`` and ``clk_half`` to sign-off, since with two corners loaded
clk_half takes the other corner's latency (run 15). Sign-off then found
hold misses of up to 1.190 ns at slow and 0.539 ns at fast from the output
word registers into ``out_data``, and removal misses of up to 0.114 ns at
fast from the output reset's release flop into the same registers. They
need a repair in a session with one corner alone (run 18).

Setup at slow. The worst setup path is beam 4's accumulator clock gate
enable (-2.227 ns), then beam 1's accumulator read address into its banks
(-1.011 ns), both behind weak gates on long routes.

A first reading of the reports took the first path of each, which belongs
to the asynchronous group, and gave setup +1.183 ns and hold -0.114 ns. The
table and the two paragraphs above are corrected from the same reports,
read over every path group.

Scan-mode reset bound. In test mode ``rst_n`` reaches the flops directly
and is bounded to 7.5 ns. The ECO's fanout repair left ``fanout22887``, a
buf_1, driving 490 fF with 3.08 ns of slew on the reset of beam 2's BIST
port registers, and setup repair does not run in the scan modes. The same
buffers give most of the fanout items (12 to 16 loads against 8).

Electrical. The bank address and enable pins of beams 0 and 3 read up to
2.1 ns of slew against the macro's 0.595 ns, from accumulator drivers that
the ECO's ``repair_design`` did not reach.

Metal3 density. The fill gave Metal2 its own squares and gap fill after
run 12, and Metal3 now fell short on the larger die. The fill script gives
Metal3 the same treatment (commit 558936d). On run 16's final GDS with that
fill, the kit's density deck found no marker (Metal3 52.27%), and ``signoff
run --only drc`` on it (variant fill16) passed 3 of 3 items in 46 minutes,
with the 988 bond-pad markers inside the kit's black boxes not counted, as
before.
