Timing-driven placement and a wider central gap
===============================================

The first placement (``01_first_placement.rst``) left 2,111 endpoints
failing in func, most of them behind fanout trees of ``sg13g2_buf_1`` that
``repair_design`` built after a placement that did not look at timing. We
placed the same floorplan four ways, from copies of its ``2_floorplan.odb``,
with 8 threads for each placement.

.. list-table::
   :header-rows: 1

   * - Variant
     - Global placement
     - ``3_3``
     - ``3_4``
     - clk_core WNS
     - TNS
     - Failing endpoints
   * - ``main`` (run 01)
     - routability driven
     - 157 s
     - 274 s
     - -5.13 ns
     - -4,608 ns
     - 2,111
   * - ``nr``
     - neither
     - 77 s
     - 216 s
     - -5.27 ns
     - -3,938 ns
     - 2,149
   * - ``td``
     - timing and routability driven
     - 383 s
     - 46 s
     - -0.02 ns
     - -16 ns
     - 6
   * - ``tdnr``
     - timing driven
     - 390 s
     - 49 s
     - -0.31 ns
     - -21 ns
     - 42

All four also fail the two ``path delay`` endpoints at about -8.1 ns (the
``clk_core`` pad used as data before the tree exists, see run 01). Timing
driven placement repairs the design while it places it, so ``3_4`` has
little left to do and the two steps together take as long as before. Its
buffer trees follow the timing, where the later ``repair_design`` alone
chains ``buf_1`` cells. Routability driven placement costs little once the
placement is timing driven, so we keep both: ``GPL_TIMING_DRIVEN = 1`` is
now the default in ``flow/config.mk``.

Congestion
----------

A trial global route (``set_routing_layers`` Metal2 to Metal5, adjustments
0.65, 0.5, 0.15 and 0.15) of the ``td`` placement stopped in its sixth
extra iteration::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (237, 145) usage=65535 limit=2800

With five iterations it finished with 6,984 overflows. 3,654 of the 5,707
congested tiles carry ``u_core/u_beam_engine/stream[*]``, the aligner
outputs, and they sit on the edges of the central gap between y = 1,100 and
1,400 um, where the gap meets the lowest beam channels. The run-01
placement had routed with no overflow.

The central gap was 190 um. The side channels only carry the link and
output pads' wires, so we narrowed them from 146 sites (70 um) to 84 sites
(40 um), which widens the central gap to 250 um. With this floorplan and
the RTL of the time (still six lanes, 10,559 scan flops) the whole flow
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core WNS, func, slow
     - +0.25 ns
   * - WNS with the two pad paths
     - -8.128 ns
   * - TNS
     - -16.1 ns (the two pad paths)
   * - hold WNS, fast, ideal clocks
     - -0.375 ns
   * - standard cells after placement
     - 62,473
   * - utilization
     - 62%
   * - global route overflow after 30 iterations
     - 7,791 (Metal3 5,494), 1,444 s
   * - total time
     - 17 min 17 s

The wider gap let the router finish, but the six-lane design still
overflows at placement with timing-driven placement. The RTL moved to four
lanes during this run, see ``04_four_lanes.rst``.
