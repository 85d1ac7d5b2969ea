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
beside the marker's entry (`doc/design_review.rst`, rows P1 to P4).

Run 32 is the latest layout of main's RTL
(`runs/32_empty_build_tag_cache.rst`): `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder with the flow at
f3cd3c1, signed off at d548b25. It reads **SIGNOFF OPEN**: 26 items pass
and none fails; the clocks item (clock-pin slew at typical, 280.18 ps
against 150 ps on 6 of 9,150 pins) and the routing `tool:` row stay open
in `signoff/pending`. Every setup, hold and removal check passes in every
mode and corner (worst setup +0.096 ns, worst hold +0.079 ns), and our own
18 steps pass, `make figures-clocks` among them: `clk_core` insertion
3.260 ns and register skew 0.572 ns at slow with sign-off's extraction.

![Routed chip](runs/cat_chip_final.png)

The picture is run 32's final database (also `runs/32_final.png`): pads
and bond pads in gold, the banks in teal, standard and filler cells in
grey, TopMetal1 and TopMetal2 straps in red and blue, routed clock nets in
light blue, and the `clk_core` trunk, branch roots and spines in magenta.

## Status

The design sits on the outline that the specification fixes at RTL freeze
(a 2,725 um die, 53% of the core with the frozen design's cells and banks),
with the `clk_core` spine over a grid, per-beam BIST port registers and
timing repair in each mode's own constraints. The ECO on the routed
database runs in two rounds, the second on the first round's routed and
extracted result; it routes the wide-rule clock nets again whole, repairs
hold into `clk_half` in a session with the fast corner alone, buffers bank
inputs and sizes up weak drivers, and leaves every leaf clock buffer where
the tree step put it. The touch-up, on the ECO's result with every net extracted, balances the
`clk_core` tree (late gates and late slew splits fed from higher in the
tree, late registers at the far end of a long leaf wire moved to a nearer
leaf buffer of their gate, early subtrees delayed), repairs hold in each
mode that the balance moved, sizes up or buffers drivers near their
limits, repairs hold and removal into `clk_half` at the fast corner
alone, and routes the changed nets again. Each run's record in `runs/`
gives its commit, command, stage times and figures; `runs/runs.csv` lists
every run and trial.

Run 32, on a machine of 15 cores at 2.00 GHz, took 29 minutes from
synthesis to the global route, 72 minutes of detailed route, 2 hours
29 minutes for the ECO with its extractions, 77 minutes for the touch-up
with its extraction, 9 minutes for the final stage and sign-off GDS,
1 hour 50 minutes for the sign-off command and 29 minutes for our own
steps. The ECO reads the `clk_core` arrivals three times and the touch-up
about ten times; a reading parses each tag string once per tag group
(`flow/path_tags.tcl`), about 2 minutes on run 32's machine. The stage
hashes name their inputs by absolute path, so a later stage can only be
run again on a build from a clone at its path.

Patches of trials that the flow does not carry stay in `runs/`, outside
the build and CI: `runs/27_trial_h3_clock_groups.patch` (tree-step place
groups, applies at c8627a3) and `runs/29_trial_eco_speed.patch` (ECO round
1 without re-reading the modes, applies at c181b7e). The touch-up's
clock balance, first a trial patch (`runs/29_trial_clock_balance.patch`,
applies at e113292), is in the flow since 9703ec3 as
`flow/touchup_clock.tcl`.

## Targets

Rows that name run 32 are of main's RTL with the flow at f3cd3c1; rows
that name `make ci` are of main's RTL.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, none fails; open: clocks (clock-pin slew at typical) and routing (`tool:` row) | run 32 | open |
| die and core | 53% outline, die 7.40 to 7.43 mm2 | die 2,725 um square (7,425,625 um2), 53.78% of the core used by cells and banks (fillers aside) | run 32, `make figures-layout` | closed |
| bench on the RTL | every run passes | 12 of 12 runs pass (17 of 17 items) | run 32; `make ci` | closed |
| bench on the synthesized and final netlists | every run passes from three random starts and from all ones | passes on the final netlist (24 of 24 items) | run 32 (gatesim) | closed |
| search cycles, marker to result | at most 4,160 | 4,142 | run 32 | closed |
| dropped events, sustained workload | 0 | 0 | run 32 | closed |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.1% and 98.6%; 28 of 30 and 19 of 20 (run 32's items pass with the same three survivors) | `make ci` at 86398fd; run 32 | closed; survivors listed below |
| MBIST reports a failing bank | each bank shown failing alone, on the RTL and the final netlist | 12 of 12 banks, and a passing run after the fault is removed | run 32 (`bench`, `gatesim`, `make mbist-sim`) | closed |
| final netlist against the synthesized one and the RTL | proved equal | passes | run 32 | closed |
| crossings, structure | every crossing listed, no unlisted latch | pass | run 32 | closed |
| setup, every mode and corner | no negative slack | worst +0.096 ns | run 32 | closed |
| hold and removal, every mode and corner | no negative slack, hold uncertainty 50 ps | worst +0.079 ns (scan modes at fast); func, bist and jtag at fast +0.211 ns, the five worst removal checks +0.211 to +0.261 ns, all into `clk_core` | run 32 | closed |
| `clk_core` insertion, slow | 3.5 ns | 3.260 ns with sign-off's extraction | run 32, `make figures-clocks` | closed |
| `clk_core` register skew, slow | 0.6 ns | 0.572 ns over 8,681 registers, 2.688 to 3.260 ns | run 32, `make figures-clocks` | closed |
| clock-pin slew, typical | 150 ps | 280.18 ps on 6 of 9,150 clock pins, worst the search unit's `g_beam[4].base_q[1]` | run 32 | open (pending row) |
| slew, capacitance, fanout | Liberty and SDC limits | sign-off's electrical passes (46 of 46); antenna diodes count as capacitance, not fanout | run 32 | closed |
| scan chains | eight, within 1%, lockups at branch changes | 1,127 and 1,128 flops (0.09%), shift cycles equal to lengths | run 32, `make chain-summary`, `make figures-layout` | closed |
| scan shift and capture on the final netlist | every chain shifts and captures | both pass | run 32, `make scan-sim`, `make scan-capture` | closed |
| BSDL and TAP on the final netlist | every boundary cell at its pad, every instruction | pass | run 32, `make bsdl-check`, `make mbist-sim` | closed |
| no unknown output after reset | four-state | passes | run 32, `make reset-sim` | closed |
| hold-buffer area | under 10% of cell area | 302 cells, 0.46% of the standard-cell area | run 32, `make figures-layout` | closed |
| power and IR drop | 1.6% at the heavier load | 147.35 mW; drop passes | run 32 | closed |
| drop at the other loads | 1.6% | MBIST 135.70 mW in the core against 127.33 mW in the search window; drop 1.14% (VDD) in the search window, 0.93% over the workload, 1.19% at MBIST | run 32, `make figures-power` | closed |
| global route | no overflow | 0 overflows | run 32 | closed |
| detailed route | no violation, no open | 0 router violations after the ECO and touch-up (4 Metal5 shorts after the first routing, gone after the ECO's first round); DRC and LVS pass | run 32 | closed |
| antenna | ratio 200 | passes | run 32 | closed |
| signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 | run 32, `make signal-layers` | sign-off's item is a `tool:` row |
| LVS | clean | passes | run 32 | closed |
| DRC and density | clean | passes (main deck and density; 988 bond-pad markers inside the kit's black boxes not counted; the kit's extra rules not run above 10,000 cells) | run 32 | closed |
| GDS with seal ring and fill | present | `cat_chip.gds`, check passes | run 32 | closed |
| hand-off views | GDS, netlist, LEF, SPEF, SDC, Liberty | the views of the final database with a manifest; `make handoff` and its failing cases pass | run 32, `make handoff` | closed |

## Open items

Rows in `signoff/pending`, each with its figure, its cause and the
attempts made on it:

| row | what is open |
|---|---|
| `cat_chip:clocks` | clock-pin slew at typical 280.18 ps against 150 ps on 6 of 9,150 pins (run 32), on leaf nets of small clock gates whose registers the placer spreads apart (the search unit's offset clocks) |
| `cat_chip:routing:top_layer` | `tool:` the item counts the die's ports on the TopMetal2 bond pads; `make signal-layers` stands in |

No other item fails. The `clk_core` skew of 0.572 ns leaves 28 ps to its
limit, and the routed tree read 20 ps later at its latest register than
the touch-up's estimate (run 32).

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
| `make check-path-tags` | the clock arrivals that the ECO, the touch-up and `make figures-clocks` read (`flow/path_tags.tcl`, one tag string per tag group) against a walk that reads every tag, for four clocks, latest and earliest, at every register clock pin, and its guard on a stale tag cache; not run by `make ci` or `make signoff` (about 18 minutes on a global-routed database). Run 32's global route: 72,240 readings, 0 differ; it fails with the latest and earliest swapped (18,060 differ) |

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
anything above 40 s. The read-buffer check of the `overflow` run adds 36 us
of simulated time to its 1,225 us; `make bench` beside a 12-thread layout
run read 41 s in all before it and 49 s with it, so the runs now sit above
40 s on a loaded machine. The checks of the four mends have these limits:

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
which any edit of `flow/eco.tcl` runs again (2.5 hours on run 32's
machine).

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
| `make touchup` | on the ECO's routed result with every net extracted: the `clk_core` balance (late gates and late slew splits fed from higher in the tree or taken back, late registers on long leaf wires moved to a nearer leaf buffer of their gate, delay buffers in front of early subtrees), hold repaired in each mode that the balance moved, drivers sized up or buffered on near-critical paths and near their load or slew limit, hold and removal into `clk_half` repaired at the fast corner alone, the changed nets routed again; writes the database that the final stage reads |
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
