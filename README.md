# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Routed block after the timing ECO, run 12](runs/layout.png)

## Status

The RTL is frozen at commit 5b5af20, and the outline (2237.76 x 1398.60 um,
45.89% starting utilisation) and the north pin order are written into the
specification. The block is **not signed off**.

* Run 10 is one uninterrupted `make signoff` from a clean checkout of commit
  225dcd7: GDS, the whole sign-off run and the own checks. Verdict SIGNOFF
  FAIL: 27 checks pass, DRC and LVS among them; setup misses by 1.971 ns and
  the electrical limits miss (runs/10_clean_signoff_head.rst).
* Since then the flow estimates wires as sign-off extracts them, places for
  timing, and ends in two rounds of timing ECO on sign-off's own extraction
  (commits 621ddb0 and 4033d2c). Run 12 took the block through that flow and
  signed off the ECO's layout: setup and hold are met in every mode at every
  corner. A removal check in capture mode (-0.023 ns) and 3 slew and 44
  capacitance pins remain (runs/12_matched_estimates_eco.rst). Run 12 ran in
  the working tree at 4 threads, not as `make signoff` from a clean checkout.
* Run 13 repeated run 12's second ECO round with margins of 30% on slew and
  capacitance and the typical corner added: no slew pin and 3 capacitance
  pins over at the slow corner, 1 at the typical, setup and hold still met
  (runs/13_eco_margins.rst). `make eco` now gives both rounds these
  settings.
* Run 14 is `make eco` at ba252d0 on run 12's routed block: setup +0.372 ns,
  hold met, no slew pin over, one capacitance pin over (an SRAM output, 70.4
  fF against 64), and the same removal miss; DRC and the other checks were
  not run on it (runs/14_eco_at_head.rst). `make signoff` at the head has not
  yet run in full.

Each open item stands in `signoff/pending` with its figure from run 12, the
last run of the whole flow. The
table gives run 12's figures; the layout picture is run 12's block after the
ECO.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | sign-off `bench`, run 12, 4033d2c |
| Latency, last symbol to first sample | at most 700 cycles | 575 cycles, also at the rated input rate | sign-off `bench`, run 12, 4033d2c |
| Output against the model | bit for bit | all 11 bench runs match, on the RTL and on the synthesised and final netlists | sign-off `bench`, `gatesim`, run 12, 4033d2c |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage`, run 12, 4033d2c |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | sign-off `mutants`, run 12, 4033d2c |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty | slack at least 0 | +0.119 ns, met in every mode (run 10: **-1.971 ns**, 185 endpoints) | sign-off `slack`, run 12, 4033d2c |
| Hold, every corner, 50 ps uncertainty | slack at least 0 | met in every mode (run 10: **-0.028 ns**, 6 endpoints) | sign-off `slack`, run 12, 4033d2c |
| Recovery and removal | slack at least 0 | **-0.023 ns** removal in `capture` at the fast corner, `rst_n` to the reset synchroniser, 2 endpoints | sign-off `slack`, run 12, 4033d2c |
| Slew and capacitance | Liberty limits | **3 slew and 44 capacitance pins over** at the slow corner, 21 and 5 capacitance pins at the typical and fast corners (run 10: 97 slew, 117 capacitance; run 13's ECO round: 0 slew, 3 capacitance at the slow corner) | sign-off `electrical`, runs 12 and 13, 4033d2c |
| Hold at the macro inputs (DR8) | slack at least 0 | +0.004 ns fast, +0.061 ns slow, 692 hold buffers | `make review-report`, run 12, 4033d2c |
| SRAM read and BIST read-back setup (DR7) | slack at least 0 | +1.350 ns and +2.084 ns | `make review-report`, run 12, 4033d2c |
| Cells as placed | about 31,000 | 43,451 cells, 764,817 um2 without fill, 50.3% of the core with the macros, in the routed block after the ECO (at the narrowest allowed width, 14 bits) | sign-off `placement`, run 12, 4033d2c |
| Outline | 1.6:1, 46% starting utilisation | 2237.76 x 1398.60 um, 45.89% | frozen at 10e0667 |
| Global-route congestion | at most 1% of gcells on Metal2 to Metal5 above 90% of their tracks | 0.03% | `make congestion-check`, run 12, 621ddb0 |
| Static IR drop | at most 3% per rail | 0.192% on VDD, 0.137% on VSS, fed over the TopMetal1 pins | sign-off `ir`, run 12, 4033d2c |
| DRC, LVS, antennas, routing | clean | clean (the kit's DRC decks took 7,769 s) | sign-off `drc`, `lvs`, `antenna`, `routing`, run 12, 4033d2c |
| Power at 140 MHz on the workload | none set | 113.5 mW | sign-off `power`, run 12, 4033d2c |
| Scan shift through every chain | all chains shift | 8 chains of 708 or 709 flops shift their traced length | `make scan-check`, run 12, 4033d2c |
| No shape on TopMetal2 | none | no shape | `make topmetal2-check`, run 12, 4033d2c |
| No control output unknown after reset (Icarus) | none | none | `make reset-check`, run 12, 4033d2c |
| Sign-off | SIGNOFF PASS at 140 MHz | **SIGNOFF FAIL** in run 12: 27 checks pass; `slack` fails on the capture-mode removal miss (listed in `signoff/pending` since) and `electrical` is open. Run 10: SIGNOFF FAIL, `electrical` fails, `slack` open | runs 12 and 10 |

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
| `make eco` | Timing ECO on the routed database in two rounds, each on the sign-off command's extraction of the layout before it, written as the flow variants `eco1` and `eco` with their own report and GDS |
| `make signoff` | The whole flow and the ECO, then `signoff run --record` on the ECO's layout and the own checks (`make checks`) |
| `make checks` | The own checks: scan shift through every chain, four-state reset, global-route congestion, TopMetal2, and the floorplan check on the routed database |
| `make review-report`, `make layout-image` | Slack of the review findings DR7 and DR8, and the small picture of the final layout |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF, SDC and the north pin order |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count. The final layout is the ECO's
(`build/flow/results/ihp-sg13g2/fdps/eco`); `signoff run signoff/fdps.toml
-D variant=base` judges the layout before the ECO, and `-D flow=DIR` a flow
folder elsewhere.
