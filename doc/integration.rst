CAT chip integration notes
==========================

``cat_chip`` is a bare die with 71 pads on IHP SG13G2. On the instrument
board it takes photon events from the front-end timing chip on a 16-bit link
at 100 MHz and sends result packets and read responses towards the
instrument computer on a 16-bit link at 66.67 MHz. Its registers are written
and read in band, with configuration words on the event link, and the board
test controller reaches it through the JTAG TAP. The behaviour at the pads is
binding as given in the CAT chip interface. These notes collect what the
board and the instrument computer need from it, with the figures measured on
the layout so far.

Most figures below come from run 13, the last layout before the 53% outline,
recorded in the run record "BIST data tree and Metal2 fill". That layout has
a 2,600 um die. The release run (run 19, commit 3619dec, run record "Closing
run and release 1.0") has the 2,725 um die of the CAT chip specification
(section RTL freeze) with the same pads in the same order. Its sign-off
reads 146.4 mW at the MBIST load with a static drop of 1.03%, and it is not
signed off (see Estimates and open items). The closing run since (run 22,
run record "Closing run with trial B's ECO") has the same die, pads and
placement, reads 146.4 mW and 1.02%, and is not signed off either. Where a
figure below still names run 13, it has not been renewed on runs 19, 21 and
22.

Pads and supplies
-----------------

Pins are numbered counterclockwise from ``clk_core`` at the left end of the
south edge. The bond pad coordinates and boundary cells are in the CAT chip
pad list, which is generated from every final layout.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 40

   * - Pins
     - Pads
     - Edge
     - Use
   * - 1 to 4
     - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - core clock and reset, test controls (tie ``test_mode`` and
       ``scan_en`` to 0 in the application)
   * - 8 to 12
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south
     - JTAG TAP
   * - 17 to 25
     - ``out_err``, ``out_data[0]`` to ``out_data[7]``
     - east
     - output link
   * - 27, 29
     - ``out_clk``, ``out_valid``
     - east
     - output link
   * - 30 to 37
     - ``out_data[8]`` to ``out_data[15]``
     - east
     - output link
   * - 50 to 58
     - ``link_data[15]`` to ``link_data[8]``, ``link_valid``
     - west
     - event link
   * - 60
     - ``link_clk``
     - west
     - event link clock
   * - 62 to 69, 71
     - ``link_data[7]`` to ``link_data[0]``, ``link_rst_n``
     - west
     - event link and its reset

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Supply
     - Pins
     - Voltage
     - Note
   * - VDD
     - 5, 14, 41, 44, 47, 61
     - 1.2 V (1.08 to 1.32)
     - core and banks
   * - VSS
     - 6, 15, 40, 43, 46, 59
     - 0 V
     - core ground
   * - IOVDD
     - 7, 26, 38, 42, 48, 70
     - 3.3 V (3.0 to 3.6)
     - pad ring
   * - IOVSS
     - 13, 16, 28, 39, 45, 49
     - 0 V
     - pad ground

The voltage ranges are those of the corners that the chip is timed at
(slow 1.08 V and 125 C, fast 1.32 V and -40 C, the pads at 3.0 and 3.6 V).
The core ring is fed from all six pads of each core rail, and the drop
figures below assume every one of them bonded.

Power
-----

Power is computed at the typical corner from the testbench's activity on the
final netlist (``make figures-power`` on run 13). The CAT chip specification
(section IR drop) limits the static drop to 1.6% at the heavier load, which
is the MBIST run.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 16 14

   * - Load (run 13)
     - Core
     - Pads
     - Total
     - Of which banks
     - Drop VDD / VSS
   * - MBIST on all twelve banks
     - 137.6 mW
     - 12.6 mW
     - 150.2 mW
     - 88.0 mW
     - 1.49% / 1.06%
   * - sustained workload, whole run
     - 99.0 mW
     - 11.8 mW
     - 110.8 mW
     - 14.6 mW
     - 1.45% / 1.00%
   * - search window of the workload
     - 127.6 mW
     - 11.8 mW
     - 139.4 mW
     - 27.2 mW
     - 1.67% / 1.18%

The core draws about 115 mA from VDD during MBIST (137.6 mW at 1.2 V), or
about 19 mA per VDD pad. Sign-off's own analysis of the MBIST window reads
149.2 mW and 1.15% of drop. The search window draws less than MBIST, yet
reads above 1.6% in our script (see Estimates and open items).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Board requirement
   * - ``clk_core``
     - 133.33 MHz, 25 MHz in the scan modes
     - free-running, asynchronous to the others. The constraints reserve
       0.225 ns of setup uncertainty (1.2 ns at 25 MHz), which the board
       clock's period jitter must fit in.
   * - ``link_clk``
     - 100 MHz
     - forwarded by the front end with the link data, 0.3 ns of setup
       uncertainty
   * - ``tck``
     - up to 25 MHz
     - from the board test controller, 1.2 ns of setup uncertainty

The constraints assume a 50% duty cycle for every clock. ``out_clk`` is the
core clock divided by two and forwarded with the output data. Every clock
must run during a reset, except ``tck``, which may stop while ``trst_n`` is
low.

Resets and start-up
-------------------

Each reset is asserted asynchronously and released through synchronizers.
The minimum low times are those of the CAT chip interface (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 8 ``clk_core`` and 4 ``link_clk`` cycles (100 ns)
     - banks cleared, link events dropped and counted until the clear
       ends, at most 300 ``clk_core`` cycles (2.25 us)
   * - ``link_rst_n``
     - 4 ``link_clk`` and 4 ``clk_core`` cycles (70 ns)
     - the words on the first two ``link_clk`` edges are discarded
   * - ``trst_n``
     - 2 ``tck`` cycles (80 ns)
     - the TAP samples ``tms`` from the third rising edge of ``tck``

The interface sets no order between the releases. A board start-up runs as
follows:

#. Bring up VDD and IOVDD, hold all three resets low and start the clocks.
#. Keep the resets low for at least their minimum times with every clock
   running.
#. Release ``rst_n``, ``link_rst_n`` and ``trst_n``. In the application
   ``trst_n`` may also stay low, which keeps the TAP in Test-Logic-Reset.
#. Wait 300 ``clk_core`` cycles (2.25 us) after the later of ``rst_n`` and
   ``link_rst_n`` before the first event or frame marker. Configuration
   words are already processed during the bank clear.

Link timing at the pads
-----------------------

The budgets are those of the CAT chip interface (sections Link input, Output
link and JTAG TAP). The measured column is run 13's. The outputs come from
sign-off's timing into 8 pF, and the inputs from the input arcs of the timing
models that ``make handoff`` writes (see Hand-off views), both with the
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Pads
     - Clock edge
     - Budget at the pads
     - Run 13
   * - ``link_valid``, ``link_data``
     - rise of ``link_clk``
     - change 1.0 to 4.5 ns after the edge
     - the chip needs 1.81 ns of setup and 0.56 ns of hold (slow), 0.48
       and 0.24 ns (fast), which leaves 3.69 ns and 0.44 ns
   * - ``out_valid``, ``out_data``, ``out_err``
     - rise of ``out_clk``
     - change after the edge, stable 6.0 ns before the next one
     - setup slack 5.63 ns (slow), hold slack 0.09 ns (fast); run 19:
       5.53 ns and 0.16 ns; run 21: 5.53 ns and 0.16 ns; run 22: 5.54 ns and
       0.16 ns
   * - ``tms``, ``tdi``
     - rise of ``tck``
     - change 0 to 16 ns after the edge
     - the chip needs 3.81 ns of setup (slow) and no hold
   * - ``tdo``
     - rise of ``tck``
     - stable 16 ns before the next rising edge
     - setup slack 16.26 ns (slow), hold slack 1.65 ns (fast)

The output data change no sooner than 0.09 ns after ``out_clk`` at the fast
corner, so the receiver on the board keeps its hold margin only if the
``out_clk`` and data traces are matched in length. ``tdo`` is launched from the
rising edge of ``tck``, the chip's one departure from IEEE 1149.1 (the CAT
chip interface, section TDO launch edge), so the board test controller can
count on ``tdo`` holding for 1.65 ns after that edge and no longer.

Configuration
-------------

The registers are written and read with configuration words on the event
link, and read responses come back on the output link. Every link word
carries its type in bits [15:13], and configuration words are type 7.
Register addresses and fields are in the CAT chip interface (section
Configuration registers).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Step
     - Link words
     - Result
   * - read the ID register
     - ``0xF81F``
     - read response ``0x201F``, ``0x0CA7`` on the output link
   * - write GAIN2 to -3
     - ``0xF00A``, ``0xE01D``
     - staged, committed by the next accepted marker
   * - read GAIN2 back
     - ``0xF80A``
     - read response ``0x200A``, ``0x0FFD``
   * - clear DROPPED
     - ``0xF018``, ``0xE000``
     - counter at 0, whatever the data
   * - end a frame
     - ``0xC000``
     - frame marker, commits the staged values
   * - check that the marker was accepted
     - ``0xF81B``, right behind the marker
     - ``FRAME`` reads the new frame's number, or the old one if the
       marker was refused

A write is a header and its data word as the very next link word. The usual
sequence after start-up is to read the ID, write ALIGN0 to ALIGN5, GAIN0 to
GAIN5 and RIDGE_MIN, clear the three counters and then send events. The
values written before a marker apply to the frame that the marker ends. A
frame must last at least 4,392 core cycles (about 33 us, or 3,300 link
words) at the chip's four lanes, or the next marker is refused and the frames
merge. The window starts of every result packet go to the front end through
the instrument computer, and the window computed from frame ``n`` applies to
frame ``n+2``.

Test access
-----------

Scan
~~~~

With ``test_mode`` at 1 every flip-flop runs from ``clk_core`` at 25 MHz and
the eight chains run from ``link_data[i]`` to ``out_data[i]``, shifting
while ``scan_en`` is 1. The resets are held high during shift and capture.
The tester drives the inputs 4 to 12 ns after the rising edge of
``clk_core`` and strobes the outputs 12 ns before the next one, and
``out_clk`` (which carries ``clk_core`` in test mode) 8 ns before it. The
order of the flip-flops is in the chain map that the flow writes
(``scan_chains.csv``).

MBIST
~~~~~

The memory test runs March C- on all twelve banks at once and is started and
read through the TAP (the CAT chip interface, section MBIST):

#. Shift ``MBIST_RUN`` (``1000``) into the instruction register and pass
   through Run-Test/Idle. The run starts on that edge.
#. Wait at least 2,600 ``clk_core`` cycles and three ``tck`` cycles (19.62 us
   at 7.5 ns and 40 ns). Link events during the run are dropped and counted.
#. Shift ``MBIST_STATUS`` (``1001``) into the instruction register, capture
   and shift out 13 bits. Bit 12 is done, bits 11 to 0 the fail flag of each
   bank. A pass reads ``0x1000``.

A search in progress is abandoned without a result. The frame being
collected goes on after the bank clear that follows the run, with the events
that arrive from then on.

Boundary scan
~~~~~~~~~~~~~

The TAP has EXTEST, SAMPLE/PRELOAD, IDCODE, BYPASS and the two MBIST
instructions, and a boundary register of 41 cells on every signal pad except
the TAP pads and ``test_mode``. The IDCODE is ``0x1CA71001``. The BSDL file
(``make bsdl``) gives the register order, the opcodes and the pins for the
board test controller.

Hand-off views
--------------

``make handoff`` writes the chip's views from the closing database into
``build/handoff/cat_chip``, with a manifest of their sha256, sizes and the
commit:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Contents
   * - ``cat_chip.gds``
     - the sign-off GDS with seal ring and fill
   * - ``cat_chip.v``
     - the final netlist, checked to be the database's own
   * - ``cat_chip.lef``
     - abstract of the die, with the bond pads as pins on TopMetal2 and
       every layer blocked over the die
   * - ``cat_chip_CORNER.spef``
     - parasitics at the slow, typical and fast corners
   * - ``cat_chip_MODE.sdc``
     - the constraints of each of sign-off's five modes, flat
   * - ``cat_chip_CORNER.lib``
     - timing models in the func mode at the slow, typical and fast corners
       (below)

The SPEF files are extracted with the kit's rules, the via resistance of the
kit's technology LEF and the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one, as sign-off extracts them. They name the antenna
diodes, which the netlist leaves out as physical-only cells, so a timer that
reads them with the netlist warns about those names and leaves out the
diodes' pin capacitance.

The timing models are abstracts for board and system timing in the func
mode, one per corner. ``write_timing_model`` writes them from the final
database with sign-off's parasitics of that corner and the flat func
constraints, without driving cells or on-chip variation, in a session that
loads only that corner's Liberty. They hold the pin capacitances, the setup
and hold of every timed input against its input clock, the clock-to-output
delays and the insertion of each input clock. Each arc carries the delay of
the latest path at its corner, so hold at the board is timed with the fast
model.

``clk_half`` and ``out_clk`` come from a register that toggles on
``clk_core``, and ``write_timing_model`` links no output to a clock that is
generated inside. For the model alone that register is read as a clock
buffer with the kit's clock-to-output tables, so ``out_clk``,
``out_valid``, ``out_data`` and ``out_err`` get rising-edge arcs from
``clk_core`` with the layout's delays. ``make handoff`` holds each of them to
the delay that the generated clocks give within 1 ps (``clk_core`` to
``out_data`` 9.68 to 10.37 ns at slow and 3.83 to 4.42 ns at fast on run
16's database). The board's constraints must declare ``out_clk`` at the
model's pin as ``clk_core`` divided by two, and propagate the clocks.

Estimates and open items
------------------------

These figures are estimates:

* Every power figure rests on the typical corner, the banks' typical Liberty
  view (88 mW of the MBIST load) and the testbench's activity. The supply
  currents follow from them.
* The power table and most timing figures rest on run 13's layout, which
  has the older 2,600 um die and RTL without the per-beam BIST port
  registers. The pad interfaces are the same.
* The drop figures are static, from the power of one simulated window.

These items are open:

* The design is not signed off. Run 21 reads SIGNOFF OPEN: setup misses by
  0.232 ns at slow inside beam 2's queue, the scan modes miss rst_n's
  test-mode recovery bound by 0.130 ns, two buffers are over the load
  limit at slow, clock-pin slew at typical reaches 336.0 ps against 150 ps,
  and the core clock's insertion is 3.572 ns against 3.5 ns and its
  register skew 0.935 ns against 0.6 ns (README, Open items). The pad
  interfaces meet their budgets in that run, as in run 19.
* The search window of the sustained workload shows 1.67% of drop on VDD in
  our script, above the specification's 1.6%, while sign-off judges the
  MBIST run.
* The output data hold only 0.16 ns after ``out_clk`` at the fast corner
  (runs 19 and 21; 0.09 ns in run 13).
* The manufacturer field of the IDCODE is still 0x000.
* No order or ramp rate of the core and pad supplies at power-up has been
  specified or checked.
* The supply currents at the fast corner, where leakage and switching
  are highest, have not been computed.
