Layout of the mended RTL
========================

Run 29 is ``make chip`` from a clean clone of commit 9741e96 into an empty
build folder, with an empty HOME and 12 threads (``NUM_CORES=12``), started
at 21:01 on 28 December. It ran through the ECO's second round (01:44) and
was cut in the touch-up when the session ended. On 29 December the same
clone was moved to commit c181b7e (the same RTL, constraints and flow as
9741e96; the commits between change tests, documents and records) and
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12 SIGNOFF_JOBS=12`` ran in
it from 03:24 to 06:51: every stage up to the ECO stood by its input hash,
and the touch-up, final stage, sign-off GDS, sign-off command and our own
steps ran. Commit 9741e96 carries the four RTL mends after run 27 (the GAIN
field's clamp, ``link_rst_n`` through reset synchronizers whose levels gate
the link path, FRAME behind an accepted marker, beam queues of 17 entries;
``doc/design_review.rst``, rows P1 to P4) with the assertion on the
parser's strobes, and run 27's constraints and flow. Later commits on main
change tests, documents and records only.

Two starts before it did not get far, and are run 28 in the run table:

- At 96f188f the link reset passed through plain two-flop synchronizers.
  The flow's constraint check stopped after synthesis::

    [ERROR FLW-0502] 2 unconstrained endpoints, first
      u_core/u_link_rx/u_capture_enable_sync/stage1_q$_DFF_PN0_/D.

  A reset pad has a bound and no clock, so a synchronizer that samples it
  as data has no timed path. Commit 95039ec makes them reset synchronizers
  (``u_link_capture_sync``, ``u_link_read_sync``), asserted at once and
  released in step, whose outputs enter the link path only as data. That
  keeps ``link_rst_n`` a reset pad like ``rst_n`` and ``trst_n``.
- At 95039ec the run was stopped in global routing, once the strobe
  assertion and a comment had changed two RTL files. Synthesis writes the
  source line of each cell, and a clone at another path gave a netlist
  that differed beyond those lines (7,374 diff lines), so the layout could
  only stand for the final RTL if it was built from it.

Stages
------

Times are from the logs' file dates. A second ECO round 1 ran beside the
ECO from 22:43 (below), and a CI rehearsal from 22:28 to 22:47.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement and the placement checks
     - 21:01 to 21:14
     - 44,976 cells after synthesis; func and bist: no setup endpoint
       violated at slow after placement, worst hold -0.338 ns before the
       tree
   * - tree step
     - 21:14 to 21:27
     - after the mode repair, by placement parasitics: func setup
       +0.245 ns at slow, hold +0.215 ns slow and +0.100 ns fast; scan modes
       +2.304 ns, hold +0.100 ns fast; jtag +0.245 ns
   * - global route
     - 21:27 to 21:31
     - no overflow, 5,892,415 um
   * - detailed route, antenna repair, fill
     - 21:31 to 22:31
     - 4 violations left (see below); 0 antenna violations
   * - ECO extraction
     - 22:31 to 22:43
     - SPEF at slow and fast
   * - ECO round 1
     - 22:43 to 00:19
     - func setup at slow -4.666 ns before repair, -0.066 ns after; 46 leaf
       nets split (80 buffers, 4 taken back); 35 bank inputs buffered;
       2,341 nets routed again, 0 violations, 0 antenna violations
   * - ECO round 2
     - 00:31 to 01:43
     - func setup at slow +0.065 ns by the round's estimate, hold +0.083 ns
       at fast; the skew step found 1,763 leaf nets over 0.50 ns before the
       latest register (3.534 ns) and left them alone (FLW-0711); 281 nets
       routed again, 0 violations
   * - touch-up
     - 03:27 to 04:10
     - clk_core registers 2.484 to 3.550 ns before and after; 2 drivers
       sized up near their load limit; 41 nets routed again, 0 violations
   * - final stage and sign-off GDS
     - 04:10 to 04:21
     - ``6_final.odb``, ``cat_chip.gds`` with seal ring and fill
   * - sign-off command
     - 04:21 to 06:14
     - SIGNOFF FAIL (below)
   * - our own steps
     - to 06:51
     - 17 of 18 pass; ``make figures-clocks`` fails

The router left four shorts, all on one net against ``VSS`` on Metal5::

  violation type: Short
    srcs: net:u_core/u_beam_engine/g_beam\[3\].g_bank\[0\].u_bank/net16485 net:VSS
    bbox = (1834.4800, 1298.5400) - (1834.6800, 1300.5400) on Layer Metal5

The net drives bank 6's ``A_ADDR[5]`` from an ``sg13g2_buf_1``
(``place16486``) that placement's repair put at the macro's far corner
(1945, 1172 um), so the router ran it along the pin edge on Metal5, across
the straps over the macro. Runs 16 to 27 routed with no violation on the
RTL before the mends. The ECO's first round buffers every bank input over
its slew limit at the pin and routes those nets again; after it the router
reported 0 violations, and sign-off's DRC and LVS pass on the final GDS.

Sign-off
--------

``signoff run`` (version 1.6d), from the make signoff of this run::

  SIGNOFF FAIL cat_chip (not signed off): 25 passed; failed: electrical;
    open: routing, clocks

- slack passes (99 of 99 items): worst setup +0.110 ns and worst hold
  +0.008 ns over every mode and corner (``runs/signoff.csv``).
- electrical fails on one net at slow in every mode::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst ANTENNA_113/A
      2.539 ns (at most 2.507),
      u_core/u_beam_engine/g_beam[2].u_accum/read_bin_q[2]$_DFF_PN0_/D

  A data net of beam 2's accumulator with an antenna diode on it, 1.3%
  over its limit. The touch-up's sizing holds drivers to 90% of the slew
  limit by its own extraction and did not list this driver.
- clocks is open on its pending row: clock-pin slew at typical 286.38 ps
  on 2 of 9,150 pins (run 27: 371.04 ps on 54), worst the search unit's
  ``g_beam[4].base_q[1]``.
- routing is open on its ``tool:`` row (the 47 bond-pad ports on
  TopMetal2; tried again with 1.6d, unchanged).
- Everything else passes: design, size, structure, bench, equivalence,
  crossings, antenna, coverage, placement, gatesim on the final netlist,
  mutants, DRC, LVS, power, macros, grid, IR drop, parasitics, corners,
  exceptions, constrained, sdc.
- Figures (``runs/signoff.csv``): 44,940 cells after synthesis,
  1,107,400 um2 of cells, 4,803,600 um of wire, 147.35 mW.

Our own steps: "signoff: 2 of 19 steps failed" (the sign-off command and
``make figures-clocks``). ``make figures-clocks`` at slow, on sign-off's
extraction::

  clk_core insertion, pad to flop clock pins: 3.550 ns
  clk_core flop skew: 1.066 ns over 8681 flops, earliest
    u_core/u_beam_engine/u_search/offset_beam_q[0]$_DFF_PN0_/CLK, latest
    u_core/u_beam_engine/g_beam[4].u_accum/write_valid_q$_DFF_PN0_/CLK
  FAIL clocks slow: insertion 3.550 ns above 3.5 ns, skew 1.066 ns above 0.6 ns

The others pass: figures-layout (chains 1,127 and 1,128 flops, 0.09%;
hold buffers 273 cells, 0.41%; utilization 53.75%), figures-power (MBIST
135.70 mW against the search window's 127.26 mW in the core; drop at most
1.19%), signal-layers, scan-sim, reset-sim, gate-bad, bsdl-check,
bsdl-bad, padlist, padlist-bad, mbist-sim, mbist-bad, scan-capture,
scan-bad, chain-summary, handoff, handoff-bad.

Why the clock figures broke
---------------------------

Read with a scratch script on the ECO's result and its extraction (same
figures as sign-off's: 2.484 to 3.550 ns, mean 2.789 ns): 133 registers
lie under 2.6 ns and 198 over 3.1 ns.

- Late: beam 4's accumulator gate has 58 registers in two groups about
  400 um apart, and the gate with its root buffer sits between them; its
  input wire runs 520 um from the tap's local buffer (2.364 ns), and the
  root buffer's wire 420 um to a fanout split (3.282 ns), so its registers
  come at 3.333 to 3.550 ns. The next latest (3.2 to 3.38 ns, beams 1 and
  2's accumulators, the search unit's offset clocks of beams 2, 4 and 5,
  the MBIST March gate) sit behind the ECO's slew splits, which the
  round-1 guard let through because they stayed under 3.505 ns, 0.1 ns
  below beam 4's accumulator.
- Early: the lane trees under the trunk (lanes 1 to 3 from 2.490 ns) and
  a few leaf nets of the core spine (the search unit's offset_beam_q at
  2.484 ns).
- The ECO's skew step delays leaf nets only when fewer than 1,000 lie
  before its bound; with the latest register 0.75 ns past the mean, 1,763
  did, and it left the tree as it was.

Trial on this run's ECO result
------------------------------

A balance step for the touch-up (``runs/29_trial_clock_balance.patch``,
which adds ``flow/clock_touchup.tcl``; applies at e113292), run as a scratch script on
a copy of the ECO's result with 4 threads beside the sign-off, timing by
the touch-up's extraction with placement estimates for the changed nets,
no routing:

- late clock gates fed from a buffer higher in the tree (beam 4's
  accumulator gate twice: 3.550, 3.334, then with the others below
  3.219 ns);
- the ECO's slew splits with a register over 3.2 ns taken back (12);
- early parts of the tree delayed by an ``sg13g2_buf_4`` in front of all
  their loads, in three passes (19, 6 and 1 buffers).

It read clk_core from 2.702 to 3.219 ns (skew 0.517 ns), func and bist
setup +0.110 ns at slow, hold +0.087 ns at fast, and scan_shift hold
-0.071 ns at fast, which the committed step repairs in each mode after the
balance. It has not been routed, extracted or judged by sign-off: that is
the next run (the touch-up, final stage and sign-off on this run's build,
about three hours), which did not fit after this run.

Other trial: ECO round 1 without its re-reading
-----------------------------------------------

``runs/29_trial_eco_speed.patch`` (applies at c181b7e) drops the re-reading
of every mode after the mode repair and one reload in the clock split.
Run beside this run's round 1 on a copy of its input with 12 threads, it
wrote a database byte for byte equal to the run's ``5_4_eco_1.odb`` in
89 min against the run's 97 min, the two sharing the machine. Not taken
into the flow: it saves little and drops the warning that names a slack
that a later mode's repair broke.
