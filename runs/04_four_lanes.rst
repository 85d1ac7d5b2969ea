Four lanes
==========

The RTL now has ``LANES`` = 4 (16 passes, ceil(64/4) x 256 = 4,096 read
cycles). This run is the flow of the time (``make timing``, 8 threads,
timing-driven placement, 250 um central gap, placement density 0.54) on
that RTL. Every check of the
flow passed.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``tilt_lane`` (4)
     - 20,484
     - 3,976
     - 342,283
   * - ``beam_queue`` (6)
     - 5,523
     - 1,068
     - 94,187
   * - ``beam_accum`` (6)
     - 4,109
     - 384
     - 53,244
   * - ``beam_aligner`` (6)
     - 3,306
     - 888
     - 63,446
   * - ``bank`` registers (12)
     - 780
     - 768
     - 37,710
   * - ``search_ctrl``
     - 3,676
     - 654
     - 58,799
   * - the rest
     - 4,623
     - 868
     - 76,727
   * - total
     - 42,501
     - 8,606
     - 726,397

A lane is now 5,121 cells, 994 flops and 85,571 um2. The floorplan adds
1,081 tie cells and placement 8,291 buffers, so the placed design has
50,985 standard cells (925,677 um2) with 8,589 scan flops. With the SRAMs
that is 57% of the core.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1 min 50 s
   * - ``2_1`` to ``2_4`` (pads, banks, rows, grid and checks)
     - 33 s
   * - ``3_3_place_gp`` (timing driven, with its repair)
     - 7 min 59 s
   * - ``3_4_place_resized``
     - 37 s
   * - ``3_5_place_dp``
     - 1 min 4 s
   * - constraints, pad routes, timing
     - about 1 min 30 s
   * - total without synthesis
     - 11 min 48 s

Timing
------

Func mode, slow corner, ideal clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS
     - -8.173 ns (``clk_core`` pad into its boundary cell and TDO)
   * - clk_core WNS
     - -0.403 ns
   * - TNS
     - -43.7 ns
   * - failing endpoints
     - 151 (149 in clk_core, all ``g_beam[*].u_queue/entry_q``)
   * - hold WNS, fast
     - -0.139 ns

The clk_core misses are one path family::

   g_beam[5].u_queue/events_q -> queue full (nor4)
     -> u_link_parser accept logic -> beam_engine dispatch
     -> g_beam[4].u_queue -> g_beam[4].u_accum pop logic
     -> g_beam[4].u_queue write select -> entry_q[38]/D
   arrival 7.295 ns, required 6.893 ns, slack -0.403 ns

The fullness of one queue decides, through the parser, whether an event
enters another queue, and the accumulator's pop decides the write position
in the same cycle. Registering the full flags (the limit of 15 entries
leaves room to compute them a cycle early) or the pop takes this family out.
The two pad endpoints are judged after the tree, as in run 01.

Routing
-------

A trial global route with the adjustments of routing (0.65, 0.5, 0.15 and
0.15 on Metal2 to Metal5) ended after 30 iterations and 886 s with 1,371
overflows, 19.5% usage and no hot spot: 1,234 of them are single wires on
tiles of no capacity, over the SRAMs or in the pad cells beside the west
and east channels, spread over the whole bank block. The placement is close
to routable but not clean yet.

Placed again at a density of 0.45 (``PLACE_DENSITY_LB_ADDON`` = 0.05
instead of 0.20, variant ``l4s``), the same netlist routed globally with
185 overflows in 518 s, while clk_core fell to -0.50 ns (282 endpoints, the
same queue family) and global placement took 290 s instead of 479 s. The
queue paths are for the RTL to fix in any case, so the flow now places at
the lower density.
