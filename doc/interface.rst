CAT chip interface
==================

This document gives everything that can be seen at the pads of ``cat_chip``
and in its configuration registers. A testbench or a board design can be
written from it alone. Numbers given here are binding. The plan behind them
is in the CAT chip specification.

Pads
----

All signal pads are 3.3 V I/O cells of the kit. Inputs use ``sg13g2_IOPadIn``,
outputs ``sg13g2_IOPadOut30mA`` and ``tdo`` the tri-state
``sg13g2_IOPadTriOut30mA``.

.. list-table::
   :header-rows: 1

   * - Pad
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 133.33 MHz (7.5 ns). Scan clock at 25 MHz in test mode.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``link_clk``
     - in
     - 
     - Forwarded link clock, 100 MHz
   * - ``link_valid``
     - in
     - ``link_clk``
     - A link word is present
   * - ``link_data[15:0]``
     - in
     - ``link_clk``
     - Link word. ``link_data[7:0]`` are the scan inputs in test mode
   * - ``link_rst_n``
     - in
     - async
     - Link receiver reset, active low
   * - ``out_clk``
     - out
     - 
     - Forwarded output clock, 66.67 MHz (core clock divided by 2). It
       stays low while ``rst_n`` is low and toggles from the fourth
       ``clk_core`` cycle after release
   * - ``out_valid``
     - out
     - ``out_clk``
     - An output word is present
   * - ``out_data[15:0]``
     - out
     - ``out_clk``
     - Output word. ``out_data[7:0]`` are the scan outputs in test mode
   * - ``out_err``
     - out
     - ``out_clk``
     - Error flag, high while ``DROPPED``, ``OVERRUNS`` or ``CFG_ERRORS``
       is not zero. It follows a counter within 16 core cycles of the link
       word that changes it
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test. Tie to 0 in the application
   * - ``scan_en``
     - in
     - ``clk_core``
     - Scan shift enable in test mode. Tie to 0 in the application
   * - ``tck``
     - in
     - 
     - JTAG test clock, up to 25 MHz
   * - ``tms``
     - in
     - ``tck``
     - JTAG mode select
   * - ``tdi``
     - in
     - ``tck``
     - JTAG data in
   * - ``tdo``
     - out
     - ``tck``
     - JTAG data out, driven only in Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - async
     - JTAG reset, active low

The three clocks ``clk_core``, ``link_clk`` and ``tck`` are asynchronous to
each other.

Pad order
~~~~~~~~~

The die has 71 pads: 47 signals, 6 core VDD, 6 core VSS, 6 IOVDD and 6 IOVSS.
South and north run from left to right, west and east from bottom to top.
The signal order is fixed. Supply pads may still move within their edge
where the IR-drop analysis asks for it, and this table then follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads in order
   * - south (15)
     - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, VDD, VSS, IOVDD,
       ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, IOVSS, VDD, VSS
   * - east (23)
     - IOVSS, ``out_err``, ``out_data[0]`` to ``out_data[7]``, IOVDD,
       ``out_clk``, IOVSS, ``out_valid``, ``out_data[8]`` to ``out_data[15]``,
       IOVDD
   * - north (10)
     - IOVDD, VDD, VSS, IOVSS, VDD, VSS, IOVDD, VDD, VSS, IOVSS
   * - west (23)
     - ``link_rst_n``, IOVDD, ``link_data[0]`` to ``link_data[7]``, VDD,
       ``link_clk``, VSS, ``link_valid``, ``link_data[8]`` to
       ``link_data[15]``, IOVSS

Link input
----------

The link is sampled on the rising edge of ``link_clk``. ``link_valid`` and
``link_data`` change between 1.0 ns and 4.5 ns after a rising edge of
``link_clk`` at the pads. One word can arrive on every edge (100 M words/s).

Every word carries its type in bits [15:13].

.. list-table::
   :header-rows: 1

   * - [15:13]
     - Word
     - Other bits
   * - 0 to 5
     - Event for beam 0 to 5
     - [12:10] ignored, [9:0] range bin
   * - 6
     - Frame marker
     - [12:0] ignored
   * - 7
     - Configuration word
     - [12] = 1 header, [12] = 0 data, see below

Configuration words
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - [12]
     - [11]
     - [10:6]
     - [5:0]
   * - Write header
     - 1
     - 0
     - ignored
     - register address
   * - Read header
     - 1
     - 1
     - ignored
     - register address

A data word (type 7, bit 12 = 0) carries 12 bits of write data in [11:0].

A write is a write header followed by a data word as the very next link word.
A read is a read header alone. The following cases are errors. Each is
counted once in ``CFG_ERRORS``, and nothing is written:

* a data word that does not directly follow a write header (it is dropped),
* a write header followed by anything but a data word (the header is dropped,
  and the following word is then processed as usual).

Both ``rst_n`` and ``link_rst_n`` clear a pending write header without
counting it.

Frames
------

Events are counted into the frame being collected. A frame marker ends that
frame. Frame 0 is the frame collected from the end of the bank clear after
``rst_n`` up to the first accepted marker, and frame ``n`` ends at the
``n``-th accepted marker after it (counting from 0).

For each frame the chip keeps a 1,024-bin histogram per beam. Each event adds
1 to its bin in its beam's histogram. Counts saturate at 65,535.

When a marker is accepted, the frame it ends is frozen and searched, and a new
frame starts with cleared histograms. The search of frame ``n`` runs while
frame ``n+1`` is collected. Its result packet goes out when the search ends.

A marker is accepted only when the search and bank clear of the previous frame
have finished and no earlier marker is still waiting in a beam queue.
Otherwise the marker is refused: it is counted in ``OVERRUNS``, the frame goes
on collecting (the two frames merge), and the result of the merged frame has
its ``merged`` bit set. Every refused marker sets ``merged`` on the frame
being collected, also one refused during the clear after ``rst_n`` or during
an MBIST run and its clear. In normal operation a frame must therefore last at
least the search (see Search time), the bank clear and about 40 cycles more::

    ceil(64/LANES) x 256 + 256 + 40 core clock cycles

With the chip's four lanes that is about 4,400 core clock cycles (33 us, or
about 3,300 link words).

Configuration follows link order. Writes to the staged registers (ALIGN,
GAIN, RIDGE_MIN) are held until a marker is accepted, and are then committed
together. The search of frame ``n`` uses the values committed by the marker
that ends frame ``n``, so a write on the link before that marker applies to
frame ``n`` and a write after it applies to frame ``n+1`` at the earliest. A
refused marker commits nothing.

Search
~~~~~~

Let ``c_b[i]`` be the frozen count of beam ``b`` (0 to 5) in bin ``i``, with
``c_b[i] = 0`` for ``i < 0`` or ``i > 1023``. Let ``s_b(n)`` be the window
start of beam ``b`` for frame ``n`` (see below). For each tilt ``k`` (0 to 63)
the offset of beam ``b`` is::

    t(k,b)  = floor((k - 32) * gain_b / 16)          (rounded towards minus infinity)
    d_b(n)  = s_b(n) - s_0(n)                        (16-bit two's complement difference)
    o(k,b)  = clamp(align_b + t(k,b) - d_b(n), -1024, 1024)

``d_b`` corrects for the windows having moved apart since reset, so that bin
``p`` of beam 0 keeps meeting the same range in the other beams. Clamping
does not change any sum, since every offset beyond it reads only zero bins.
The clamped offset is also the one used for the next window.

For each tilt and each ridge position ``p`` from 0 to 1017::

    S(k,p) = sum over b of c_b[p + o(k,b)]           (19 bits, no overflow)

The result of a tilt is its largest ``S(k,p)``, at the lowest ``p`` where it
occurs. The best tilt result has the larger sum, then the lower position,
then the lower tilt. This gives ``k*``, ``p*`` and ``sum*``.

Windows
~~~~~~~

Each beam has a 16-bit window start, in range bins, which is 0 for every beam
after ``rst_n``. The front end takes the windows from the result packets,
through the instrument computer, and the window computed from frame ``n``
applies to frame ``n+2``. When ``sum*`` is at least ``RIDGE_MIN``::

    s_b(n+2) = s_b(n) + p* + o(k*,b) - 512           (modulo 2^16)

Otherwise ``s_b(n+2) = s_b(n+1)``, and the ``moved`` bit of the result is 0.
The start that moves is the searched frame's own start, so a still surface
gives the same start for every frame after the first move. If a frame's
search is abandoned (MBIST) or merged, no window is computed from it and the
window of the next frame is kept.

Search time
~~~~~~~~~~~

``LANES`` is the number of tilt lanes, which may be 4 to 7. The chip is built
with four. A search takes ``ceil(64/LANES) x 256`` cycles of bank reads, which
is 16 x 256 = 4,096 cycles at four lanes. From a marker at the link pads to
the first word of its result at the output pads the chip takes at most
``ceil(64/LANES) x 256 + 64`` core cycles (4,160 at four lanes), when the
marker finds no more than 8 events ahead of it in any beam queue and no read
response goes out ahead of the result. Each read response ahead of it adds up
to 6 cycles, and at most four can be ahead. Each further queued event adds up
to 2 cycles. After the search the frozen banks are cleared in 256 cycles.

Events and queues
~~~~~~~~~~~~~~~~~

Each beam has a queue of 17 entries. Events may fill 16 of them, and the
seventeenth is kept for the frame marker, which is never dropped. The queue
decides on each event from its exact fill in the cycle in which the event
reaches it, and an event that leaves in that same cycle no longer counts.

* With fewer than 16 events queued, the event is accepted.
* With 16 events and no marker queued, the event is accepted only if an
  event leaves in the same cycle.
* With 16 events and a marker queued, the event is dropped, even if an
  event leaves in the same cycle.

A dropped event is counted in ``DROPPED``. An event that finds its queue
empty goes straight on to the accumulator. A beam takes one event every two
core cycles at most, so it keeps up with two thirds of the link rate. During
a burst to one beam at the full link rate its queue therefore grows by one
entry for every three events. A burst of 48 back-to-back events to a beam
whose queue is empty is absorbed in every phase of the clocks, with
``link_clk`` up to 0.5% faster than its nominal period. At the nominal
periods, and with a slower ``link_clk``, the 49th is absorbed as well, and
the first event that can be lost is the 50th, depending on the phase. With
``link_clk`` faster than nominal the 49th can be lost in a narrow window of
phases. A burst of 60 loses four.

Output link
-----------

Output words are launched on the rising edge of the internal half-rate clock
and ``out_clk`` is that clock forwarded in phase. The receiver samples
``out_valid``, ``out_data`` and ``out_err`` on the rising edge of
``out_clk``. Each changes after a rising edge of ``out_clk`` and is stable
6.0 ns before the next one, into 8 pF.

``out_valid`` is high for every word of a packet, and the words of a packet
follow each other without a gap. At least one idle word separates packets.

Result packet (10 words)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [15:12] = 1, [11:0]
     - frame number ``n`` modulo 4,096
   * - 1
     - [15], [14], [13:6] = 0, [5:0]
     - ``merged``, ``moved``, ``k*``
   * - 2
     - [15:13] = 0, [12:10], [9:0]
     - ``sum*[18:16]``, ``p*``
   * - 3
     - [15:0]
     - ``sum*[15:0]``
   * - 4 to 9
     - [15:0]
     - window start ``s_b(n+2)`` of beam 0 to 5

Read response (2 words)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [15:12] = 2, [11:6] = 0, [5:0]
     - register address
   * - 1
     - [15:12] = 0, [11:0]
     - register value

A response starts within 12 core cycles of its read header at the link pads,
plus 2 core cycles for every output word still ahead of it, idle words between
packets included. Read responses wait in a 4-entry buffer. A read that finds
it full is dropped and counted in ``CFG_ERRORS``. A packet is never
interrupted. Packets go out in the order in which they became ready, and a
result packet goes first when both become ready in the same core cycle.

Configuration registers
-----------------------

Signed fields are two's complement and read back sign-extended to 12 bits.
A write takes the field's bits from the data word and ignores the bits
above them. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 to 0x05
     - ALIGN0 to ALIGN5
     - staged
     - 0
     - [10:0] ``align_b``, signed, -1,024 to 1,023
   * - 0x08 to 0x0D
     - GAIN0 to GAIN5
     - staged
     - 0
     - [4:0] ``gain_b``, signed, -8 to 8. A written field of -16 to -9 is
       stored as -8, and one of 9 to 15 as 8
   * - 0x10
     - RIDGE_MIN
     - staged
     - 1
     - [11:0] least ``sum*`` that moves the windows
   * - 0x18
     - DROPPED
     - read, write clears
     - 0
     - [11:0] events dropped, saturating at 4,095
   * - 0x19
     - OVERRUNS
     - read, write clears
     - 0
     - [11:0] markers refused, saturating
   * - 0x1A
     - CFG_ERRORS
     - read, write clears
     - 0
     - [11:0] configuration errors, saturating
   * - 0x1B
     - FRAME
     - read
     - 0
     - [11:0] number of the frame being collected
   * - 0x1C
     - STATUS
     - read
     - 0
     - [0] search running, from an accepted marker until its result is
       ready. [1] bank clear running or waiting, which includes a whole
       MBIST run. [2] MBIST running
   * - 0x1F
     - ID
     - read
     - 0xCA7
     - fixed

A read of a staged register returns the staged value. A write to a counter
clears it at once, whatever the data. A count that lands in the same cycle
as the clear is kept, so the counter reads 1 afterwards. Only ``DROPPED`` can
meet its clear in this way, through a drop by a queue.

``DROPPED`` counts two kinds of drop: events that arrive during the bank
clear after ``rst_n`` or MBIST or during an MBIST run, and events that a
full queue drops. A queue's drop reaches the counter two core cycles later
than the other kind, so a read of ``DROPPED`` includes the drop of every
event at least three words ahead of it on the link. The drop of an event one
or two words ahead may be counted just after the read.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
each clock domain it acts on. ``link_rst_n`` resets no flip-flop of the link
path. Its synchronized level stops the capture and makes the core drop the
words still in the link FIFO, so it may fall and rise at any time, also in
mid-traffic. Every clock must run during a reset, except ``tck``, which may
stop while ``trst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum low time
   * - ``rst_n``
     - Core and half-rate logic, registers and counters to their reset
       values, window starts to 0, queues and search emptied, link FIFO
       flushed, pending header cleared, MBIST status cleared. After release
       all twelve banks are cleared (256 cycles).
     - 8 ``clk_core`` cycles and 4 ``link_clk`` cycles (100 ns)
   * - ``link_rst_n``
     - Link capture stopped, words left in the link FIFO discarded, pending
       header cleared. Registers, counters, banks and the search are kept.
     - 4 ``link_clk`` cycles and 4 ``clk_core`` cycles (70 ns)
   * - ``trst_n``
     - TAP to Test-Logic-Reset, IR to IDCODE, boundary cells to functional
       mode. A running MBIST is aborted, and the banks are then cleared.
     - 2 ``tck`` cycles (80 ns)

After ``trst_n`` rises, the TAP stays in Test-Logic-Reset over the next two
rising edges of ``tck`` and samples ``tms`` from the third one on.

Words that arrive while ``rst_n`` or ``link_rst_n`` is low are discarded
without being counted. After ``link_rst_n`` rises, the words on the first two
rising edges of ``link_clk`` are discarded without being counted, and the
word on the third edge is accepted. After ``rst_n`` rises, as after
``link_rst_n``, the words on the first two rising edges of ``link_clk`` are
discarded without being counted. Words sampled at the link pads less than
60 ns before ``link_rst_n`` falls may be discarded without being counted,
and older words are processed. A marker or register access is either
processed in full or discarded. After ``rst_n`` rises, words are read by
the core from its fourth ``clk_core`` cycle on, and until the bank clear ends
(at most 300 ``clk_core`` cycles after release) events are dropped and
counted in ``DROPPED``, markers are refused and counted in ``OVERRUNS``, and
configuration words are processed. Words that the core reads in its first
three cycles after release may be discarded without being counted.

MBIST
-----

The memory test runs March C- on all twelve banks at once through their test
ports, at the core clock::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

with all-zero and all-one words, 2,560 accesses to every bank. Bank ``2b`` and
``2b+1`` belong to beam ``b``.

A run starts when the TAP holds ``MBIST_RUN`` in its IR and passes through
Run-Test/Idle. A start while a run is going on is ignored. When a run starts,
any search in progress is abandoned without a result, the queues and
accumulator pipelines are emptied, and link events and markers are dropped and
counted as during the clear after reset. After the run, or when it is aborted
by ``trst_n``, Test-Logic-Reset or ``rst_n``, all twelve banks are cleared
before the link is accepted again. Window starts, registers and counters are
kept. Events and markers sampled at the link pads from 10 core cycles before
the start to 12 after it may be taken or dropped, and later ones are dropped
until the clear after the run ends. The link is accepted again at most 2,900
core cycles after the start of a run that finishes, and at most 300 core
cycles after ``trst_n`` falls or the TAP enters Test-Logic-Reset during a run.
The frame that was being collected when the run started goes on after that
clear, with only the events that arrive after it. A run started during the
bank clear after ``rst_n`` takes over the banks, and the clear is done again
after the run.

A run is timed from its start, the rising edge of ``tck`` on which the TAP
enters Run-Test/Idle with ``MBIST_RUN``, and done rises about 2,590 core clock
cycles later. A Capture-DR of the MBIST status register reads done as 0 when
its ``tck`` edge comes less than 2,570 core clock cycles after the start, and
as 1 when it comes at least 2,600 core clock cycles and three ``tck`` cycles
after the start (19.62 us at 7.5 ns and 40 ns).

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``0101``. Unused codes select BYPASS. The instruction register and the
update stage of the boundary register change on the falling edge of ``tck``,
as the standard requires.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - EXTEST
     - 0000
     - boundary (41 bits)
   * - SAMPLE/PRELOAD
     - 0001
     - boundary (41 bits)
   * - IDCODE
     - 0010
     - IDCODE (32 bits), selected after reset
   * - MBIST_RUN
     - 1000
     - bypass (1 bit), starts a run in Run-Test/Idle
   * - MBIST_STATUS
     - 1001
     - status (13 bits)
   * - BYPASS
     - 1111
     - bypass (1 bit)

The IDCODE is ``0x1CA71001``: version 1, part number 0xCA71, manufacturer
field 0x000 (to be assigned before release) and bit 0 set.

The MBIST status register captures, in Capture-DR, bit 12 = ``done`` (the
last run finished) and bits 11 to 0 = ``fail`` per bank (bit ``i`` for bank
``i``). Both are 0 after ``rst_n``, ``trst_n`` or Test-Logic-Reset and while a
run is going on.
Shift registers shift towards bit 0, which is next on ``tdo``.

TDO launch edge
~~~~~~~~~~~~~~~

The chip departs from IEEE 1149.1 in one place only. ``tdo`` and its enable
are launched from the rising edge of ``tck``, the same edge on which the
chip shifts, instead of the falling edge. The board samples ``tdo`` on the
next rising edge, as usual, and sees the same bit sequence as from a
standard part. The board must allow
for ``tdo`` changing shortly after each rising edge: its hold time is the
chip's clock-to-output, and none beyond it. The BSDL file states this.

Boundary register
~~~~~~~~~~~~~~~~~

Every signal pad has a cell except the five TAP pads and ``test_mode``. Input
cells are observe-only (BC_4): they capture the pad in Capture-DR and drive
nothing.
Output cells capture the core's value and, under EXTEST, drive the pad from
their update stage (BC_1). ``trst_n`` clears the update stage of the output
cells to 0, and Test-Logic-Reset keeps it. Bit 0 is next to ``tdo``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Pads
   * - 0 to 2
     - ``clk_core``, ``rst_n``, ``scan_en`` (inputs)
   * - 3 to 21
     - ``out_err``, ``out_data[0]`` to ``out_data[7]``, ``out_clk``,
       ``out_valid``, ``out_data[8]`` to ``out_data[15]`` (outputs)
   * - 22 to 40
     - ``link_data[15]`` to ``link_data[8]``, ``link_valid``, ``link_clk``,
       ``link_data[7]`` to ``link_data[0]``, ``link_rst_n`` (inputs)

Under EXTEST the core keeps running on its pad inputs, and only the output
pads are taken over.

Scan test
---------

With ``test_mode`` at 1 every flip-flop is clocked from ``clk_core``, the
reset synchronizers are bypassed so that ``rst_n``, ``link_rst_n`` and
``trst_n`` act on their domains directly, and clock gates are opened by
``scan_en``. The eight chains run from ``link_data[i]`` to ``out_data[i]``
(``i`` = 0 to 7), shifting while ``scan_en`` is 1. While ``test_mode`` is 1,
``out_data[i]`` shows the last flip-flop of chain ``i`` and the boundary
register never drives the output pads. The chain map lists every flip-flop
in order.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two events to one bin, back to back
     - both are counted
   * - Events to one beam, one before and one after a marker
     - the first goes to the old frame, the second to the new one
   * - An event to a beam whose queue holds 16 events
     - dropped and counted, unless an event leaves in the same cycle and no
       marker is queued. The marker entry stays free.
   * - A marker while a search, a bank clear or a queued marker is pending
     - refused and counted, frames merge
   * - A register write and a marker
     - link order decides the frame (see Frames)
   * - A write and a read of one register
     - link order: a read returns every write before it on the link
   * - A marker and a read of ``FRAME``, ``STATUS`` or ``OVERRUNS``
       behind it, also as the very next word
     - link order: after an accepted marker ``FRAME`` reads the new frame's
       number and ``STATUS`` shows the search running, and a refused one
       is counted in ``OVERRUNS``
   * - A counter clear and a count in the same cycle
     - the count is kept (reads 1)
   * - Two counts for one counter in one cycle (a drop as MBIST starts and a
       drop by a queue, or a lone write header and the read behind it
       finding the read buffer full)
     - both are counted
   * - A lone write header and a read of ``CFG_ERRORS`` as the next word
     - the read returns the count without that header's error
   * - A dropped event and a read of ``DROPPED`` one or two words behind it
     - a drop by a queue may be counted after the read. An event dropped
       during a bank clear or an MBIST run is counted before it
   * - A result packet and a read response
     - order of readiness, the result first when ready together
   * - MBIST_RUN during a search
     - the search is abandoned without a result
   * - MBIST_RUN during a run
     - ignored
