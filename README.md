# Cuyo-FDPS pulse shaper

The frequency-domain pulse shaper of the satellite modulator, hardened as one
flat IHP SG13G2 partition at 140 MHz. Blocks of 192 symbols, overlapping by 48,
go through a 192-point FFT, are extended periodically to 256 bins and weighted
by a root-raised-cosine table, and return through a 256-point inverse FFT, of
which 192 samples are kept: 4/3 samples per symbol. One radix-4 and radix-3
butterfly engine does all eight passes out of eight two-port 256x32 SRAMs in
two sets of four banks, which swap roles every block.

![Cells and macros of the final layout, run 24](runs/layout.png)

![Clock tree buffers and spare clusters over the macros and rows, run 24](runs/clock_tree.png)

## Status: release 1.2

Release 1.2 is commit b41b93e, a power respin of release 1.1 from the
floorplan with a new clock tree, a timed `scan_en` tree and more hold
margin, at the same function, outline, pins and limits. Its figures come
from run 24 (runs/24_power_respin.rst), `make signoff NUM_CORES=8` at
78a1d5c with an empty build folder, resumed at f2e71ce from its clock-tree
database after two stops after global routing: **SIGNOFF OPEN fdps: 29
passed; open: rebuilt**, with `fdps:rebuilt` pending because the committed
views were still release 1.1's. Power is 89.0 mW against release 1.1's
109.9 mW. The release bars (`signoff run signoff/fdps.toml --release`) on run 24's
build at b41b93e ended in **SIGNOFF PASS fdps: 31 passed**, `rebuilt` and
the power goal included. Run 25 (runs/25_clean_release_1_2.rst), `make
signoff NUM_CORES=8` from a clean checkout of c7e1cde (b41b93e with
documents and the size report's `scan_en` row), ended in **SIGNOFF PASS
fdps: 30 passed**, `rebuilt` included, with every database and figure equal
to run 24's, and `--release` on its build at c7e1cde in **SIGNOFF PASS fdps:
31 passed**. The kit's extra DRC rules, which releases leave out, passed on
run 24's layout in a side run of their own (862 rules, no violation;
runs/24_power_respin.rst).

* Release 1.1, commit 6830abd (run 20, 109.9 mW): SIGNOFF PASS, 31 checks
  under `--release`; run 22 from a clean checkout, SIGNOFF PASS.
* Release 1.0, commit e4f2ed2 (run 19): SIGNOFF PASS, 31 checks under
  `--release`.

Open at release 1.2:

* The register clock spread is 0.727 ns at the slow corner on sign-off's
  extraction, against the aim of 0.5 ns (release 1.1: 0.838 ns). The
  branches are balanced on placement estimates, where it reads 0.416 ns,
  and the routed clock nets of the bank-pair registers in the channels come
  out slower. The SRAMs are then clocked 0.25 ns before the register mean
  (release 1.1: 0.31 ns).
* The spare-cell step made 80 clusters of release 1.1's sixteen cells
  where release 1.1 had 78, since it places clusters until every cell is
  covered.
* The repair after global routing still counts antenna diodes toward the
  fanout limit; taking them off there stopped `repair_design` on EST-0104.
  The ECO no longer does (`make diode-count`: none in any round).
* Building the `scan_en` tree with `insert_buffer` costs 9 minutes in the
  placement stage, because each insertion estimates the 5,672-pin net
  again. CI took 26 minutes at 964b2bd on a loaded machine and 22 minutes
  at 6f02a50 (passed at both), over the aim of about 20.
* The sign-off mutants check keeps two engine mutants, which `make
  gate-check-mutants` catches.

The table gives the figures of run 24 and of release 1.1 (run 20, equal to
run 22). The pictures are run 24's final layout (`make layout-image`, `make
tree-image`).

| Target | Specification | Release 1.2 (run 24) | Release 1.1 (run 20) | Check |
|---|---|---|---|---|
| Block period, input always valid | at most 640 cycles | 567 cycles | 567 cycles | sign-off `bench` |
| Latency, last symbol to first sample | at most 700 cycles | 575 cycles | 575 cycles | sign-off `bench` |
| Output against the model | bit for bit | all bench runs match, RTL and netlists | all bench runs match | sign-off `bench`, `gatesim` |
| Power at 140 MHz on the workload, typical corner | at most 98.9 mW (10% under release 1.1) | 89.0 mW | 109.9 mW | sign-off `power` |
| Clock network power | | 16.9 mW | 37.6 mW | sign-off `power` |
| Setup at 140 MHz, slow corner, 5% OCV, 0.2 ns uncertainty | at least +0.20 ns (goal) | +0.508 ns | +0.334 ns | sign-off `slack`, `goals` |
| Hold, every mode and corner, 50 ps uncertainty | at least +0.036 ns (goal) | +0.053 ns at the fast corner in every mode | +0.006 ns | sign-off `slack`, `goals` |
| Cell area, spares included, no fill | at most 782,489 um2 (goal) | 743,060 um2 | 782,489 um2 | sign-off `placement`, `goals` |
| Clock tree | about 1,300 buffers at most | 1,168 buffers, 23,128 um2, no dummy loads | 1,287 buffers and 474 dummy loads, 66,088 um2 | `make tree-report` |
| Register clock spread, slow corner | at most 0.5 ns | 0.727 ns, missed (0.416 ns on placement estimates) | 0.838 ns | `make tree-report` |
| Register insertion, slow and fast | | 2.323 and 0.990 ns (mean) | 2.242 and 0.994 ns (mean) | `make review-report` |
| SRAM clock against the register mean, slow | 0.3 to 0.6 ns early | 0.25 ns early, below the band | 0.31 ns early | `make review-report` |
| Clock pin slew, typical corner | at most 150 ps (sign-off bar) | 72.2 ps | 108.2 ps | sign-off `clocks` |
| `scan_en`, latest arrival after the port, slow | at most 5 ns | 1.898 ns | 27.59 ns | `make review-report` |
| `scan_en` hold in capture, fast | at least +0.036 ns | +0.053 ns (capture, all endpoints), +0.354 ns at the scan-enable pins | +0.012 ns | sign-off `slack`, `make review-report` |
| Hold cells | | 994, 16,215 um2 | 889, 14,517 um2 | `make review-report` |
| SRAM read and BIST read-back setup (DR7) | slack at least 0 | +1.003 and +1.993 ns | +1.181 and +1.824 ns | `make review-report` |
| Hold at the macro inputs (DR8), fast | slack at least 0 | +0.053 ns | +0.006 ns | `make review-report` |
| Slew and capacitance margin, slow | at most 80% of each limit | 60.5% capacitance, 77.9% slew | 80.4% capacitance, 78.1% slew | `make review-report` |
| Buffers on nets over the fanout limit only by diodes, ECO | none | none in any round | 4 and 1 (rounds 1 and 2) | `make diode-count` |
| Spare cells | release 1.1's types and counts, within 150 um | 80 clusters of the same 16 cells, 1,280 cells, 15,676 um2 (2.11%); `make spare-check` passes | 78 clusters, 1,248 cells, 132.8 um | `make spare-check` |
| Static IR drop | at most 3% per rail | 0.064% | 0.130% | sign-off `ir` |
| DRC, LVS, antennas, routing | clean | clean; the kit's main rules (590) | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Scan shift, four-state reset, congestion, TopMetal2 | all pass | pass: 8 chains of 709 flops shift, reset, congestion, floorplan, TopMetal2, clock gates | pass | `make checks` |
| Hand-off views read back | pins and port timing as the block's | pins, north order and TopMetal2 pass; port slacks within +0.0952 ns slow, -0.0324 ns fast | pass | `make views` |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.7%, 99.2%; 30 of 30, 18 of 20 | 99.7%, 99.2%; 30 of 30, 18 of 20 | sign-off `coverage`, `mutants` |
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
| `scripts/` | The project's own checks of the placed design, the spare cells and the clock gates, the power split and the diode count |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, physical design, verification, design review |
| `runs/` | Run table, run records and the layout pictures |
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
| `make tree-image` | The picture of the clock tree's buffers and the spare clusters over the macros and rows, `runs/clock_tree.png` |
| `make tree-report` | Clock tree cells by kind and level, register and SRAM clock arrivals, `scan_en`'s arrivals, hold cells and, at the typical corner, clock pin slew and power, at one stage (`TREE_STAGE`), on its estimate or on sign-off's extraction (`TREE_SPEF_DIR`), with a sign-off run's activity (`TREE_ACTIVITY`) |
| `make diode-count` | Buffers that each ECO round's `repair_design` put on nets over the fanout limit only by their antenna diodes |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners (each written in a session of its own, on sign-off's extraction), netlists with and without supply pins, SPEF, one SDC a mode, the north pin order and the spare-cell list, then `make views-check`, which reads them back (doc/integration.rst) |

`build/` holds everything that is built. Runs use 8 threads and repeat
exactly at that count. The final layout is the ECO's
(`build/flow/results/ihp-sg13g2/fdps/eco`); `signoff run signoff/fdps.toml
-D variant=base` judges the layout before the ECO, and `-D flow=DIR` a flow
folder elsewhere.
