# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Cells and macros of the final layout, run 29](runs/layout.png)

![Clock tree buffers and spare clusters over the macros and rows, run 29](runs/clock_tree.png)

## Status: release 1.4

Release 1.4 is commit 1252ec6. Its timing ECO buffers or strengthens every
net that sign-off's extraction reads over 70% of a capacitance or slew limit,
in all three rounds, locks every cell that a round does not change for
legalisation, so that only the nets of changed cells are routed again, and
gives the clock tree's buffers of slow segment nets the drive of 16
(`flow/upsize_drivers.tcl`, `flow/eco.tcl`). The function, RTL, netlist,
placement, clock tree and base layout are release 1.3's: run 29
(runs/29_release_1_4.rst) is the ECO of 2f8d66f on run 26's base layout,
which CI at 0eeaa36 reproduces up to placement. It ended in **SIGNOFF FAIL
fdps: 29 passed; failed: rebuilt**, only because the committed Liberty views
were run 28's; every own check passed. With run 29's views and figures
committed (1252ec6), the release bars (`signoff run signoff/fdps.toml
--release`) on run 29's build ended in **SIGNOFF PASS fdps: 31 passed; not applicable: frozen, levels, faults** (rebuilt 4 of 4, goals 7 of 7, record 17 of 17, lock 3 of 3). The outputs nearest
their limits at the slow corner are at 60.9% of capacitance and 68.2% of
slew (release 1.3: 83.5% and 81.6%), the register clock spread is 0.565 ns
(0.791 ns), and the SRAMs are clocked 0.53 ns before the register mean
(0.30 ns). Run 28, the same flow with the macro branches left alone, passed
the release bars too at 90e480a (SRAMs 0.25 ns early). The grid probe (`make
grid-probe`), a test of the build scripts, has left CI and the tree; its
result, the floorplan's macro supply-pin check stopping a broken macro grid
with FLW 930, stays in run 26's record (run at 98d4ff6).

At head, the flow puts an antenna diode beside each SRAM input and each gate
that an SRAM output drives (`flow/macro_diodes.tcl`, doc/physical.rst,
Antenna diodes at the SRAM edges), and `make antenna-check` reads the antenna
ratios on the GDS with the metal and gates inside the SRAMs, which sign-off's
antenna check does not see (doc/verification.rst, Antenna ratios on the GDS).
Release 1.4's layout breaks the kit's antenna rule at three SRAM inputs on its
GDS, read with that stricter deck on a clean build of fefb357: 248 on Metal3
(`B_ADDR[6]` of bank 0 set 0), 243 on Metal2 (`B_BIST_ADDR[4]` of bank 2
set 0) and 238 on Metal2 (`A_BIST_ADDR[6]` of bank 0 set 0), against 200.
Run 30 (runs/30_sram_edge_diodes.rst), a clean build at eecb0de to the
base GDS, placed 2,797 such diodes for 2,976 pins, routed with no overflow
and no detailed-routing or `check_antennas` violation, and `make antenna-check` passed on
its base GDS: no gate over 220, two gates of one flop at 202.1 standing. The
first two rounds of its timing ECO added 275 and 61 diodes and routed clean
(after round 2: setup +0.442 ns, hold +0.026 ns on the flow's extraction),
and `make antenna-check` passed on each round's GDS too (largest ratio 203.2
after round 1, 202.1 after round 2, where only the two gates above stand).
The final layout
(after round 3) passes `make antenna-check` (largest ratio 202.1) and every
other own check, and sign-off's antenna, routing, DRC and LVS checks, but
the sign-off run ends in **SIGNOFF FAIL**: one endpoint misses setup by
0.030 ns (func, slow corner, `u_output.drain_rd_set` to the `a_men_q`
register of bank 3 set 0), the setup goal of 0.2 ns is missed with it, and
the committed views are release 1.4's. Release 1.4 stays the signed-off
layout, with its three antenna faults.

* Release 1.3, commit c435862 (run 26): SIGNOFF PASS, 31 checks under
  `--release`.
* Release 1.2, commit b41b93e (run 24, 89.0 mW): SIGNOFF PASS, 31 checks
  under `--release`; run 25 from a clean checkout, SIGNOFF PASS.
* Release 1.1, commit 6830abd (run 20, 109.9 mW): SIGNOFF PASS, 31 checks
  under `--release`; run 22 from a clean checkout, SIGNOFF PASS.
* Release 1.0, commit e4f2ed2 (run 19): SIGNOFF PASS, 31 checks under
  `--release`.

Open at release 1.4:

* Antennas on the GDS: release 1.4's layout has the three faults above.
  Sign-off's antenna check cannot see them, so the item stands open in
  `signoff/pending` as a `tool:` row under the project's own key
  `gds:antenna` (sign-off's `antenna` check passes) and
  `make antenna-check` stands in.
  The head's flow (diodes at the SRAM edges, Metal2 reserve of 0.5 at
  global routing) has been run to a final layout (run 30), which sign-off
  fails on one setup path (-0.030 ns), so no release holds the diodes
  yet.
* After legalisation, 36 SRAM pins of run 30 have their nearest diode 50 to
  68 um away rather than within 50 um (`FLW-0918`); the ECO's first round
  added 275 diodes and left 22 such pins (up to 71 um), its second 5. On the
  base GDS and the first two rounds' GDS none of them breaks the rule.
* The register clock spread is 0.565 ns at the slow corner on sign-off's
  extraction, against the aim of 0.5 ns. The latest registers hang on
  segment nets of the set trees that cross the macro rows from the central
  band (doc/physical.rst, Clock tree).
* The spare-cell step made 77 clusters where release 1.1 had 78 and
  release 1.2 80; `make spare-check` passes (every cell within 150 um).
* The repair after global routing still counts antenna diodes toward the
  fanout limit; taking them off there stopped `repair_design` on EST-0104.
  The ECO does not (`make diode-count` on run 29: none in any round).
* Building the `scan_en` tree with `insert_buffer` costs about 9 minutes in
  the placement stage, because each insertion estimates the 5,672-pin net
  again. CI passed with an empty HOME at 5e9901e in 28.7 minutes, beside
  run 30's routing, over the aim of about 20.
* The sign-off mutants check keeps two engine mutants, which `make
  gate-check-mutants` catches.
* The clock-pin step of the ECO counts antenna diode pins on clock nets as
  clock pins, and put a buffer before two of them in run 29 (four in run 26).
  With a diode at every SRAM clock pin, each SRAM clock net now carries one.

The table gives the figures of run 29 and of release 1.3 (run 26). The
pictures are run 29's final layout (`make layout-image`, `make tree-image`).

| Target | Specification | Release 1.4 (run 29) | Release 1.3 (run 26) | Check |
|---|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | 567 cycles | sign-off `bench` |
| Latency, last symbol to first sample, every plain case | at most 700 cycles | 575 cycles | 575 cycles | sign-off `bench` |
| Output against the model | bit for bit | all bench runs match, RTL and netlists | all bench runs match | sign-off `bench`, `gatesim` |
| Power at 140 MHz on the workload, typical corner | at most 98.9 mW | 88.7 mW | 88.8 mW | sign-off `power` |
| Clock network power | | 16.8 mW | 16.8 mW | sign-off `power` |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty | at least +0.20 ns (goal) | +0.317 ns | +0.328 ns | sign-off `slack`, `goals` |
| Hold, every mode and corner, 50 ps uncertainty | at least +0.036 ns (goal) | +0.052 ns at the fast corner in every mode | +0.051 ns | sign-off `slack`, `goals` |
| Cell area, spares included, no fill | at most 782,489 um2 (goal) | 738,615 um2 | 739,700 um2 | sign-off `placement`, `goals` |
| Clock tree | about 1,300 buffers at most | 1,147 buffers, 8 of them given the drive of 16 by the ECO, no dummy loads | 1,147 buffers | `make size-report`, `make tree-image` |
| Register clock spread, slow corner | at most 0.5 ns (aim); release 1.2's 0.727 ns | 0.565 ns, aim missed | 0.791 ns, missed | `make review-report` |
| Register insertion, slow and fast | | 2.331 and 0.995 ns (mean) | 2.333 and 0.996 ns (mean) | `make review-report` |
| SRAM clock against the register mean, slow | 0.3 to 0.6 ns early | 0.53 ns early (fast: 0.19) | 0.30 ns early (fast: 0.12) | `make review-report` |
| Clock pin slew, typical corner | at most 150 ps (sign-off bar) | 106.5 ps | 109.1 ps | sign-off `clocks` |
| `scan_en`, latest arrival after the port, slow | at most 5 ns | 2.012 ns | 2.026 ns | `make review-report` |
| `scan_en` hold in capture, fast | at least +0.036 ns | +0.052 ns (capture, all endpoints), +0.413 ns at the scan-enable pins | +0.051 ns, +0.361 ns | sign-off `slack`, `make review-report` |
| Hold cells | | 765 | 856 | `make review-report` |
| SRAM read and BIST read-back setup (DR7) | slack at least 0 | +1.285 and +2.039 ns | +1.040 and +2.039 ns | `make review-report` |
| Hold at the macro inputs (DR8), fast | slack at least 0 | +0.079 ns | +0.051 ns | `make review-report` |
| Slew and capacitance margin, slow | at most 80% of each limit | 60.9% capacitance (`a_dout_q[5]` of bank 2 set 1), 68.2% slew (`_42388_/Y`) | 83.5% capacitance, 81.6% slew, missed | `make review-report` |
| Buffers on nets over the fanout limit only by diodes, ECO | none | none in any round | none in any round | `make diode-count` |
| Spare cells | release 1.1's types and counts, within 150 um | 77 clusters of the same cells, 1,232 cells with ties, 15,089 um2 (2.04%); `make spare-check` passes | the same | `make spare-check` |
| Static IR drop | at most 3% per rail | 0.081% | 0.081% | sign-off `ir` |
| DRC, LVS, antennas, routing | clean | clean; the kit's main rules | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Antenna ratios on the GDS, SRAM insides counted | at most 200 (the kit's rule; up to 220 stands in the stricter reading) | 3 SRAM inputs over: 248, 243, 238 (clean build of fefb357) | not measured | `make antenna-check` |
| Macro supply pins on the grid | a via on every pin shape | 896 of 896 shapes (floorplan of run 26, FLW 938) | the same | flow (`flow/check_grid.tcl`) |
| Scan shift, four-state reset, congestion, TopMetal2 | all pass | pass: 8 chains of 709 flops shift, reset, congestion, floorplan, TopMetal2, spares, clock gates | pass | `make checks` |
| Hand-off views read back | pins and port timing as the block's | pins, north order and TopMetal2 pass; port slacks within +0.0740 ns slow, -0.0364 ns fast | within +0.0737 and -0.0365 ns | `make views` |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.7%, 99.2%; 100% and 90% | 99.7%, 99.2%; 100% and 90% | sign-off `coverage`, `mutants` |
| Outline | 1.6:1, 46% starting utilisation | 2237.76 x 1398.60 um, unchanged | same | frozen at 10e0667 |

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
| `scripts/` | The project's own checks of the placed design, the spare cells, the clock gates and the antenna ratios on the GDS, the power split and the diode count |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, physical design, verification, design review |
| `runs/` | Run table, run records and the layout pictures |
| `views/` | The LEF, the slow and fast Liberty models and the spare-cell list of the release, as `make views` wrote them (generated) |

## Tools

The build needs the tools of the machine: Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, Python 3
with NumPy and pytest, KLayout (`klayout` and its Python module, for the TopMetal2 and antenna checks),
ImageMagick's `convert` for the layout picture, the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the block
off.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: model tests, the clock gate check, the antenna check's failing probe, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff` |
| `make vectors` | Writes the bench vectors in `tests/cases/` from the model |
| `make synth`, `floorplan`, `place` | Flow stages, each saving its database under `build/flow/` |
| `make layout` | Placement, clock tree, global and detailed routing, fill and GDS |
| `make eco` | Timing ECO on the routed database in three rounds, each on the sign-off command's extraction of the layout before it, written as the flow variants `eco1`, `eco2` and `eco` with their own report and GDS. Each round first gives heavily loaded buffers, inverters and scan flops a stronger drive and gives every net over 70% of a capacitance or slew limit a stronger driver or a buffer (`flow/upsize_drivers.tcl`); the two full rounds then put a clock buffer before clock pins near the clock slew bar, give clock tree buffers whose nets read over 0.3 ns of slew at a sink the drive of 16, and repair design rules, setup and hold, and the third repairs hold to the margin on its extraction. Every round gives an SRAM pin or a gate on an SRAM read-data net that lost its diode a new one. Only new and resized cells move in legalisation |
| `make signoff` | The whole flow and the ECO, then the hand-off views, `signoff run --record` on the ECO's layout (which can then hold committed views to the ones just built), the own checks (`make checks`), and the review and size reports on sign-off's extraction |
| `make checks` | The own checks: scan shift through every chain, four-state reset, global-route congestion, TopMetal2, the floorplan check on the routed database, the spare cells (`spare-check`), the clock gates (`gate-check`) and the antenna ratios on the GDS (`antenna-check`, over half an hour). `make spare-check-fail`, `make gate-check-mutants` and `make antenna-check-fail` show the last three failing on a layout without one cluster, on the two engine mutants and on a small GDS with a ratio of 248 |
| `make review-report` | Clock arrivals at the registers and SRAMs, the longest net at each SRAM pin group, the slack of the review findings DR7 and DR8, the ten outputs nearest their capacitance and slew limits, and `scan_en`'s arrival and slack in capture, one session a corner (`REVIEW_SPEF_DIR` names sign-off's extraction) |
| `make size-report` | Cells of the final layout by origin, against the synthesised netlist |
| `make layout-image` | The small picture of the final layout, `runs/layout.png` |
| `make tree-image` | The picture of the clock tree's buffers and the spare clusters over the macros and rows, `runs/clock_tree.png` |
| `make tree-report` | Clock tree cells by kind and level, register and SRAM clock arrivals, `scan_en`'s arrivals, hold cells and, at the typical corner, clock pin slew and power, at one stage (`TREE_STAGE`), on its estimate or on sign-off's extraction (`TREE_SPEF_DIR`), with a sign-off run's activity (`TREE_ACTIVITY`) |
| `make diode-count` | Buffers that each ECO round's `repair_design` put on nets over the fanout limit only by their antenna diodes |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own, on sign-off's extraction), netlists with and without supply pins, SPEF, one SDC a mode, the north pin order and the spare-cell list, then `make views-check`, which reads them back (doc/integration.rst) |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count. The final layout is the ECO's
(`build/flow/results/ihp-sg13g2/fdps/eco`); `signoff run signoff/fdps.toml
-D variant=base` judges the layout before the ECO, and `-D flow=DIR` a flow
folder elsewhere.
