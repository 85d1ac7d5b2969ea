Closing run with the two-round ECO
==================================

Run 21 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone,
with an empty HOME, at 8 threads (``NUM_CORES=8``) and 12 sign-off jobs. It
started from commit 9d66057. Its clone was brought forward twice while it
ran, each time before the stage that reads the changed file and with only
``flow/eco.tcl`` changed: to 75a9ba9 during detailed routing, seven
seconds before the ECO's first round started, and to cdce7fa while that
round ran, a change to the second round's code alone. Nothing ahead of the
ECO reads ``flow/eco.tcl``, and the first round's code is the same in
75a9ba9 and cdce7fa, so the run is that of cdce7fa; the one trace of the
older commit is the ECO's stage hash, taken from 9d66057's script, so a
later ``make`` in that folder would run the ECO again. A clean ``make
signoff`` at 7503fe6 (run20 in the build folders) had been started 20
minutes before and was stopped to take the two-round ECO.

The router's result is byte for byte that of runs 16, 18 and 19
(``5_3_fillcell.odb``), since nothing ahead of the ECO changed.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 7 min
     - as run 19
   * - tree step
     - 8 min
     - as run 19
   * - global route
     - 4 min
     - no overflow
   * - detailed route
     - 52 min
     - 0 violations
   * - ECO extraction and round 1
     - 12 and 57 min
     - six BIST data trees, 43 leaf clock buffers moved to their registers
       (those with a clock pin over 0.15 ns at slow), 37 delay cells into
       ``clk_half``, 8 nets split for fanout, 1,707 nets routed again to 0
       violations
   * - ECO extraction and round 2
     - 11 and 61 min
     - 5 more leaf buffers moved, 2 early leaf nets delayed (one by two
       buffers), func setup -0.606 to +0.103 ns and scan_shift hold at fast
       -0.150 to +0.101 ns by its own reading, 9 delay cells into
       ``clk_half``, 11 pins over their limits left to the pin fix, 338 nets
       routed again to 0 violations, 11 antenna diodes
   * - final, GDS, seal ring and fill
     - 9 min
     - ``cat_chip.gds`` check passes

The sealed GDS was done 3 h 42 min after the start (15:20 to 19:02). The
sign-off command then took 1 h 48 min (its last item at 6,171 s) and our
own checks 22 min, 5 h 51 min in all. The run ended with "signoff: 1 of 19
steps failed": ``make figures-clocks``. The sign-off command itself now
counts as passed by make, since its verdict is SIGNOFF OPEN with every miss
on the pending list.

Sign-off
--------

``SIGNOFF OPEN cat_chip (not signed off): 24 passed; open: routing, slack,
clocks, electrical``. Every open item has its row in ``signoff/pending``;
run 19 read SIGNOFF FAIL, since its slack item had no row then.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 21
   * - setup, func, bist and jtag at slow
     - -1.581 ns, 108 endpoints
     - -0.232 ns, 2 endpoints: beam 2's queue from ``marker_pointer_q[1]``
       (an ``sdfrbpq_1`` on 161 fF) through its accumulator and back into
       ``write_pointer_q[3]``
   * - scan modes at slow
     - -0.374 ns on rst_n's test-mode bound
     - recovery -0.130 ns on 3 endpoints of the same bound, into the search
       unit's base registers of beam 1
   * - setup at typical and fast
     - +1.598 and +2.084 ns
     - +1.583 and +2.076 ns
   * - hold
     - +0.032 ns at fast
     - +0.064 ns at fast, +0.172 ns at slow
   * - electrical at slow
     - 59 slew, 24 capacitance, 3 fanout pins
     - 2 capacitance pins (ECO fanout buffers at 323.1 and 301 fF against
       300 fF); no slew or fanout miss at any corner
   * - clock-pin slew at typical
     - 382.5 ps, 113 of 9,055 pins
     - 336.0 ps, 24 of 9,055 pins, worst the search unit's lane shift
       register of beam 1
   * - DRC, LVS, antenna
     - pass
     - pass (DRC 3 of 3, LVS 24 of 24)
   * - IR drop, power
     - 1.03%, 146.4 mW
     - 1.02%, 146.4 mW
   * - routing
     - only the ``tool:`` row
     - the same

Figures of our own
------------------

``make figures-clocks`` on sign-off's slow extraction::

    clk_core  max  flops    8595    2.637    3.572    0.935    2.915
    clk_core  max  banks      12    1.877    1.985    0.107    1.929
    clk_core insertion, pad to flop clock pins: 3.572 ns
    clk_core flop skew: 0.935 ns over 8595 flops, earliest
      u_core/u_beam_engine/g_lane[3].u_lane/current_q[218]$_DFF_PN0_/CLK,
      latest u_core/u_mbist_ctrl/g_port[3].men_q$_DFF_PN0_/CLK
    FAIL clocks slow: insertion 3.572 ns above 3.5 ns, skew 0.935 ns above 0.6 ns

Insertion, which run 19 met at 3.392 ns on the same tree, is now over its
limit, and skew grew from 0.763 to 0.935 ns. The ECO's leaf-buffer moves
are the cause: a moved buffer's input wire is longer, and every other leaf
of the same parent shares it. Run 20's trial A, which moved 383, read 3.654
and 0.986 ns, and trial B, which moved none, read 3.343 and 0.718 ns on the
same routed database. The second round's delay step acted on only 2
leaf nets, because it compares the database's escaped pin names with the
timer's; with matched names, its bound of 0.55 ns before the latest
register would have had well over 400 nets before it (run 20's trial B
read 1,308), and the step leaves them alone then.

``make figures-power``: MBIST 134.78 mW in the core against 127.13 mW in
the search window and 97.52 mW over the workload; drop 1.19% (VDD) at
MBIST, 1.23% in the search window and 0.95% over the workload. ``make
signal-layers``: no signal or clock wire above Metal5 (52,357 nets).

``make figures-layout``: chains 1,117 and 1,116 flops (0.09%), utilization
53.14%, 171 hold buffers (0.26% of the standard-cell area, 258 delay
cells in all), TM2.bR clean. Scan shift (18,390 bits) and capture (8,106
bits compared) show no mismatch, reset-sim, mbist-sim, bsdl-check and the
pad list pass, ``make handoff`` makes 14 of 14 views, and every bad case
fails as it must.

What it decided
---------------

The second ECO round is kept: it took setup from -1.581 to -0.232 ns and
the electrical misses from 86 pins to 2. The leaf-buffer move cut the
clock-pin slew misses from 113 pins to 24, but cost the insertion limit.
Commit ca4bfac had dropped the moves and mended the delay step's names on
the strength of trial A alone. Main went back to this run's ECO (a005c98)
so that the closing commit is the one that run 21 built; trial B has since
shown that ca4bfac's ECO meets insertion again (3.343 ns) with the lowest
routed skew so far (0.718 ns), which makes it the ECO for the next closing
run, once its sign-off timing is read.
