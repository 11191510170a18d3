# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Routed block, run 07](runs/layout.png)

## Status

The RTL is frozen at commit 5b5af20, and the outline (2237.76 x 1398.60 um,
45.89% starting utilisation) and the north pin order are written into the
specification. `make signoff` has taken the block from a clean checkout to GDS
and through the whole sign-off run (run 07, commit 882b57d; the run was
resumed by hand after detailed routing, as its record says), and a timing ECO
on that routed database has been judged by most of the sign-off checks as
well (run 09; its DRC was stopped unfinished). The block is
**not signed off**. Setup, hold and the electrical limits miss after detailed
routing, and each miss stands in `signoff/pending` with its figure. The
flow at the head of the repository adds run 08's changes (reset tree, fanout
limit, repairs after antenna repair), whose routed timing was much like run
07's and which has had no sign-off run. The layout picture above is run 07's
routed block.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | sign-off `bench`, run 07, 882b57d |
| Latency, last symbol to first sample | at most 700 cycles | 575 cycles, also at the rated input rate | sign-off `bench`, run 07, 882b57d |
| Output against the model | bit for bit | all 11 bench runs match, on the RTL and on the synthesised and final netlists | sign-off `bench`, `gatesim`, run 07, 882b57d |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage`, run 07, 882b57d |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | sign-off `mutants`, run 07, 882b57d |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty | slack at least 0 | **-1.914 ns** in `func`, 194 endpoints (-2.543 ns, 90 endpoints after the ECO); met in `shift` and `capture` | sign-off `slack`, run 07, 882b57d; run 09 |
| Hold, fast corner, 50 ps uncertainty | slack at least 0 | **-0.019 ns**, 13 endpoints on scan paths (met after the ECO) | sign-off `slack`, run 07, 882b57d; run 09 |
| Slew and capacitance | Liberty limits | **98 slew and 107 capacitance misses** at the slow corner (57 and 84 after the ECO) | sign-off `electrical`, run 07, 882b57d; run 09 |
| Hold at the macro inputs (DR8) | slack at least 0 | +0.006 ns fast, +0.043 ns slow, 209 hold buffers | `make review-report`, run 07, 882b57d |
| SRAM read and BIST read-back setup (DR7) | slack at least 0 | +0.418 ns and +2.548 ns | `make review-report`, run 07, 882b57d |
| Cells as placed | about 31,000 | 43,388 cells, 761,825 um2 without fill, 50.2% of the core with the macros, in the routed block (at the narrowest allowed width, 14 bits) | sign-off `placement`, run 07, 882b57d |
| Outline | 1.6:1, 46% starting utilisation | 2237.76 x 1398.60 um, 45.89% | frozen at 10e0667 |
| Global-route congestion | at most 1% of gcells on Metal2 to Metal5 above 90% of their tracks | 0.04% (77 of 177,200 gcell layers, all on Metal4) | `make congestion-check`, run 07, 882b57d |
| Static IR drop | at most 3% per rail | 0.145% on VDD, 0.146% on VSS, fed over the TopMetal1 pins | sign-off `ir`, run 07, 882b57d |
| DRC, LVS, antennas, routing | clean | clean (the kit's DRC decks took 2 h) | sign-off `drc`, `lvs`, `antenna`, `routing`, run 07, 882b57d |
| Power at 140 MHz on the workload | none set | 114.0 mW | sign-off `power`, run 07, 882b57d |
| Scan shift through every chain | all chains shift | 8 chains of 708 or 709 flops shift their traced length | `make scan-check`, run 07, 882b57d |
| No shape on TopMetal2 | none | no shape | `make topmetal2-check`, run 07, 882b57d |
| No control output unknown after reset (Icarus) | none | none in 205 samples | `make reset-check`, run 07, 882b57d |
| Sign-off | SIGNOFF PASS at 140 MHz | **SIGNOFF FAIL**: 27 checks pass, `slack` and `electrical` fail (listed in `signoff/pending` since) | run 07, 882b57d |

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
| `make layout` | Placement, clock tree, global and detailed routing, fill and GDS |
| `make eco` | Timing ECO on the routed database, written as the flow variant `eco` with its own report and GDS |
| `make signoff` | The whole flow, then `signoff run --record` and the own checks (`make checks`) |
| `make checks` | The own checks: scan shift through every chain, four-state reset, global-route congestion, TopMetal2, and the floorplan check on the routed database |
| `make review-report`, `make layout-image` | Slack of the review findings DR7 and DR8, and the small picture of the final layout |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF, SDC and the north pin order |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count. `signoff run signoff/fdps.toml -D variant=eco` judges
the ECO's layout instead of the flow's, and `-D flow=DIR` a flow folder
elsewhere.

`make signoff` does not include the ECO yet: the ECO of run 09 left the worst
setup path worse than it found it (runs/09_timing_eco.rst).
