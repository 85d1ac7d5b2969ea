ECO in two rounds
=================

Run 20 holds the trials of the two-round ECO on run 19's routed database
(``5_3_fillcell.odb``, the router's result, which is byte for byte that of
runs 16, 18 and 19). Each trial ran from a clean clone, in a build folder of
its own, at 6 threads: the ECO stage as ``make eco`` runs it (extraction,
round 1, extraction, round 2), the final stage, and then sign-off's routing
and antenna items and its slack, electrical and clocks items, with ``make
figures-clocks`` on sign-off's extraction. No GDS, DRC, LVS or other own
check ran on them.

Why a second round
------------------

Trial 3 of run 18 showed the gap that one round leaves. Its repair met
func setup by its own reckoning (+0.068 ns at slow), but every net that
the round had changed was judged by its placement estimate until it was
routed, and sign-off then read -0.796 ns behind buffers that the round had
added: a ``buf_1`` on 263 fF and a ``nand3_1`` on 202 fF with 2.7 ns of
slew in beam 4's accumulator read address. The second round reads the
first round's routed result through the same extraction, so that only the
nets that it changes itself are estimated (51 to 290 of them, against
1,104 to 1,298 in the first round).

Trial A (commits ad8e32a and 9d66057)
-------------------------------------

Round 1 ran commit ad8e32a, round 2 commit 9d66057 (the clone was brought
forward between the rounds; only the second round's code differs). Beside
the second round, this ECO moved leaf clock buffers: every leaf buffer of a
clock net standing over 60 um from one of its registers, with their middle
over 30 um away, went to that middle. This was meant for the clock-pin
slew at typical (run 19: 113 pins over 150 ps, all on 29 leaf nets of
``sg13g2_buf_16`` whose wires, not their drivers, set the slew; one buffer
stood 150 um below the six registers that it clocks, 0.18 pF of wire).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction and round 1
     - 62 min
     - 383 leaf buffers moved, six BIST data trees, 427 buffers for slew,
       load and fanout, setup repair (func -2.379 to +0.068 ns by its
       reading), 44 hold buffers, 37 delay cells into ``clk_half``, 52
       bank inputs buffered, 66 drivers sized up or buffered, 8 nets split,
       2,182 nets routed again to 0 violations, 98 antenna diodes
   * - extraction and round 2
     - 58 min
     - 7 more leaf buffers moved; ``clk_core`` registers read 2.510 to
       3.520 ns; 2 early leaf nets delayed; 25 buffers for slew and load;
       func -0.754 to +0.070 ns, bist -0.138 to +0.070 ns, scan_shift hold
       at fast -0.150 to +0.100 ns by its reading; 14 pins over their
       limits left to the pin fix; 381 nets routed again to 0 violations,
       40 antenna diodes
   * - final stage
     - 5 min
     -

Sign-off on trial A's database:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Trial A
   * - routing, antenna
     - only the ``tool:`` row open; antenna passes
     - the same
   * - func and bist at slow
     - setup -1.581 ns (accumulator read address, 108 endpoints)
     - recovery -0.645 ns into the MBIST port registers' reset (31
       endpoints); setup -0.0006 ns on one queue register's own loop
   * - scan modes at slow
     - -0.374 ns (rst_n's test-mode bound)
     - recovery -2.197 ns (45 endpoints) and setup -0.888 ns on the same
       bound
   * - hold
     - +0.032 ns at fast
     - scan modes -0.364 ns at fast (2 endpoints); func +0.073 ns
   * - electrical at slow
     - 59 slew, 24 capacitance, 3 fanout pins
     - 19 slew pins (worst 3.088 ns on the MBIST reset net, against
       2.507 ns), 2 capacitance pins (476.7 and 343 fF against 300 fF)
   * - clock-pin slew at typical
     - 382.5 ps, 113 of 9,055 pins
     - 676.43 ps, 21 of 9,055 pins
   * - ``clk_core`` insertion and skew at slow (``make figures-clocks``)
     - 3.392 and 0.763 ns
     - 3.654 and 0.986 ns

Sign-off's lines (``signoff run --only slack,electrical,clocks``, which
took 1 h 59 min at 6 jobs)::

    OPEN  electrical   26 of 46 items passed
    OPEN  slack        83 of 99 items passed
    OPEN  clocks       35 of 40 items passed
    figures: period_ns=7.5 setup_slack_ns=-2.1972 hold_slack_ns=-0.36432

The accumulator paths of run 19 and trial 3 are gone: the second round
repaired them on their routed wires. Two things got worse, and both came
from this trial's own steps:

- Moving the leaf buffers took the clock-pin slew misses from 113 pins to
  21, but lengthened their input wires, which every other leaf of the same
  parent shares. The search unit's offset registers of
  beam 1 ended latest at 3.654 ns, behind a split copy of a leaf buffer
  that drives 391 fF at the fast corner with 0.54 ns of slew at its
  registers (676 ps at typical, the worst clock pin), and the scan shift
  path from ``base_q[0]`` into ``base_q[1]`` lost 0.36 ns of hold to it.
- A reset fanout buffer that the second round added (``fanout23455``, a
  ``buf_1``) was judged by its placement estimate and then took 18 loads,
  among them antenna diodes from the round's antenna repair, and 476 fF,
  2.2 ns past rst_n's 7.5 ns test-mode bound and 0.645 ns past the MBIST
  reset's recovery in func.

Commit ca4bfac therefore left leaf buffers where the tree step put them
and a clock buffer's split copy beside its original, tried antenna jumpers
before diodes, and matched the skew step's pin names, since the step had
found only 2 early leaf nets by comparing the database's escaped names with
the timer's. Commit cdce7fa, which run 21 built, had already kept the move
to leaf buffers whose registers see over 0.15 ns of clock slew at slow (43
of them). Run 21 then showed that ECO to be the better measured one, and
main went back to it (a005c98).

Trial B (commit ca4bfac)
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction and round 1
     - 101 min (beside run 21's ECO and sign-off)
     - as trial 3 of run 18, with no leaf buffer moved: 37 delay cells into
       ``clk_half``, 76 pins over their limits left to the pin fix, 8 nets
       split, 1,640 nets routed again; the jumper pass mended none of the
       39 antenna nets, and 89 diodes followed
   * - extraction and round 2
     - 62 min
     - ``clk_core`` registers read 2.5 to 3.535 ns, so 1,308 leaf nets lay
       before the delay step's bound and it left them alone (FLW-0711);
       func -0.817 to +0.059 ns, bist -0.269 to +0.059 ns, scan_shift hold
       at fast +0.010 to +0.100 ns by its own reading; 13 pins over their
       limits left to the pin fix, 193 nets routed again, the jumper pass
       again mended none and 2 diodes followed

``make figures-clocks`` on sign-off's extraction of trial B's layout::

    clk_core  max  flops    8595    2.625    3.343    0.718    2.922
    clk_core insertion, pad to flop clock pins: 3.343 ns
    clk_core flop skew: 0.718 ns over 8595 flops, earliest
      u_core/u_beam_engine/g_lane[1].u_lane/previous_q[8]$_DFF_PN0_/CLK,
      latest u_core/u_beam_engine/g_beam[4].u_accum/write_bin_q[0]$_DFF_PN0_/CLK
    FAIL clocks slow: skew 0.718 ns above 0.6 ns

Without leaf-buffer moves insertion is met again (3.343 ns, against 3.572
ns in run 21 with 43 moves and 3.654 ns in trial A with 383), and skew is
the lowest that a routed layout on this outline has read (0.718 ns; run
19: 0.763 ns). The moves are thus what broke insertion in run 21.

Trial B's sign-off timing items ran at 15 jobs. The command stopped two
seconds after its last STA session had written its tables, with every
mode and corner's reports written but none of its verdict lines for slack,
electrical and clocks, so sign-off's own lines are not here. Its reports,
read over every path group and mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / fast
     - Electrical at slow (pads aside)
   * - func, bist
     - +0.036 / +1.591 / +2.080 ns
     - +0.340 / +0.062 ns
     - 1 capacitance pin (``fanout23472``, 318.7 fF against 300 fF)
   * - scan_shift
     - -0.064 ns (rst_n's test-mode bound into the search unit's base
       registers) / +3.090 / +4.901 ns
     - +0.340 / +0.084 ns
     - the same pin

jtag reads as func: setup +0.036 / +1.940 / +2.247 ns, hold +0.340 /
+0.062 ns. Clock-pin slew at typical, read from the func tables at typical
(the register clock pins' rise and fall slew): 409.9 ps at worst, on the
search unit's ``g_beam[1].base_q[1]``, and 108 register clock pins over
150 ps. The same reading of run 21's tables gives 336.0 ps and 30 pins,
where sign-off's own line said 24 of 9,055, so the count is ours and not
sign-off's. The worst leaf net drives 7 of the search unit's beam 1
registers spread over 950 um from one ``sg13g2_buf_16``.

Against run 21, trial B meets func setup (+0.036 against -0.232 ns),
halves the scan-mode miss (-0.064 against -0.130 ns) and meets insertion,
for the clock-pin slew that the leaf moves had cut (108 register clock pins
over 150 ps at typical, against run 21's 30 by the same reading).

With matched names the delay step is of no use while the latest register
stands more than 0.55 ns after most of the others: it then delays nothing.
The antenna jumper pass of this OpenROAD (``repair_antennas
-jumper_only``) mended none of the nets that it was given, in either round.

Trial C (commit 956648c, reverted by f8c6d80)
---------------------------------------------

Trial C is trial B's ECO with two changes, both from trial B's sign-off
reports, run on run 19's routed database at 6 threads beside run 22.

- Wire estimates of changed nets scaled by 1.5. On trial B, the nets that
  the two rounds created had 1.37 times their placement estimate of wire
  capacitance at sign-off's slow extraction (1.52 times for the second
  round's 49 new nets, 2.2 times at their 90th percentile), and both
  remaining timing misses sat on such nets: rst_n's test-mode bound ran
  through ``fanout23457``, a ``sg13g2_buf_1`` that the second round's last
  ``repair_design`` put on an estimated net and that drove 261 fF with
  1.65 ns of slew at sign-off. That ``repair_design`` runs after the
  round's timing repair, so no repair saw the path again (the round read
  the bound at +0.599 ns, sign-off at -0.064 ns).
- Scattered leaf clock nets split by place. A leaf net with a register
  clock pin over 0.15 ns of slew at slow has its loads cut along the longer
  side until each group spans at most 150 um; a group whose middle lies
  over 60 um from the leaf buffer gets an ``sg13g2_buf_8`` at that middle,
  fed from the leaf net. The leaf buffers themselves stay in place.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction and round 1
     - 126 min (beside run 22)
     - 48 leaf nets split with 117 buffers; 23 pins over their limits left
       to the pin fix (trial B: 76), 2,049 nets routed again
   * - extraction and round 2
     - 100 min
     - 3 more leaf nets split; the delay step left 1,315 leaf nets alone
       (latest register 3.542 ns by its reading); func +0.207 ns and
       scan_shift +0.465 ns at slow, hold +0.005 ns at fast by its own
       reading; 11 pins left to the pin fix, 300 nets routed again

Sign-off's routing item passes but for the ``tool:`` row, and its antenna
item passes. Its timing items (``signoff run --only
slack,electrical,clocks``, with main's pending rows of run 21) ended::

    OPEN  electrical   41 of 46 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst
            u_core/u_beam_engine/g_beam[1].g_bank[0].u_bank/u_macro/A_BM[48]
            0.6049 ns (at most 0.5952), ..._bank/u_macro/A_ADDR[3] 0.5962 ns
            (the same 2 pins in every mode)
    FAIL  slack        99 of 100 items passed
            fail pending/*: nothing fails under the pending row
            cat_chip:slack: remove the row
    FAIL  clocks       40 of 41 items passed
            fail pending/*: nothing fails under the pending row
            cat_chip:clocks: remove the row
    figures: period_ns=7.5 setup_slack_ns=0.016824 hold_slack_ns=0.010978

So sign-off finds nothing under slack and clocks (their rows had been
written for run 21), and electrical is open on two bank inputs by up to
9.7 ps. Against trial B, whose ECO result run 22 repeats byte for byte:

.. list-table::
   :header-rows: 1

   * - Item
     - Trial B
     - Trial C
   * - setup, every functional mode at slow
     - +0.036 ns
     - +0.017 ns (a bank data input of beam 0)
   * - rst_n's test-mode bound, scan modes at slow
     - -0.064 ns, 2 endpoints
     - +0.508 ns
   * - hold at fast
     - +0.062 ns
     - +0.011 ns (a boundary register of the TAP)
   * - electrical at slow (pads aside)
     - 1 capacitance pin (318.7 fF)
     - no capacitance pin; 2 bank input pins at 0.605 and 0.596 ns against
       0.595 ns. The timer's fanout reports list 2 ECO buffers at 12 and 9
       loads against 8, counting 4 and 5 antenna diodes that their nets got
       after the fanout split; sign-off's item does not fail them
   * - clock-pin slew at typical
     - 108 register clock pins over 150 ps by our reading, worst 409.9 ps
     - sign-off's clocks item passes; worst 113.9 ps by our reading
   * - ``make figures-clocks`` at slow
     - insertion 3.343 ns, skew 0.718 ns
     - insertion 3.568 ns, skew 0.938 ns

The scale took the scan-mode miss to +0.508 ns, and the split took the
clock-pin slew to 113.9 ps. But the split also made the registers it serves
the latest of all: the latest is now ``u_search/g_beam[1].base_q[2]`` at
3.568 ns, behind a split buffer whose input still hangs on the long leaf
wire (0.580 ns of slew there, the worst clock slew of the layout), where
trial B had those registers near 3.1 ns. The next attempt keeps the scale,
splits only where the registers' arrival after the split stays under the
insertion limit, drives a far group from the leaf's parent where it must,
and adds the antenna diodes' loads to the fanout split. Trial C is not on
main, since run 22 is the closing run.
