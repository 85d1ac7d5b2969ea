# CAT chip

The cross-beam coherent accumulation tracker (`cat_chip`) is the acquisition
chip of a six-beam photon-counting altimeter. Photon events arrive on a 16-bit
source-synchronous link at 100 MHz and are counted into per-beam range
histograms held in twelve 256x64 SRAM banks. When a frame ends, the chip
searches 64 candidate surface tilts for the strongest cross-beam ridge, moves
every beam's range window to it, and sends the result on a 16-bit output link
at 66.67 MHz. It is one flat level on IHP SG13G2 with its pad ring (71 pads),
running at 133.33 MHz, with full scan, MBIST on every bank and a JTAG TAP.

**The design is not signed off.** Release 1.0 is commit 3619dec (run 19).
Main's RTL carries four mends made after run 27, each with a bench check
that fails on the RTL before it: the GAIN field is clamped as the field
[4:0], `link_rst_n` resets no flop of the link path and acts only through
the levels of its reset synchronizers, a FRAME read right behind an
accepted marker includes that marker, and each beam queue holds 16 events
beside the marker's entry (`doc/design_review.rst`, rows P1 to P4). The
last run with a sign-off verdict, run 27, is of the RTL before those
mends. Run 29 is the layout of the mended RTL, from an empty build folder
at commit 9741e96 (main's RTL, constraints and flow); RUN29_STATUS

Run 27 (commit c8627a3, the flow that main still carries;
`runs/27_touchup_sizing_make_signoff.rst`) read **SIGNOFF OPEN**: 26 items
pass, slack and electrical among them (func +0.244 ns at slow, scan modes
+0.361 ns, hold +0.042 ns at fast, no pin over its limits), and only the
routing `tool:` row and clocks stay open (clock-pin slew at typical
371.04 ps on 54 pins). All 19 of our own steps passed, `make
figures-clocks` among them: insertion 3.347 ns and skew 0.493 ns with
sign-off's extraction. Runs 24 to 27 are described in their records and
under Open items.

![Routed chip](runs/cat_chip_final.png)

The picture is the final database of run 27, of the RTL before the mends
(also `runs/27_final.png`; runs 24 and 26 are `runs/24_final.png` and
`runs/26_final.png`): pads and bond pads in gold,
the banks in teal, standard and filler cells in grey, TopMetal1 and
TopMetal2 straps in red and blue, routed clock nets in light blue, and the
`clk_core` trunk, branch roots and spines in magenta. The placed design of
run 29, of main's RTL, is in `runs/cat_chip_placed.png`.

## Status

The design sits on the outline that the specification fixes at RTL freeze
(a 2,725 um die, 53% of the core with the frozen design's cells and banks),
with the `clk_core` spine over a grid, per-beam BIST port registers and
timing repair in each mode's own constraints. The ECO on the routed
database runs in two rounds, the second on the first round's routed and
extracted result; it routes the wide-rule clock nets again whole, repairs
hold into `clk_half` in a session with the fast corner alone, buffers bank
inputs and sizes up weak drivers. Since commit 503cc50 it leaves every
leaf clock buffer where the tree step put them (the ECO of run 20's trial
B): moving them to their registers broke the insertion limit in runs 20
and 21.

Run 24 is one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
72b9757 (trial F's ECO: clock arrivals read in func's constraints, early
registers delayed by place groups up to 0.50 ns before the latest, the
slew split held 0.1 ns under the latest register, no `sg13g2_buf_1` from
the repairs, bank clock pins off the split): 4 h 58 min to the sealed GDS,
then the sign-off command from 18:28. Nothing was changed in its clone
while it ran. Main still carries its flow files up to the ECO. Run 22
(503cc50, 7 h 11 min in all) is described in its record.

Since run 24 the flow has a touch-up stage after the ECO (`make touchup`,
`flow/touchup.tcl`; the specification's clock section says what it does).
Run 25 (commit 30515d4) was stopped in sign-off: the stage had left the
`clk_core` trunk and spine nets to the incremental router, which cut them.
Run 26 (150ab54) routes them again whole; its sizing closed slack and
electrical, and its clock splits broke the skew. Run 27 (c8627a3) keeps
the sizing without the split. Runs 25 to 27 start from a clean clone at
run 24's checkout path with `build/` linked to a copy of run 24's build
folder, so that synthesis to placement runs again (with run 24's result)
and the tree step, routing and ECO stand as run 24 left them; none is a
build from an empty folder, which takes about 7.5 hours here with
sign-off. The figures below marked run 27 come from its sign-off reports
and our own steps, and `runs/signoff.csv` is the one that its `--record`
wrote (commit c8627a3, whose flow files main carries).

## Targets

Rows that name run 27 are of the RTL before the mends, whose layout run 27
signed off as OPEN; rows that name `make ci` are of main's RTL. Run 29, the
layout of main's RTL, has no sign-off figures yet.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | run 27: SIGNOFF OPEN, 26 checks pass (slack and electrical among them); open: routing (`tool:` row) and clocks (clock-pin slew at typical); run 24: SIGNOFF FAIL on slack and electrical | run 27 | open |
| die and core | 53% outline, die 7.40 to 7.43 mm2 | die 2,725 um square (7,425,625 um2), core 2,021.76 x 2,022.30 um, 53.49% used by cells and banks (fillers aside; run 22: 53.11%) | run 27, `make figures-layout` | closed |
| bench on the RTL | every run passes | 12 of 12 runs pass (17 of 17 items) on main's RTL | `make ci` at 86398fd | closed |
| bench on the synthesized and final netlists | every run passes from three random starts and from all ones | 24 of 24 on the RTL before the mends (run 27); on main's RTL, 12 of 12 on run 29's synthesized netlist, the final netlist not yet built | run 27; run 29 (`signoff run --only gatesim`) | open for main's RTL |
| search cycles, marker to result | at most 4,160 | 4,142 | `make ci` at 86398fd | closed |
| dropped events, sustained workload | 0 | 0 | `make ci` at 86398fd | closed |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.1% and 98.6%; 28 of 30 and 19 of 20 | `make ci` at 86398fd | closed; survivors listed below |
| MBIST reports a failing bank | each bank shown failing alone, on the RTL and the final netlist | 12 of 12 banks, and a passing run after the fault is removed | run 27 (`bench`, `gatesim`, `make mbist-sim`) | closed |
| final netlist against the synthesized one and the RTL | proved equal | passes | run 27 | closed |
| crossings, structure | every crossing listed, no unlisted latch | pass | run 27 | closed |
| setup, every mode and corner | no negative slack | func, bist and jtag +0.244 ns at slow, +1.615 ns at typical (jtag +1.934), +2.084 ns at fast (jtag +2.244); scan modes +0.361 ns at slow, rst_n's test-mode recovery bound met (run 24: -0.373 ns on 21 endpoints) | run 27 | closed |
| hold, every mode and corner | no negative slack | +0.200 ns at slow, +0.042 ns at fast (func, bist, jtag), +0.079 ns at fast in the scan modes | run 27 | closed |
| `clk_core` insertion, slow | 3.5 ns | 3.347 ns with sign-off's extraction (run 26, with the touch-up's splits: 3.478 ns) | run 27, `make figures-clocks` | closed |
| `clk_core` register skew, slow | 0.6 ns | 0.493 ns over 8,595 registers (run 26, with the touch-up's splits: 0.624 ns) | run 27, `make figures-clocks` | closed |
| clock-pin slew, typical | 150 ps | 371.04 ps on 54 of 9,055 clock pins, worst the search unit's g_beam[1].base_q[6] (run 26: 371.95 ps on 25, with splits that broke the skew) | run 27 | open |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over its slew or load limit off the pads at any corner (run 24: 1 capacitance pin at 302.2 fF); antenna diodes count as capacitance, not fanout | run 27 | closed |
| scan chains | eight, within 1%, lockups at branch changes | 1,117 and 1,116 flops (0.09%), shift cycles equal to lengths, 125 lockup latches | run 27, `make chain-summary`, `make figures-layout` | closed |
| scan shift and capture on the final netlist | every chain shifts and captures | 8 chains shift 18,390 bits with 0 mismatches; capture 8,106 bits compared, 0 mismatches, 824 excluded (768 read a bank) | run 27, `make scan-sim`, `make scan-capture` | closed |
| BSDL and TAP on the final netlist | every boundary cell at its pad, every instruction | 41 of 41 cells at 0 and 1, 7 instructions with 17 opcodes; the MBIST and TAP runs pass | run 27, `make bsdl-check`, `make mbist-sim` | closed |
| no unknown output after reset | four-state | passes (400 cycles, 0 unknown) | run 27, `make reset-sim` | closed |
| hold-buffer area | under 10% of cell area | 185 cells, 0.28% of the standard-cell area (265 delay cells in all) | run 27, `make figures-layout` | closed |
| power and IR drop | 1.6% at the heavier load | 146.9 mW at the MBIST load, drop 1.01% | run 27 | closed |
| drop at the other loads | 1.6% | MBIST 135.36 mW in the core against 128.58 mW in the search window; drop 1.24% (VDD) in the search window, 0.97% over the workload, 1.17% at MBIST | run 27, `make figures-power` | closed |
| global route | no overflow | 0 overflows | run 24's route stage, which run 27 reuses | closed |
| detailed route | no violation, no open | no open, no rule marker | run 27 | closed |
| antenna | ratio 200 | passes | run 27 | closed |
| signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 (53,066 nets) | run 27, `make signal-layers` | sign-off's item is a `tool:` row |
| LVS | clean | passes (24 of 24 items) | run 27 | closed |
| DRC and density | clean | passes (main deck and density; 988 bond-pad markers inside the kit's black boxes not counted; the kit's extra rules not run above 10,000 cells) | run 27 | closed |
| GDS with seal ring and fill | present | `cat_chip.gds`, check passes | run 27 | closed |
| hand-off views | GDS, netlist, LEF, SPEF, SDC, Liberty | 14 of 14 views of the final database with a manifest, the three Liberty models among them | run 27, `make handoff` | closed |

## Open items

Rows in `signoff/pending`, each with its figure, its cause and the
attempts made on it:

| row | what is open |
|---|---|
| `cat_chip:clocks` | clock-pin slew at typical 371.04 ps against 150 ps on 54 of 9,055 pins (run 27), on leaf nets of small clock gates whose registers the placer spreads over up to 950 um; splits after routing broke insertion or skew (runs 20 to 26, trial G), and place groups in the tree step (trial H) made those registers 0.12 to 0.28 ns later |
| `cat_chip:routing:top_layer` | `tool:` the item counts the die's ports on the TopMetal2 bond pads; `make signal-layers` stands in |

Run 24's scan-mode recovery miss and capacitance pin, whose rows went out
at commit 30515d4, pass in runs 26 and 27 after the touch-up's sizing. The
`clock_skew` row (run 26's 0.624 ns) went out at c8627a3; run 27 met the
skew at 0.493 ns.

What limits them, from runs 19 to 22. The ECO judges every net that a
round changes by its placement estimate until it is routed, and sign-off's
extraction gave the nets that run 20's trial B created 1.37 times their
estimated wire capacitance (1.52 times for the second round's own). The
remaining recovery and load misses sit on such nets, and the recovery path
runs through a buffer that the round's last `repair_design` added after
its timing repair. The clock-pin slew is set by long leaf wires between
registers that lie far apart below one `sg13g2_buf_16` (the worst drives
seven of the search unit's registers over 950 um). Moving leaf buffers to
their registers broke insertion (runs 20 and 21), and so did splitting the
scattered leaf nets with a buffer at each far group (run 20's trial C:
3.568 ns), since the far registers then sit behind the long leaf wire and
a buffer. The skew step leaves the early leaf nets alone while over 400
of them lie before its bound (1,308 in run 22).

Run 20's trial C (commit 956648c, reverted by f8c6d80, so not in run 22)
scaled the changed nets' estimates by 1.5 and split the scattered leaf
nets. On run 19's routed database its sign-off items for slack and clocks
found nothing to fail (setup +0.017 ns, hold +0.011 ns, the scan-mode bound
+0.508 ns), and electrical was open on two bank inputs by up to 9.7 ps; but
`make figures-clocks` read insertion 3.568 ns and skew 0.938 ns. The next
attempt keeps the scale, splits a leaf net only where its registers stay
under the insertion limit, and drives the far groups from the leaf's parent
where they must.

Run 23 ran that attempt in full (trial D, commit 47772f8, reverted by
c7e73db): the scale, the split taken back wherever its registers came
within 0.05 ns of the latest register, and bank inputs held to 85% of
their slew limit. Sign-off met the scan-mode bound (+0.209 ns) and found no
slew or capacitance pin in the core, and clock-pin slew fell to 385.9 ps
on 9 register pins; but `make figures-clocks` read insertion 3.621 ns and
skew 0.985 ns (a register behind a split buffer that the guard let
through), and func setup missed by 0.742 ns through a fanout
`sg13g2_buf_1` that the second round's last `repair_design` put on a
199.5 fF wire. Its electrical item found nothing to fail (it failed only
on the pending row that run 22 had left for it): sign-off counts antenna
diodes as capacitance, not as fanout, so the three second-round buffers
that the timer lists at 9 to 14 loads with their diodes stand.
Timing queries on run 22's first-round result show why the skew step
never acts (run 23's second round read 3.607 ns the same way): its arrivals are read in
the flow constraints, where `clk_core` also reaches the TAP through the
test clock muxes (3.535 ns in run 22, against 3.334 ns in func), and the
earliest registers hang on upper tree nets that the step skips. Trials E,
E2 and E3 (commits 00c8be5, b82bc63, f5a3fe7, reverted) ran the second
round alone with func arrivals and those registers delayed: by the ECO's
own extraction, skew fell from 0.770 ns (E) to 0.625 ns (E2); E3's rerouted result has not
been measured.
Trial F (commit 72b9757, main's flow) combines those: func arrivals for
the skew step and the split guard, every early register delayed by place
groups up to 0.50 ns before the latest, the split held 0.1 ns under the
latest register, bank clock pins off the split and no `sg13g2_buf_1` from
the repairs. Its second round alone on run 22's first-round result read
0.598 ns by the ECO's extraction, and run 24 ran it in full: skew 0.503 ns
and insertion 3.347 ns, func setup +0.246 ns, one capacitance pin at
302.2 fF, but rst_n's test-mode bound -0.373 ns behind a reset buffer
whose net gained 9 antenna diodes after the round's electrical repair.
The touch-up stage (since b70aad2) is that next step, on the ECO's result
with every net extracted. The reset buffer's 493 fF are mostly wire (the
router gave its 700 um net 460 fF), not the diodes' load. Run 25's
touch-up read the scan-mode bound at -0.373 ns before its sizing, as
sign-off had, and no endpoint within 0.1 ns after three drivers were
sized up; it kept 13 of 14 clock splits and sized up 4 drivers near their
load limits. Sign-off judged it in run 26 (slack and electrical pass, skew
0.624 ns), and run 27 runs it without the split (skew 0.493 ns). Trial H,
beside run 27, put the scattered registers of small clock gates into place
groups in the tree step: their estimated slew fell, but they came 0.12 to
0.28 ns later at slow (`runs/27_touchup_sizing_make_signoff.rst`).

## Checks of our own

The sign-off command judges the design. These scripts give figures that it
does not give, and each has been seen to fail on a bad input. `make signoff`
runs them after the sign-off command, in six groups side by side.

| command | what it checks |
|---|---|
| `make figures-clocks` | `clk_core` insertion from the pad and register skew at the slow corner (limits 3.5 and 0.6 ns), the same at the fast corner, other clocks' latencies, bank clock pins against the registers, and clock-network slew; one corner per OpenROAD session, with sign-off's extracted wires |
| `make figures-layout` | chain lengths within 1%, core utilization with the banks counted, hold-buffer area under 10% of the standard-cell area, TopMetal2 spacing (TM2.bR) in straps and rings |
| `make figures-power` | power of the sustained workload, the search window and the MBIST run from the testbench's activity on the netlist; the load that the sign-off configuration names (the MBIST run) must draw more than the search window, and the drop at every other load must stay within 1.6% |
| `make signal-layers` | no signal or clock wire above Metal5; stands in for the sign-off routing check's top-layer item |
| `make scan-sim` | shifts a flush and a random load through all eight chains at the pads (Verilator), after tracing every chain and its lockup latches in the netlist against the chain map |
| `make reset-sim` | four-state simulation (Icarus): after the reset sequence no output of the chip is unknown for 400 `clk_core` cycles, and the ID register and IDCODE read back |
| `make gate-bad` | the two simulations fail on a chain map with a flop missing, a netlist with two scan flops swapped, and a netlist with one flop's reset tied off |
| `make scan-capture` | one random load through all eight chains, one capture with `scan_en` low and the unload, against a second simulation of the same netlist that puts the loaded state into the flops and takes one functional clock; flops that read a bank, follow `clk_core` or cross from another domain are excluded and counted |
| `make scan-bad` | the stitch stops when a chain's shift count would differ from its length, the scan shift check fails on a bypassed lockup latch, and the capture fails on a netlist with one gate changed |
| `make chain-summary` | the tester's chain table (`doc/scan_chains.rst`): pads, length, shift count, domains and lockup latches of each chain |
| `make mbist-sim` | the bench's `mbist` and `tap` runs on the final netlist with our bank model: March C- on all twelve banks through the TAP, a fault in each bank in turn shown failing that bank alone, and every TAP instruction |
| `make mbist-bad` | the MBIST run fails on a netlist with bank 1's fail-status flop tied off |
| `make bsdl-check` | reads the BSDL with UrJTAG's BSDL reader, then on the final netlist drives and observes every boundary cell at the pad that the BSDL names through SAMPLE/PRELOAD and EXTEST, and checks IDCODE, Capture-IR, each opcode's register length, the safe values and the `tdo` enable |
| `make bsdl-bad` | the BSDL check fails on two swapped output cells, two swapped input cells and a file that UrJTAG rejects |
| `make padlist`, `make padlist-bad` | the pad list (`doc/pads.rst` and a CSV) from the final DEF, checked against the BSDL's pins; it refuses a layout with two pads swapped |
| `make handoff`, `make handoff-bad` | the hand-off views (below); the target stops on a truncated or missing netlist, a truncated GDS, a parasitics folder without its sign-off report and a timing model in which `out_valid` has no arc |
| `make check`, `make check-bad` | the placed design against the outline (die 2,721 to 2,725 um, the frozen design at 53% of the core within half a point, the placed design at 45% to 54%), keep-outs, pad order, bank orientation, routing layers and scan flops; fails on a damaged copy with the first pass's 2,600 um die |
| `flow/check_gds.py` | seal ring and fill layers of the sign-off GDS (run by `make chip`) |

One item of the sign-off command cannot serve this chip, and stands in
`signoff/pending` as a `tool:` row: the routing check's top-layer item
counts the die's 47 ports as signal routing above Metal5, because they sit
on the bond pads, which the kit draws on TopMetal2. `make signal-layers`
stands in for it.

The simulations have no delays, so they show connectivity, chain order,
reset and function, not timing, which the sign-off command judges in every
mode. Bank contents stay unknown until written, as in the kit's model, which
our own bank model (`tb/sram_256x64.sv`) follows; it also takes one fault at
a time from the testbench.

## Hand-off

`make handoff` writes the views of a final database into
`build/handoff/cat_chip/`: the sealed and filled GDS, the final netlist, a
LEF abstract of the die, SPEF at the slow, typical and fast corners, a flat
SDC for each of the five modes, and a manifest with each file's checksum and
the commit. The board test team also gets the pad list (`doc/pads.rst`,
`make padlist`), the chain map (`doc/scan_chains.rst`, `make
chain-summary`) and the BSDL file (`doc/cat_chip.bsd`, `make bsdl`), and
the board and instrument computer the integration notes
(`doc/integration.rst`).

The Liberty timing models read the divider of `clk_half` as a clock buffer
for the model alone, so that the output ports get arcs from `clk_core` with
the layout's delays (`doc/integration.rst`, Hand-off views).

## Known weaknesses of the tests

These mutants of the RTL survive the bench (`make mutants`, 28 of 30 and
19 of 20 caught at commit 86398fd, as at b75c456), and we found no test at
the pads that shows them:

- The beam's registered copy of the BIST enable without its reset. Clocks run
  during every reset, so the flop loads 0 within one cycle, while the unit it
  feeds is still in reset.
- The scan enable gate's `test_mode` input stuck at 0. It matters only in test
  mode with scan shifting, which the RTL bench cannot exercise because the
  chains exist only in the netlist. The scan shift simulation of the final
  netlist shifts with `test_mode` high, but the mutant draw runs on the RTL.
- In the control draw, the March issue enable's `!abort_sync` term stuck at 1
  (the abort still ends the March within the cycle, and the bank clear erases
  the one extra access).

The scan capture check compares a netlist with itself, so it shows the
chains, the map and the capture procedure, not the netlist's logic (which
the sign-off command's equivalence check covers). Our bank model does not
flag an access in the cycle before or after `A_BIST_EN` changes, which the
datasheet forbids, and ignores `A_DLY`. The BSDL check is two-state and sees
`tdo`'s enable at the pad cell, not the floating pad. The placement figures
of `make figures-clocks` estimate the trunk and spines with the platform's
clock wire values, about four times the resistance of the Metal4 and Metal5
wires that carry them, so they read about 0.7 ns high before routing.

The bench's twelve runs take 37 to 45 s together on a loaded machine
(39.3 s summed over single runs at 86398fd), and the sign-off command notes
anything above 40 s. The checks of the four mends have these limits:

- The FRAME check behind a marker runs at the bench's clock periods, where
  three link cycles are exactly four core cycles, so its 35 markers cover
  only three phases of the link against the core.
- The burst sweeps of the `overflow` run step the phase by 10 ps with
  `link_clk` 100 ppm fast and by 20 ps with it 100 ppm slow. The loss window
  that they look for is about 45 ps wide.
- The assertion on the parser's strobes sees a change only while `clk_core`
  is low, so a clear in the high phase would pass it.
- The `resets` run's link-reset sweep shows the "not at all" outcome of a
  marker at one fall time only; the other points fall after the edge that
  takes the word.
- The check that catches a dropped event overwriting the oldest queued one
  (the mutant of the queue's `room` term) launches its burst 6.25 ns after a
  `clk_core` edge, inside a window of about 2 ns where that mutant shows. A
  change of the link path's latency can move the window and leave the check
  passing without catching it.

In the flow, `flow/touchup.tcl` repeats five procedures and the
legalize-and-route block of `flow/eco.tcl` (the `duplicates` listing pairs
them); they can move to a shared file with the next change to the ECO,
which any edit of `flow/eco.tcl` runs again (3.5 hours). The stage hashes
name their inputs by absolute path, so a clone at another path runs every
stage again. A build from an empty folder takes about 7.5 hours with
sign-off, the two ECO rounds 3.6 of them.

## Tools

The project needs these installed tools; `.ci/run` checks for them and
installs UrJTAG.

| tool | use |
|---|---|
| `signoff` | the project's sign-off command: every check of function, logic, timing, layout and the kit's decks; only its SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD | synthesis and the layout stages |
| the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, pads, SRAM macros, seal ring, density deck |
| KLayout (`klayout`, and its Python module in `$PYTHON_EXE`) | seal ring, fill and their check, density, layout pictures, hand-off GDS check |
| Verilator | the testbench (through `signoff`), power activity, scan shift, MBIST and TAP, BSDL check on the netlist |
| Icarus Verilog | four-state reset, scan shift and capture simulations |
| UrJTAG (`jtag`, Debian package `urjtag`) | BSDL syntax check in `make bsdl-check` |
| Python 3 | the reference model, the case generators, the BSDL and pad list generators and the simulation drivers |

## Running

| command | what it does |
|---|---|
| `make ci` | what CI runs: model self-test, bench, coverage, mutants, flow through placement, early sign-off, floorplan check and its failing case; ends with `ci: N passed, N failed` |
| `make signoff` | the whole chip from the sources to the sign-off GDS, `signoff run signoff/cat_chip.toml` in every mode and corner, then every check of our own; ends with the number of failed steps |
| `make signoff-checks` | the sign-off command and our own checks on a chip already built; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `FLOW_VARIANT=NAME` judges another variant's results |
| `make model` | reference model self-test (`tests/test_model.py`) |
| `make bench`, `make coverage`, `make mutants` | `signoff run ... --only lock,design,bench`, `--only coverage`, `--only mutants` |
| `make flow` | synthesis, pad ring, floorplan, banks, grid, scan flops, placement and timing in func and bist |
| `make early` | `signoff run ... --early` on the placed database |
| `make cts` | scan chains and chain map, the `clk_core` trunk, spines and taps, clock trees, balancing, and timing repair in each mode's own constraints |
| `make route` | global and detailed routing, antenna repair, filler cells |
| `make eco` | two rounds, each on the extraction of the routed database before it: repair of slew, load, setup and hold in each mode's own constraints, leaf clock buffers left where the tree step put them and a split clock buffer's copy beside it, in the first round a buffer tree for each BIST data register, in the second buffers in front of the early leaf nets of `clk_core`; each round reroutes only the nets it touches |
| `make touchup` | on the ECO's routed result with every net extracted: scattered clock leaf nets split where the registers stay inside the insertion and skew budget and no slack behind them falls under 0.05 ns in func, bist or scan_shift; drivers sized up on near-critical scan_shift and func paths where a load sees over 0.5 ns of slew, and near their load or slew limit; the changed nets routed again; writes the database that the final stage reads |
| `make final` | final database, netlist and the flow's GDS |
| `make chip` | the sign-off GDS (`cat_chip.gds`) with seal ring and fill, and its check |
| `make handoff` | the hand-off views and their manifest |
| `make bsdl`, `make padlist`, `make chain-summary` | the board test views |
| `make clock-trial`, `make clock-route`, `make clock-budget` | a tree-step trial on the placed design in a variant of its own, its global route, and the insertion by part of the tree |
| `make picture-final` | `runs/cat_chip_final.png` from the final database |
| `make scan` | stitches the chains on the placed database alone, as the tree step does |
| `make units` | cells per unit of the synthesized netlist |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files from the model |

The layout stages cts, route, eco, touchup, final and chip each keep a hash of their
inputs (scripts, constraints, settings and the previous stage's results)
under `RESULTS/stages/`, and run again only when that content changes.
The hash names each input by its absolute path, so a build folder is
reused only by a checkout at the same path; elsewhere every stage runs
again. The steps up to placement are the flow's own and follow the files'
dates, so a fresh checkout runs them again (8 minutes) and, their results
being the same, the later stages stand.
Build output goes to `build/`, which is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cat_chip`, core `cat_core` |
| `tb/` | chip-level testbench (twelve runs) and our own bank model with its fault hooks |
| `model/` | Python reference model |
| `tests/` | model self-test, generated cases and bad cases (`tests/cases/`), gate-level simulation drivers (`tests/gate/`) |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | ORFS configuration and the project's own Tcl stages, checks and generators |
| `mk/` | make targets of the test, board-view, clock-trial and hand-off groups |
| `signoff/` | sign-off configuration, the specification's limits, open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes, and the generated pad list, chain table and BSDL file |
| `runs/` | run records and the run table |
