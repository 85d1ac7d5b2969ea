# CAT chip

The cross-beam coherent accumulation tracker (`cat_chip`) is the acquisition
chip of a six-beam photon-counting altimeter. Photon events arrive on a 16-bit
source-synchronous link at 100 MHz and are counted into per-beam range
histograms held in twelve 256x64 SRAM banks. When a frame ends, the chip
searches 64 candidate surface tilts for the strongest cross-beam ridge, moves
every beam's range window to it, and sends the result on a 16-bit output link
at 66.67 MHz. It is one flat level on IHP SG13G2 with its pad ring (71 pads),
running at 133.33 MHz, with full scan, MBIST on every bank and a JTAG TAP.

![Placed floorplan](runs/cat_chip_placed.png)

The picture is the placed design of run 06, recorded in
`runs/06_scan_enable_and_clock_pads.rst`: pads and bond pads in gold, the
banks in teal, standard cells in grey, TopMetal1 and TopMetal2 straps in red
and blue.

## Status

The design is at the trial-netlist stage: full-size RTL with its testbench,
constraints for every mode, and the flow through global placement. It is not
signed off: clock tree, routing, GDS and the full sign-off run are the next
milestone.

Figures name the run record in `runs/` and the commit they were made on.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 runs pass | `make bench`, 3f7411c | closed |
| search cycles, marker to result | 2,880 locked (six lanes); 4,160 at four lanes | 4,142 | bench run workload, 3f7411c | open: the locked bound is restated at RTL freeze (`signoff/pending`) |
| dropped events, sustained workload | 0 | 0 | bench run workload, 3f7411c | closed |
| coverage of lines and branches | 90% each | 99.1% lines, 98.6% branches | `make coverage`, 6cb1cde | closed |
| mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | `make mutants`, 6cb1cde | closed; survivors listed below |
| cells (planned size) | about 32,000 | 39,666 after synthesis at four lanes, without ABC buffers | run 06, eef17bb | above plan at any lane count (the specification, section Sizes and margins) |
| LANES | 4 to 7, nearest 32,000 cells | 4 | run 04 and 05 | closed |
| setup after placement, func, slow corner | WNS no worse than -0.375 ns | 0.000 (clk_core +1.20 ns) | run 06, 3f7411c | closed |
| setup after placement, bist, slow corner | WNS no worse than -0.375 ns | 0.000 (clk_core +1.20 ns) | run 06, 3f7411c | closed |
| hold, fast corner | no violation | -0.501 ns with ideal clocks, SRAM inputs | run 06 | open: clock tree and hold repair come next |
| early sign-off on the placed database | PARTIAL | PARTIAL, every mode and corner | `make early`, 3f7411c | closed |
| floorplan and scan check | passes; fails on a bad input | passes (56.2% utilization); fails on the damaged copy | `make check`, `make check-bad`, 3f7411c | closed |
| scan chains | eight, within 1% | 1,109 and 1,108 flops (0.09%), 126 lockup latches | run 08, d6a10f6 | stitched on the placement; flush simulation not run yet |
| core utilization | 53% at RTL freeze | 56.2% at placement | run 06 | open until RTL freeze |
| global route overflow | 0 | 120 (trial route) | run 05 | open |
| clock tree, routing, GDS, DRC, LVS, IR drop, power | sign-off | not run | | open (`signoff/pending`) |

What is closed: the full-size RTL passes its bench in the sign-off command's
bench check, LANES is set from the cell count, placed timing meets in func and
bist, and the early sign-off run passes in every mode. What is open is listed
in `signoff/pending` with its reason; the main items are the search-cycle
bound (locked for six lanes), the mutant score, the trial route's overflow
and everything after placement.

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
  chains exist only in the netlist; the scan shift simulation on the final
  netlist (next milestone) covers it.
- In the control draw, MBIST's abort synchronizer stuck at 1 (the abort still
  ends the March within the cycle, and the bank clear erases the one extra
  access).

The bench's twelve runs take 25 to 40 s together, depending on the load of
the machine; the sign-off command notes anything above 40 s.

The design is one flat level, so flat timing is the sign-off command's own
timing check; there is no separate flat analysis.

## Tools

The project needs these installed tools; `.ci/run` checks for them.

| tool | use |
|---|---|
| `signoff` | the project's sign-off command: bench, mutants, early constraint checks, and later every layout and timing check |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD | synthesis and the layout stages |
| the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, pads, SRAM macros |
| Verilator | the testbench (through `signoff`) |
| Python 3 | the reference model and the case generator |

## Running

| command | what it does |
|---|---|
| `make ci` | what CI runs: model self-test, bench, coverage, mutants, flow through placement, early sign-off, floorplan check and its failing case; ends with `ci: N passed, N failed` |
| `make model` | reference model self-test (`tests/test_model.py`) |
| `make bench` | `signoff run ... --only lock,design,bench` |
| `make coverage` | `signoff run ... --only coverage` |
| `make mutants` | `signoff run ... --only mutants` |
| `make flow` | synthesis, pad ring, floorplan, banks, grid, scan flops, placement and timing in func and bist |
| `make early` | `signoff run ... --early` on the placed database |
| `make check` | floorplan and scan targets of the placed design |
| `make scan` | stitches the eight scan chains on the placed database and writes the chain map (not yet part of `make flow`) |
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
