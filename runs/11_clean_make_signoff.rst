One make signoff from a clean checkout
======================================

This run is the first full pass done the way a release will be: ``make
signoff`` in a fresh clone of commit a98473e, with no build folder, at 8
threads (``NUM_CORES=8 SIGNOFF_JOBS=8``) and an empty HOME. It rebuilt the
chip from the RTL to ``cat_chip.gds`` with seal ring and fill, ran
``signoff run signoff/cat_chip.toml`` with every check in every mode and
corner, and then each of our own checks. It took 2 h 59 min of wall time.

The only change against run 10 that matters here is ``[decks] extra_rules
= false``. Over 10,000 cells a release runs the kit's main DRC deck and its
density rules without the extra decks, and on run 10 two of those decks
had not ended after 165 minutes on one core each. The main deck, the
density rules and LVS ran in full.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 4 s
     - 43,761 cells (39,631 logic cells, 8,865 registers)
   * - floorplan, placement
     - 5 min
     - global placement 3 min 41 s
   * - tree step
     - 2 min 54 s
     - run 10's tree (the flow of a98473e)
   * - global route
     - 5 min 59 s
     - 30 overflows (at most 4 on one edge), passed to the router
   * - detailed route and antenna repair
     - 62 min 28 s
     - 25,758 violations after the first round, 0 after the fourth;
       antenna repair in four rounds (980, 76, 20 and 1 diodes), each routed
       again to 0
   * - ECO
     - 25 min
     - 688 buffers in 390 nets, 3 cells resized, 1,080 nets routed again
   * - final, GDS, seal ring and fill
     - 10 min
     - 4.50 m of wire, ``cat_chip.gds`` check passes

Synthesis to the sealed GDS took 1 h 51 min, the sign-off command 48 min,
and our own checks 20 min.

Sign-off
--------

The verdict is SIGNOFF FAIL. 21 checks pass: design, size, structure,
bench, equiv, placement, crossings, coverage, antenna, macros, grid,
parasitics, corners, gatesim, power, exceptions, constrained, sdc,
mutants, rtl and lvs. lock is N/A in a clone outside the project folder,
and frozen, rebuilt, levels and faults have nothing to judge. Two failed
outside the pending list:

- ir passed its drop (1.13% on VDD, 0.87% on VSS, against 1.6%), so its
  pending row from run 10 was stale and failed the check. The row is gone.
- record is new in this version of the command: it holds a run's main
  figures to ``runs/signoff.csv``, which did not exist yet.

What is open:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
   * - slack, func and bist
     - setup -4.058 ns at slow, ``mbist_din`` to the banks' ``A_BIST_DIN``;
       hold -0.241 ns at fast, ``offset_q`` to ``base_q`` in the search
       controller
   * - slack, scan modes
     - hold -1.886 ns at slow into ``boundary_q[0]`` (the boundary cell
       that samples the ``clk_core`` pad); output setup -1.449 ns at slow on
       ``out_clk``
   * - slack, jtag
     - setup -11.683 ns from ``link_data[4]`` to a chain head's scan input;
       output setup -6.594 ns from the boundary update stage to
       ``out_data[15]``; hold -0.606 ns from ``link_data[10]`` into its
       boundary cell
   * - clocks
     - clock-pin slew 388.7 ps at typical against 150 ps on 42 of 8,991
       pins, under the MBIST March clock gate
   * - electrical
     - slew on 117 pins at slow (a lane net at 5.19 ns), capacitance on 58
       (407.7 fF against 300), fanout on 6 tree roots (32 on the link clock)
   * - drc
     - Metal2 density under 35% (M2.j) and 10 windows of 800 um under 25%
       (M2Fil.h); 988 Pad.fR markers where the kit's bond pads meet its
       I/O cells are noted and not counted
   * - routing
     - the die's 47 ports on the bond pads count as routing above Metal5
       (the ``tool:`` row)
   * - goals
     - ``bench_search_cycles`` 4,142 against the locked 2,880, which
       holds only at six lanes

Power is 148.3 mW over the MBIST window (87.2 mW of it in the banks), and
the drop 1.13%.

The setup miss at slow is the BIST data bit: one register drives 768 bank
pins, and placement's buffering left it a chain of 30 small buffers
across the die (9.4 ns), behind a March clock that arrives 0.9 ns after the
register mean and in front of bank clocks 1 ns early. The scan and jtag
misses come from constraints and one missing hold fix (run 12 takes them
up), and clock slew, skew and fanout from the tree, which is run 10's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make figures-clocks`` (sign-off SPEF, slow)
     - FAIL: insertion 4.678 ns, skew 2.301 ns
   * - ``make figures-layout``
     - PASS: chains within 0.09%, hold buffers 0.62% of the cell area,
       TM2.bR clean, utilization 60.13%
   * - ``make figures-power``
     - FAIL as written then: the MBIST window draws 136.65 mW in the core
       against 100.08 mW for the workload, and the script still took the
       workload for sign-off's load. The drop at the lighter load (the
       workload) is 1.450% on VDD. The script now reads the load from the
       sign-off configuration.
   * - ``make scan-sim``
     - PASS: 8 chains, 3,391 shift cycles, 18,262 bits, 0 mismatches
   * - ``make reset-sim``
     - PASS: 400 cycles, 1,216 samples, 0 unknown
   * - ``make gate-bad``
     - each damaged case fails as it must
   * - ``make signal-layers``
     - PASS

``make signoff`` ended with "signoff: 3 of 8 steps failed" (the sign-off
command, figures-clocks and figures-power).
