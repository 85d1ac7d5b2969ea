Closing run and release 1.0
===========================

Run 19 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 3619dec, with an empty HOME, at 8 threads (``NUM_CORES=8``) and 12
sign-off jobs. It is the closing run of the 53% outline and the release
run: commit 3619dec is release 1.0. The design is not signed off.

Against run 16 it carries the ECO of run 18's trials (the wide-rule clock
nets routed again whole, hold into ``clk_half`` repaired at the fast corner
alone, 20% margins in repair_design, bank inputs buffered and weak drivers
sized up), the Metal3 fill, setup repair in rounds, three times every
sign-off time-out, the Liberty timing models and the hand-off among our own
steps. Its router result is byte for byte run 16's (``5_3_fillcell.odb``),
since nothing ahead of the ECO changed.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 7 min
     - as run 16
   * - tree step
     - 12 min
     - as run 16
   * - global route
     - 6 min
     - no overflow
   * - detailed route
     - 56 min
     - 0 violations, antenna rounds to 0
   * - ECO
     - 40 min
     - 384 buffers for slew, fanout and load, six BIST data trees, 36 delay
       cells into ``clk_half``, 51 bank inputs buffered and 61 drivers
       sized up, 8 nets split for fanout, 1,409 nets routed again to 0
       violations
   * - final, GDS, seal ring and fill
     - 8 min
     - ``cat_chip.gds`` check passes

The GDS was done 2 h 10 min after the start, the sign-off command took 1 h
38 min and our own checks 39 min, 4 h 28 min in all. The run ended with "signoff:
2 of 19 steps failed": the sign-off command and ``make figures-clocks``.

Sign-off
--------

The sign-off command printed::

    SIGNOFF FAIL cat_chip (not signed off): 24 passed; failed: slack; open: routing, clocks, electrical

DRC, LVS, grid, IR, power, antenna, corners, parasitics, constraints,
exceptions and every function and logic check pass. Figures are from the
sign-off reports, read over every path group.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16
     - Run 19
   * - setup, func, bist and jtag
     - -2.227 ns at slow
     - -1.581 ns at slow (108 endpoints), +1.598 ns at typical, +2.084 ns
       at fast
   * - hold, every mode
     - -1.190 ns at slow, -0.539 ns at fast (into ``clk_half``)
     - +0.326 ns at slow, +0.032 ns at fast
   * - setup, scan modes
     - -0.588 ns at slow
     - -0.374 ns at slow, rst_n's test-mode bound (23 endpoints)
   * - slew, capacitance and fanout pins at slow
     - 191, 82 and 11
     - 59, 24 and 3 (none over in slew at typical or fast)
   * - clock-pin slew at typical
     - not judged (time-out)
     - 382.5 ps against 150 ps, 113 of 9,055 pins
   * - routing and LVS
     - 19 open clock nets, 47 Min_Area markers
     - no open, no marker; only the ``tool:`` top-layer row
   * - DRC
     - M3Fil.h in four windows
     - clean
   * - utilization (sign-off's figure)
     - 53.7%
     - 53.8%, 1,079,804 um2 of cells, 57,671 placed cells
   * - power and drop at the MBIST load
     - 145.9 mW, 1.00%
     - 146.4 mW, 1.03%

The setup miss is beam 1's accumulator read address into its two banks:
an ``o21ai_1``, which has no larger size, drives 257 fF with 3.8 ns of
slew, and the ECO had met the path on its nominal extraction. The
scan-mode miss is rst_n's 7.5 ns test-mode bound through ``fanout22932``, a
buf_1 that the ECO's antenna repair loaded with 16 diodes after timing
repair (453 fF). Clock-pin slew at typical misses on the leaves below the
small clock gates (the worst is the search controller's base register of
beam 1). Run 18's third trial takes up the first two.

Own checks
----------

Every own step passed but ``make figures-clocks``, which fails on the skew.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 19
   * - ``make figures-clocks`` (sign-off's extraction, slow)
     - FAIL: insertion 3.392 ns (limit 3.5), skew 0.763 ns (limit 0.6),
       from lane 1's gated registers (2.629 ns) to beam 4's accumulator
       behind its gate (3.392 ns); banks 1.824 to 1.913 ns
   * - ``make figures-layout``
     - utilization 53.06%, chains 1,117 and 1,116 (0.09%), hold buffers 79
       cells (0.12%), TM2.bR clean
   * - ``make figures-power`` (typical)
     - MBIST 134.83 mW in the core, drop 1.19% (VDD) and 1.04% (VSS);
       search window 127.25 mW, 1.23% and 1.03%; workload 97.61 mW, 0.97%
       and 0.86%
   * - ``make signal-layers``
     - no wire above Metal5 on 52,161 nets
   * - ``make scan-sim``, ``make scan-capture``
     - 8 chains, 18,390 bits shifted, 0 mismatches; 8,106 bits captured
       and compared, 0 mismatches, 824 excluded
   * - ``make reset-sim``
     - 400 cycles, 0 unknown outputs, IDCODE read back
   * - ``make mbist-sim``
     - the ``mbist`` and ``tap`` runs pass on the final netlist
   * - ``make bsdl-check``
     - 41 of 41 cells, 7 instructions with 17 opcodes, UrJTAG reads the file
   * - ``make padlist``, ``make chain-summary``
     - pass; ``doc/pads.rst`` and ``doc/scan_chains.rst`` came out unchanged
   * - ``make handoff``
     - 14 of 14 views with the manifest, the three Liberty models among
       them
   * - the bad cases (``gate-bad``, ``scan-bad``, ``mbist-bad``,
       ``bsdl-bad``, ``padlist-bad``, ``handoff-bad``)
     - each fails its check as it must

The picture ``runs/cat_chip_final.png`` is this run's final database, and
``runs/cat_chip_placed.png`` its placed design.

Not checked
-----------

Nothing was skipped. The lock check reads N/A, since the clone has no copy
of the locked limits beside it; ``signoff/cat_chip.limits.toml`` is the
project's copy of them.
