Layout and sign-off of main's RTL from an empty folder, with clock arrivals from a tag cache
============================================================================================

Run 32 is a build of main's RTL from an empty build folder on a replaced
machine (15 cores of an Intel Xeon at 2.00 GHz, 47 GiB), slower than run
31's: 29 minutes from synthesis to the global route and 72 minutes of
detailed route, against 13 and 29 in run 31. It is the first routed run
of the touch-up's three steps after run 30 (hold and removal into
``clk_half`` repaired at the fast corner alone, late registers moved to a
nearer leaf buffer, late slew splits fed from the net above their leaf
buffer), and the first layout of main's RTL with no failed sign-off item.

- 01:53 on 31 December: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12
  SIGNOFF_JOBS=12`` in a clean clone of commit 861f722 at run 29's
  checkout path, with an empty build folder and an empty HOME.
- 02:20: the clone moved to 14350ee, which changes the bench, the
  specification and the README only (no stage input), so that sign-off
  would run the bench with the read-buffer check.
- 04:25: the run stopped by its process group during the ECO's first
  round, the clone moved to f3cd3c1 (clock arrivals from a tag cache,
  below), and the same command started again. Every stage up to the
  detailed route stood by its input hash; the ECO ran again from its
  extraction, since ``flow/eco.tcl`` and ``flow/path_tags.tcl`` are its
  inputs.
- 08:22: the sign-off command started on the finished chip and had passed
  its items up to ``mutants`` (08:39) when the session ended and stopped
  it.
- 09:56 the next day: the clone moved to d548b25 (run records, README and
  one Makefile comment since f3cd3c1; no stage input) and the same
  command ran again. Every stage stood by its input hash; the placement
  checks, the sign-off command and our own steps ran.

Stages
------

Times before 03:40 are the results' file times; later ones are from the
clock of each new log line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement and the placement checks
     - 01:53 to 02:04
     -
   * - tree step
     - to 02:16
     -
   * - global route
     - to 02:22
     -
   * - detailed route, antenna repair, fill
     - 02:22 to 03:34
     - 4 shorts left, all on ``g_beam[3].g_bank[0].u_bank/net16485``
       against ``VSS`` on Metal5, as in runs 29 and 31; 0 antenna
       violations
   * - ECO extraction
     - 03:34 to 03:46
     - SPEF at slow and fast
   * - ECO round 1, first start
     - 03:47 to 04:25
     - 0 output-link delay cells; the six MBIST write-data trees rebuilt
       (FLW-0704, as in run 31); the first reading of the clk_core
       arrivals began at 04:01:48 and was still running when the run was
       stopped at 04:25
   * - placement checks again, ECO extraction
     - 04:25 to 04:38
     -
   * - ECO round 1
     - 04:39 to 05:49
     - the arrivals read from 04:46:21 to 04:48:39; 46 leaf nets split,
       80 buffers, 4 taken back (latest register 3.605 ns before the
       splits); 8 slacks fell after the later modes' repair (FLW-0802,
       jtag hold at fast -0.272 ns), as in runs 29 and 31; clk_half hold
       at fast +0.149 ns with 37 delay cells; 35 bank inputs buffered;
       2,341 nets routed again, 0 violations
   * - ECO extraction
     - 05:49 to 06:00
     -
   * - ECO round 2
     - 06:00 to 06:55
     - the skew step found 1,763 leaf nets over 0.50 ns before the latest
       register (3.534 ns) and left them alone (FLW-0711); after all modes
       func setup +0.065 ns at slow, hold +0.083 ns at fast, scan modes
       hold +0.021 ns at fast, 0 slacks fell in a later mode; clk_half
       hold at fast +0.107 ns with 1 delay cell; 6 bank inputs buffered;
       281 nets routed again, 0 violations
   * - touch-up extraction
     - 06:55 to 07:07
     -
   * - touch-up
     - 07:07 to 08:12
     - below
   * - final stage, sign-off GDS with seal ring and fill, its check
     - 08:12 to 08:21
     - 4,799,207 um of wire, 422,375 vias
   * - sign-off command (second start)
     - 09:57 to 11:47
     - SIGNOFF OPEN, below
   * - our own steps
     - 11:47 to 12:16
     - 0 of 18 failed

Every figure that run 31's record gives for the stages up to the ECO's
end came out the same here. The ECO took 2 h 29 min with its extractions
(04:26 to 06:55), against 2 h on run 31's machine, whose detailed route
was 2.5 times as fast and whose arrival readings took 5 to 7 minutes
each.

Clock arrivals from a tag cache
-------------------------------

The ECO's ``clk_core_latencies``, the touch-up's ``clk_core_arrivals`` and
the clock figures read the tag string of every path at every register
clock pin. A scratch profile on this run's ``5_1_grt.odb`` in func with
global-route estimates (one thread, beside the ECO) gave, for 300 register
clock pins with two tags each: the path iterators and arrivals 0.0 s, the
tag strings 22.1 s. A tag string spells out every exception state that
the path carries (the flow's false paths to the scan lockup latches and
the path delays between clocks), about 37 ms each.

Commit f3cd3c1 reads the tags once per tag group (``flow/path_tags.tcl``).
``make check-path-tags CHECK_TAGS_ODB=5_1_grt.odb
CHECK_TAGS_PARASITICS="estimate_parasitics -global_routing"`` on the same
database, at f3cd3c1::

  FLW-1303 clock_arrival: 9030 pins, 8 readings in 174.0 s, 3668 tag groups read.
  FLW-1304 Full tag walk: both sides in 879.7 s.
  FLW-1306 Compared 72240 readings, 18060 with an arrival, 0 differ.
  FLW-1309 Guard on a stale tag cache stopped: FLW-1301

The same check with ``clock_arrival``'s latest and earliest swapped, in a
scratch copy of the flow folder, stopped with ``FLW-1307 clock_arrival
differs from the full tag walk on 18060 of 72240 readings``.

In the ECO the first reading took 2 min 18 s (04:46:21 to 04:48:39)
against over 24 minutes before the restart, and gave the figures of runs
29 and 31.

Touch-up
--------

From ``5_6_touchup.log`` (figures by the touch-up's own extraction, with
estimates for the nets that it changes)::

  FLW-0903 clk_core registers from 2.484 to 3.550 ns at slow in func before the edits.
  FLW-0943 Clock balance: 2 gates fed from higher in the tree, 8 late slew splits fed from higher, 4 taken back.
  FLW-0949 Clock balance: 7 late registers moved to a nearer leaf buffer.
  FLW-0946 Clock balance: clk_core registers from 2.702 to 3.240 ns at slow in func, 26 delay buffers.
  FLW-0801 scan_shift after its hold repair: setup/slow 1.206, hold/slow 0.295, setup/fast 5.235, hold/fast 0.100
  FLW-0910 6 drivers near their load or slew limit, 2 sized up, 4 buffered; 0 sized up on near-critical paths.
  FLW-0907 clk_core registers from 2.702 to 3.240 ns at slow in func after the edits.
  FLW-0721 clk_half hold, round 1: 36 endpoints under 0.100 ns, worst -0.105 ns.
  FLW-0722 clk_half hold: 22 delay cells, worst hold into clk_half at fast 0.208285 ns.
  FLW-0911 Touch-up: 217 nets to route again.

Beam 4's accumulator gate was fed from higher twice (3.550, then
3.334 ns); ``g_beam[4].u_accum/write_valid_q``, run 30's latest register,
moved from 481 um to 49 um of its leaf buffer. The balance took three
delay-buffer passes (19, 6 and 1 buffers), the hold repair in scan_shift
29 hold buffers. The router ended the 217 nets with 0 violations, and
antenna repair with 0 net and 0 pin violations.

Sign-off
--------

``signoff 1.6d``, ``--record``, 12 jobs, 09:57 to 11:47::

  SIGNOFF OPEN cat_chip (not signed off): 26 passed; open: routing, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

- slack: 99 of 99 items pass; worst setup +0.096 ns, worst hold
  +0.079 ns (scan_shift and scan_capture at fast). In func, bist and jtag
  at fast the worst hold is +0.211 ns, and the five worst removal checks
  (+0.211 to +0.261 ns) all end at ``clk_core`` registers; run 30's miss,
  ``u_output_reset/release_q`` into ``u_out_tx/out_data[5]``, is not
  among them.
- clocks: 35 of 40 items pass. The clock-pin slew at typical is 280.18 ps
  against 150 ps on 6 of 9,150 pins in each mode, worst
  ``u_search/g_beam[4].base_q[1]``; the item stays open in its pending
  row (run 30: 385.34 ps on 16 pins; run 27: 371.04 ps on 54).
- routing: 5 of 6; the top-layer item is the ``tool:`` row, tried again
  and unchanged (47 nets above Metal5, the die's ports on the bond pads).
- Every other item passes: design, size, structure, bench (17 of 17),
  equiv, coverage, crossings, placement, antenna, gatesim (24 of 24),
  mutants (same three survivors), rtl, drc (988 bond-pad markers inside
  the kit's black boxes not counted, the kit's extra rules not run above
  10,000 cells), power, macros, grid, lvs (24 of 24), ir, parasitics,
  electrical (46 of 46), corners, constrained, exceptions, sdc, goals.
- Figures written to ``runs/signoff.csv``: 44,940 cells after synthesis,
  1,108,600 um2 of cells, 4,799,210 um of wire, 147.35 mW, search 4,142
  cycles, 0 dropped events.

Our own steps (``signoff: 0 of 19 steps failed``, the sign-off command's
OPEN counted as no failure):

- ``make figures-clocks`` with sign-off's slow SPEF: ``PASS clocks slow:
  insertion 3.260 ns, skew 0.572 ns`` over 8,681 registers, earliest beam
  0's accumulator ``write_bin_q[3]``, latest beam 4's accumulator
  ``write_bin_q[1]``. At fast: insertion 1.521 ns, skew 0.361 ns (reported
  only).
- ``make figures-layout``: chains 1,127 and 1,128 flops (0.09%), core
  utilization 53.78%, hold buffers 302 cells, 0.46% of the standard-cell
  area.
- ``make figures-power``: MBIST 135.70 mW in the core against the search
  window's 127.33 mW; drop at VDD 0.93% (workload), 1.14% (search), 1.19%
  (MBIST).
- signal-layers, scan-sim, reset-sim, gate-bad, scan-capture, scan-bad,
  chain-summary (``doc/scan_chains.rst`` unchanged), mbist-sim,
  mbist-bad, bsdl-check, bsdl-bad, padlist, padlist-bad, handoff and
  handoff-bad pass.

Before sign-off, the clock figures' script by hand on ``6_final.odb`` with
the flow's own SPEF (one nominal corner, not sign-off's) read 3.123 ns and
0.519 ns; sign-off's slow SPEF puts the latest register 0.137 ns later.

Against the touch-up's estimate (2.702 to 3.240 ns), the routed and
extracted tree reads 2.688 to 3.260 ns: 20 ps later at the latest
register, where run 30 read 68 ps. The skew leaves 28 ps to its limit.

The layout picture is ``runs/32_final.png``.
