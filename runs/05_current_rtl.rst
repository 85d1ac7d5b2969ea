Current RTL at placement
========================

This is the reference run of the flow as committed, on the RTL with four
lanes after its fixes to the queue and parser paths: ``make timing``, then
``make picture``, 8 threads, from a build folder in which only synthesis was
up to date. Placement density is 0.44 (``PLACE_DENSITY_LB_ADDON`` = 0.05)
after ``04_four_lanes.rst`` showed seven times the global-route overflow at
0.54. Every check of the flow passed, and so did ``flow/check_floorplan.tcl``
on the placed database.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis (``1_2_yosys``)
     - 1 min 1 s
   * - ``2_1_floorplan`` (pads, scan flops)
     - 5 s
   * - ``2_2_floorplan_macro``
     - 2 s
   * - ``2_3_floorplan_tapcell``
     - 1 s
   * - ``2_4_floorplan_pdn`` (grid, supply and TM2.bR checks)
     - 11 s
   * - ``3_3_place_gp`` (timing driven)
     - 4 min 20 s
   * - ``3_4_place_resized``
     - 24 s
   * - ``3_5_place_dp``
     - 35 s
   * - constraints, pad routes, func timing
     - about 40 s
   * - total
     - 7 min 34 s

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``tilt_lane`` (4)
     - 20,896
     - 3,976
     - 348,813
   * - ``beam_queue`` (6)
     - 3,291
     - 1,236
     - 77,847
   * - ``beam_accum`` (6)
     - 3,978
     - 432
     - 53,835
   * - ``beam_aligner`` (6)
     - 3,306
     - 888
     - 63,446
   * - ``bank`` registers (12)
     - 780
     - 768
     - 37,710
   * - ``search_ctrl``
     - 2,787
     - 809
     - 56,856
   * - the rest
     - 4,633
     - 879
     - 76,762
   * - total
     - 39,671
     - 8,988
     - 715,269

The counts leave out the 4,048 buffers that ABC left and the floorplan
removes. A lane is 5,224 cells, 994 flops and 87,203 um2. The floorplan
adds 1,081 tie cells and placement 7,868 buffers, so 47,984 standard cells
(8,866 of them scan flops) take 922,437 um2, and with the SRAMs 56.6% of the
core.

Timing
------

Func mode, slow corner, ideal clocks, placement parasitics, the 5% derates
and uncertainties of ``constraints/func.sdc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core WNS
     - +0.70 ns
   * - WNS, all groups
     - -4.601 ns
   * - TNS
     - -9.069 ns
   * - failing endpoints
     - 2
   * - hold WNS, fast, ideal clocks
     - -0.307 ns

The two failing endpoints are the ``path delay`` pair of earlier runs: the
``clk_core`` pad read as data by its observe-only boundary cell
(``u_jtag_tap/boundary_q[0]``, -4.47 ns) and the TDO flop behind it
(-4.60 ns), under the 7.5 ns bound from clk_core to tck. Before the tree is
built the clock net is one unbuffered net, so these are judged after the
tree. Every clock group meets setup. The hold misses are SRAM inputs
(-0.126 ns at ``g_beam[1].g_bank[0]``), which the early clock tap for the
macros is meant to cover.

Routing
-------

A trial global route (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15 and
0.15) ended after 30 iterations and 438 s with 120 overflows on 109 tiles,
5.08 m of wire and 20% usage. They sit at y = 1,000 to 1,200 um, where the
central gap opens into the lower half beside the lowest banks, and 49 of
them are single wires on tiles of no capacity over the SRAMs. The
placement is close to routable but the mouth of the central gap needs room
(a partial blockage there, or the bus dropping below the banks further out)
before routing.

The picture is ``runs/cat_chip_placed.png``.
