Touch-up stage, first run (stopped)
===================================

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 30515d4, with an empty HOME, at 8 threads and 12 sign-off jobs,
started at 22:21. It is the first run of the touch-up stage after the ECO
(``flow/touchup.tcl``, ``make touchup``), which aims at run 24's three
remaining misses on the ECO's fully extracted result: rst_n's test-mode
bound in the scan modes, one capacitance pin and clock-pin slew at
typical (the specification's clock section says how). Commit 30515d4 also
took the pending rows for slack and electrical out.

The build folder
----------------

A full ``make signoff`` takes 7.5 hours here (run 24: 4 h 58 min to the
GDS, then sign-off and our own steps), more than a session leaves after
the run is written up. The clone therefore stood at run 24's checkout path
with ``build/`` linked to a copy of run 24's build folder (its sign-off and
own-step outputs removed). Every layout stage hashes the content of its
inputs, and the stage hashes name those inputs by absolute path, so at the
same path the stages whose inputs had not changed since commit 72b9757
stand. make ran synthesis to placement again (the flow's own steps follow
the files' dates, and a fresh clone is newer): ``3_place.odb`` came out
with run 24's MD5 (143e2fcf...), and the tree step, routing and ECO were
not run again; their results are run 24's. The touch-up, final stage,
chip and sign-off ran from the clone. This is not a build from an empty
folder, and is not offered as one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 22:21 to 22:29
     - ``3_place.odb`` identical to run 24's
   * - tree step, routing, ECO
     - not run
     - run 24's (stage hashes unchanged)
   * - touch-up extraction
     - 22:30 to 22:41
     - SPEF at slow and fast of the ECO's result
   * - touch-up
     - 22:41 to 23:59
     - see below
   * - final stage, GDS, seal ring and fill
     - 23:59 to 00:08
     - ``cat_chip.gds``

The touch-up's lines (``5_6_touchup.log``):

- ``FLW-0903``: clk_core registers from 2.844 to 3.347 ns at slow in func
  on the extraction, the same as sign-off's figures of run 24; split
  registers held under 3.384 ns.
- ``FLW-0905``: 21 leaf clock nets with a clock pin over 0.15 ns of slew
  at slow, 14 split; ``FLW-0906``: one split taken back in func (the
  search unit's beam 2 offset clock, a register at 3.479 ns); none in bist
  or scan_shift; ``FLW-0907``: 13 kept, registers from 2.844 to 3.353 ns.
- ``FLW-0913`` and ``FLW-0908``: scan_shift round 1, 21 endpoints within
  0.1 ns, worst -0.373 ns (sign-off's figure of run 24), 4 drivers behind
  over 0.5 ns of slew, 3 sized up; round 2, no endpoint within 0.1 ns;
  func, no endpoint within 0.1 ns.
- ``FLW-0909`` and ``FLW-0910``: 7 drivers near their load or slew limit,
  4 sized up (place22194 at 302.2 fF, two aligner registers at 298.2 and
  287.9 fF, one gate near its slew limit); three have no larger size and
  stay (``_0892_`` at 299.8 fF and two gates near the slew limit).
- ``FLW-0911``: 66 nets routed again; detailed routing ended with 0
  violations and antenna repair with 0 violations.

What went wrong
---------------

Sign-off started at 00:08 and had passed design, size, structure, bench,
equiv, coverage, crossings, placement, gatesim, antenna and mutants when
``make figures-clocks``, run by hand on its parasitics, failed::

  clk_core  max  flops    8595    2.371    3.275    0.903    2.640
  clk_core flop skew: 0.903 ns over 8595 flops, earliest
    u_core/u_beam_engine/g_beam[5].u_accum/last_count_q[7]$_DFF_PN0_/CLK,
    latest u_core/u_mbist_ctrl/g_port[5].port_address_q[0]$_DFF_PN0_/CLK
  FAIL clocks slow: skew 0.903 ns above 0.6 ns

Run 24 read 2.844 to 3.347 ns (mean 2.962 ns); here the mean was
2.640 ns, 0.32 ns earlier, for a stage that changed 13 leaf nets and 7
drivers. The clock path to the earliest register, from the final
databases of runs 24 and 25 with each run's sign-off parasitics (func,
slow, load in pF)::

                                          run 24          run 25
  wire22758/X (sg13g2_buf_16)             0.137 pF        0.033 pF
  clk_core_trunk_buf_2/X                  0.223           0.220
  clk_core_spine_buf_core_root/X          0.537           0.305
  clk_core_spine_buf_coregates_1_1/X      0.375           0.049
  last_count_q[7]/CLK (setup capture)     2.592 ns        2.093 ns

The trunk and spine nets lost most of their wire. The touch-up routed
again only the nets whose pins had changed or moved; the clk_core trunk
and spines, on their non-default rule, were left to the incremental
detailed router, which works on every net in the regions around the new
cells and cut them there. The ECO routes such nets again whole for this
reason (run 16 left 19 of them open), and the touch-up had not copied that
rule. The run was stopped at 00:31, in sign-off; it has no verdict.

Fix: commit 150ab54 routes the non-default-rule nets again whole in the
touch-up, as the ECO does. Run 26 runs it.

Noticed
-------

- The touch-up's reading of scan_shift after sizing (no endpoint within
  0.1 ns) and of the loads (no driver over 95% of its limit but three that
  have no larger size) is by the touch-up's own extraction; sign-off's
  figures for them did not come before the stop.
- ``flow/touchup.tcl`` repeats five procedures and the legalize-and-route
  block of ``flow/eco.tcl``; they can move to a shared file with the next
  change to the ECO, since any edit of ``flow/eco.tcl`` runs the ECO again
  (3.5 hours).
