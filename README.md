# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Cells and macros of the final layout, run 20](runs/layout.png)

![Clock tree buffers and spare clusters of run 24's final layout, the respin toward release 1.2](runs/clock_tree.png)

## Status: release 1.1

Release 1.1 is a base-layer respin of release 1.0 with spare cells for
metal-only ECOs, one initialisation write enable for each bank pair, and the
timing ECO's two known weaknesses fixed. The outline, the pins and their
order are release 1.0's. Its figures come from run 20, `make signoff
NUM_CORES=8` from a clean checkout of commit 1c1027c with an empty build
folder, run once from start to end with nothing done by hand (3 h 56 min).
Every check of the sign-off command passed there but `rebuilt`, which held
release 1.0's committed Liberty models against the new ones: **SIGNOFF FAIL
fdps: 29 passed; failed: rebuilt** (runs/20_spares_respin.rst).

Release 1.1 is commit 6830abd. It adds to 1c1027c run 20's views under
`views/` (the two Liberty models and the spare-cell list, with a
`[[rebuilt]]` entry for the list), the own checks of the spare cells and the
clock gates, the review report's new sections, a fix of the congestion
check, and the documents. The RTL, constraints and layout flow are those of
1c1027c. The RTL was frozen at 5b5af20; the one change since, the copies of
`init_wr_en`, is in the specification (section Floorplan). The release bars (`signoff run signoff/fdps.toml --release`) at
6830abd on run 20's build end in **SIGNOFF PASS fdps: 31 passed** (the four
committed views equal the built ones, and the figures equal
`runs/signoff.csv`), and CI passed there (run 20's record, section Release
bars). The commits after it add records and documents, but f27cfc4,
which changes the ECO's third round (below).

Run 22, `make signoff NUM_CORES=8` from a clean checkout of 159ab24 (the
release's RTL, constraints, flow and views, with records added), ended in
**SIGNOFF PASS fdps: 30 passed**, `rebuilt` included, with every database,
view and figure equal to run 20's (runs/22_clean_release_flow.rst).

After the release, commit f27cfc4 changes the ECO's third round only: it
also gives logic gates of drive 1 over 60% of their capacitance limit the
drive of two, and repairs hold to the 0.03 ns margin on its extraction
instead of repairing only misses. Run 23, `make signoff NUM_CORES=8` from a
clean checkout of f27cfc4, ended in **SIGNOFF PASS fdps: 30 passed**, with hold at +0.029
ns in function at the fast corner and every output at most 75.0% of its
capacitance limit (runs/23_last_round_hold.rst). It is not a release: its
views are not committed, and `rebuilt` passed it against release 1.1's
views within the sign-off command's tolerance. Release 1.1 stays 6830abd.

Release 1.0 was commit e4f2ed2, signed off from run 19 at 7f42844 (`SIGNOFF
PASS fdps: 29 passed`, and 31 passed under `--release`).

The head is a power respin toward release 1.2, not yet a release. Commits
78a1d5c to f2e71ce build the clock tree from `sg13g2_buf_4` leaves,
`sg13g2_buf_8` segments and a `sg13g2_buf_16` root with no dummy loads and
balance its branches, rebuild `scan_en` as a timed tree, repair hold to 0.05
ns, keep the antenna diodes out of the ECO's fanout count, and bound area,
setup and hold as sign-off goals. Run 24 (runs/24_power_respin.rst) builds
it from the floorplan; at the clock-tree stage the tree has 1,168 cells and
23,128 um2 (release 1.1: 1,761 and 66,088 um2), the register spread is
0.416 ns at the slow corner (0.838), and the flow's power estimate on
sign-off's workload activity is 86.6 mW (release 1.1's layout reads 110.0 mW
so, and 109.9 mW at sign-off). `signoff/pending` holds `fdps:rebuilt` until
the respin's views are committed. Global routing left no overflow, detailed routing
no violation, and the first ECO round took setup on sign-off's extraction
from -0.51 to +0.45 ns. Its sign-off figures are added to its record once it
has ended.

Open at release 1.1:

* Hold is +0.006 ns at the fast corner, against release 1.0's +0.036 ns
  (run 20's record, section Readings of the ECO rounds). The head's flow
  (run 23) reaches +0.029 ns in function; the worst hold of all modes is
  then +0.012 ns, capture mode's `scan_en` at a scan-enable pin, a path
  that the flow does not time. Setup is +0.334 ns,
  against +0.165 ns.
* At release 1.1 one standard-cell output stands at 80.4% of its
  capacitance limit, over the target of 80% (the head's flow, run 23,
  meets it): `_41386_/X`, a `sg13g2_mux2_1` of the BIST read-back
  path driving one register about 600 um away (241.2 fF of 300). Its net
  routes at about twice its placement estimate (250 fF extracted on the
  first round's layout, 132 fF estimated). The ECO's `repair_design` judges
  the net on that estimate, and the driver step, which reads the
  extraction, takes only buffers, inverters and scan flops. Every other
  output is at most 75.0%, and every output at most 78.1% of its slew limit.
* The ECO's `repair_design` counts antenna diodes toward the fanout limit,
  which sign-off does not, and then splits such nets behind a `buf_1`
  (release 1.1: 4 buffers in the first round, 1 in the second, `make
  diode-count`). It cost release 1.0 0.730 ns on its worst path. The head's
  ECO takes the diodes off their nets for `repair_design`.
* The sign-off mutants check still keeps two engine mutants (the reset term
  of `engine_active` removed, `tail_count[3]` stuck at 1). The sign-off
  bench may read only ports and the mutants check strips assertions, so the
  own gate check (`make gate-check`) holds the clock gates to the
  specification's rule and catches both (`make gate-check-mutants`).
* The sign-off run leaves out the kit's extra DRC rules, as a release of
  over 10,000 cells does; runs 10 and 12 ran them and passed.
* `signoff/pending` was empty at release 1.1.

The table gives the figures of run 20 (commit 1c1027c) unless a row names
another run. The layout picture is run 20's final layout (`make
layout-image`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | sign-off `bench`, run 20, 1c1027c |
| Latency, last symbol to first sample | at most 700 cycles | 575 cycles, also at the rated input rate | sign-off `bench`, run 20, 1c1027c |
| Output against the model | bit for bit | all bench runs match, on the RTL and on the synthesised and final netlists | sign-off `bench`, `gatesim`, run 20, 1c1027c |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage`, run 20, 1c1027c |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; the gate check catches the two that survive | sign-off `mutants`, run 20, 1c1027c; `make gate-check-mutants` |
| Clock gates close in reset and idle | the specification's rule | met in reset, idle, BIST and around blocks | `make gate-check`, b9cbe92 and CI at 6830abd |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty | slack at least 0 | +0.334 ns, met in every mode (release 1.0: +0.165 ns) | sign-off `slack`, run 20, 1c1027c |
| Hold, every corner, 50 ps uncertainty | slack at least 0 | +0.006 ns at the fast corner, +0.111 ns at the slow one, met in every mode (release 1.0: +0.036 ns) | sign-off `slack`, run 20, 1c1027c |
| Recovery and removal | slack at least 0 | met in every mode (removal +0.109 ns in function, fast) | sign-off `slack`, run 20, 1c1027c |
| Slew and capacitance | Liberty limits | no pin over | sign-off `electrical`, run 20, 1c1027c |
| Slew and capacitance margin | at most 80% of each limit, slow corner | capacitance: one output at 80.4% (`_41386_/X`, 241.2 fF of 300), the next at 75.0%; slew: outputs at most 78.1%, SRAM inputs at most 75.1% (release 1.0: 95.6% of the capacitance limit) | `make review-report`, run 20, b9cbe92 |
| `scan_en` in capture, 25 MHz | slack at least 0 | latest arrival 27.59 ns after the port (slow), setup +8.267 ns; earliest 0.077 ns after the port (fast), hold +0.012 ns | sign-off `slack`, `make review-report`, run 20 |
| Clock pin slew, typical corner | at most 150 ps (sign-off bar) | 108.2 ps, no pin over | sign-off `clocks`, run 20, 1c1027c |
| Hold at the macro inputs (DR8) | slack at least 0 | +0.006 ns fast, +0.111 ns slow, 889 hold cells | `make review-report`, run 20, b9cbe92 |
| SRAM read and BIST read-back setup (DR7) | slack at least 0 | +1.181 ns and +1.824 ns | `make review-report`, run 20, b9cbe92 |
| Spare cells | within 150 um of every cell, about 1 to 2% of the area | 78 clusters of 12 cells and 4 ties, 15,285 um2 (1.95%), farthest cell 132.8 um from a complete cluster | `make spare-check`, run 20, b9cbe92 |
| Cells as placed | about 31,000 (the requirements' estimate) | 45,059 cells, 782,489 um2 without fill, spares included, at the narrowest allowed width of 14 bits. The specification (section Size) gives the breakdown by origin (run 17) | sign-off `placement`, `make size-report`, run 20, 1c1027c |
| Clock pin | west edge | west edge, Metal3, at the middle of the gap between bank pairs 0 and 1; mean insertion delay 2.242 ns slow, 0.994 ns fast, port registers within -0.075 to +0.129 ns of the mean | `make checks`, `make review-report`, run 20 |
| SRAM read-data nets | the SRAM's 64 fF output limit | longest 52.7 um, heaviest 12.96 fF | `make review-report`, run 20 |
| Outline | 1.6:1, 46% starting utilisation | 2237.76 x 1398.60 um, 45.89% | frozen at 10e0667 |
| Global-route congestion | at most 1% of gcells on Metal2 to Metal5 above 90% of their tracks | 0.03% | `make checks`, run 20, b9cbe92 |
| Static IR drop | at most 3% per rail | 0.130% (1.55 mV), fed over the TopMetal1 pins | sign-off `ir`, run 20, 1c1027c |
| DRC, LVS, antennas, routing | clean | clean; the kit's main DRC rules (841 s), not its extra rules | sign-off `drc`, `lvs`, `antenna`, `routing`, run 20, 1c1027c |
| Power at 140 MHz on the workload | none set | 109.9 mW | sign-off `power`, run 20, 1c1027c |
| Scan shift through every chain | all chains shift | 8 chains of 709 flops shift their traced length | `make checks`, run 20 |
| No shape on TopMetal2 | none | no shape | `make checks`, run 20 |
| No control output unknown after reset (Icarus) | none | none | `make checks`, run 20 |
| Hand-off views read back | pins and port timing as the block's | pins, north order, TopMetal2 and port slacks pass (within 0.0994 ns slow against a tolerance of 0.10, 0.029 ns fast) | `make views`, run 20, 1c1027c |
| Sign-off | SIGNOFF PASS at 140 MHz | run 20: 29 checks pass, `rebuilt` fails against release 1.0's models; **SIGNOFF PASS**, 31 checks, under `--release` at 6830abd on run 20's build; run 22 from a clean checkout: **SIGNOFF PASS**, 30 checks, `rebuilt` included | run 20, 1c1027c; 6830abd; run 22, 159ab24 |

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
| `scripts/` | The project's own checks of the placed design, the spare cells and the clock gates |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, physical design, verification, design review |
| `runs/` | Run table, run records and the layout picture |
| `views/` | The LEF, the slow and fast Liberty models and the spare-cell list of the release, as `make views` wrote them (generated) |

## Tools

The build needs the tools of the machine: Yosys with `read_slang`, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, Python 3
with NumPy and pytest, ImageMagick's `convert` for the layout picture, the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the block
off.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: model tests, the clock gate check, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff` |
| `make vectors` | Writes the bench vectors in `tests/cases/` from the model |
| `make synth`, `floorplan`, `place` | Flow stages, each saving its database under `build/flow/` |
| `make layout` | Placement, clock tree, global and detailed routing, fill and GDS |
| `make eco` | Timing ECO on the routed database in three rounds, each on the sign-off command's extraction of the layout before it, written as the flow variants `eco1`, `eco2` and `eco` with their own report and GDS. Each full round first gives heavily loaded buffers and inverters the drive of four, buffers weak drivers and macro inputs of slow nets, and puts a clock buffer before clock pins near the clock slew bar (`flow/upsize_drivers.tcl`), then repairs design rules, setup and hold; the third only gives overloaded buffers and inverters the drive of four and logic gates the drive of two, and repairs hold to the margin on its extraction |
| `make signoff` | The whole flow and the ECO, then the hand-off views, `signoff run --record` on the ECO's layout (which can then hold committed views to the ones just built), the own checks (`make checks`), and the review and size reports on sign-off's extraction |
| `make checks` | The own checks: scan shift through every chain, four-state reset, global-route congestion, TopMetal2, the floorplan check on the routed database, the spare cells (`spare-check`) and the clock gates (`gate-check`). `make spare-check-fail` and `make gate-check-mutants` show the last two failing on a layout without one cluster and on the two engine mutants |
| `make review-report` | Clock arrivals at the registers and SRAMs, the longest net at each SRAM pin group, the slack of the review findings DR7 and DR8, the ten outputs nearest their capacitance and slew limits, and `scan_en`'s arrival and slack in capture, one session a corner (`REVIEW_SPEF_DIR` names sign-off's extraction) |
| `make size-report` | Cells of the final layout by origin, against the synthesised netlist |
| `make layout-image` | The small picture of the final layout, `runs/layout.png` |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own, on sign-off's extraction), netlists with and without supply pins, SPEF, one SDC a mode, the north pin order and the spare-cell list, then `make views-check`, which reads them back (doc/integration.rst) |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count. The final layout is the ECO's
(`build/flow/results/ihp-sg13g2/fdps/eco`); `signoff run signoff/fdps.toml
-D variant=base` judges the layout before the ECO, and `-D flow=DIR` a flow
folder elsewhere.
