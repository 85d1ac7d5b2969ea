Scan enable gated, bist timed, clock pads bounded
=================================================

This run is ``make flow`` (8 threads) on commit eef17bb and then the
placement timing step again with the clock-pad bound described below. It is
the placed design of the README.

Bist at placement
-----------------

The first run with a bist report (run 05's RTL, placement timing in func and
bist) gave::

   func:  wns max -4.597   tns max -9.061     endpoints violated 2
   bist:  wns max -6.308   tns max -4376.063  endpoints violated 4965

The bist misses were all scan-enable pins (``SCE``): 360 queue entries, 207
bank output registers, 128 link FIFO words and so on. In bist the
``scan_en`` pad is a timed input with 3.0 ns of input delay (it cannot be
held by case analysis in every mode), and the scan replacement tied every
flop's ``SCE`` straight to the pad, so a fanout tree of 8,865 pins sat
behind 3 ns of board delay. A kit AND gate (``u_core/u_scan_enable_gate``)
now gives the core its scan enable only in test mode, and the scan
replacement connects the flops to its output. In func and bist that net is
constant through ``test_mode``, and the pad reaches one gate input.

Clock pads into the TAP
-----------------------

The two remaining endpoints in both modes are the ``clk_core`` pad read as
data by its observe-only boundary cell and, through the Capture-DR value,
by the ``tdo`` flop::

   Startpoint: clk_core (clock source 'clk_core')
   Endpoint: u_core/u_jtag_tap/tdo$_DFF_PN0_ (clocked by tck)
   11.763   clock network delay
   7.500    max_delay
   -4.597   slack (VIOLATED)

They were held to the 7.5 ns bound of the clk_core to tck synchronizers.
An observe-only cell on a free-running clock carries meaning only while the
board holds that clock still, so the pads ``clk_core`` and ``link_clk`` are
now bounded to one tck period (40 ns) into the tck domain, with a written
reason in ``constraints/crossings.sdc``. The early sign-off run accepts the
exception (it matches paths and carries its comment).

A trial clock tree on a copy of this placement (ORFS ``do-cts``, 6 threads)
was stopped during its timing repair, which reported -13.3 ns at ``tdo``
with the older bound. It is noted here because the tree changes what the
clock-as-data path sees, and the tree is the next milestone's first step.

Figures
-------

Func and bist, slow corner, ideal clocks, placement parasitics, 5% derates:

.. list-table::
   :header-rows: 1

   * - Group
     - func slack (ns)
     - bist slack (ns)
   * - clk_core
     - +1.20
     - +1.20
   * - link_clk
     - +2.96
     - +2.96
   * - clk_half
     - +6.00
     - +6.00
   * - out_clk
     - +2.37
     - +2.37
   * - tck
     - +15.97
     - +15.97
   * - path delay (bounded crossings)
     - +2.25
     - +2.24
   * - asynchronous (recovery)
     - +3.68
     - +3.68

WNS 0.000 and TNS 0.000 in both modes, no failing endpoint. Hold at the fast
corner with ideal clocks is -0.501 ns, on SRAM inputs, which the early clock
tap of the macros and hold repair after the tree have to take.

Size: 39,666 cells after synthesis without the 4,048 ABC buffers (8,987
flops), 8,865 scan flops placed, 906,545 um2 of standard cells and
1,118,166 um2 of SRAM in a core of 3,604,150 um2, 56.2% utilization
(``flow/check_floorplan.tcl``, which passes). Global placement took
4 min 44 s of the run.

Not done here: global routing (run 05's trial route of the same floorplan
left 120 overflows at the mouth of the central gap), the clock tree, hold.
