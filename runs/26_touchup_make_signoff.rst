Touch-up stage with the trunk routed whole
==========================================

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 150ab54, with an empty HOME, at 8 threads and 12 sign-off jobs,
started at 00:32. Commit 150ab54 is run 25's touch-up with one fix: the
non-default-rule clock nets (the clk_core trunk and spines) are routed
again whole, as the ECO routes them, since run 25's incremental routing
cut them (``runs/25_touchup_first_run.rst``). Nothing is changed in the
clone while it runs.

As for run 25, the clone stands at run 24's checkout path with ``build/``
linked to a copy of run 24's build folder (its sign-off and own-step
outputs removed): synthesis to placement ran again and gave run 24's
``3_place.odb`` (MD5 143e2fcf...), the tree step, routing and ECO stand as
run 24 left them (their stage hashes did not change), and the touch-up,
final stage, chip, sign-off and our own steps ran from the clone. It is not
a build from an empty folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 00:32 to 00:41
     - ``3_place.odb`` identical to run 24's
   * - tree step, routing, ECO
     - not run
     - run 24's
   * - touch-up extraction
     - 00:42 to 00:54
     - SPEF at slow and fast of the ECO's result
   * - touch-up
     - 00:54 to 01:44
     - see below
   * - final stage, GDS, seal ring and fill
     - 01:44 to 01:53
     - ``cat_chip.gds``

The touch-up's lines (``5_6_touchup.log``) are run 25's up to the routing,
since its inputs are the same:

- ``FLW-0903``: clk_core registers from 2.844 to 3.347 ns at slow in func
  by the stage's extraction (sign-off read the same for run 24); split
  registers held under 3.384 ns.
- ``FLW-0905`` to ``FLW-0907``: 21 leaf clock nets with a clock pin over
  0.15 ns of slew at slow, 14 split, 1 taken back in func (beam 2's search
  offset clock, a register at 3.479 ns), 13 kept; registers from 2.844 to
  3.353 ns by the stage's reading after the split.
- ``FLW-0913`` and ``FLW-0908``: scan_shift round 1, 21 endpoints within
  0.1 ns, worst -0.373 ns; 4 drivers behind over 0.5 ns of slew, 3 sized
  up; round 2, no endpoint within 0.1 ns; func, none.
- ``FLW-0909`` and ``FLW-0910``: 7 drivers near their load or slew limit,
  4 sized up (place22194 at 302.2 fF, two aligner registers at 298.2 and
  287.9 fF, one gate near its slew limit); ``_0892_`` (299.8 fF) and two
  gates near the slew limit have no larger size and stay.
- ``FLW-0911``: 98 nets routed again (run 25: 66, now with the 32
  trunk and spine nets); detailed routing and antenna repair ended with
  0 violations.

The trunk kept its wire: from the final database with sign-off's slow
parasitics, the trunk and spine drivers on the path to beam 5's
last_count_q[7] see 0.137, 0.224, 0.541 and 0.372 pF (run 24: 0.137,
0.223, 0.537 and 0.375 pF; run 25: 0.033 to 0.305 pF).

Clock figures
-------------

``make figures-clocks`` by hand, on the final database and sign-off's
parasitics, once sign-off had extracted (the run's own step repeats it
after sign-off)::

  clk_core  max  flops    8595    2.854    3.478    0.624    2.964
  clk_core insertion, pad to flop clock pins: 3.478 ns
  clk_core flop skew: 0.624 ns over 8595 flops, earliest
    u_core/u_beam_engine/g_lane[1].u_lane/current_q[229]$_DFF_PN0_/CLK,
    latest u_core/u_beam_engine/u_search/g_beam[2].base_q[3]$_DFF_PN0_/CLK
  FAIL clocks slow: skew 0.624 ns above 0.6 ns

Run 24 read 2.844 to 3.347 ns. Insertion stays under 3.5 ns by 22 ps, and
the skew is over its limit by 24 ps. The latest register sits behind a
touch-up split on beam 2's search offset clock: the stage read its
registers under 3.384 ns with the changed nets by their placement
estimate, and sign-off's extraction put one at 3.478 ns. The ECO scales
the estimates of the nets that it changes by 1.5 for this reason (run
20's trial B: new nets came out at 1.37 times their estimate); the
touch-up does not.

Clock-pin slew at typical, by our query of the final database with
sign-off's typical parasitics (func, every register and bank clock pin;
the same query reads run 24 at 370.868 ps on 60 pins, where sign-off's
item counted 54): 371.95 ps on 26 pins over 150 ps. The touch-up's
splits took 34 pins under the limit, but not the worst: beam 1's search
base_q registers (372 ps), the MBIST fail_q and mismatch_q registers
(340 ps) and beam 4's search base_q[11] (334.5 ps) sit on leaf nets that
also carry the ECO's skew-step delay buffers, and the stage takes a net
with a buffer among its loads for an upper tree net and leaves it alone.

Trial G beside run 26
---------------------

Beside run 26, a variant of the touch-up (not committed) ran at 4 threads
on run 24's ECO result, with three changes at the causes above: the
changed nets' estimates scaled by 1.5 as in the ECO, the split bound held
at the latest register before the split (3.347 ns), and the ECO's
skew-step delay buffers and split buffers counted as leaf loads, with the
registers behind them judged. Its lines: 25 leaf nets with a clock pin
over 0.15 ns of slew at slow, 18 split, 11 taken back in func, 7 kept; the
bank nets' splits were taken back for hold at the banks (0.009 and
0.011 ns at fast), and every split of the search unit's offset clocks for
coming later than the bound, beam 1's base_q[6] behind its split at
3.693 ns, beam 2's at up to 3.755 ns. So a split buffer in front of the
far registers of those leaf nets puts them 0.06 to 0.41 ns past the
latest register by these estimates: the registers sit behind the whole leaf wire
and then a buffer. The slew on them has to be mended where the tree is
built (clustering the scattered offset registers of each beam, or feeding
their far groups from the leaf's parent), not after routing. The trial's
routed result was not measured.

Sign-off
--------

Sign-off started at 01:53. Its items, from the run's log: lock, frozen
and rebuilt N/A (the clone has no lock to compare); design, size,
structure, bench, equiv, coverage, crossings, antenna, gatesim, mutants,
rtl, drc, placement, lvs, macros, grid, power, ir, parasitics,
electrical, slack, corners, constrained, exceptions, sdc and goals pass;
routing OPEN on the ``tool:`` row (signoff 1.6d still reads "47 nets
above Metal5: clk_core on TopMetal2 at 415.000 105.000 um, ...", the
die's ports on the bond pads, so ``make signal-layers`` stands in). The
verdict, at 03:45 (1 h 52 min of sign-off)::

  PASS  electrical   46 of 46 items passed
  PASS  slack        99 of 99 items passed
  OPEN  clocks       35 of 40 items passed
    fail slew/func/typ_1p20V_25C: 371.95 ps (at most 150),
      u_core/u_beam_engine/u_search/g_beam[1].base_q[6]$_DFF_PN0_/CLK;
      25 of 9055 pins over   (every mode the same)
  SIGNOFF OPEN cat_chip (not signed off): 26 passed; open: routing,
    clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

This is the first verdict with slack and electrical passing, and the
first OPEN since run 22. Both of the touch-up's sizing steps did what
they were for: rst_n's test-mode bound in the scan modes went from
-0.373 ns (run 24) to a met scan-mode setup of +0.295 ns, and no pin is
over its load or slew limit off the pads. Other figures of the report:
58,661 placed cells, 1,098,282 um2 of cell area (54.21%), 4,904,223 um of
wire, 147.1 mW, IR drop 1.01%, 0 router and 0 DRC violations, search
4,142 cycles, 0 dropped events. ``runs/signoff.csv`` is the one that this
run's ``--record`` wrote.

Worst slack over every path group, from sign-off's figures, against run
24:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 26
     - Setup, run 24
     - Hold, run 26
     - Hold, run 24
   * - func and bist at slow
     - +0.261 ns
     - +0.246 ns
     - +0.200 ns
     - +0.199 ns
   * - func and bist at typical, fast
     - +1.615, +2.084 ns
     - +1.615, +2.084 ns
     - +0.125, +0.042 ns
     - +0.124, +0.043 ns
   * - scan_shift and scan_capture at slow
     - +0.295 ns
     - -0.373 ns on 21 endpoints
     - +0.327 ns
     - +0.327 ns
   * - scan modes at typical, fast
     - +3.301, +5.037 ns
     - +2.903, +4.753 ns
     - +0.179, +0.075 ns
     - +0.179, +0.079 ns

The clocks item stands on its pending row, with 25 register pins over
150 ps at typical (run 24: 54), the worst unchanged; our own query above
counted 26 with a bank pin among them. Our ``make figures-clocks`` fails
on the skew (0.624 ns), which sign-off does not judge; a ``clock_skew``
row in ``signoff/pending`` says so since this run (added on main after
its commit; sign-off reads no such figure).

Our own steps
-------------

After sign-off, ``make signoff`` ran our own steps on the final database
with sign-off's parasitics; the run ended at 04:12 with "signoff: 1 of 19
steps failed" (3 h 40 min in all):

- ``figures-clocks`` FAILED: insertion 3.478 ns, skew 0.624 ns (the same
  figures as the run by hand above).
- Passed: figures-layout (8 chains of 1,116 and 1,117 flops, within
  0.09%; utilization 53.50%; hold buffers 185 cells, 0.28% of the
  standard-cell area, 265 delay cells in all), figures-power (MBIST
  135.57 mW in the core against 128.80 mW in the search window and
  98.86 mW over the workload; IR drop at most 1.24% on VDD), signal-layers
  (53,097 nets, none above Metal5), scan-sim (18,390 bits, 0 mismatches),
  scan-capture (8,106 bits, 0 mismatches, 824 excluded), reset-sim (400
  cycles, 0 unknown), mbist-sim (2 of 2 runs on the final netlist),
  bsdl-check (41 cells, 7 instructions with 17 opcodes), padlist,
  chain-summary, handoff (14 of 14 views), and every bad case (bsdl-bad,
  padlist-bad, mbist-bad, gate-bad, scan-bad, handoff-bad) fails as it
  must.

Layout picture of run 26's final database (``flow/picture.py``): ``runs/26_final.png``.
