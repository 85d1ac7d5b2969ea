Layout of main's RTL from an empty folder, with clock arrivals from a tag cache
===============================================================================

Run 32 is a build of main's RTL from an empty build folder on a replaced
machine (15 cores of an Intel Xeon at 2.00 GHz, 47 GiB), slower than run
31's: 29 minutes from synthesis to the global route and 72 minutes of
detailed route, against 13 and 29 in run 31. This record states where the
run stood when it was committed, and what was not run.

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
     - from 06:55
     -
   * - touch-up
     - from about 07:07; running when this record was committed
     -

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

What was not run
----------------

Run 32 was in the touch-up when this record was committed. On this
machine the touch-up, the final stage and the sign-off do not fit in what
was left of the session, so run 32 gives no sign-off verdict, no clock
figures on a routed result, and no slack, slew or power figure. Run 30
stays the last layout signed off (as FAIL).
