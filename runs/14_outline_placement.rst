The 53% outline placed and routed globally
==========================================

Run 14 takes the chip to the outline that the specification fixes at RTL
freeze: a 2,725 um die with a core of 2,021.76 x 2,022.30 um (commit
4cf2336), together with the per-beam BIST port registers. It went through
``make flow`` (synthesis, pad ring, banks, grid, scan flops, placement and
placed timing) at 8 threads, about 13 minutes in all, and the placement was
then routed globally twice in a scratch session to read the congestion.

Placement
---------

The banks keep their columns. The central gap is 372 um wide and the logic
below the lowest banks has 825 um of height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (2,600 um die)
     - Run 14 (2,725 um die)
   * - core
     - 1,899.36 x 1,897.56 um
     - 2,021.76 x 2,022.30 um
   * - placed cells and banks over the core
     - 56.1%
     - 49.6% (910,446 um2 of cells)
   * - frozen design over the core (the outline's figure)
     - 60.1%
     - 53.0%
   * - setup at slow, ideal clocks, ``func`` and ``bist``
     - met
     - met (0 endpoints below zero)
   * - hold at fast, ideal clocks
     - -0.501 ns
     - -0.347 ns (before the tree and repair)

The floorplan check now holds the die, the core and the utilization to the
outline. On run 13's placement it fails, as it should::

    [INFO FLW-0811] Outline: die 2600.00 x 2600.00 um, core 1899.36 x 1897.56 um, frozen design at 60.14%.
    [WARNING FLW-0801] The die side of 2600.00 um is outside the outline's 2,721 to 2,725 um.
    [WARNING FLW-0801] The frozen design fills 60.14% of this core, not 53% within half a point.
    [WARNING FLW-0801] The placed design fills 56.1% of the core, outside 45% to 54%.
    [ERROR FLW-0808] 4 floorplan or scan targets missed in .../run13/3_place.odb.

On run 14 it passes (``FLW-0811 ... frozen design at 53.01%``), and
``make check-bad`` shows the die item firing on the damaged copy, which
now also carries the 2,600 um die.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Reserve on Metal2 / Metal3
     - Overflow
     - Metal2 use
     - Metal3 use
     - Wire
   * - 0.35 / 0.2 (the flow's setting until now)
     - 0
     - 25.8%
     - 25.3%
     - 5.14 m
   * - 0.65 / 0.5
     - 0
     - 33.8%
     - 31.6%
     - 5.21 m

Runs 10 to 13 left 2 to 30 overflows at the mouth of the central gap and
passed them to the detailed router with ``-allow_congestion``. On the new
outline neither reserve leaves one, so the flow takes the larger reserve,
which the detailed router finishes faster, and drops the allowance.

Placement regions
-----------------

The placement has the beam queues between the parser and their channels
(beam 1's queue at y = 900 um, its channel at 1,770 um) and the lanes spread
from the bottom edge into the central gap. We tried hard regions (variant
``fp1``): each beam's cells in its channel, the lanes as a block of two by
two under the gap mouth at 55% of their synthesized area, and search_ctrl
beside them. Global placement stopped at its first region::

    [INFO GPL-0014] Region name: beam_0.
    [INFO GPL-0015] Region area:                119240.576 um^2
    [INFO GPL-0017] Fixed instances area:        96896.218 um^2
    [INFO GPL-0018] Movable instances area:      48970.654 um^2
    [ERROR GPL-0301] Utilization 219.163 % exceeds 100%.

No fixed cell lies in that channel. A second trial with the lane regions
alone read the same 96,896.218 um2 of fixed area in ``lane_0``, so the
placer charges every region with it, whatever the region holds. Since the
congestion map asks for nothing and placed timing is met, the placement
stays free and the region script was not kept.

What was not checked here: timing after the tree, detailed routing and
anything later. The closing run carries this placement on.
