clk_core spine trials on the 53% outline
========================================

Run 15 is a set of tree-step trials on run 14's placement, each in a
variant of its own (``make clock-trial`` and ``make clock-route``), that
replaced the trunk-and-four-taps tree of runs 09 to 13. Figures are at the
slow corner. "Placement" figures come from ``make figures-clocks`` with the
platform's clock wire estimate; "M4/M5 view" figures from ``make
clock-budget`` with the Metal4 and Metal5 values that the tree step itself
uses; "global route" figures from the parasitics that the routing session
writes.

Cause
-----

In run 13 insertion was 4.017 ns and skew 1.093 ns on sign-off's
extraction. 1.83 ns was spent before the register tap, and the lanes' and
gates' branches came out early or late as whole groups, since the placer
spreads a lane's 994 registers over up to 900 x 1,800 um and a single tap
at the register centroid serves none of them well. Routing added 0.30 ns of
insertion and 0.47 ns of skew, mostly on long leaf nets on Metal2 and
Metal3, whose resistance is about four times that of Metal4 and Metal5.

Trials
------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Insertion / skew
   * - clk1
     - trunk to the register centroid, spine split at the median into 16
       leaves of equal count
     - register mean 3.782 ns; sparse leaves in the bank channels span
       about 1,000 um and leaf means differ by 0.47 ns
   * - clk2
     - geometric 4 x 4 grid of patches, one branch per lane gate
     - mean 3.788 ns (placement); stopped in repair
   * - clk3
     - clk2 with a two-stage trunk of 1,000 um and the Metal4/Metal5
       values in the tree step
     - 3.895 ns, mean 2.975 ns (M4/M5 view); accumulator gates 3.4 to
       3.6 ns, March gate 3.9 ns
   * - clk4
     - small gates on gate taps of their own, the March gate on a branch
       of its own
     - 3.269 / 0.594 ns (M4/M5 view)
   * - clk5
     - clk4 with spine buffers as feeders for late gates, full tree step
       with repair
     - 3.168 / 0.508 ns (M4/M5 view), 3.237 / 0.601 ns at global route,
       1.570 / 0.417 ns at fast
   * - clk7
     - balancing target from the flops below ``clk_core`` taps only, late
       gates fed in every pass, divider lead 0.1 ns (design review D1)
     - 3.225 / 0.550 ns (M4/M5 view)
   * - int1
     - clk7 with the mode-by-mode repair of the tree step
     - see below

In clk5 at global route the earliest flops are lane 3's (2.636 ns) and the
latest the search controller's per-beam gate registers (3.237 ns). The
divider is no longer the outlier. The banks arrive 0.93 to 1.03 ns before
the register mean, which serves their hold. The global route ended with no
overflow at the 0.5 and 0.35 reserve, and with 115 overflows at 0.65 and
0.5.

The placement figures (3.955 to 3.991 ns in clk5 and clk8) stay above the
limit, because that script estimates the trunk and spine with the
platform's clock value. The routed database and sign-off's extraction
judge the tree.

Mode-by-mode repair (int1)
--------------------------

The tree step now repairs setup in ``func`` and ``bist`` and hold in every
mode, each in its own constraints. The first trial showed two faults::

    [INFO FLW-0801] func after hold repair: setup/slow 0.210, hold/slow 0.173, setup/fast 1.435, hold/fast -1.108
    [INFO FLW-0801] jtag after hold repair: setup/slow -0.295, hold/slow 0.173, setup/fast 1.803, hold/fast -1.108

The hold miss was ``u_out_tx/word_q[8]`` to ``out_data[8]`` (clk_core to
clk_half) with ``clk_half`` at 4.053 ns of latency at the fast corner, the
slow corner's figure: with both corners loaded the divided clock takes the
other corner's latency. Repair had put six delay cells on each output word
register for it. The flow's repair now leaves hold and removal between
``clk_core`` and ``clk_half`` to sign-off, which times one corner at a time.
The jtag miss was a lockup latch into ``out_data[14]/SCD``: the
scan-enable-low false path to the scan data pins was in ``func`` and
``bist`` only, and now serves ``jtag`` as well. On the same database
afterwards::

    [INFO FLW-0801] func check: setup/slow 0.210, hold/slow 0.172, setup/fast 1.435, hold/fast 0.095
    [INFO FLW-0801] scan_shift check: setup/slow 1.112, hold/slow 0.098, setup/fast 4.669, hold/fast -0.019
    [INFO FLW-0801] jtag check: setup/slow 0.398, hold/slow 0.172, setup/fast 1.803, hold/fast 0.095

Not done here: detailed routing on the wide rule, clock-pin slew at the
typical corner (one search ``base_q`` clock pin read 461 ps at fast), and
the 0.3 ns insertion margin at global route that the design review asks
for (clk5 had 0.263 ns). The closing run judges them.
