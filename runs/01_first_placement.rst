First placement of the RTL
==========================

This is the first run of the whole RTL (``LANES`` = 6) through the flow to
detailed placement, from a clean build folder on 8 threads (``make timing``,
``FLOW_VARIANT=main``). Every check of the flow passed: pad order, macro
placement, supplies, TM2.bR, pad routes and the constraints of the flow and
func SDCs. The placed design misses timing by far, and the cell count is
above the planned 32,000, so this run mostly gives the RTL its work list.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis (yosys, slang)
     - 1 min 36 s
     - hierarchical, ABC area script
   * - ``2_1_floorplan``
     - 9 s
     - pad ring, 4,593 ABC buffers removed, 10,794 scan flops
   * - ``2_2``, ``2_3``, ``2_4``
     - 6 s, 2 s, 15 s
     - banks, rows, grid with its checks
   * - ``3_3_place_gp``
     - 2 min 37 s
     - routability driven, not timing driven
   * - ``3_4_place_resized``
     - 4 min 34 s
     - ``repair_design``: 9,911 buffers in 1,564 nets
   * - ``3_5_place_dp``
     - 1 min 33 s
     -
   * - checks and timing
     - about 1 min
     - constraints, pad routes, func timing
   * - total
     - 14 min 46 s
     - including a second synthesis, see below

The first attempt of this run spent 11 min 42 s in ``repair_design``,
while another placement ran on the same machine. The flow SDC changed during the
run, so ORFS synthesized twice.

Size
----

Cells per unit, from ``make units`` on the synthesized netlist, without the
buffers that ABC leaves and the floorplan removes (4,601):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``tilt_lane`` (6)
     - 33,368
     - 6,210
     - 536,705
   * - ``beam_queue`` (6)
     - 5,203
     - 1,068
     - 87,423
   * - ``beam_accum`` (6)
     - 4,068
     - 384
     - 53,565
   * - ``beam_aligner`` (6)
     - 3,989
     - 888
     - 67,303
   * - ``bank`` registers (12)
     - 780
     - 768
     - 37,710
   * - ``search_ctrl``
     - 3,813
     - 670
     - 60,213
   * - the rest
     - 4,483
     - 819
     - 73,026
   * - total
     - 55,704
     - 10,807
     - 915,945

One lane is 5,561 cells, 1,035 flops and 89,450 um2, against 3,300 cells in
the plan. Without repair buffers the design would be about 44,600 cells at
four lanes, 50,100 at five and 61,300 at seven. Repair at placement added
9,911 buffers and the floorplan 1,037 tie cells, so the placed design has
66,630 standard cells, above the ceiling of 64,000 in the limits.

The core (1,899.4 x 1,897.6 um) holds 1,118,158 um2 of SRAM and
1,161,166 um2 of standard cells after placement, a utilization of 63%
against the 53% of the plan.

Timing
------

Func mode at the slow corner, ideal clocks, placement parasitics, with the
5% derates and uncertainties of ``constraints/func.sdc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS
     - -8.076 ns
   * - TNS
     - -4,608 ns
   * - violating endpoints
     - 2,111
   * - hold WNS, fast corner
     - -0.132 ns

Worst paths by endpoint group (``3_8_setup_slow_end.rpt``)::

   -8.08  path delay  clk_core pad -> u_jtag_tap/tdo, boundary_q[0]
   -5.13  clk_core    u_link_rx/word -> u_search/window_collect_q (96)
   -4.69  clk_core    u_link_rx/word -> u_search/frame_number (12)
   -4.49  clk_core    u_link_rx/word -> g_beam[*].u_queue/entry_q (522)
   -4.17  clk_core    -> u_search/window_search_q (96)
   -4.03  clk_core    u_search/reach_slope_q -> u_search/lane_shift (72)
   -3.11  clk_core    g_lane[*].u_lane/shift_q -> save_q, carry_q
   -2.74  clk_core    u_link_rx/word -> u_cfg_regs/overruns_q, align, gain
   -2.53  clk_core    u_link_rx/word -> u_out_tx/response_data_q
   -0.09  async       u_core_reset_sync/stage2_q -> RESET_B of lanes, aligners

What the paths say:

* The word register of ``link_rx`` feeds the parser's decode, and its
  outputs go straight to the six queues, ``search_ctrl``, ``cfg_regs`` and
  ``out_tx``. The decoded enables reach thousands of flops, so the path
  has two or three fanout trees (five levels of buffers each) and arrives
  at 9 to 12 ns. Registering the parser's outputs, and copying the event
  bus once per bank column, removes most of the list.
* Inside ``search_ctrl`` the offset arithmetic from ``reach_slope_q`` to
  ``lane_shift`` takes 10.9 ns in one cycle and needs a pipeline stage.
* Inside each lane, the 4:1 shift select and the carry-save tree from
  ``shift_q`` to ``save_q`` take 9.9 ns, so the lane needs one more stage.
* One reset synchronizer drives about 10,800 reset pins through nine
  levels of buffers (7.0 ns). A synchronizer, or a release flop, per unit
  keeps the recovery checks inside the cycle.
* The two ``path delay`` endpoints are the observe-only boundary cell of
  the ``clk_core`` pad and the TDO flop behind it. Before the tree is
  built, the clock net is one unbuffered net of 11,000 pins, so its use as
  data is meaningless here. It is to be judged after the clock tree.

Placement and routing
---------------------

The beam logic landed where the floorplan wants it: of each beam's cells
(queue, accumulator, aligner, bank registers), 1,940 to 2,590 sit in its
channel and 360 to 1,050 outside, mostly the queue's input side near the
parser. No region guides were used. Global placement reports a RUDY
congestion of 1.16 with 14.4% of tiles over, but a trial global route of
the placed design with the layer adjustments that routing will use
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) had no overflow at
25% usage and 6.36 m of wire, in 194 s.

``check_placement`` found no violation. The slow-corner electrical report
lists 43 slew violations off the pads, 35 of them on the BIST address and
control pins of the SRAMs (a ``buf_1`` driving five macros 1 mm apart,
2.7 ns against their 0.6 ns limit), and the pads' own limits against the
8 pF board load, which sign-off treats separately.

Picture
-------

``runs/cat_chip_placed.png`` (``make picture``): pads and bond pads in gold,
SRAMs in teal, standard cells in grey, TopMetal1 and TopMetal2 straps in red
and blue.

Not checked here: hold after the tree, IR drop, and whether the 8 pF pad
slews are acceptable.
