# CAT chip

The cross-beam coherent accumulation tracker (`cat_chip`) is the acquisition
chip of a six-beam photon-counting altimeter. Photon events arrive on a 16-bit
source-synchronous link at 100 MHz and are counted into per-beam range
histograms held in twelve 256x64 SRAM banks. When a frame ends, the chip
searches 64 candidate surface tilts for the strongest cross-beam ridge, moves
every beam's range window to it, and sends the result on a 16-bit output link
at 66.67 MHz. It is one flat level on IHP SG13G2 with its pad ring (71 pads),
running at 133.33 MHz, with full scan, MBIST on every bank and a JTAG TAP.

![Routed chip](runs/cat_chip_final.png)

The picture is the final database of run 12, recorded in
`runs/12_clock_tree_and_eco.rst`: pads and bond pads in gold, the banks in
teal, standard and filler cells in grey, TopMetal1 and TopMetal2 straps in
red and blue, routed clock nets in light blue and the `clk_core` trunk in
magenta. The placed design of run 06 is in `runs/cat_chip_placed.png`.

## Status

The design has had its full pass, and one `make signoff` from a clean
checkout (run 11, commit a98473e) rebuilt it from the RTL to the sealed
GDS in 1 h 51 min and ran the sign-off command and our own checks, 2 h 59
min in all. Run 12 then rebuilt the tree step and the ECO on the same
placement, and run 13 took run 12's routed database through the ECO's
BIST data tree and the new Metal2 fill. It is not signed off: with the
committed pending list run 13 reads SIGNOFF OPEN, every miss standing in
`signoff/pending` with its figure and cause. Closure is the next
milestone.

The sign-off runs leave out the kit's extra DRC rules (`[decks]
extra_rules = false`), as the command's release does for a design of over
10,000 cells; the main deck, the density rules and LVS run in full.
`runs/signoff.csv` holds run 13's main figures, against which the
command's `record` check holds later runs.

**RTL freeze** is declared. The frozen RTL is that of commit eef17bb, the
last to change `rtl/`. From here on an RTL change needs a reason from a
report, a review or a failing test. The outline that 53% core utilization
gives (core about 2,022 um, die about 2,725 um) is in the specification,
section RTL freeze.

Figures name the run record in `runs/` and the commit they were made on.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN with the committed pending list, 24 checks pass (the run itself read a stale drc row) | run 13 | open |
| bench on the RTL | every run passes | 12 of 12 runs pass | run 12 | closed |
| bench on the synthesized and final netlists | every run passes from three random starts and from all ones | passes | run 12 | closed |
| search cycles, marker to result | 2,880 locked (six lanes); 4,160 at four lanes | 4,142 | run 12 | open: the locked bound holds only at six lanes (`signoff/pending`) |
| dropped events, sustained workload | 0 | 0 | run 12 | closed |
| coverage of lines and branches | 90% each | 99.1% and 98.6% | run 12 | closed |
| mutants caught | 26 of 30, 14 of 20 in control logic | 90% and 95% | run 12 | closed; survivors listed below |
| final netlist against the synthesized one and the RTL | proved equal | passes (scan_en and test_mode at 0) | run 12 | closed |
| crossings, structure | every crossing listed, no unlisted latch | pass | run 12 | closed |
| setup, slow corner | no negative slack | -1.929 ns in func, bist and jtag, 91 endpoints, on a lane 2 net that the router took about ten times its length | run 13 | open |
| hold, every mode and corner | no negative slack | -0.030 ns at fast in the scan modes, one boundary cell | run 13 | open |
| `clk_core` insertion, slow | 3.5 ns | 4.017 ns (3.719 ns with placement parasitics) | run 13, `make figures-clocks` | open |
| `clk_core` register skew, slow | 0.6 ns | 1.093 ns (0.626 ns with placement parasitics) | run 13 | open |
| clock-pin slew, typical | 150 ps | 438.8 ps on 59 pins below the MBIST March gate | run 13 | open |
| slew, capacitance, fanout | Liberty and SDC limits | 326, 87 and 1 pins over at slow | run 13 | open |
| scan chains | eight, within 1%, lockups at branch changes | within 0.09%, 126 lockup latches | run 13, `make figures-layout` | closed |
| scan shift on the final netlist | every chain flushes and shifts a pattern | 8 chains, 18,262 bits, 0 mismatches | run 13, `make scan-sim` | closed |
| no unknown output after reset | four-state | 400 cycles, 0 unknown | run 13, `make reset-sim` | closed |
| core utilization | 53% at RTL freeze | 60.2% (routed) | run 13 | outline for 53% in the specification |
| hold-buffer area | under 10% of cell area | 0.81% | run 12 | closed |
| TopMetal2 spacing (TM2.bR) | clean | clean | run 12 | closed |
| global route | no overflow | 26 overflows of at most 3 tracks, passed to the detailed router | run 12 | open |
| detailed route | no violation | 0 violations | run 12 | closed |
| antenna | ratio 200 | passes | run 12 | closed |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 | run 12, `make signal-layers` | sign-off's item is a `tool:` row |
| power and IR drop | 1.6% at the heavier load (the MBIST run) | 149.2 mW, drop 1.15% | run 13 | closed |
| MBIST power against the workload | the power check reads the heavier | MBIST 137.6 mW against 99.0 mW in the core; drop at the workload 1.45% | run 13, `make figures-power` | closed |
| LVS | clean | passes (banks and pads as the kit's black boxes) | run 12 | closed |
| DRC and density | clean | clean: the kit's main deck and density rules find nothing beyond the 988 noted Pad.fR markers at the kit's bond pads; the extra rules are not run | run 13 | closed |
| GDS with seal ring and fill | present | `cat_chip.gds`, check passes | run 12, `make chip` | closed |

Open in the flow, besides the misses above:

- The layout stages after placement are make targets without files, so
  `make signoff` runs the ECO, the final stage and the GDS again even when
  nothing they read has changed (about 1 h 15 min).
- The flow's own constraints time scan shift at the functional 7.5 ns, so
  the ECO's setup repair spends passes on 13 shift paths into the output
  registers that the sign-off command times at 40 ns.
- The BIST port registers still drive all twelve banks from one set
  (`mbist_ctrl` has a `COPIES` parameter that `cat_core` does not use).

## Checks of our own

The sign-off command judges the design. These scripts give figures that it
does not give, and each has been seen to fail on a bad input:

| command | what it checks |
|---|---|
| `make figures-clocks` | `clk_core` insertion from the pad and register skew at the slow corner (limits 3.5 and 0.6 ns), the same at the fast corner, other clocks' latencies, bank clock pins against the registers, and clock-network slew (the SDC sets no clock-path slew limit, so slew is reported only); one corner per OpenROAD session |
| `make figures-layout` | chain lengths within 1%, core utilization with the banks counted, hold-buffer area under 10% of the standard-cell area, TopMetal2 spacing (TM2.bR) in straps and rings |
| `make figures-power` | power of the sustained workload, a search window and the MBIST run from the testbench's activity on the netlist; the load that the sign-off configuration names (the MBIST run) must be the heavier of the workload and MBIST runs, and the static drop at the other, lighter one must stay within 1.6% |
| `make scan-sim` | shifts a flush and a random load through all eight chains at the pads (Verilator), after tracing every chain in the netlist against the chain map; `SIM=icarus` repeats it in four states |
| `make reset-sim` | four-state simulation (Icarus): after the reset sequence, no output of the chip is unknown for 400 `clk_core` cycles, and the ID register and IDCODE read back |
| `make gate-bad` | the two simulations fail on a chain map with a flop missing, a netlist with two scan flops swapped, and a netlist with one flop's reset tied off |
| `make signal-layers` | no signal or clock wire above Metal5; stands in for the sign-off routing check's top-layer item (below) |
| `make density` | the kit's density deck on the sign-off GDS |
| `flow/check_gds.py` | seal ring and fill layers of the sign-off GDS (run by `make chip`) |

One item of the sign-off command cannot serve this chip, and stands in
`signoff/pending` as a `tool:` row: the routing check's top-layer item
counts the die's 47 ports as signal routing above Metal5, because they sit
on the bond pads, which the kit draws on TopMetal2. `make signal-layers`
stands in for it; it reads the routed DEF and passes on runs 10 to 12.

The simulations have no delays, so they show connectivity, chain order and
reset, not timing. Scan capture is not simulated, and bank contents stay
unknown until written, as in the kit's model.

The design is one flat level, so flat timing is the sign-off command's own
timing check; there is no separate flat analysis.

## Known weaknesses of the tests

These mutants of the RTL survive the bench, and we found no test at the pads
that shows them:

- The MBIST status synchronizer's fail bit of bank 1 stuck at 0. It shows only
  when a bank fails, and the bench has no way to make a kit SRAM fail.
- The beam's registered copy of the BIST enable without its reset. Clocks run
  during every reset, so the flop loads 0 within one cycle, while the unit it
  feeds is still in reset.
- The scan enable gate's `test_mode` input stuck at 0. It matters only in test
  mode with scan shifting, which the RTL bench cannot exercise because the
  chains exist only in the netlist. The scan shift simulation of the final
  netlist shifts with `test_mode` high, but the mutant draw runs on the RTL.
- In the control draw, MBIST's abort synchronizer stuck at 1 (the abort still
  ends the March within the cycle, and the bank clear erases the one extra
  access).

Chain 2 needs 1,109 shift cycles for its 1,108 flops. It holds the TAP's 24
falling-edge flops between two lockup latches, and the hop into and out of
them through a latch takes one and a half cycles each. The scan shift
simulation computes the latency from the map and passes; a tester that
reads chain lengths from the map alone must add that cycle.

Scan-shift and capture timing of the chains is judged by the sign-off
command in the scan modes; the simulations above are zero-delay.

The bench's twelve runs take 25 to 60 s together, depending on the load of
the machine; the sign-off command notes anything above 40 s.

## Tools

The project needs these installed tools; `.ci/run` checks for them.

| tool | use |
|---|---|
| `signoff` | the project's sign-off command: every check of function, logic, timing, layout and the kit's decks; only its SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD | synthesis and the layout stages |
| the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, pads, SRAM macros, seal ring, density deck |
| KLayout (`klayout`, and its Python module in `$PYTHON_EXE`) | seal ring, fill and their check, density, layout pictures |
| Verilator | the testbench (through `signoff`), power activity and the scan shift simulation |
| Icarus Verilog | four-state reset and scan simulations |
| Python 3 | the reference model, the case generators and the simulation drivers |

## Running

| command | what it does |
|---|---|
| `make ci` | what CI runs: model self-test, bench, coverage, mutants, flow through placement, early sign-off, floorplan check and its failing case; ends with `ci: N passed, N failed` |
| `make signoff` | the whole chip from the sources to the sign-off GDS, `signoff run signoff/cat_chip.toml` in every mode and corner, then every check of our own; ends with the number of failed steps |
| `make signoff-checks` | the sign-off command and our own checks on a chip already built; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `FLOW_VARIANT=NAME` judges another variant's results |
| `make model` | reference model self-test (`tests/test_model.py`) |
| `make bench` | `signoff run ... --only lock,design,bench` |
| `make coverage` | `signoff run ... --only coverage` |
| `make mutants` | `signoff run ... --only mutants` |
| `make flow` | synthesis, pad ring, floorplan, banks, grid, scan flops, placement and timing in func and bist |
| `make early` | `signoff run ... --early` on the placed database |
| `make check` | floorplan and scan targets of the placed design |
| `make cts` | scan chains and chain map, the `clk_core` trunk and taps, clock trees, branch balancing and timing repair |
| `make route` | global and detailed routing, antenna repair, filler cells |
| `make eco` | extraction of the routed database, then repair of slew, load, setup and hold on it and a buffer tree for the BIST data net, rerouting only the nets it touches |
| `make final` | final database, netlist and the flow's GDS |
| `make chip` | the sign-off GDS (`cat_chip.gds`) with seal ring and fill, and its check |
| `make picture-final` | `runs/cat_chip_final.png` from the final database |
| `make scan` | stitches the chains on the placed database alone, as the tree step does |
| `make units` | cells per unit of the synthesized netlist |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files from the model |

Build output goes to `build/`, which is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cat_chip`, core `cat_core` |
| `tb/` | chip-level testbench, twelve runs |
| `model/` | Python reference model |
| `tests/` | model self-test, generated cases (`tests/cases/`) with their generator |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | ORFS configuration and the project's own Tcl stages and checks |
| `signoff/` | sign-off configuration, the specification's limits, open items (`pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | run records and the run table |
