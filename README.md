# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Cells and macros of the final layout, run 19](runs/layout.png)

## Status: release 1.0, signed off

**SIGNOFF PASS** at `fdps`, 140 MHz, from run 19: `make signoff
NUM_CORES=8` from a clean checkout of commit 7f42844 with an empty build
folder, run once from start to end with nothing done by hand (4 h 51 min:
flow 103 min, three ECO rounds 2 h 42 min, views 8 min, sign-off 16 min).
All 29 checks that apply pass (frozen, rebuilt, levels, faults and record do
not apply to that run), and the own checks, the views' read-back and the
review and size reports pass (runs/19_clean_signoff_pass.rst).

Release 1.0 is commit e4f2ed2, tagged `v1.0`. It adds to 7f42844 only the
record of run 19, its figures, the layout picture, the documents, and run
19's LEF and Liberty models under `views/` with their `[[rebuilt]]` entries
in `signoff/fdps.toml`; the RTL, constraints and flow are those of 7f42844.
The release bars (`signoff run signoff/fdps.toml --release`) at e4f2ed2 on
run 19's build end in **SIGNOFF PASS fdps: 31 passed** (the committed views
equal the built ones, and the figures equal `runs/signoff.csv`), and CI
passed there (runs/19_clean_signoff_pass.rst, section Release bars). The
commit after the tag adds only that record.

* The RTL is frozen at commit 5b5af20, and the outline (2237.76 x 1398.60
  um, 45.89% starting utilisation) and the north pin order are written into
  the specification.
* `signoff/pending` is empty.
* The sign-off run leaves out the kit's extra DRC rules, as a release of
  over 10,000 cells does (1 h 53 min of DRC on this die); runs 10 and 12 ran
  them and passed.
* Known weaknesses of the release's ECO, found by trials beside run 19 and
  left out of it (doc/physical.rst, section on the timing ECO): the nets that
  a round makes or reconnects read with no wire in the round's own timing,
  so its hold checks after the repair read misses that are not there and
  its driver step after `repair_design` takes none of the new nets; and no
  step takes register outputs near their capacitance limit, the worst at
  286.8 fF of 300 in run 19. Trials t27 and t28 tried fixes for both.
* Margins to watch: hold +0.036 ns at the fast corner, +0.040 ns at the
  macro inputs; setup +0.165 ns.

The table gives the figures of run 19 (commit 7f42844) unless a row names
another run. The layout picture is run 19's final layout (`make
layout-image`): the eight SRAMs, the channels between them, and the cells of
the band and the channels.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | sign-off `bench`, run 19, 7f42844 |
| Latency, last symbol to first sample | at most 700 cycles | 575 cycles, also at the rated input rate | sign-off `bench`, run 19, 7f42844 |
| Output against the model | bit for bit | all bench runs match, on the RTL and on the synthesised and final netlists | sign-off `bench`, `gatesim`, run 19, 7f42844 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage`, run 19, 7f42844 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | sign-off `mutants`, run 19, 7f42844 |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty | slack at least 0 | +0.165 ns, met in every mode (run 10: **-1.971 ns**, 185 endpoints) | sign-off `slack`, run 19, 7f42844 |
| Hold, every corner, 50 ps uncertainty | slack at least 0 | +0.036 ns at the fast corner, +0.101 ns at the slow one, met in every mode (run 10: **-0.028 ns**, 6 endpoints) | sign-off `slack`, run 19, 7f42844 |
| Recovery and removal | slack at least 0 | met in every mode (removal +0.249 ns in capture, fast) | sign-off `slack`, run 19, 7f42844 |
| Slew and capacitance | Liberty limits | no pin over: worst slew 0.446 ns against 0.595 (SRAM input), worst capacitance 286.8 fF against 300 (a register output) (run 18: **366 fF** on one buffer) | sign-off `electrical`, run 19, 7f42844 |
| Clock pin slew, typical corner | at most 150 ps (sign-off bar) | 104.9 ps, no pin over (run 17: **151.7 ps**) | sign-off `clocks`, run 19, 7f42844 |
| Hold at the macro inputs (DR8) | slack at least 0 | +0.040 ns fast, +0.101 ns slow, 678 hold cells | `make review-report`, run 19, 7f42844 |
| SRAM read and BIST read-back setup (DR7) | slack at least 0 | +1.217 ns and +2.002 ns | `make review-report`, run 19, 7f42844 |
| Cells as placed | about 31,000 (the requirements' estimate) | 43,838 cells, 772,016 um2 without fill, 50.5% of the core with the macros, at the narrowest allowed width of 14 bits. The specification (section Size) gives the breakdown by origin (run 17) | sign-off `placement`, `make size-report`, run 19, 7f42844 |
| Clock pin | west edge | west edge, Metal3, at the middle of the gap between bank pairs 0 and 1; mean insertion delay 2.329 ns slow, 1.033 ns fast, port registers within -0.087 to +0.024 ns of the mean | `make checks`, `make review-report`, run 19, 7f42844 |
| SRAM read-data nets | the SRAM's 64 fF output limit | longest 43.3 um and 10.1 fF | `make review-report`, run 19, 7f42844 |
| Outline | 1.6:1, 46% starting utilisation | 2237.76 x 1398.60 um, 45.89% | frozen at 10e0667 |
| Global-route congestion | at most 1% of gcells on Metal2 to Metal5 above 90% of their tracks | 0.02% | `make checks`, run 19, 7f42844 |
| Static IR drop | at most 3% per rail | 0.147% (1.76 mV), fed over the TopMetal1 pins | sign-off `ir`, run 19, 7f42844 |
| DRC, LVS, antennas, routing | clean | clean; the kit's main DRC rules (921 s), not its extra rules | sign-off `drc`, `lvs`, `antenna`, `routing`, run 19, 7f42844 |
| Power at 140 MHz on the workload | none set | 113.8 mW | sign-off `power`, run 19, 7f42844 |
| Scan shift through every chain | all chains shift | 8 chains of 708 or 709 flops shift their traced length | `make checks`, run 19, 7f42844 |
| No shape on TopMetal2 | none | no shape | `make checks`, run 19, 7f42844 |
| No control output unknown after reset (Icarus) | none | none | `make checks`, run 19, 7f42844 |
| Hand-off views read back | pins and port timing as the block's | pins, north order, TopMetal2 and port slacks pass (within 0.087 ns slow, 0.028 ns fast) | `make views`, run 19, 7f42844 |
| Sign-off | SIGNOFF PASS at 140 MHz | **SIGNOFF PASS**, 29 checks pass | run 19, 7f42844 |

The block is larger than the estimate of 31,000 cells. The internal sample
width was set to 14 bits, the width that comes nearest the estimate, and the
output is then about 33 dB above the rounding noise of an unscaled filter on
QPSK (model test, doc/model.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top module `fdps` |
| `model/` | Bit-exact NumPy model and the generator of the bench vectors |
| `tests/` | Model tests, and the vectors in `tests/cases/` (generated) |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | The project's own checks of the placed design |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, physical design, verification, design review |
| `runs/` | Run table, run records and the layout picture |
| `views/` | The LEF and the slow and fast Liberty models of the release, as `make views` wrote them (generated) |

## Tools

The build needs the tools of the machine: Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Python 3 with NumPy and
pytest, ImageMagick's `convert` for the layout picture, the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the block
off.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: model tests, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff` |
| `make vectors` | Writes the bench vectors in `tests/cases/` from the model |
| `make synth`, `floorplan`, `place` | Flow stages, each saving its database under `build/flow/` |
| `make layout` | Placement, clock tree, global and detailed routing, fill and GDS |
| `make eco` | Timing ECO on the routed database in three rounds, each on the sign-off command's extraction of the layout before it, written as the flow variants `eco1`, `eco2` and `eco` with their own report and GDS. Each full round first gives heavily loaded buffers and inverters the drive of four, buffers weak drivers and macro inputs of slow nets, and puts a clock buffer before clock pins near the clock slew bar (`flow/upsize_drivers.tcl`), then repairs design rules, setup and hold; the third only gives overloaded buffers and inverters the drive of four and repairs hold where an endpoint misses |
| `make signoff` | The whole flow and the ECO, then the hand-off views, `signoff run --record` on the ECO's layout (which can then hold committed views to the ones just built), the own checks (`make checks`), and the review and size reports on sign-off's extraction |
| `make checks` | The own checks: scan shift through every chain, four-state reset, global-route congestion, TopMetal2, and the floorplan check on the routed database |
| `make review-report` | Clock arrivals at the registers and SRAMs, the longest net at each SRAM pin group, and the slack of the review findings DR7 and DR8, one session a corner (`REVIEW_SPEF_DIR` names sign-off's extraction) |
| `make size-report` | Cells of the final layout by origin, against the synthesised netlist |
| `make layout-image` | The small picture of the final layout, `runs/layout.png` |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own, on sign-off's extraction), netlists with and without supply pins, SPEF, one SDC a mode and the north pin order, then `make views-check`, which reads them back (doc/integration.rst) |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count. The final layout is the ECO's
(`build/flow/results/ihp-sg13g2/fdps/eco`); `signoff run signoff/fdps.toml
-D variant=base` judges the layout before the ECO, and `-D flow=DIR` a flow
folder elsewhere.
