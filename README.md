# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Placed block](runs/layout.png)

## Status

The RTL, the model and the testbench are complete, and the block is placed
and timed on its floorplan. The back end has run through the clock tree and
global routing (run 03). Detailed routing, GDS and the full sign-off run have
not been made yet, so the block is **not signed off**, and the RTL is not yet
frozen. Open items are in `signoff/pending` and in the run records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | bench `workload`, 5b5af20 |
| Latency, last symbol to first sample | at most 700 cycles | 575 cycles, also at the rated input rate | bench `workload`, `rated`, 5b5af20 |
| Output against the model | bit for bit | all 11 bench runs match | signoff `bench`, 5b5af20 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | signoff `coverage`, 5b5af20 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | signoff `mutants`, 5b5af20 |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty, scan flops | slack at least 0 | +0.018 ns placed (ideal clock) | run 02, 731e9ed |
| Cells as placed | about 31,000 | 40,599 after placement, 43,542 with the clock tree and hold buffers (at the narrowest allowed width, 14 bits) | run 03, 5b5af20 |
| Outline | 1.6:1, 46% starting utilisation | 2237.76 x 1398.60 um, 45.9% | run 03, 5b5af20 |
| Global-route congestion | at most 1% of gcells on Metal2 to Metal5 above 90% of their tracks | 0.04% (own check on a global route of the run 03 placement); no overflow after the clock tree | run 03, 8e2acda and 5b5af20 |
| Setup after global route | slack at least 0 | +0.013 ns with the macros clocked early (-0.207 ns with the stock tree) | run 04, 7f8f524 |
| Hold at the macro inputs | slack at least 0 | met at both corners with 563 hold buffers (clock-tree stage, placement parasitics, macros clocked early) | run 03, 7f8f524 |
| Static IR drop | at most 3% per rail | not run yet | |
| Sign-off | SIGNOFF PASS at 140 MHz | not run yet | |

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

## Tools

The build needs the tools of the machine: Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Python 3 with NumPy and
pytest, the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the block
off.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: model tests, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff` |
| `make vectors` | Writes the bench vectors in `tests/cases/` from the model |
| `make synth`, `floorplan`, `place` | Flow stages, each saving its database under `build/flow/` |
| `make layout` | Placement, clock tree, global and detailed routing, fill and GDS (run through global routing so far) |
| `make signoff` | The whole flow, then the sign-off command and the own checks (`make checks`); not yet run to a verdict |
| `make views` | Hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and the north pin order (not yet run) |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count.
