Trial D's ECO in a clean make signoff
=====================================

Run 23 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 47772f8, with an empty HOME, at 8 threads (``NUM_CORES=8``) and 12
sign-off jobs. Nothing was changed in the clone while it ran. Commit 47772f8
gave the ECO (``flow/eco.tcl``) three changes against run 22's (trial B):

- Wires that the ECO changes are estimated at 1.5 times the platform's
  resistance and capacitance per micron until they are routed and
  extracted, as in run 20's trial C (trial B's new nets had 1.37 times
  their estimated capacitance at sign-off).
- Leaf clock nets with a register clock pin over 0.15 ns of slew at slow
  are cut by place into groups of at most 150 um (half perimeter), and
  each group over 60 um from its leaf buffer gets an ``sg13g2_buf_8`` at
  its middle (trial C's split). New here: the arrivals are timed again
  after the split, and a split whose registers come later than 0.05 ns
  before the latest register of the unsplit tree is taken back.
- Bank data, mask and address inputs over 85% of their 0.5952 ns slew
  limit get the pin buffer and driver upsizing that over-limit pins get
  (trial C left two at up to 0.605 ns).

The router's result (``5_3_fillcell.odb``) is that of runs 16 to 22.

Build
-----

Beside it ran: trial D's first round on run 22's routed database at 4
threads until its electrical step had run (a check of the new code,
stopped after 50 min), a CI rehearsal, the second rounds of trials E and
E2 at 4 threads and of E3 at 2 (below), and single-thread timing queries.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 10 min
     - as run 22
   * - tree step
     - 10 min
     - as run 22
   * - global route
     - 5 min
     - no overflow
   * - detailed route
     - 64 min
     - 0 violations
   * - ECO extraction and round 1
     - 12 and 84 min
     - six BIST data trees; 48 scattered leaf nets split with 117
       buffers, 7 of them taken back (bound 3.471 ns, kept splits up to
       3.451 ns by the round's reading); 37 delay cells into
       ``clk_half``; 32 pins over their limits or near the bank limit (26
       bank inputs buffered, 28 drivers sized up or buffered); 2 nets
       split for fanout; 2,072 nets routed again
   * - ECO extraction and round 2
     - 12 and 63 min
     - 4 leaf nets split with 5 buffers, none taken back; ``clk_core``
       registers read up to 3.607 ns, so 1,469 leaf nets lay before the
       delay step's bound and it left them alone (FLW-0711); func +0.095
       ns, scan_shift +0.589 ns at slow and hold +0.069 ns at fast by its
       own reading; 12 pins to the pin fix (11 bank inputs), 1 net split
       for fanout, 297 nets routed again
   * - final, GDS, seal ring and fill
     - about 10 min
     - ``cat_chip.gds`` check passes

The sealed GDS was done about 4 h 30 min after the start (06:12 to about
10:45), and the sign-off command took 1 h 49 min (about 10:45 to 12:34).

Sign-off
--------

``SIGNOFF FAIL cat_chip (not signed off): 24 passed; failed: electrical;
open: routing, slack, clocks``. The electrical item failed only because
its pending row, left from run 22, found nothing under it ("nothing fails
under the pending row cat_chip:electrical: remove the row"). Slack reads
32 of 11,947 endpoints missing at slow in func, bist and jtag, by 6.91 ns
in all; clocks reads 385.95 ps on 9 of 9,055 pins at typical.

Figures from sign-off's reports (``timing/MODE/CORNER``), against run 22:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 22
     - Run 23
   * - setup, func, bist and jtag at slow
     - +0.036 ns (met)
     - -0.742 ns on 5 endpoints, all from beam 0's accumulator
       ``bypass_q`` into bank 0's ``A_DIN`` pins
   * - scan modes at slow
     - recovery -0.064 ns on rst_n's test-mode bound
     - +0.209 ns (met); the same path, with no buf_1 on 261 fF in it
   * - setup at typical and fast
     - +1.591 and +2.080 ns
     - +1.437 and +1.974 ns
   * - hold
     - +0.062 ns at fast, +0.340 ns at slow
     - +0.069 ns at fast (func), +0.302 ns at slow
   * - electrical at slow
     - 1 capacitance pin (318.7 fF)
     - nothing fails (the item failed only on run 22's pending row, which
       found nothing under it); the timer's fanout tables list
       ``u_core/u_mbist_ctrl/wire23827`` (14 loads),
       ``u_search/fanout23829`` (12) and ``wire23852`` (9), counting
       antenna diodes, which sign-off counts as capacitance and not as
       fanout
   * - clock-pin slew at typical
     - 409.9 ps, 100 of 9,055 pins (our reading: 108 register pins)
     - 385.9 ps on 9 register pins by our reading of the tables, worst
       the search unit's ``g_beam[1].base_q[6]``

The setup miss, as sign-off reports it at slow (func)::

    g_beam[0].u_accum/bypass_q/CLK                      2.956
    g_beam[0].u_accum/bypass_q/Q (sdfrbpq_2)            3.341
    fanout23864/X (sg13g2_buf_1)   199.5 fF  slew 1.256  4.319
    fanout23863/X (sg13g2_buf_1)                        4.819
    ... 17 cells of the accumulator's write logic
    g_beam[0].g_bank[0].u_bank/u_macro/A_DIN[51]      10.953
    clock: pad, trunk, bank tap, leaf_split_97..(buf_8) 9.387
    library setup 0.875                        slack -0.742

``fanout23864`` and the three buffers of the fanout tables are all the
second round's: none of them is in the first round's result
(``5_4_eco_1.odb``). The three drive 9 to 14 loads because the antenna
repair after the round's fanout split put 5 to 10 ``sg13g2_antennanp``
diodes on them; sign-off notes that it counts diodes as capacitance and
not as fanout, so they do not fail. ``fanout23864`` (a buf_1 driving a
register, a buffer and 2 diodes) comes from the second round's last
``repair_design``, after the round's timing repair, on a wire that
sign-off reads at 199.5 fF, estimates scaled by 1.5 or not. So the scaled
estimates mended run 22's scan-mode miss but not its cause: a repair after
the round's timing repair still adds small buffers on long new wires.

The bank's clock pin in the path hangs behind a slew-split buffer
(``leaf_split_...`` on ``A_CLK``): the split treats a bank's clock pin as a
register's. That alone adds delay on the capture side and would help
setup here.

Figures of our own
------------------

``make figures-clocks`` on sign-off's slow extraction::

    clk_core  max  flops    8595    2.636    3.621    0.985    2.921
    clk_core insertion, pad to flop clock pins: 3.621 ns
    clk_core flop skew: 0.985 ns over 8595 flops, earliest
      u_core/u_beam_engine/g_lane[3].u_lane/current_q[218]$_DFF_PN0_/CLK,
      latest u_core/u_mbist_ctrl/fail_q[11]$_DFF_PN0_/CLK
    Worst clock network slew: 0.631 ns at
      u_core/u_mbist_ctrl/leaf_split_8922952/A
    FAIL clocks slow: insertion 3.621 ns above 3.5 ns, skew 0.985 ns
      above 0.6 ns

Insertion is broken again (run 22: 3.343 ns), by a register behind a
slew-split buffer whose input sees 0.631 ns of slew. The split's guard
could not prevent it: the round read its latest register in the flow
constraints at 3.521 ns (the TAP, through the test clock muxes), so the
guard allowed split registers up to 3.471 ns by its reading, far above the
func registers' real latest (3.334 ns in run 22's first round). The other
own checks passed: figures-layout, figures-power, signal-layers, scan-sim,
reset-sim, scan-capture, chain-summary, bsdl-check, padlist, mbist-sim,
handoff and every bad case. The run ended at 13:02, 6 h 50 min after its
start, with "signoff: 2 of 19 steps failed" (the sign-off command and
``make figures-clocks``).

What it decided
---------------

Trial D is not kept: main's flow goes back to run 22's (trial B's ECO),
and run 22 stays the closing run (commit c7e73db, whose message still
counts the three buffers of the timer's fanout tables as misses; sign-off
does not fail them). Run 23 met the scan-mode bound and
lowered the clock-pin slew misses from 100 to 9 pins and left nothing
electrical, but it lost functional setup (-0.742 ns on 32 endpoints), on a
net of the second round, and insertion (3.621 ns) and skew (0.985 ns) by
our own figures, behind a split buffer that its guard let through.

Trials E, E2 and E3: the skew step's reference
----------------------------------------------

Run 22's second round read its latest ``clk_core`` register at 3.535 ns
and left every early leaf net alone (FLW-0711). Its arrivals are read in
the flow constraints, where ``test_mode`` is free and ``clk_core`` also
reaches the TAP's and the link receiver's registers through the test clock
muxes. A query on run 22's first-round result (``5_4_eco_1.odb`` with its
own extraction, slow corner) shows it:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Registers
     - Earliest
     - Latest
   * - flow (``cat_chip_flow.sdc``)
     - 8,912
     - 2.503 ns, the link receiver's ``capture_data_q``
     - 3.53 ns, the TAP's ``boundary_update`` and ``ir_q``
   * - func
     - 8,595 flops and latches
     - 2.627 ns, lane 1's ``previous_q[8]``
     - 3.334 ns, beam 4's ``u_accum/write_bin_q[0]`` (sign-off's figure
       for run 22: 3.343 ns)

Run 23's second round read 3.607 ns in the flow constraints and left
1,469 leaf nets alone the same way.

The four earliest registers in func (2.627 to 2.655 ns, lanes 1 and 3)
hang on upper tree nets beside leaf buffers, so even a correct bound would
not reach them: the step only delays leaf nets whose registers are all
early.

Three trials of the second round alone, on run 22's first-round result
(trial B's), each at fixed threads, judged by func arrivals on the ECO's
own extraction of the rerouted result (no sign-off run):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Second round
     - Earliest / latest register, skew
   * - E (commit 00c8be5)
     - trial D, with arrivals read in func's constraints and the slew
       split held to the latest register
     - 119 split buffers, 19 taken back; 182 leaf nets delayed before
       2.818 ns; func +0.246 ns, scan +0.092 ns by its reading
     - 2.619 ns (lane 1, upper net) / 3.389 ns (beam 1's accumulator
       behind a split buffer 500 um from its leaf buffer): 0.770 ns
   * - E2 (commit b82bc63)
     - E, and early registers on upper tree nets delayed alone
     - 218 nets delayed, 4 of them by two buffers
     - 2.794 ns (lane 2) / 3.419 ns (beam 0's bank 0 read registers):
       0.625 ns
   * - E3 (commit f5a3fe7)
     - E2, every early register delayed in place groups of at most 150
       um, the slew split held 0.1 ns under the latest register
     - 233 groups delayed, 4 of them by two buffers; 44 of 119 split
       buffers taken back
     - not measured: its rerouted result was not extracted before this
       record was written

The split buffers' registers came out up to 0.06 ns later after routing
than the round's estimate (trial E: 3.331 ns by estimate, 3.389 ns
extracted), so a split needs margin under the latest register.
