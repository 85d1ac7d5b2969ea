CAT chip design review
======================

Before design work the specification was read against the requirements by
working concrete cases through it, and every fault that could be shown with a
failing case is listed here with its fix and the run that covers it. Rows R1
to R10 come from the first reading, and T1 to T4 from a second reading of the
fixed specification.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 marker meets a full queue
     - Beam 0 gets 60 back-to-back events and then a marker. With all 16
       entries open to events the queue is full after 48, the marker is lost
       in queue 0 and beam 0 never swaps, so the search never starts and
       every later marker is refused until reset.
     - high
     - Every queue keeps one entry beyond those open to events for the
       marker (17 entries, events see the queue full at 16). The queue
       decides with its exact fill and passes an event that finds it empty
       straight on, which absorbs a burst of 48 in every phase of the link
       crossing, also with ``link_clk`` 100 ppm fast.
     - bench run ``overflow`` (bursts of 46 to 49 swept over the phase of
       ``clk_core``, then 60 and a marker)
   * - R2 configuration after a marker
     - A marker is dispatched at cycle d with 10 events in queue 0, and a
       ``GAIN`` write that follows it reaches the registers at d+4. The
       beams swap at about d+23, so a commit at the swap puts the write into
       frame N instead of N+1, depending on queue depth.
     - medium
     - Staged values are committed when the parser accepts the marker, and
       the frame's search and windows use that committed copy.
     - bench run ``config`` (deep and empty queues)
   * - R3 top ridge positions
     - With ``align_b = -2`` and ``gain_b = 0`` a pass reads bins 0 to 1019,
       so a ridge of 100 counts in bin 1021 of every beam is lost and the
       window moves about 520 bins. Which positions lose bins depends on how
       tilts share a pass, so on ``LANES``.
     - medium
     - Only positions 0 to 1017 are searched, and bins outside 0 to 1023
       count as zero.
     - bench run ``search``, and the model's pass-by-pass search at
       ``LANES`` 4 to 7 against the direct sum
   * - R4 stale bank contents
     - At power-up the banks hold random data (X in the macro model), so the
       first two results are wrong and X reaches ``out_data``. A reset in
       mid-search leaves an old frame in a bank, and ``trst_n`` during March
       C- leaves all-one words.
     - high
     - All twelve banks are cleared in parallel after ``rst_n`` and after
       every MBIST run, before the link is accepted. Events in that time are
       dropped and counted.
     - bench runs ``resets`` and ``mbist``, four-state simulation after
       reset
   * - R5 untyped configuration data
     - With data words that carried no type, a header pending at
       ``link_rst_n`` took the next word, a frame marker, as its data, and
       two frames merged without an overrun. After ``rst_n`` a lone data
       word 0xC2A0 was read as a marker and a partial frame was searched.
     - high
     - Every link word carries its type, and bit 12 tells a configuration
       header from a data word. Both resets clear a pending header, and a
       lone header or data word is dropped and counted.
     - bench runs ``resets`` (each reset between header and data) and
       ``config`` (lone words)
   * - R6 ``tdo`` from the falling edge
     - With a 40 ns TCK, 16 ns of output delay and 1.2 ns of uncertainty, a
       falling-edge launch leaves 2.8 ns. The tri-state pad alone takes about
       4.0 ns into 8 pF at the slow corner, and the whole path about 5.5 ns
       (slack about -2.7 ns).
     - high
     - ``tdo`` and its enable are launched from the rising edge of ``tck``,
       which gives a whole cycle (about 17 ns of slack). The interface and
       the BSDL file state the departure.
     - sign-off timing, ``tdo`` setup and output hold in ``func``, ``bist``
       and ``jtag`` at the slow and fast corners (to be run at routing).
       Bench run ``tap`` for the bit sequence.
   * - R7 tie order across passes
     - With six lanes, ``gain_0 = 8`` and a flat ridge at bins 400 to 410, a
       running maximum kept across passes holds an earlier pass's hit (tilt
       16, position 408) because later passes only tie, which moves beam 0's
       window by 8 bins.
     - medium
     - The running maximum restarts at every pass. ``search_ctrl`` takes the
       tilt results in tilt order and keeps the larger sum, then the lower
       position, so a full tie goes to the lower tilt.
     - bench run ``search`` (flat and saturated ridges)
   * - R8 beam channel too narrow
     - A channel of 784 x 100 um holds about 456 scan flops and 11,000 um2 of
       other logic, about 47,000 um2 after tree and repair, against
       62,760 um2 usable with 10 um halos (75% dense), with 692 macro pins on
       its edges.
     - medium
     - Channels of about 150 um (101,980 um2 usable, about 46% dense). The
       bank block grows to about 1,200 um of the core height.
     - floorplan stage, channel density of each beam channel, and global
       route of the first full pass (run 10): no overflow in the beam
       channels; the last two single-track overflows sit at the mouth of
       the central gap
   * - R9 search bound at other lane counts
     - The bound of 2,880 cycles is 2,816 + 64 and holds only at six lanes.
       Five lanes need 3,328 read cycles and four need 4,096, while seven
       leave the bound 256 cycles loose.
     - medium
     - The trial synthesis count set ``LANES`` = 4. The bound is restated as
       ``ceil(64/LANES) x 256 + 64`` = 4,160, and the minimum frame with it.
       The goal stays pending until the limits are restated at RTL freeze.
     - bench run ``workload`` (``FIGURE search_cycles`` 4,142, goal
       ``bench_search_cycles``)
   * - R10 link and output pad span
     - The west edge carries 23 pads, so the 19 link pads span about
       1,500 um. Capture flops at each pad would need a ``link_clk`` tree
       across that length, whose insertion uses up the 1.0 ns minimum input
       delay at the fast corner.
     - medium
     - The capture flops form one cluster beside the ``link_clk`` pad with
       roughly matched data wires, and the output flops one beside
       ``out_clk``.
     - sign-off timing of run 10 in func: link capture hold 0.27 ns or more
       and output-pad hold 0.25 ns or more at every corner, output setup
       4.99 ns at the slow corner; the clocks check's port-register items
       pass in every mode
   * - T1 window correction on a moved start
     - A still surface at range 700, with all starts 0 after reset and zero
       align and gain. Adding each correction to the newest start gives
       starts 0, 0, 188, 376, 376, 188, 0, 0, 188 and so on, instead of 0,
       0, 188, 188, 188.
     - high
     - The new start is the searched frame's own start plus the move, and
       the window from frame n applies to frame n+2.
     - bench run ``tracking``
   * - T2 offsets ignore separate window moves
     - With ``align_1 = 40`` and a surface that beam 1 sees 40 bins later,
       the first move sets ``s_0 = 88`` and ``s_1 = 128``, which puts the
       ridge at bin 512 in both beams. The offset of 40 then pairs beam 0's
       bin 512 with beam 1's bin 552, so beam 1 drops out of the sum and its
       start drifts 40 bins every second frame (128, 168, 208).
     - high
     - Every offset subtracts ``d_b = s_b - s_0`` of the searched frame, and
       the next window uses the same offset.
     - bench run ``tracking``
   * - T3 overrun marker commits configuration
     - The search of frame n is in pass 5 of 11 with ``GAIN0`` at 4 when a
       write of -4 and then a marker arrive. Committing at the refused
       marker gives tilts 36 to 63 the opposite beam-0 slope from tilts 0 to
       35, and frame n+2's window uses the new gain.
     - medium
     - Staged values are committed only at an accepted marker. A refused
       marker commits nothing.
     - bench run ``overrun``
   * - T4 MBIST during a search
     - ``MBIST_RUN`` reaches Run-Test/Idle in pass 3 of a search. Once March
       C- has written all-one words, a pass sums 6 x 65,535 = 393,210 at
       every position, so the search reports position 0 of that pass's first
       tilt with ``moved`` set and every window moves by about 512 bins.
     - medium
     - An MBIST start abandons the search without a result, flushes the
       queues and accumulator pipelines and holds them idle until the bank
       clear after the run. Window starts are unchanged.
     - bench run ``mbist``

The early tap for the macro clock pins was also found to be close to the
0.6 ns skew limit, depending on the logic in front of each pin. It is not
counted as a fault. It is measured at placement and after the clock tree, and
hold buffers are added inside the 10% cap where the tap is not enough.

Review of the changes after RTL freeze
--------------------------------------

Three changes to the architecture came after RTL freeze: the outline of 53%
core utilization, a new ``clk_core`` distribution and a set of BIST port
registers for each beam. They got the same review. The rows below come from
reading the specification and the run records against the requirements and
working concrete cases through each change. Rows C1 to C3 give the failing
case in run 13 that led to each change, and rows D1 to D3 the faults found in
the changes themselves.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1 53% outline
     - Run 13 kept the 2,600 um die. Its core of 1,899.36 x 1,897.56 um
       holds the frozen design at 60.1% (56.1% as placed) against the 53%
       that fixes the outline at RTL freeze, and the floorplan check stops
       on that placement with FLW-0808. Runs 10 to 13 also passed 2 to 30
       global-route overflows at the mouth of the central gap on to the
       detailed router.
     - high
     - A 2,725 um die with a core of 2,021.76 x 2,022.30 um (53.0%). The
       banks keep their columns and the central gap grows to 372 um. The
       placement stays free, because hard regions stop the placer
       (GPL-0301) and the free placement routes globally with no overflow.
       Metal2 and Metal3 keep a reserve of 0.5 and 0.35, and no overflow
       may reach the detailed router.
     - floorplan check in CI with its bad case on the 2,600 um die, goal
       ``die_area_um2``, ``make figures-layout`` (utilization) and the
       closing run's global route, which stops on any overflow. Run 14
       placed the design at 49.6% with setup met and no global-route
       overflow.
   * - C2 ``clk_core`` distribution
     - Run 13 read a ``clk_core`` insertion of 4.017 ns and a register skew
       of 1.093 ns at the slow corner with sign-off's extraction, against
       3.5 ns and 0.6 ns. The 59 clock pins below the March clock gate
       reached up to 438.8 ps of slew at typical, against 150 ps.
     - high
     - Two large buffers carry the clock from the pad to the core centre.
       Each clock root (the ungated registers, the small gates, each lane
       gate and the March gate) then gets a branch with a root buffer at
       the centre, a spine buffer in each quarter and a leaf tap in each
       patch of a 4 x 4 grid, below which the tree builder works. The lane
       and March gates stand at the trunk end. Trunk and spines use twice
       the width and spacing on Metal4 and Metal5, and the banks and the
       early tap hang on the trunk end. A trial on run 14's placement read
       3.269 ns and 0.594 ns with placement parasitics.
     - ``make figures-clocks`` at the slow corner on the closing run's
       extraction (insertion, skew), sign-off's clocks item (clock-pin slew
       at typical, port registers), ``make clock-budget`` for the time in
       each part of the tree, and hold at the fast corner on the bank
       inputs. The bank offset that ``make figures-clocks`` prints is held
       to no limit.
   * - C3 BIST port registers for each beam
     - In run 13 one set of BIST port registers drove all twelve banks.
       ``A_BIST_EN`` reached 3.99 ns of slew at the slow corner against the
       macro's 1 ns, and the data register drove 791.5 fF of its tree's top
       level against 300 fF. Run 12 had missed setup by 2.958 ns on 465 BIST
       data endpoints.
     - high
     - ``mbist_ctrl`` builds six sets (``COPIES`` = 6), and each drives only
       its beam's two banks, so one data register drives 128 data pins
       instead of 768. Run 14's synthesized netlist keeps all six sets, the
       mode constraints find the six enable registers by their ``bist_en``
       name, and the ECO builds a tree for each data register.
     - sign-off's electrical item (slew, capacitance and fanout at the slow
       corner) and ``bist`` slack at the slow and fast corners on the
       closing run, bench run ``mbist``, and ``make mbist-sim`` with its bad
       case ``make mbist-bad`` on the final netlist
   * - D1 skew spent by the balancing
     - The divider counts among the ``clk_core`` flops of the skew figure
       and is set ``CLOCK_DIVIDER_LEAD_NS`` (0.25 ns) before the balancing
       target, give or take half a ``sg13g2_buf_2`` stage of about 0.1 ns.
       After the first pass a gate branch is fed again only when its middle
       is more than 0.24 ns late (twice ``CLOCK_BALANCE_NS``). These
       settings alone allow 0.54 ns between the divider and the middle of a
       late branch, before any spread inside the branch. The target is also
       pulled early, because the walk back from a flop stops at a clock mux
       and counts the flops behind the link, TCK and half-rate muxes as
       ungated. The link and TAP flops among them arrive through the early
       tap or their own pads, well before the registers below the spines
       (``link_rx`` and ``jtag_tap`` hold 334 of the 8,930 flops of run 14's
       synthesized netlist). The trial read 0.594 ns, and from run 12 to
       run 13 the skew moved by 9 ps without any change to the tree.
     - high
     - Feed late gates beyond ``CLOCK_BALANCE_NS`` in every pass. Cut the
       divider lead to about 0.1 ns and repair the hold that transfers from
       ``clk_core`` to ``clk_half`` then lose, inside the 10% cap. Count only
       flops that the walk traces to a ``clk_core`` tap in the target.
     - ``make clock-trial`` and ``make clock-route`` on the closing
       placement before the closing run, then ``make figures-clocks`` at the
       slow corner on its extraction
   * - D2 insertion margin of the tree trial
     - The trial read an insertion of 3.269 ns with placement parasitics.
       Run 13 read 3.719 ns with placement parasitics and 4.017 ns with
       sign-off's extraction, 0.298 ns more. The same growth takes the new
       tree to 3.567 ns, over the 3.5 ns limit. Every early leaf tap is
       delayed to the latest one, so the latest tap sets the insertion of
       all registers.
     - high
     - Read the trial through global route (``make clock-route``) before
       the closing run and keep at least 0.3 ns of margin there. ``make
       clock-budget`` shows where the latest tap spends its time.
     - ``make clock-route`` on the closing placement, then ``make
       figures-clocks`` at the slow corner on the closing run's extraction
   * - D3 sizes derived from the old core
     - Sizes and margins still derives a core of about 1,900 um. Cells and
       area takes a core of 3.61 mm2 and says that the placed design fills
       57% of the present core. Beam channel leaves about 330 um for the
       central gap and the edge corridors, where the outline leaves
       452.8 um (372.8 um of gap). Pad span puts the link data pads about
       1,500 um apart, where the 2,725 um die puts ``link_data[0]`` and
       ``link_data[15]`` 1,710 um apart. The RTL freeze section still places
       each beam's queue in its channel and the lanes side by side, while
       run 14 placed beam 1's queue 870 um below its channel.
     - low
     - Restate those sections from the 53% outline and the free placement.
     - no test, since the floorplan check holds the layout itself to the
       outline

The release run (run 19, commit 3619dec) and the closing run (run 22,
commit 503cc50) cover the three changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Run 19
     - Run 22
   * - C1 53% outline
     - die 2,725 um (goal passes), 53.06% of the core used by cells and
       banks, no global-route overflow, DRC and LVS pass
     - the same placement; 53.11% after the two-round ECO, DRC and LVS
       pass
   * - C2 ``clk_core`` distribution
     - insertion 3.392 ns and skew 0.763 at slow on sign-off's extraction;
       clock-pin slew at typical 382.5 ps on 113 pins below the small clock
       gates
     - insertion 3.343 ns (met) and skew 0.718 ns at slow on sign-off's
       extraction, with no leaf buffer moved by the ECO; clock-pin slew at
       typical 409.9 ps on 100 of 9,055 pins, set by leaf wires that run far between
       scattered registers; skew and slew stay open
   * - C3 BIST port registers for each beam
     - no bank ``A_BIST_EN`` pin and no BIST data net among the electrical
       misses at slow; the port registers appear only through the reset
       pins on the BIST reset fanout net (2.87 ns against 2.51 ns);
       ``bist`` setup misses only on the accumulator path that ``func``
       misses too; closed
     - no electrical miss on any BIST net; ``bist`` setup met at every
       corner; closed

The other budgets were worked through the three changes without a fault.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Budget
     - Case and result
   * - link input, 1.0 ns minimum at the fast corner
     - ``link_clk`` still reaches the capture cluster from its own pad
       through the functional input of its mux. The early tap feeds only
       the test-mode input. The larger die lengthens the data wires (up to
       900 um from the ``link_clk`` pad), which adds to the hold margin.
   * - output, 6.0 ns into 8 pF
     - The output flops and the ``out_clk`` pad both still hang on the
       ``clk_half`` net, so the 4.55 ns left for the flop, the wire and
       their clock difference is unchanged.
   * - bank input hold, 0.85 to 1.05 ns at slow and 0.34 to 0.41 ns at fast
     - The registers that drive the macro inputs are clocked below the root
       and spine buffers and their taps, while the banks hang on the trunk
       end, so the offset adds to the hold margin. It comes off the setup
       of those paths, where the macro's own setup is negative (-0.20 to
       -1.27 ns in its slow Liberty). The macro's clock to ``A_DOUT`` of at
       least 1.85 ns at fast keeps hold at the DOUT registers.
   * - scan shift across the moved gates
     - The scan stitch treats every clock gate as a branch of its own, puts
       a lockup latch wherever a chain changes branch and hangs the latch
       on the launching branch. Moving the lane and March gates therefore
       leaves no hop between branches without a latch.
   * - BIST at 7.5 ns from six sets
     - An enable register drives two ``A_BIST_EN`` pins and one register,
       about 60 fF with 300 um of wire, which gives 0.39 ns of slew at the
       slow corner from ``sg13g2_sdfrbpq_1`` against the macro's 1 ns. A data
       register still sees 128 pins (0.29 pF of pins alone, about twice
       that with the wire along two macro edges) against the flop's 300 fF,
       so the ECO's tree stays needed. The sets launch from the March
       branch, after the bank clock, so setup at the BIST pins loses the
       offset and hold gains it.
   * - clock fanout, 8 on IHP
     - The trunk end drives exactly eight loads (the core root, four lane
       gates, the March gate and the bank and early taps). The search and
       collect gates of ``search_ctrl`` hold 96 registers each, under the
       100 of ``CLOCK_GATE_TAP_FANOUT``. A ninth large gate would break the
       limit.
   * - static IR drop, 1.6% at the heavier load
     - Run 13 read 1.15% at the MBIST load in sign-off and 1.450% at the
       workload in the project's own check. The larger core carries the
       same power. The wide clock wires (about 60 mm and 9 pF at most) take
       under 2 mW at 133 MHz by estimate, about 1% of the 149.2 mW of
       sign-off's load.
   * - utilization and routing
     - The five extra BIST sets add 60 flops, under 0.1 point of the 53%
       outline. The tree step's database of the new outline routed globally
       with no overflow at the reserve of 0.5 and 0.35.

The closing run (run 16) shows where the changes stand. C1 holds: the die
is 7,425,625 um2, cells and banks fill 52.98% of the core, and global route
left no overflow. For C2, insertion came to 3.038 ns on sign-off's
extraction, inside 3.5 ns, while skew came to 0.886 ns, with 19 of the
wide-rule trunk, root and spine nets open at Metal1 pins and 47 Min_Area
markers on them. The router's own result has neither, and the ECO's
result has both, so the ECO's incremental reroute of the wide-rule nets is
a new fault of the change (D4, high): the ECO must leave those nets alone
or reroute them on their rule, and every stage's result needs a check for
opens. For C3, bist setup was met
at every corner, and the remaining electrical misses are on accumulator
drivers of the bank address pins and on fanout buffers of the ECO, not on
the BIST port registers. D1 and D3 were fixed before run 16 (the balancing
target, the feed in every pass, the 0.1 ns divider lead, and the size
derivations), and D2's margin was met by 0.46 ns.

Defects found at the pads after layout
--------------------------------------

Reading the interface and the integration notes against the RTL at its
pads, after the layout of run 27, gave four more failing cases. Two of the
fixes change the architecture (the queue depth and the way ``link_rst_n``
reaches the link path), so they were worked through the burst tolerance,
the reset lengths, the crossings and scan like the changes above.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1 gain field
     - The integration notes write GAIN2 to -3 as ``0xF00A``, ``0xE01D``.
       The data word was clamped as a 12-bit number, so -3 was stored as
       +8, and every search and window of beam 2 used that slope.
     - high
     - The field [4:0] is sign-extended and then clamped to -8..8. ALIGN,
       the only other signed field, takes [10:0] as it stands.
     - bench run ``config`` (the notes' example searched, the field values
       -16 to 15 read back)
   * - P2 link reset against the parser's strobes
     - ``link_rst_n`` cleared the parser asynchronously while its
       receivers ran on. A marker strobe falling late in its cycle could
       reach one queue after the next ``clk_core`` edge and the others
       before it, leaving the engine in SWAP until ``rst_n``.
     - high
     - No flop of the link path is reset by ``link_rst_n``. Its reset
       synchronizers on ``link_clk`` and ``clk_core`` give levels that stop
       the capture and make the read side drop the FIFO's words, so the
       parser's outputs change only on a ``clk_core`` edge. The FIFO
       pointers are reset by ``rst_n`` alone.
     - an assertion in ``cat_core`` that the strobes move only with
       ``clk_core``; bench run ``resets`` (the fall swept across a marker's
       and a read's cycle)
   * - P3 FRAME behind a marker
     - A read of FRAME as the very next link word behind an accepted marker
       returned the number of the frame that the marker ended, in two of
       the three phases of the bench's clocks.
     - medium
     - FRAME reads the frame counter plus a marker accepted in the cycle
       before, which is the cycle in which that read is answered.
     - bench run ``search`` (a FRAME read behind each of 35 markers)
   * - P4 burst of 46 with a fast link
     - With ``link_clk`` 100 ppm fast, a burst of 46 events to one beam
       lost its last event in 4 of 750 phases, because 15 event entries
       absorbed exactly 46 at the nominal clock ratio.
     - medium
     - 17 entries, 16 open to events, which absorbs 48 in every phase with
       the link 100 ppm fast or slow.
     - bench run ``overflow`` (bursts swept over the phase of ``clk_core``
       at 9.999 and 10.001 ns)

The minimum low time of ``link_rst_n`` (4 ``link_clk`` and 4 ``clk_core``
cycles) still lets both synchronizers see the pad at every phase. A word
sampled up to 32 ns before the fall can now be dropped (the interface
bounds this at 60 ns), and after either reset the first word kept is on the
third ``link_clk`` edge, as before. The two new synchronizers are ordinary
scan flops whose reset the test mode takes from the pad.
