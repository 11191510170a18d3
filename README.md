# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Routed block after the timing ECO, run 15](runs/layout.png)

## Status

The RTL is frozen at commit 5b5af20, and the outline (2237.76 x 1398.60 um,
45.89% starting utilisation) and the north pin order are written into the
specification. The block is **not signed off**.

* Run 15 is `make signoff` from a clean checkout of commit d9a8e9d. That
  commit puts `clk_core` back on the west edge, with a corridor of six rows
  between the west bank pairs for the clock tree's trunk, places every SRAM
  read-data register under its pin, and repairs capture mode's removal check
  at the reset synchroniser in the flow. The flow reached the GDS in 100
  minutes with no overflow, and the two ECO rounds took 2 h 18 min and 53
  min. On the final layout, `signoff run --only
  parasitics,slack,clocks,electrical,antenna,routing,placement,crossings,macros,grid`
  passes every check but `electrical`: setup +0.492 ns, hold +0.026 ns,
  removal met, no slew pin, and 2 capacitance pins over at the slow corner
  (319.3 and 314.9 fF against 300). The whole sign-off run of `make
  signoff`, with DRC and LVS, had not ended when these figures were
  recorded (runs/15_clean_signoff_west_clock.rst).
* Run 12 is the last layout that went through the whole sign-off: SIGNOFF
  FAIL with 27 checks passing, DRC and LVS clean, setup and hold met, and the
  removal miss, 3 slew and 44 capacitance pins open
  (runs/12_matched_estimates_eco.rst). Run 14 repeated its ECO with margins:
  no slew pin and one capacitance pin over (runs/14_eco_at_head.rst).
* Run 10 is the last uninterrupted `make signoff` that reached a verdict
  (commit 225dcd7, SIGNOFF FAIL, runs/10_clean_signoff_head.rst).
* `signoff/pending` holds the one miss that run 15's final layout shows,
  the two capacitance pins.
* `make views` has been tried on run 14's layout only. Its pin read-back
  passes, and its timing read-back fails because OpenROAD's
  `write_timing_model` leaves out the 5% OCV derates, so the models read
  port slacks up to 0.41 ns better than the block's own timing
  (doc/integration.rst).

The table gives the figures of the run named in each row. Run 15's come from
its final layout but not from a finished sign-off run. The layout picture is
run 15's block after the ECO (`make layout-image`), with the clock entering
on the west edge through the corridor between the west bank pairs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | sign-off `bench`, run 12, 4033d2c |
| Latency, last symbol to first sample | at most 700 cycles | 575 cycles, also at the rated input rate | sign-off `bench`, run 12, 4033d2c |
| Output against the model | bit for bit | all 11 bench runs match, on the RTL and on the synthesised and final netlists | sign-off `bench`, `gatesim`, run 12, 4033d2c |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage`, run 12, 4033d2c |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | sign-off `mutants`, run 12, 4033d2c |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty | slack at least 0 | +0.492 ns, met in every mode (run 10: **-1.971 ns**, 185 endpoints) | sign-off `slack`, run 15, d9a8e9d |
| Hold, every corner, 50 ps uncertainty | slack at least 0 | +0.026 ns at the fast corner, met in every mode (run 10: **-0.028 ns**, 6 endpoints) | sign-off `slack`, run 15, d9a8e9d |
| Recovery and removal | slack at least 0 | met in every mode, removal +0.249 ns in `capture` at the fast corner (run 12: **-0.023 ns**, `rst_n` to the reset synchroniser) | sign-off `slack`, run 15, d9a8e9d |
| Slew and capacitance | Liberty limits | no slew pin over; **2 capacitance pins over** at the slow corner, 319.3 and 314.9 fF against 300 (run 12: 3 slew and 44 capacitance pins) | sign-off `electrical`, run 15, d9a8e9d |
| Hold at the macro inputs (DR8) | slack at least 0 | +0.026 ns fast, +0.087 ns slow, 623 hold buffers | `make review-report`, run 15, d9a8e9d |
| SRAM read and BIST read-back setup (DR7) | slack at least 0 | +1.353 ns and +1.982 ns | `make review-report`, run 15, d9a8e9d |
| Cells as placed | about 31,000 (the requirements' estimate) | 43,587 cells, 767,740 um2 without fill, 50.4% of the core with the macros, at the narrowest allowed width of 14 bits. The specification (section Size) gives the breakdown by origin | sign-off `placement`, `make size-report`, run 15, d9a8e9d |
| Clock pin | west edge | west edge, Metal3, at the middle of the gap between bank pairs 0 and 1; mean insertion delay 2.322 ns slow, 1.031 ns fast, port registers within -0.087 to +0.036 ns of the mean; sign-off `clocks` passes | `make floorplan-check`, `make review-report`, run 15, d9a8e9d |
| SRAM read-data nets | the SRAM's 64 fF output limit | longest 49.3 um and 12.4 fF (run 14: 296.5 um, 70.4 fF) | `make review-report`, run 15, d9a8e9d |
| Outline | 1.6:1, 46% starting utilisation | 2237.76 x 1398.60 um, 45.89% | frozen at 10e0667 |
| Global-route congestion | at most 1% of gcells on Metal2 to Metal5 above 90% of their tracks | 0.02% | `make congestion-check`, run 15, d9a8e9d |
| Static IR drop | at most 3% per rail | 0.192% on VDD, 0.137% on VSS, fed over the TopMetal1 pins | sign-off `ir`, run 12, 4033d2c |
| DRC, LVS, antennas, routing | clean | clean (the kit's DRC decks took 7,769 s) | sign-off `drc`, `lvs`, `antenna`, `routing`, run 12, 4033d2c |
| Power at 140 MHz on the workload | none set | 113.5 mW | sign-off `power`, run 12, 4033d2c |
| Scan shift through every chain | all chains shift | 8 chains of 708 or 709 flops shift their traced length | `make scan-check`, run 15 before the ECO, d9a8e9d |
| No shape on TopMetal2 | none | no shape | `make topmetal2-check`, run 12, 4033d2c |
| No control output unknown after reset (Icarus) | none | none | `make reset-check`, run 12, 4033d2c |
| Sign-off | SIGNOFF PASS at 140 MHz | run 15: no verdict recorded yet; its final layout passes `slack`, `clocks`, `antenna`, `routing` and fails `electrical` on 2 pins. Run 12: **SIGNOFF FAIL**, 27 checks pass | runs 15 and 12 |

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
| `make signoff` | The whole flow and the ECO, then `signoff run --record` on the ECO's layout, the own checks (`make checks`), the review and size reports on sign-off's extraction, and the hand-off views |
| `make checks` | The own checks: scan shift through every chain, four-state reset, global-route congestion, TopMetal2, and the floorplan check on the routed database |
| `make review-report` | Clock arrivals at the registers and SRAMs, the longest net at each SRAM pin group, and the slack of the review findings DR7 and DR8, one session a corner (`REVIEW_SPEF_DIR` names sign-off's extraction) |
| `make size-report` | Cells of the final layout by origin, against the synthesised netlist |
| `make layout-image` | The small picture of the final layout |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own, on sign-off's extraction), netlists with and without supply pins, SPEF, one SDC a mode and the north pin order, then `make views-check`, which reads them back (doc/integration.rst) |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count. The final layout is the ECO's
(`build/flow/results/ihp-sg13g2/fdps/eco`); `signoff run signoff/fdps.toml
-D variant=base` judges the layout before the ECO, and `-D flow=DIR` a flow
folder elsewhere.
