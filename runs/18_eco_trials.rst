ECO trials on run 16's routed database
=====================================

Run 16's router result (``5_3_fillcell.odb``) was clean, and every miss
that sign-off found there came from the ECO or was left by it. We therefore
took that database through the ECO stage again, twice, each time from a
clean clone and with the final stage and parts of sign-off after it. A
clean ``make signoff`` at fd3a6b1 (run18 in the build folders) was started
beside the first trial. It routed to the very same ``5_3_fillcell.odb`` as
run 16, byte for byte, since nothing ahead of the ECO had changed, and it was
stopped in its ECO once the first trial had shown what the next commit
needed. Its routed database served the second trial.

Open clock nets
---------------

In run 16 the ECO destroyed the wires of 884 nets whose pins had changed,
and none of the wide-rule clock nets was among them, apart from
``clk_core_root_gate0`` (an antenna diode). Yet the detailed router of the
ECO rerouted parts of them around the new cells: ``clk_core_trunk_2`` lost
its Metal3 stretch at 1,352 um and gained Metal2 jogs at the root buffer,
and sign-off then found it in two pieces::

    clk_core_trunk_2 (clk_core_tap_banks/A on Metal1 at 1365.410 1778.695 um
    does not reach u_core/u_beam_engine/g_lane[0].u_lane/u_clock_gate/u_cell/CLK)

The router's own stage, which routes those nets whole, left none open. The
ECO now destroys the wires of every net on a non-default rule as well and
routes them again whole (fd3a6b1). Sign-off's routing check on the trial's
database (the ECO of fd3a6b1, 1,213 nets routed again):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 16
     - Trial 1 (fd3a6b1)
   * - opens
     - 19 clock nets
     - none
   * - Min_Area on Metal4 and Metal5
     - 47 markers
     - none
   * - antenna
     - passes
     - passes
   * - top layer (``tool:`` row)
     - 47 ports on TopMetal2
     - 47 ports on TopMetal2

The routing item still failed, for the top-layer row and because the two
pending rows for opens and Min_Area had nothing left to hold.

Hold into clk_half
------------------

Run 16's fast corner had two misses between ``clk_core`` and ``clk_half``
that the README had counted as one. The output word registers miss hold by
0.539 ns into ``out_data`` and the reset release misses removal by 0.114 ns
into the ``out_tx`` registers. The ``clk_half`` registers are clocked 0.82
ns after the ``clk_core`` registers that feed them (1.687 against 0.870 ns at
fast), because the divider sits on the register mean and its clock-to-output,
mux and tree follow. The flow's two-corner session gives ``clk_half`` the
slow corner's latency up to the divider, so its own repair could not judge
these checks and left them out.

``flow/half_hold.tcl`` now runs in an openroad of its own with only the fast
Liberty loaded, on the database that the ECO has just repaired, and puts
delay cells in front of every ``clk_half`` pin under the hold margin. The
ECO then sources the same commands::

    [INFO FLW-0721] clk_half hold, round 1: 18 endpoints under 0.100 ns, worst -0.351 ns.
    [INFO FLW-0721] clk_half hold, round 2: 18 endpoints under 0.100 ns, worst -0.094 ns.
    [INFO FLW-0722] clk_half hold: 36 delay cells, worst hold into clk_half at fast 0.104821 ns.

Sign-off's slack item on trial 1 read the worst hold at fast as +0.028 ns
(``u_mbist_ctrl/fail_q[3]``), against -0.539 ns in run 16, and at slow as
+0.326 ns, against -1.190 ns.

Electrical and the scan-mode reset bound
----------------------------------------

The leftover slew pins are mostly bank inputs (58 of 111, up to 1.97 ns
against 0.595 ns). Their drivers are bank wrapper buffers that placement
left on the far side of the macro, so each route runs round it with 0.22
pF of wire. repair_design judges such a net by its placement estimate, and
a second pass after the mode repair changed no cell. The scan-mode miss is
rst_n's 7.5 ns test-mode bound into the BIST port registers, through
``fanout22932``, a buf_1 that repair_design put in and the ECO's antenna
repair then loaded with 16 diodes (24 loads, 447 fF, 2.8 ns of slew).

From 3619dec the ECO reads its own electrical report after repair_design,
puts a buffer at every bank input over its limit and sizes up one step the
driver of every pin over its limit. On run 18's routed database (trial 2)
that step read::

    [INFO FLW-0708] ECO: 74 pins over their slew or load limit, 51 bank inputs buffered, 61 drivers sized up.

Trial 2's ECO is the one of the closing run (run 19) on the same routed
database. Its sign-off timing was stopped once the reports of every mode
and corner had been written, since run 19 gives the same figures, so the
figures below are read from those reports over every path group.

The setup miss at slow is beam 1's accumulator read address into its
banks. Its ``o21ai_1`` drives 257 fF with 3.8 ns of slew, and the cell has
no larger size. The ECO had met that path, because its extraction was
nominal: the cuts at the database's 2 ohm against the technology LEF's 20
ohm, and the capacitance without sign-off's 12% at slow. From 3183129 the
ECO's extraction takes the LEF's cut resistance and writes a slow and a
fast SPEF with sign-off's capacitance spread, setup is repaired in
scan_shift as well (the rst_n bound), and a driver with no larger size
gets a buffer beside it. That ECO is trial 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Trial 1 (fd3a6b1)
     - Trial 2 (3619dec)
     - Trial 3 (3183129)
   * - setup at slow, func, bist and jtag
     - -2.227 ns
     - -1.669 ns
     - -1.581 ns
     - -0.796 ns
   * - hold, every mode, fast
     - -0.539 ns
     - +0.028 ns
     - +0.032 ns
     - +0.010 ns
   * - setup at slow, scan modes (rst_n bound)
     - -0.588 ns
     - -0.362 ns
     - -0.374 ns
     - -0.589 ns
   * - slew, capacitance and fanout pins at slow
     - 191, 82, 11
     - 111, 33, 4
     - 59, 24, 3
     - 31, 9, 6
   * - opens and rule markers
     - 19 and 47
     - none
     - none
     - none

Trial 3 halves the setup miss and the slew and load misses. The worst
setup path is now beam 4's accumulator read address (-0.796 ns), and more
fanout pins are over, since a buffer beside a driver takes every load of
its net (up to 14). The scan-mode bound got worse (-0.589 ns): its fanout
buffer is a net that the ECO itself creates, which it judges by a placement
estimate until it is routed, and the route then carries 467 fF on a buf_1.
The next step is to size new fanout buffers for the net's span rather than
its estimate, and to split the loads that a driver buffer takes over.
Trial 3's figures are read from sign-off's reports over every path group;
its ECO is that of the commit after release 1.0 and has not been through a
whole ``make signoff``.

Clock skew
----------

With every clock net whole, ``make figures-clocks`` on trial 1's layout
with sign-off's extraction reads insertion 3.435 ns and skew 0.809
ns at slow (run 16: 3.038 and 0.886 ns on a tree in pieces). The latest
registers are beam 4's accumulator behind its clock gate (3.33 to 3.44
ns), the earliest those of lanes 1 and 3 behind theirs (2.63 to 2.65 ns), so
the gated branches are what the spine's balancing by leaf tap no longer
holds after routing.

Not checked
-----------

Trial 1 ran only the routing, antenna, slack, electrical and clocks items
of sign-off, and no GDS, DRC, LVS or own check.
