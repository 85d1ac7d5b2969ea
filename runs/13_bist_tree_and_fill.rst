BIST data tree and Metal2 fill
==============================

This run takes run 12's routed database (``5_3_fillcell.odb`` and its
extraction) through the ECO of commit 863dfd3, which replaces the BIST data
net's buffer chain with a tree, in a variant of its own (``run13``, 4
threads). The final stage and the GDS with the new Metal2 fill of 4eebe4a
followed, then ``make signoff-checks FLOW_VARIANT=run13
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at 87fc869, which renewed
``runs/signoff.csv``.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Run 12
     - Run 13
   * - BIST data net
     - chain of about 30 buffers left as placed
     - 113 buffers taken out, 1,539 pins (768 bank pins and their diodes)
       under 225 buffers in eight-way groups by place
   * - repair_design
     - 566 buffers in 417 nets
     - 347 buffers in 306 nets
   * - repair_timing (flow constraints)
     - setup to -1.474 ns on 13 scan shift paths, 73 hold buffers
     - the same
   * - reroute
     - 1,553 nets
     - 1,446 nets, antenna repair 32 and 5 nets, then 0 violations
   * - time
     - 25 min at 6 threads
     - 48 min 51 s at 4 threads

Sign-off
--------

The verdict was SIGNOFF FAIL, and only because of the drc row in
``signoff/pending``, which the run read at its start. The row had been
removed after run 12's layout passed with the new fill. DRC itself found
nothing beyond the 988 noted Pad.fR markers at the kit's bond pads. With
the committed pending list the same results read SIGNOFF OPEN: 24 checks
pass (LVS and DRC among them), and routing (the tool row), slack, clocks,
electrical and goals stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - worst setup, slow, func, bist and jtag
     - -2.958 ns, 465 endpoints (BIST data)
     - -1.929 ns, 91 endpoints (lane 2)
   * - worst hold
     - -0.031 ns (scan, fast)
     - -0.030 ns (scan, fast)
   * - slew, capacitance, fanout at slow
     - 314, 77, 1 pins
     - 326, 87, 1 pins
   * - clock-pin slew at typical
     - 415.9 ps on 55 pins
     - 438.8 ps on 59 pins
   * - ``clk_core`` insertion and skew (``make figures-clocks``)
     - 4.004 ns, 1.084 ns
     - 4.017 ns, 1.093 ns
   * - DRC and density
     - Metal2 under 35% and 10 windows (old fill)
     - clean
   * - power, drop
     - 147.9 mW, 1.14%
     - 149.2 mW, 1.15%
   * - wire, cells, utilization
     - 4.57 m, 57,709, 60.9%
     - 4.62 m, 57,625, 61.0%

The BIST data paths now meet setup. The worst setup path is now in lane 2.
It is a net from an ``sg13g2_o21ai_1`` at (777, 595) um to two gates at
(862, 521) um, 160 um apart, yet the net carries 370 fF and reaches 5.47 ns
of slew. The router takes it about ten times the distance through the
crowded logic below the banks, and neither the ECO's repair nor its
reroute shortened it.

The tree's root now drives its two first-level buffers over long wires.
The data register's output carries 791.5 fF against 300 fF, and the banks'
``A_BIST_EN`` reach 3.99 ns of slew at slow, against 1 ns. The tree needs
a strong buffer next to the register and large buffers on its upper
levels. Repair after the tree did not add them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make figures-clocks`` (sign-off's SPEF)
     - FAIL: insertion 4.017 ns, skew 1.093 ns at slow
   * - ``make figures-layout``
     - PASS: chains within 0.09%, hold buffers 0.81%, TM2.bR clean,
       utilization 60.20%
   * - ``make figures-power``
     - PASS: MBIST 137.62 mW against the workload's 99.00 mW in the core;
       drop at the workload 1.450% on VDD and 1.000% on VSS
   * - ``make scan-sim``
     - PASS: 8 chains, 18,262 bits, 0 mismatches
   * - ``make reset-sim``
     - PASS: 400 cycles, 1,216 samples, 0 unknown
   * - ``make gate-bad``
     - PASS: each of the three damaged cases fails
   * - ``make signal-layers``
     - PASS

The step ended with "signoff: 2 of 8 steps failed": the sign-off command
(the stale drc row) and ``figures-clocks``.
