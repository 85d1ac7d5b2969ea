Touch-up clock balance on run 29's build
========================================

Run 30 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12
SIGNOFF_JOBS=12`` in run 29's clone (the stage hashes name their inputs by
absolute path), moved to commit 9703ec3, with its build folder linked to
a copy of run 29's, an empty HOME, started at 15:59 on 29 December. The
RTL, constraints and every stage up to the ECO are run 29's and stood by
their input hashes; the touch-up, final stage, sign-off GDS, sign-off
command and our own steps ran. Commit 9703ec3 carries two touch-up
changes against run 29's flow:

- the clock balance of run 29's trial (``flow/touchup_clock.tcl``; it was
  ``runs/29_trial_clock_balance.patch``, whose file name ``clock_touchup.tcl``
  matched the tree step's ``flow/clock_*.tcl`` inputs and would have made
  the run redo the tree step, so it was renamed): late gates fed from
  higher in the tree, the ECO's late slew splits taken back, early subtrees
  delayed, then hold repaired in each mode where the balance broke it;
- a buffer beside a driver near its slew or load limit that has no larger
  size (run 29's a22oi_1 behind 2.539 ns had been found and left).

Stages
------

Times are from the logs' file dates and the run's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - touch-up extraction
     - 15:59 to 16:12
     - SPEF at slow and fast of the ECO's result (run 29's)
   * - touch-up
     - 16:12 to 18:15
     - clk_core 2.484 to 3.550 ns before; beam 4's accumulator gate fed
       twice from higher in the tree, 12 slew splits taken back, 26 delay
       buffers in three passes (19, 6, 1): 2.702 to 3.219 ns by its
       extraction with estimates for the changed nets; func and bist
       setup +0.110 ns at slow, hold +0.087 ns at fast; scan_shift hold
       -0.071 ns at fast, repaired with 32 hold buffers to +0.100 ns;
       2 drivers sized up and 4 buffered near their limits (beam 2's
       queue ``_0811_``, ``_0758_``, ``_0695_``, the MBIST ``_1463_``);
       166 nets routed again, 0 violations after the antenna repair
   * - final stage and sign-off GDS
     - 18:15 to 18:24
     - ``6_final.odb``, ``cat_chip.gds`` with seal ring and fill
   * - sign-off command
     - 18:24 to 20:07
     - SIGNOFF FAIL (below)
   * - our own steps
     - 20:07 to 20:41
     - 17 of 18 pass; ``make figures-clocks`` fails (skew)

Sign-off
--------

``signoff run`` (version 1.6d), from the make signoff of this run::

  SIGNOFF FAIL cat_chip (not signed off): 25 passed; failed: slack;
    open: routing, clocks

- electrical passes (46 of 46 items): the four slew pins of run 29 on
  beam 2's accumulator ``read_bin_q[2]`` net are gone with the buffer
  beside the a22oi_1.
- slack fails on one removal check at fast in func, bist and jtag::

    fail removal/func/fast_1p32V_m40C: -0.00062 ns (at least 0),
      u_core/u_output_reset/release_q$_DFF_PN0_/Q to
      u_core/u_out_tx/out_data[5]$_DFF_PN0_/RESET_B;
      2 of 8747 endpoints miss, by 0.001065 ns in all

  Worst setup +0.111 ns over every mode and corner
  (``runs/signoff.csv``). The path runs from clk_core into clk_half. One
  of the balance's delay buffers (``clock_skew_024061``, an sg13g2_buf_4
  in front of the early tap's subtree) put the clk_half divider's clock
  pin 0.126 ns later at fast (1.291 ns against run 29's 1.166 ns), and
  with it every clk_half register; run 29 met the same check by
  +0.131 ns. The touch-up's hold repair reads both corners in one
  session, where the divided clock takes the slow latency up to its
  divider, so it could not see this check; the ECO repairs it in a
  session with the fast corner alone (``flow/half_hold.tcl``), and the
  touch-up did not.
- clocks is open on its pending row: clock-pin slew at typical 385.34 ps
  on 16 of 9,150 pins (run 29: 286.38 ps on 2), worst the search unit's
  ``g_beam[2].base_q[1]``. The 12 slew splits that the balance took back
  stood behind long leaf wires.
- routing is open on its ``tool:`` row (the 47 bond-pad ports on
  TopMetal2; tried again with 1.6d, unchanged).
- Everything else passes: design, size, structure, bench, equivalence,
  crossings, coverage, gatesim on the final netlist, mutants, rtl, DRC,
  antenna, placement, power, macros, LVS, grid, IR drop, parasitics,
  electrical, corners, constrained, exceptions, sdc, goals.
- Figures (``runs/signoff.csv``): 44,940 cells after synthesis,
  1,108,100 um2 of cells, 4,803,500 um of wire, 147.39 mW.

Our own steps
-------------

"signoff: 2 of 19 steps failed" (the sign-off command and ``make
figures-clocks``; make's exit status 2 at 20:41). The others pass:
figures-layout (chains 1,127 and 1,128 flops, 0.09%; hold buffers 0.46%
of the standard-cell area; utilization 53.77%), figures-power (MBIST
135.75 mW against the search window's 127.36 mW in the core; drop at
most 1.19%), signal-layers, scan-sim, reset-sim, gate-bad, bsdl-check,
bsdl-bad, padlist, padlist-bad, mbist-sim, mbist-bad, scan-capture,
scan-bad, chain-summary (chain table unchanged), handoff, handoff-bad.

Clock figures
-------------

``make figures-clocks`` in the run, on sign-off's slow extraction (the same
script run by hand beside the sign-off command gave the same lines)::

  clk_core insertion, pad to flop clock pins: 3.308 ns
  clk_core flop skew: 0.620 ns over 8681 flops, earliest
    u_core/u_beam_engine/g_beam[0].u_accum/write_bin_q[3]$_DFF_PN0_/CLK,
    latest u_core/u_beam_engine/g_beam[4].u_accum/write_valid_q$_DFF_PN0_/CLK
  FAIL clocks slow: skew 0.620 ns above 0.6 ns

Insertion is met (run 29: 3.550 ns), skew is 20 ps over (run 29:
1.066 ns). A scratch script listing each register's arrival on the same
data: only three registers lie over 3.25 ns, all on one leaf buffer of
beam 4's accumulator (``clkbuf_4_13_0``): ``write_bin_q[0]`` and ``[1]``
at 3.267 ns, 60 um away, and ``write_valid_q`` at 3.308 ns, 481 um away
beside the gate; the gate's other registers lie at 3.21 to 3.23 ns. The
touch-up had read 3.219 ns by its estimates; the routed wires of the moved
gate came out 0.09 ns slower.

Changes for the next run
------------------------

Both are in main's flow after this run, and neither has been through a
routed run or sign-off:

- Touch-up step 3: hold and removal into clk_half at the fast corner
  alone, with the ECO's ``flow/half_hold.tcl``, after every other edit.
  Trial: ``flow/half_hold.tcl`` on this run's ``6_final.odb`` with
  sign-off's fast extraction (2 threads) read::

    [INFO FLW-0721] clk_half hold, round 1: 15 endpoints under 0.100 ns,
      worst -0.001 ns.
    [INFO FLW-0722] clk_half hold: 10 delay cells, worst hold into
      clk_half at fast 0.10389 ns.

- Clock balance step 2b (``clk_move_far_registers``): a register later
  than 3.2 ns at the far end of a long leaf wire moves to the nearest
  leaf buffer of the same clock gate that has a free load, registers 0.05
  to 0.30 ns earlier and at most half the distance, where its setup slack
  covers the earlier clock. Trial: the step alone on this run's
  ``6_final.odb`` with sign-off's extraction and estimates for the changed
  nets, no routing (2 threads)::

    [INFO FLW-0948] Clock balance: ...g_beam[4].u_accum/write_valid_q$_DFF_PN0_/CLK
      (3.308 ns, 481 um from its leaf buffer) moved to
      clknet_4_0_0_u_core\/u_beam_engine\/g_beam\[4\].u_accum\/accum_clk, 49 um away.
    [INFO FLW-0949] Clock balance: 9 late registers moved to a nearer leaf buffer.
    [INFO FLW-0999] Proto: 9 moved; clk_core registers from 2.688 to
      3.241 ns at slow in func after.

  That is a skew of 0.553 ns by that reading. The other eight moves are
  registers at 3.205 to 3.220 ns, 312 to 342 um from their leaf buffers:
  three ``read_data`` registers of beam 0's bank 1 wrapper, two
  ``read_bin_q`` of beam 2's accumulator and three MBIST port-3 address
  registers; 27 late registers stayed (no nearer leaf buffer of their
  gate). Setup and hold after the moves were not read in this trial; the
  touch-up repairs hold in each mode after the balance.

The next run is the touch-up again on run 29's ECO result with both
(about 2 hours), then the final stage and sign-off (about 2.5 hours).
The clock-pin slew at typical is not addressed by either.
