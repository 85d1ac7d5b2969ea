Scan chains stitched on the placement
=====================================

``make scan`` (4 threads, 36 s) ran ``flow/scan_stitch.tcl`` on run 06's
``3_place.odb`` and wrote ``3_9_scan.odb`` and the chain map
``scan_chains.csv`` (chain, order, instance, clock branch) beside it. The
stage is not yet part of ``make flow``; the clock tree and routing will read
its database once the next milestone wires it in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - scan flops
     - 8,865 in eight chains of 1,109 and 1,108 (longest to shortest 1.0009)
   * - clock branches
     - 127: clk_core direct (2,741 flops), 121 clock gates, clk_half (18),
       tck (139), inverted tck (24), link_clk (154)
   * - lockup latches (``sg13g2_dllrq_1``)
     - 126, one at every change of branch along a chain
   * - largest cell move in legalization
     - 10.5 um; HPWL +1%

Each chain starts at the ``p2c`` net of ``link_data[i]`` and ends on the
scan input of ``out_data[i]``'s output mux, whose tie cell is removed. A
separate trace of the written database found every scan flop in exactly one
chain, the latches with their gate and tie, no chain ending on a
synchronizer's first stage, and the order of the chain map.

The stage stops on a flop left out (FLW-0929), chains more than 1% apart
(FLW-0931) or a chain ending on a first stage (FLW-0932). Forced lengths of
1,200 and 1,065 stopped it with "Chains differ by 12.68%", and lengths short
by nine flops with "9 of 8865 scan flops are in no chain"; neither wrote a
database. FLW-0932 was never triggered.

Scan-shift timing on the stitched placement (ideal clocks): setup into the
scan inputs at least 15.0 ns of slack, hold at least +0.17 ns, into latch
inputs +0.12 ns. Not done: a flush simulation of the chains, sign-off's
crossings check on the stitched design, and the flow SDC's view of the
latches. Each clock gate counts as a branch of its own, which is why there
are 126 latches; merging gated branches of one root would need fewer.
