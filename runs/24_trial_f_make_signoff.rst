Trial F's ECO in a clean make signoff
=====================================

Run 24 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 72b9757, with an empty HOME, at 8 threads (``NUM_CORES=8``) and 12
sign-off jobs, started at 13:29. Nothing is changed in the clone while it
runs. Commit 72b9757 gives the ECO (``flow/eco.tcl``) trial E3's code
(commit f5a3fe7, whose second round ran in session 15 and was not measured)
with three changes, each at a cause read in runs 22 and 23:

- The ECO's repairs may not use ``sg13g2_buf_1``: run 22's only timing
  miss (rst_n's test-mode bound, -0.064 ns) sat behind fanout23457 and run
  23's (func, -0.742 ns) behind fanout23864, both buf_1 that repair_design
  had put on nets that were only estimated until the router took them
  (261 fF and 199.5 fF at sign-off).
- A bank's clock pin stays on its leaf buffer's net; run 23 put a split
  buffer in front of bank 0's A_CLK.
- The skew step delays every register over 0.50 ns before the latest
  register (0.55 ns in E2 and E3), by place groups of at most 150 um; E2
  at 0.55 ns routed to 0.625 ns, and split registers came out up to
  0.06 ns later routed than estimated.

From E3 it keeps: clk_core arrivals for the slew-split guard and the skew
step read in func's constraints (the flow constraints let clk_core reach
the TAP through the test clock muxes), the split held 0.1 ns under the
latest register of the unsplit tree, changed-net estimates at 1.5 times,
and bank data, mask and address inputs held to 85% of their slew limit.
The pending rows for slack and electrical were taken out in the same
commit, since F aims at both.

The router's result (``5_3_fillcell.odb``) is that of runs 16 to 23 (the
same MD5 as run 22's).

Trial F's second round alone
----------------------------

Beside run 24, F's second round ran alone on run 22's first-round result
(``5_4_eco_1.odb``, as trials E to E3) at 4 threads, followed by the ECO's
extraction of its routed result and a query of the clk_core arrival at
every register clock pin in func's constraints (8,595 pins; banks and
delay cells left out). Its lines:

- ``FLW-0713``: 51 leaf clock nets with a register clock pin over 0.15 ns
  of slew, 100 split buffers, 44 taken back for coming later than
  3.234 ns (latest register 3.334 ns before the split, 3.233 ns behind a
  kept split buffer).
- ``FLW-0712``: registers from 2.627 to 3.368 ns at slow; 450 groups before
  2.868 ns delayed, 50 of them by two buffers.
- Mode repair: func setup at slow +0.102 ns, scan_shift +0.588 ns by the
  round's reading; 3 delay cells into ``clk_half``; 19 pins over their
  limits (18 bank inputs buffered); 1,610 nets routed again, 0 violations
  and 0 antenna violations at the end. 2 h 08 min at 4 threads.
- Arrivals after routing (ECO's extraction): earliest 2.811 ns (lane 2's
  sum_q), latest 3.409 ns (beam 4's accumulator write_valid_q and
  write_bin_q), **skew 0.598 ns**; 89 registers under 2.85 ns, 4 over
  3.4 ns.

This is the first second round under 0.6 ns by the ECO's extraction (E
0.770 ns, E2 0.625 ns), by 2 ps; run 22's sign-off extraction read its
latest register 9 ps later than the ECO's.

Build
-----

Beside it ran: trial F's second round alone at 4 threads (above, 13:30 to
16:04), a CI rehearsal of ``.ci/run`` on a clean clone of b1fb4e9 (16:06
to about 16:30, "ci: 8 passed, 0 failed"), and, once sign-off had
extracted, our ``make figures-clocks`` at 2 threads on its parasitics.
Times are from the results' file dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 8 min
     - as run 22
   * - tree step
     - 11 min
     - as run 22
   * - global route
     - 4 min
     - no overflow
   * - detailed route
     - 49 min
     - 0 violations; ``5_3_fillcell.odb`` as runs 16 to 23
   * - ECO extraction and round 1
     - 107 min
     - six BIST data trees; 45 scattered leaf nets split with 98 buffers,
       44 taken back (bound 3.234 ns, latest register 3.334 ns before the
       split, kept splits up to 3.233 ns by the round's reading); 37 delay
       cells into ``clk_half``; 36 pins over their limits or near the
       bank limit (30 bank inputs buffered, 30 drivers sized up or
       buffered); 7 nets split for fanout; 2,064 nets routed again
   * - ECO extraction and round 2
     - 111 min
     - 15 leaf nets split with 23 buffers, 18 taken back (bound
       3.265 ns); registers from 2.656 to 3.365 ns, 436 groups before
       2.865 ns delayed, 24 of them by two buffers; 2 delay cells into
       ``clk_half``; 14 pins over their limits (10 bank inputs buffered,
       13 drivers sized up or buffered); 1,169 nets routed again, 0
       violations and 0 antenna violations at the end
   * - final stage, fill, seal ring and GDS
     - 8 min
     - ``cat_chip.gds`` at 18:27, 4 h 58 min after the start
