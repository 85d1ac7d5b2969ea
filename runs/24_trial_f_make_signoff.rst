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

Sign-off
--------

The sign-off command started at 18:28. Its items as they ended, from the
run's log: lock, frozen and rebuilt N/A (the clone has no lock to compare);
design, size, structure, bench, equiv, crossings, antenna, coverage,
placement, gatesim, mutants, rtl, drc, power, macros, lvs, grid and ir pass;
routing OPEN on the ``tool:`` row (still "47 nets above Metal5: clk_core on
TopMetal2 at 415.000 105.000 um, ..." with signoff 1.6d, so make
signal-layers stands in); parasitics, corners, constrained, exceptions,
sdc and goals pass. The verdict, at 20:15 (1 h 47 min of sign-off)::

  FAIL  electrical   41 of 46 items passed
  FAIL  slack        97 of 99 items passed
  OPEN  clocks       35 of 40 items passed
  SIGNOFF FAIL cat_chip (not signed off): 24 passed; failed: slack,
    electrical; open: routing, clocks; not applicable: lock, frozen,
    rebuilt, levels, faults, record

  fail recovery/scan_shift/slow_1p08V_125C: -0.37325 ns (at least 0),
    rst_n to u_core/u_mbist_ctrl/g_port[2].men_q$_DFF_PN0_/RESET_B;
    21 of 8671 endpoints miss, by 5.801 ns in all   (scan_capture the same)
  fail slew/func/typ_1p20V_25C: 370.87 ps (at most 150),
    u_core/u_beam_engine/u_search/g_beam[1].base_q[6]$_DFF_PN0_/CLK;
    54 of 9055 pins over   (every mode the same)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    u_core/u_beam_engine/g_beam[4].u_accum/place22194/X 302.2 fF (at most 300)

Slack and electrical fail rather than stand open because their pending
rows were taken out at 72b9757; the clocks item stands on its pending row.
Other figures of the report: 58,630 placed cells, 1,097,520 um2 of cell
area (54.19%), 4,904,101 um of wire, 146.9 mW, IR drop 1.01%, 0 router and
0 DRC violations, search 4,142 cycles, 0 dropped events.

Figures read from sign-off's reports (``timing/MODE/CORNER``, the worst
slack over every path group), against run 22:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 24
     - Setup, run 22
     - Hold, run 24
     - Hold, run 22
   * - func, bist and jtag at slow
     - +0.246 ns
     - +0.036 ns
     - +0.199 ns
     - +0.340 ns
   * - func and bist at typical, fast
     - +1.615, +2.084 ns
     - +1.591, +2.080 ns
     - +0.124, +0.043 ns
     - +0.165, +0.062 ns
   * - scan_shift and scan_capture at slow
     - **-0.373 ns** on 21 of 8,671 endpoints (5.801 ns in all)
     - -0.064 ns on 2
     - +0.327 ns
     - +0.340 ns
   * - scan modes at typical, fast
     - +2.903, +4.753 ns
     - +3.090, +4.901 ns
     - +0.179, +0.079 ns
     - +0.189, +0.084 ns

Electrical, off the pads: one capacitance pin at slow and typical,
``g_beam[4].u_accum/place22194/X`` at 302.2 fF against 300 fF (run 22:
fanout23472 at 318.7 fF); no slew pin at any corner. The timer's fanout
table lists two drivers over 8, ``u_mbist_ctrl/fanout24300`` (17 loads)
and ``u_search/fanout24301`` (10), whose nets hold 9 and 2
``sg13g2_antennanp`` diodes (a query of the final database); run 23's
sign-off did not fail such counts.

The scan-mode miss, as sign-off reports it (scan_shift, slow)::

  rst_n (in)                               0.2974 ^
  u_pad_rst_n/p2c (sg13g2_IOPadIn)         0.5246 ^
  u_core/u_core_reset_sync/_7_/Y            0.9278 ^
  u_core/place19084/X (sg13g2_buf_4)        1.4401 ^
  u_core/u_mbist_reset/_7_/Y (nand2_2)      2.9074 ^   309.2 fF
  u_core/u_mbist_ctrl/place16579/X (buf_4)  3.8586 ^   326.5 fF
  u_core/u_mbist_ctrl/fanout23081/X (buf_2) 4.7834 ^   350.7 fF
  u_core/u_mbist_ctrl/fanout24300/X (buf_2) 6.1624 ^   493.2 fF, fanout 17
  u_core/u_mbist_ctrl/place16577/X (buf_2)  7.2410 ^
  .../g_port[2].men_q/RESET_B               7.6129     required 7.2396
                                                       slack -0.3733

fanout24300's net has 8 real loads and 9 antenna diodes. The second
round's repair_design put the buffer (no longer a buf_1) on the estimated
net; the round's antenna repair, after its electrical repair, then added
the diodes, which no repair sees. Run 20's second round met the same
pattern (a reset fanout buffer with 18 loads and 476 fF), which is why the
jumpers come first; here they were not enough.

Clock-pin slew at typical, by our reading of the register lines of
sign-off's func table (``timing/func/typ_1p20V_25C/sta.tsv``, the larger
of rise and fall): 60 register clock pins over 150 ps (sign-off's clocks
item counts 54 of 9,055 pins), worst 370.9 ps on
the search unit's ``g_beam[1].base_q[6]`` and ``[2]``, then
``u_mbist_ctrl``'s ``fail_q`` and ``mismatch_q`` at 338 ps (run 22:
409.9 ps on 100 pins; run 23: 385.9 ps on 9). The guard took back 44 of
98 splits in round 1 and 18 of 23 in round 2, since their registers
would have come within 0.1 ns of the latest register.

Figures of our own
------------------

``make figures-clocks`` on run 24's ``6_final.odb`` with sign-off's
parasitics (``parasitics/slow_1p08V_125C.spef`` and ``fast``), run by hand
at 2 threads beside the sign-off command, with main's unchanged figure
scripts (``runs/`` and docs differ from the clone, nothing else)::

  clk_core insertion, pad to flop clock pins: 3.347 ns
  clk_core flop skew: 0.503 ns over 8595 flops, earliest
    g_lane[1].u_lane/current_q[229], latest g_beam[0].g_bank[0].u_bank/read_data[27]
  PASS clocks slow: insertion 3.347 ns, skew 0.503 ns
  PASS clocks fast: figures complete, insertion and skew reported only

The register skew is under 0.6 ns for the first time (run 22: 0.718 ns;
trial F's second round alone read 0.598 ns by the ECO's extraction), with
insertion held (run 22: 3.343 ns). At slow the clk_core registers lie
from 2.844 to 3.347 ns; no clock pin is in the slow slew table
(``clock_slew_slow.csv`` empty). The run's own ``make figures-clocks`` step, after the sign-off
command, gave the same lines (fast: insertion 1.581 ns, skew 0.344 ns).

Own steps of the run that had ended by 20:37, each passing: bsdl-check,
bsdl-bad, padlist, padlist-bad, handoff, handoff-bad, mbist-sim,
mbist-bad, scan-sim, reset-sim, gate-bad, scan-capture, figures-clocks,
figures-layout (8 chains of 1,116 and 1,117 flops, within 0.09%; hold
buffers 0.28% of the cell area; TopMetal2 spacing clean; core utilization
53.49%), scan-bad and chain-summary; then figures-power (MBIST 135.36 mW
in the core against 128.58 mW in the search window; IR drop at most 1.24%
on VDD in the search window) and signal-layers (53,066 nets, none above
Metal5 in the core or the pad ring). The run ended at 21:00 with
"signoff: 1 of 19 steps failed" (the sign-off command) and make's exit
code 2: 7 h 31 min in all, with the trial and a CI rehearsal beside it.
A second CI rehearsal on a clean clone of f3cadd6 (empty HOME) ended
"ci: 8 passed, 0 failed", rc 0.

What it decided
---------------

Trial F is kept on main: against run 22 it meets the register skew
(0.503 ns) and insertion (3.347 ns), and improves func setup (+0.246 ns)
and the capacitance miss (302.2 fF against 318.7 fF), but rst_n's
test-mode bound is worse (-0.373 ns against -0.064 ns) behind a reset
buffer that antenna diodes loaded after the round's repair. The pending
rows for slack and electrical, taken out at 72b9757, are back with run
24's figures, so run 24's own verdict reads FAIL on them; the clock_skew
row is gone.

Next step at the cause: after the ECO's antenna repair, size up or split
each driver whose net gained diodes past its load or fanout limit, then
route those nets again, as a scripted stage on the routed database; and
judge the scan-mode bound after the diodes are in.
