Closing run with trial B's ECO
==============================

Run 22 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 503cc50, with an empty HOME, at 8 threads (``NUM_CORES=8``) and 12
sign-off jobs. Commit 503cc50 put the ECO of run 20's trial B (commit
ca4bfac) on main: leaf clock buffers stay where the tree step put them, a
split clock buffer's copy stays beside it, the second round's delay step
names pins as the timer does, and antenna jumpers are tried before diodes.
Nothing was changed in the clone while it ran.

The router's result is byte for byte that of runs 16, 18, 19 and 21
(``5_3_fillcell.odb``), and the ECO's result (``5_route.odb``) is byte for
byte that of trial B, which ran the same script on run 19's routed
database at the same thread count.

Build
-----

Trial C of run 20 (6 threads) and a CI rehearsal shared the machine with
the run until its sign-off began, so the layout stages took longer than in
run 21.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 9 min
     - as run 19
   * - tree step
     - 12 min
     - as run 19
   * - global route
     - 6 min
     - no overflow
   * - detailed route
     - 73 min
     - 0 violations
   * - ECO extraction and round 1
     - 13 and 83 min
     - six BIST data trees, 37 delay cells into ``clk_half``, 76 pins over
       their limits left to the pin fix, 8 nets split for fanout, 1,640
       nets routed again
   * - ECO extraction and round 2
     - 13 and 60 min
     - ``clk_core`` registers read up to 3.535 ns, so 1,308 leaf nets lay
       before the delay step's bound and it left them alone (FLW-0711);
       func +0.059 ns, scan_shift +0.599 ns at slow and hold +0.062 ns at
       fast by its own reading; 13 pins over their limits left to the pin
       fix, 193 nets routed again
   * - final, GDS, seal ring and fill
     - 11 min
     - ``cat_chip.gds`` check passes

The sealed GDS was done 4 h 40 min after the start (22:27 to 03:07).
The sign-off command then took 1 h 53 min (03:08 to 05:02) and our own
checks 36 min, 7 h 11 min in all (22:27 to 05:38). The run ended with
"signoff: 1 of 19 steps failed": ``make figures-clocks``, on skew.

Sign-off
--------

``SIGNOFF OPEN cat_chip (not signed off): 24 passed; open: routing, slack,
clocks, electrical``. Every open item has its row in ``signoff/pending``.
The reports repeat those of trial B figure for figure, since the layout is
the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 21
     - Run 22
   * - setup, func, bist and jtag at slow
     - -0.232 ns, 2 endpoints of beam 2's queue
     - +0.036 ns (met)
   * - scan modes at slow
     - recovery -0.130 ns on 3 endpoints of rst_n's test-mode bound
     - recovery -0.064 ns on 2 endpoints of the same bound, into the
       search unit's ``g_beam[1].base_q[0]`` and ``g_beam[2].base_q[0]``
   * - setup at typical and fast
     - +1.583 and +2.076 ns
     - +1.591 and +2.080 ns
   * - hold
     - +0.064 ns at fast, +0.172 ns at slow
     - +0.062 ns at fast, +0.340 ns at slow
   * - electrical at slow
     - 2 capacitance pins (323.1 and 301 fF against 300 fF)
     - 1 capacitance pin (``fanout23472``, 318.7 fF); no slew or fanout
       miss at any corner
   * - clock-pin slew at typical
     - 336.0 ps, 24 of 9,055 pins
     - 409.9 ps, 100 of 9,055 pins, worst the search unit's
       ``g_beam[1].base_q[1]``
   * - DRC, LVS, antenna
     - pass
     - pass (DRC 3 of 3, LVS 24 of 24)
   * - IR drop, power
     - 1.02%, 146.4 mW
     - 1.02%, 146.4 mW
   * - routing
     - only the ``tool:`` row
     - the same

The recovery path, as sign-off reports it at slow (scan_shift)::

    rst_n (in)                                        0.297
    u_pad_rst_n/p2c (sg13g2_IOPadIn)                  0.524
    ... u_core_reset_sync, two buffers, u_search_reset
    u_search/place16652/X (sg13g2_buf_4)   335.6 fF   2.944
    u_search/place16639/X (sg13g2_buf_1)              3.403
    u_search/fanout22949/X (sg13g2_buf_1)             3.857
    u_search/fanout23457/X (sg13g2_buf_1)  261.5 fF   5.187  slew 1.649
    u_search/place16637/X (sg13g2_buf_1)              5.923
    u_search/place16636/X (sg13g2_buf_1)   183.5 fF   6.930  slew 1.161
    g_beam[2].base_q[0]/RESET_B                       6.999
    max_delay 7.500, recovery 0.565              slack -0.064

``fanout23457`` comes from the second round's last ``repair_design``,
which runs after the round's timing repair and judges the new net by its
placement estimate; the round read this bound at +0.599 ns. Run 20's trial
C, with the changed nets' estimates scaled by 1.5, read it at +0.508 ns in
sign-off's reports.

Figures of our own
------------------

``make figures-clocks`` on sign-off's slow extraction::

    clk_core  max  flops    8595    2.625    3.343    0.718    2.922
    clk_core insertion, pad to flop clock pins: 3.343 ns
    clk_core flop skew: 0.718 ns over 8595 flops, earliest
      u_core/u_beam_engine/g_lane[1].u_lane/previous_q[8]$_DFF_PN0_/CLK,
      latest u_core/u_beam_engine/g_beam[4].u_accum/write_bin_q[0]$_DFF_PN0_/CLK
    FAIL clocks slow: skew 0.718 ns above 0.6 ns

Insertion is met again (run 21: 3.572 ns), and skew is the lowest that a
routed layout on this outline has read (run 21: 0.935 ns, run 19: 0.763
ns). The script stops at the slow corner's miss, so the fast corner's
figures are not in this run.

``make figures-layout``: chains 1,117 and 1,116 flops (0.09%), utilization
53.11%, 97 hold buffers (0.15% of the standard-cell area, 175 delay cells
in all), TM2.bR clean. ``make figures-power``: MBIST 134.85 mW in the core
against 127.27 mW in the search window and 97.63 mW over the workload;
drop 1.18% (VDD) at MBIST, 1.23% in the search window and 0.98% over the
workload. ``make signal-layers``: no signal or clock wire above Metal5
(52,275 nets). Scan shift (18,390 bits) and capture
(8,106 bits compared, 824 excluded) show no mismatch; reset-sim (400
cycles, 0 unknown), mbist-sim, bsdl-check (41 cells, 7 instructions with
17 opcodes) and the pad list pass; ``make handoff`` makes 14 of 14 views,
and every bad case fails as it must.

What it decided
---------------

Trial B's ECO is kept as main's: against run 21 it meets setup in every
functional mode, halves the scan-mode recovery miss, leaves one capacitance
pin instead of two, meets insertion again and lowers skew to 0.718 ns, for
more clock-pin slew misses (100 pins against 24), since no leaf buffer
moves. Run 20's trial C, run beside this one, shows what the next closing
run needs: its scaled estimates for changed nets met the recovery bound,
and its leaf-net split met the clock-pin slew, but the split also broke
insertion (3.568 ns); the split has to be held to the insertion limit.
