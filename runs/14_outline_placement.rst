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

Route of the old tree on the new outline
----------------------------------------

A clean clone of commit 48696ca (the run 13 tree step on the new outline)
was taken through the tree and the route stages at 6 threads, to try the
stages before the closing run. Global route after the tree, with the delay
cells and the 4,128 antenna diodes at the bank pins, stopped at the 0.65
and 0.5 reserve::

    Metal2          399374        142859           35.77%             0 /  1 /  5
    Metal3          671224        234394           34.92%             4 /  0 / 10
    Total          3182473        661805           20.80%             5 /  3 / 20
    [ERROR GRT-0116] Global routing finished with congestion.

The overflows sit at the inner lower corners of the lowest banks (x about
1,170 and 1,545 um, y about 1,180 um), on bus, aligner and clock nets. On
the same database 0.5 and 0.35 routed with none (Metal2 at 32.7%), and so
did 0.35 and 0.2 (29.1%). The flow takes 0.5 and 0.35 (commit c34bd60).
With it the detailed router reached 0 violations in its first pass and
then repaired antennas in rounds of 307, 27 and 2 nets, each routed again
to 0, about 60 minutes in all at 6 threads. The clone was stopped there,
since the tree step had changed.

What was not checked here: timing after the tree, detailed routing and
anything later. The closing run carries this placement on.
