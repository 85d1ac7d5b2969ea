Layout of main's RTL from an empty folder, with late splits fed higher
=======================================================================

Run 31 is a build of main's RTL from an empty build folder on a replaced
machine, about 3.5 times faster in the multithreaded stages than the one
that ran runs 29 and 30. It has not reached sign-off: this record states
where it stood when the records were committed, and what was not run.

- 02:21 on 30 December: ``make eco NUM_CORES=12`` in a clean clone of
  commit 12e450c at run 29's checkout path, with an empty build folder and
  an empty HOME. The RTL, constraints and every stage up to the ECO are
  those of 9741e96 (run 29's): the commits between change the touch-up,
  tests, documents and records only.
- 06:05: the same clone moved to commit cedbed1 (touch-up step 2 below),
  then ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12
  SIGNOFF_JOBS=12``. Every stage up to the ECO stood by its input hash; the
  touch-up, final stage, sign-off GDS, sign-off command and our own steps
  follow in that order.

Stages
------

Times are from the clock of each new log line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement and the placement checks
     - 02:21 to 02:27
     -
   * - tree step
     - to 02:32
     -
   * - global route
     - to 02:34
     -
   * - detailed route, antenna repair, fill
     - 02:34 to 03:03
     - 4 shorts left, all on ``g_beam[3].g_bank[0].u_bank/net16485``
       against ``VSS`` on Metal5, at the same places as run 29's; 0
       antenna violations
   * - ECO extraction
     - 03:03 to 03:12
     - SPEF at slow and fast
   * - ECO round 1
     - 03:12 to 04:02
     - 46 leaf nets split (80 buffers, 4 taken back); 35 bank inputs
       buffered; clk_half hold at fast +0.149 ns with 37 delay cells;
       2,341 nets routed again, 0 violations
   * - ECO extraction and round 2
     - 04:02 to 05:02
     - the skew step found 1,763 leaf nets over 0.50 ns before the latest
       register (3.534 ns) and left them alone (FLW-0711); after all modes
       func setup +0.065 ns at slow, hold +0.083 ns at fast, scan modes
       hold +0.021 ns at fast; 281 nets routed again, 0 violations
   * - touch-up extraction
     - 06:05 to 06:14
     -
   * - touch-up
     - from 06:14; running when this record was committed
     - see below

The figures of every stage that run 29's record gives (the four shorts,
46 split leaf nets with 80 buffers and 4 taken back, 2,341 and 281 nets
routed again, the 1,763 early leaf nets, 3.534 ns before the touch-up)
are run 29's. Run 29's databases are gone with its machine, so byte
equality was not checked.

Touch-up
--------

Up to the commit of this record the touch-up's log read::

  FLW-0903 clk_core registers from 2.484 to 3.550 ns at slow in func before the edits.
  FLW-0942 beam 4's accumulator gate fed from higher in the tree, twice
           (latest 3.550, then 3.334 ns)
  FLW-0950 8 late slew splits fed from the net above their leaf buffer
           (MBIST 2, search unit offset clocks of beams 2, 4 and 5: 5,
           beam 1's accumulator 1); 4 taken back, the net above having a
           wide rule or eight loads (beam 2's accumulator, one under the
           beam engine, two of beam 3's bank 1 wrapper)
  FLW-0949 7 late registers moved to a nearer leaf buffer (three read_data
           registers of beam 0's bank 1 wrapper, beam 4's accumulator
           write_valid_q 481 um from its leaf buffer, three search offset
           registers); 7 left with no nearer leaf buffer of their gate
  FLW-0944 pass 1: clk_core registers from 2.484 to 3.240 ns, earliest
           target 2.700 ns; 19 delay buffers
  FLW-0944 pass 2: from 2.518 to 3.240 ns; 6 delay buffers

These are the touch-up's own figures, with placement estimates for the
changed nets. A latest register of 3.240 ns leaves 60 ps for the routed
wires of the moved gate and splits before the skew reaches 0.6 ns, and
run 30's routed wires came out 90 ps slower than its estimate, so the
skew can still miss.

Each reading of the clock arrivals took 5 to 7 minutes here, most of it in
the Tcl walk over the 9,150 register clock pins' path tags
(``clk_core_arrivals``); a mode reload itself takes about 50 s on this
machine (read_spef about 31 s of it, by a scratch profile on the router's
result). The touch-up reads the arrivals about ten times.

Trial on the first ECO round's result
-------------------------------------

Before the touch-up ran, the whole clock balance ran as a scratch script on
``5_4_eco_1`` with its extraction, 4 threads each, three variants of step 2
side by side (no routing; timing by extraction with placement estimates
for the changed nets; slews at slow):

.. list-table::
   :header-rows: 1

   * - step 2
     - clk_core after the balance
     - clock pins over 0.150 ns at slow
     - worst clock-pin slew at slow
   * - splits kept
     - 2.706 to 3.396 ns
     - 6
     - 0.356 ns (the search unit's ``g_beam[4].base_q[1]``, as before the
       balance)
   * - every late split taken back (run 30's step)
     - 2.694 to 3.194 ns
     - 8
     - 0.356 ns; ``g_beam[2].base_q[1]`` rose to 0.264 ns, the pin that
       sign-off read at 385.34 ps at typical in run 30
   * - fed higher where the net above takes a load, else taken back
     - 2.706 to 3.208 ns
     - 6
     - 0.356 ns, as before the balance

The third is what commit cedbed1 puts in the flow. The before-balance
worst pin (``g_beam[4].base_q[1]``, 0.356 ns at slow here) is the one that
sign-off read at 286.38 ps at typical in run 29.

What was not run
----------------

The final stage, the sign-off GDS, ``signoff run`` and our own steps had
not run when this record was committed, so run 31 gives no sign-off
verdict, no clock figures on a routed result, and no slack, slew or power
figure. Run 30 stays the last layout signed off (as FAIL).
