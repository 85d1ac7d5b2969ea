Clock tree, routed ECO and mode constraints
===========================================

This run takes run 11's placement (the same RTL and flow up to
placement) through a rebuilt tree step, routing, a routed-database ECO that
now repairs timing on the extracted wires, and the whole sign-off, with
the constraint fixes that run 11's report called for. The tree step is
that of commit 8d0d30f and the ECO that of 09a4fb4 (6 threads); the
sign-off command ran on the result at b7ebfd0 with ``--record``, at 8
threads.

.. image:: cat_chip_final.png
   :width: 60%

The picture shows the final database with the routed clock nets in light
blue and the ``clk_core`` trunk in magenta, from the pad at the lower left
to the register centre.

Tree step
---------

Experiments on run 11's placement (tree step only, 2 threads each,
``flow/report_clocks.tcl`` at slow with placement parasitics) led to four
changes:

- The trunk runs in two stages of about 900 um instead of six of 350 um.
  Three stages of 600 um reached the registers 0.27 ns later than two.
- The tree builder places buffers every 400 um instead of 200 um.
- A late clock gate gets a buffer of its own, fed from the ungated tree at
  a point early enough and within 800 um (at most 8 loads on that net); an
  early gate gets small buffers in front. Three passes, since feeders load
  the tree that they tap. The divider is set 0.25 ns ahead of the register
  mean.
- Tree roots that the tree builder left above the fanout limit of 8 (the
  link clock's root drove 32) are split by place into groups of eight.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Insertion
     - Skew
   * - run 09 flow
     - six trunk stages, buffers every 200 um
     - 4.279 ns
     - 1.676 ns
   * - va
     - two stages, 400 um, run 09's gate climbing
     - 4.208 ns
     - 1.241 ns
   * - vb
     - every gate on the gate tap, register tap delayed to match
     - mean 3.7 ns, stopped
     -
   * - vc
     - one tap with the tree builder's level balancing
     - mean 3.7 ns, stopped
     -
   * - vg
     - va with feeders, two passes
     - 3.880 ns
     - 0.972 ns
   * - vh
     - vg with three trunk stages of 600 um
     - 4.150 ns
     - 1.282 ns
   * - vi
     - vg with a reach of 1,200 um and a tolerance of 0.08 ns
     - 4.277 ns
     - 1.106 ns
   * - **vj**
     - vg with three passes, later ones feeding only gates late by twice
       the tolerance
     - **3.719 ns**
     - **0.626 ns**
   * - vk
     - vj with each gate moved to the centre of its registers first
     - 3.978 ns
     - 1.002 ns
   * - vl
     - vk with a reach of 600 um
     - 3.849 ns
     - 0.819 ns

vj is the flow's tree now. At slow, 1.83 ns of the insertion is spent
before the register tap (pad 0.58 ns, trunk 1.05 ns, tap 0.19 ns) and 1.45
ns in the seven levels below it. The latest branch is beam 5's
accumulator gate (3.71 ns), and the ungated registers span 3.09 to 3.63 ns.
Three variants (vd to vf) were void: a bug in the first fanout split left
702 registers without a clock, and the tree step now stops if any register
clock pin loses its clock.

The boundary cell that samples the ``clk_core`` pad missed hold in the
scan modes by up to 2.2 ns, since in test mode its register runs on that
clock a whole tree later and repair leaves a clock net alone. The tree
step now puts delay cells on that sample until the flow constraints show
0.3 ns of hold (seven cells, 0.497 ns).

Routing and ECO
---------------

Global route left 26 overflows (at most 3 on one edge), and detailed
routing reached 0 violations in its seventh round. Antenna repair added
906 and then 79 diodes, each followed by a reroute to 0, in 64 min.

The ECO now repairs on the extracted routing. A first try ran the
extractor in the ECO session itself, and the detailed router then refused
the wires that the extractor had reordered (DRT-1010, non-orthogonal
wires), so extraction runs in a session of its own (``flow/eco_extract.tcl``)
that writes only the SPEF. On run 12's routed database, in the flow's
constraints:

.. list-table::
   :header-rows: 1

   * - ECO step
     - Result
   * - repair_design
     - 113 slew, 291 fanout and 24 capacitance violations; 566 buffers in
       417 nets, 10 cells resized
   * - repair_timing, setup
     - 2,844 endpoints at -2.934 ns to 13 at -1.474 ns (scan shift paths
       that the flow times at 7.5 ns), 552 cells resized
   * - repair_timing, hold
     - 626 endpoints, 73 buffers; -1.678 ns left on scan-enable paths of the
       output registers
   * - reroute
     - 1,553 nets, antenna repair 28 and 3 nets, 0 violations

Constraints
-----------

Run 11's report showed four faults in our mode constraints, each fixed in
the mode files:

- Scan modes: ``out_clk`` carries ``clk_core`` itself in test mode. Its
  falling edge leaves the pad up to 8.4 ns after the clock's at slow, so a
  tester strobe 12 ns before the next edge met it in transition (-1.449
  ns). The tester now strobes ``out_clk`` 8 ns before the edge, while it
  is low at every corner.
- jtag: the link pads that the board drives from ``tck`` also reach the
  chain heads' scan inputs, which were held to the 7.5 ns synchronizer
  bound from ``tck`` (-11.683 ns). They are held to the board's 16 ns plus
  the core period, as into the link registers.
- jtag: the boundary update stage loads on the falling edge of ``tck``, and
  no device on the board captures its value before the third rising edge
  (Update-DR, Select-DR-Scan, Capture-DR). The setup check moves to the
  second rising edge (-6.594 ns before).
- jtag: under EXTEST the link pads are driven by other devices' update
  stages, which change on the falling edge of ``tck``, so their input
  delays count from that edge (hold -0.606 ns before).

Sign-off
--------

``make signoff-checks SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on the final
database gave SIGNOFF OPEN: 23 checks pass and every miss is on the pending
list. The record check wrote 18 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11
     - Run 12
   * - slack items passing
     - 74 of 99
     - 94 of 99
   * - worst setup, slow
     - -11.683 ns (jtag), -4.058 ns (func, bist)
     - -2.958 ns in func, bist and jtag, all on the BIST data net
   * - worst hold
     - -1.886 ns (scan, ``boundary_q[0]``), -0.241 ns (func, fast)
     - -0.031 ns (scan, fast, ``boundary_q[12]``), func and jtag met
   * - ``clk_core`` latency and skew (sign-off's figures)
     - 3.506 ns, 2.665 ns
     - 4.028 ns, 1.220 ns
   * - clock-pin slew at typical
     - 388.7 ps on 42 pins
     - 415.9 ps on 55 pins, below the March clock gate
   * - electrical at slow
     - slew 117, capacitance 58, fanout 6 pins
     - slew 314, capacitance 77, fanout 1 pin
   * - drc
     - Metal2 density (M2.j, 10 windows under M2Fil.h)
     - the same
   * - ir, power
     - 1.13%, 148.3 mW
     - 1.14%, 147.9 mW

Sign-off's own clock latency figure is the latest clock arrival over every
clock (here ``clk_half``), so it is not the ``clk_core`` insertion that our
script reports.

The setup miss is the BIST data net alone: one March register drives 768
bank pins (with 768 antenna diodes) through a chain of about 30 small
buffers that placement's repair left, and the ECO's timing repair could not
undo it. The committed ECO now takes the chain out and builds an
eight-way tree by place: on a copy of this run's routed database it took
out 113 buffers, put the 1,539 pins under 225 buffers and routed the
1,446 changed nets to 0 violations; it has not yet been through sign-off.

The ECO's repair left more slew and capacitance items than run 11 had
(314 and 77 pins at slow against 117 and 58). The worst are a lane net at
5.30 ns and the banks' ``A_BIST_ADDR`` at 1.84 ns at typical; we have not
yet found why repair on the extracted wires missed them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make figures-clocks`` (sign-off's SPEF)
     - FAIL: insertion 4.004 ns, skew 1.084 ns at slow (the divider at
       2.920 ns, beam 2's search base registers at 4.004 ns); banks 1.06 to
       1.22 ns before the flop mean
   * - ``make figures-layout``
     - PASS: chains within 0.09%, hold buffers 0.81%, TM2.bR clean,
       utilization 60.12%
   * - ``make figures-power``
     - PASS: MBIST 136.26 mW against the workload's 98.98 mW in the core;
       drop at the workload 1.460% on VDD and 1.000% on VSS
   * - ``make scan-sim``
     - PASS: 8 chains, 18,262 bits, 0 mismatches
   * - ``make reset-sim``
     - PASS: 400 cycles, 0 unknown
   * - ``make gate-bad``
     - failed as run: the swapped-flop case looked for three flops wired
       without a buffer at chain 3's position 500, and hold repair had put
       one there. The case now takes the first such triple from position
       500 on (502 here), and all three damaged cases fail as they must
       (rerun after the sign-off run)
   * - ``make signal-layers``
     - PASS

The search window of the workload (127.56 mW in the core) draws more than
the workload as a whole and shows 1.670% of drop in our script, against
1.14% that sign-off reads at the MBIST run's 147.9 mW with its own grid
model. Our script's figure is the more pessimistic of the two, and the
specification's 1.6% is judged at the MBIST run, as configured.

Metal2 fill
-----------

The fill in ``flow/gds_finish.py`` now gives Metal2 squares of 3.36 um at
0.84 um, kept 0.42 um from its shapes, and then fills what is left between
the routes with pieces cut to the kit's fill width (1.0 um), space (0.42
um) and size (5.0 um). The old patterns needed 2.0 um of gap where the
rules allow 1.84 um, and their bars went only into shapes that no square
had touched. On run 11's layout the kit's density deck then read Metal2 at
38.43% with no 800 um window under 25%, against 27.86% and 10 windows; every
other layer read as before. The step takes 187 s instead of 142 s.

With this fill on run 12's layout, ``signoff run --only drc,lvs`` found no
DRC item but the stale pending row (removed since), and LVS passed.
