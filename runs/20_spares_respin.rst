Run 20: make signoff at 1c1027c, the respin with spare cells
=============================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit 1c1027c with an
empty build folder, started at 11:07 and run to its end with nothing done by
hand (3 hours 57 minutes). Every check of the sign-off command passed but
``rebuilt``, which held release 1.0's committed Liberty models against the
ones that this run built and found them different, as they must be for a
new layout. The verdict line is therefore **SIGNOFF FAIL fdps: 29 passed;
failed: rebuilt**. The release commit carries this run's views, and the
release bars pass there (section Release bars). The own checks ran too, and
the congestion check stopped on the spare cells' ``dont_touch`` tie nets
(below).

The commit is one base-layer respin of release 1.0, with the same outline,
pins and pin order:

* Spare-cell clusters placed after global placement (``flow/spares.tcl``).
* ``u_sequencer.init_wr_en`` is one register for each bank pair.
* The ECO estimates each net left out of the extraction on its own.
* ``repair_design`` keeps 25% of each capacitance and slew limit free from
  placement on, and every ECO round gives drive-1 scan flops over 60% of
  their capacitance limit the drive of two.
* Capture mode times ``scan_en`` with the test controller's budget.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 20
   * - Synthesis to the base GDS
     - 103 min
     - 82 min
   * - ECO round 1, with its extraction, report and GDS
     - 89 min
     - 39 min
   * - ECO round 2
     - 52 min
     - 62 min (four antenna rounds)
   * - ECO round 3, drivers only
     - 21 min
     - 24 min
   * - Views
     - 8 min
     - 8 min
   * - Sign-off run
     - 16 min (DRC 921 s, LVS 875 s)
     - 15 min (DRC 841 s, LVS 813 s)

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      1 of 3 items passed, 0 s
         fail views/fdps_slow.lib: 1362 entries differ from build/views/fdps_slow.lib
         fail views/fdps_fast.lib: 1268 entries differ from build/views/fdps_fast.lib
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        14 of 14 items passed, 19 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  crossings    6 of 6 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  macros       7 of 7 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   28 of 28 items passed, 180 s
   PASS  slack        57 of 57 items passed, 184 s
   PASS  corners      15 of 15 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 354 s
   PASS  constrained  26 of 26 items passed, 354 s
   PASS  clocks       15 of 15 items passed, 354 s
   PASS  sdc          29 of 29 items passed, 355 s
   PASS  routing      6 of 6 items passed, 382 s
   PASS  gatesim      22 of 22 items passed, 414 s
   PASS  power        3 of 3 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  rtl          6 of 6 items passed, 666 s
   PASS  ir           2 of 2 items passed, 739 s
   PASS  lvs          10 of 10 items passed, 813 s
   PASS  drc          3 of 3 items passed, 841 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fdps (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The LEF passed ``rebuilt``: outline, pins and obstructions equal release
1.0's. ``rebuilt`` fails on any run whose layout differs from the one that
the committed models came from, so a respin can pass it only once its views
are committed. We did not list it as pending before the run, which would
have ended the run in SIGNOFF OPEN instead.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 19 (release 1.0)
   * - Setup, slow, func
     - +0.334 ns (``u_input.flag_clear`` to the enable of set 0's clock
       gate)
     - +0.165 ns
   * - Hold, fast (func, shift, capture)
     - +0.006 ns (a BIST data input of bank 3 set 1)
     - +0.036 ns
   * - Hold, slow
     - +0.111 ns
     - +0.101 ns
   * - Removal, fast (func / capture)
     - +0.109 / +0.229 ns
     - +0.249 ns (capture)
   * - Output nearest its capacitance limit, slow
     - 80.4% (``_41386_/X``, 241.2 fF of 300), then 75.0%
     - 95.6% (286.8 fF of 300)
   * - Output nearest its slew limit, slow
     - 78.1% (``_71465_/Y``, 1.958 ns of 2.507)
     - not listed
   * - Worst slew at an SRAM input, slow
     - 0.447 ns of 0.595 (75.1%)
     - 0.446 ns of 0.595
   * - DR7, macro outputs to registers / read-back to ``bist_dout``
     - +1.181 / +1.824 ns
     - +1.217 / +2.002 ns
   * - DR8, hold at the macro inputs, fast / slow
     - +0.006 / +0.111 ns, 889 hold cells
     - +0.040 / +0.101 ns, 678
   * - ``scan_en`` in capture, latest arrival after the port (slow) / setup
     - 27.59 ns / +8.267 ns
     - not timed
   * - ``scan_en`` in capture, earliest arrival after the port (fast) / hold
     - 0.077 ns / +0.012 ns
     - not timed
   * - Clock pin slew, typical corner, worst
     - 108.2 ps
     - 104.9 ps
   * - Clock arrival at the registers, slow: mean, spread
     - 2.242 ns, 0.838 ns
     - 2.329 ns, 0.741 ns
   * - Clock arrival at the registers, fast: mean, spread
     - 0.994 ns, 0.437 ns
     - 1.033 ns, 0.395 ns
   * - Port registers against the mean, slow / fast
     - -0.075 to +0.129 / -0.037 to +0.065 ns
     - -0.087 to +0.024 / -0.046 to +0.017 ns
   * - Longest SRAM read-data net / heaviest
     - 52.7 um / 12.96 fF
     - 43.3 um / 10.1 fF
   * - Cells, fill and taps aside / area
     - 45,059 / 782,489 um2, spares included
     - 43,838 / 772,016 um2
   * - Scan flops on the chains
     - 5,672 (8 chains of 709)
     - 5,669
   * - Power on the workload / static IR drop
     - 109.9 mW / 0.130% (1.55 mV)
     - 113.8 mW / 0.147% (1.76 mV)
   * - Global-route congestion
     - 0.03% of gcells
     - 0.02%
   * - Bench block and latency cycles
     - 567 and 575
     - 567 and 575
   * - Coverage lines / branches, mutants / control
     - 99.73% / 99.2%, 100% / 90%
     - 99.72% / 99.19%, 100% / 90%
   * - Views read-back, largest port slack difference slow / fast
     - +0.0994 ns (tolerance 0.10) / -0.0289 ns (0.04)
     - +0.0869 / -0.0277 ns

Setup gained 0.169 ns and the worst path moved to a clock-gate enable.
Hold at the fast corner is 0.030 ns thinner than release 1.0's, which the
readings of the ECO rounds below explain. The slow-corner read-back of the
views came within 0.6 ps of its tolerance, at the hold of ``s_axis_tlast``.

The capacitance target of 80% is missed by one output. ``_41386_`` is a
``sg13g2_mux2_1`` of the BIST read-back path at (2076, 1092) um that drives
one register, ``g_bank[2].u_bank_pair.bist_b_data[23]``, about 600 um away.
Its net routes at about twice its placement estimate: on the extractions
that the three rounds read it carried 247, 252 and 241 fF, and the placement
estimate of the first round's layout gives 132 fF. ``repair_design`` judges
the net on that estimate, so its 30% margin never takes it, and the driver
step, which reads the extraction, takes only buffers, inverters and scan
flops. A buffer after a logic gate over 70% of its limit on the extraction
would take it; it is not in the flow. The first round gave 101 scan flops the drive of two and 208
buffers and inverters the drive of four; the registers that ended release
1.0 near their limit are now at most 75.0% (``a_dout_q[22]``, 450.2 fF of
600).

Spare cells
-----------

``flow/spares.tcl`` placed 78 clusters on run 20's global placement, 1,248
cells with their ties: 70 from 53 grid points (17 of them dense and given a
second) and 8 for cells that the grid left uncovered. The spare check on the final layout:

.. code-block:: text

   PASS every cluster holds the 12 listed cells
   PASS every spare and tie cell of its listed type
   PASS each tie net driven by its own tie cell alone, with at most 8 loads of its cluster
   PASS every spare input on a tie net of its own cluster
   PASS every spare output open
   PASS dont_touch on every spare cell but the flops, on every tie cell and on every tie net
   PASS every spare and tie cell placed FIRM
   PASS no scan chain or scan_en reaches a spare flop (78 spare flops)
   PASS every one of 43375 cells within 150 um of a complete cluster
   PASS spare area 15285 um2, 1.95% of 782489 um2 of standard cells without fill and taps (limits 1.0% to 2.5%)
   farthest cell hold15650 at 132.8 um from a complete cluster, at (728.88, 1385.37) um

``make spare-check-fail`` removed cluster 063, the only complete cluster
within 150 um of 319 cells, and the check failed as it must. At global
placement the farthest cell had been 129.6 um from a cluster, so
legalisation, the tree and the repairs moved the figure by 3.2 um. The
equivalence check, the clock checks and the constraint checks passed with
the spares in place; sign-off needs no entry for them.

Worst setup path
----------------

Release 1.0's worst path (+0.165 ns) ran from ``u_sequencer.init_wr_en`` to
``g_bank[1].u_bank_pair.g_set[1].b_din_q[22]``. The same path had +0.895 ns
in run 18, so it lost 0.730 ns, all in one stage:

* The register drove 344 port-B registers (``b_din_q``, ``b_addr_q``,
  ``b_half_q``, ``b_men_q``) in all four bank pairs. Synthesis gave it one
  shared inverter, which the placer put east of the centre, so the west
  pairs' branch ran 750 um back. The trunk took 3.7 ns of the 6.12 ns from
  clock to D. Logic depth was 3 cells among 13 after the register.
* Round 1 of run 19's ECO put three antenna diodes on a net of that trunk,
  which made its 6 loads 9 pins, over the fanout limit of 8. Round 2's
  ``repair_design`` counts diodes as fanout (sign-off does not) and split
  the net behind a ``buf_1`` driving 598 um and 141 fF. That stage went
  from 0.794 to 1.650 ns.

The fix is at the cause. ``init_wr_en`` is now one register for each bank
pair, kept apart in synthesis by ``(* keep *)``, and each drives 86 registers
in its own pair. On run 20's base layout the four copies had +1.911 to
+3.512 ns of setup slack on sign-off's extraction. Run 20's worst setup path
is ``u_input.flag_clear`` to the enable of set 0's clock gate (+0.334 ns).
On the final layout the copies have +2.662 to +3.698 ns, against +0.165 ns
for the single register in run 19.

The ECO's habit of counting antenna diodes as fanout is not changed. It
split ``u_bist.bist_seen``'s net in the same way in run 20's first round
(``fanout15732``, a ``buf_1`` driving 197 fF, behind it a ``buf_8``), which
made that path the worst of the first round's layout at +0.184 ns. The
second round's layout read +0.333 ns there.

Readings of the ECO rounds
--------------------------

Each round now estimates the nets that it made or reconnected. Its own
readings are compared below with sign-off's extraction of the layout that
it wrote (the next round's input, the function constraints of the flow, the
slow corner for setup and the fast corner for hold). A round's own setup is
the repair's, which found no endpoint under its 0.05 ns margin in any
round; its own hold is the last check before legalisation and routing.

.. list-table::
   :header-rows: 1

   * - Round
     - Reads at the start (setup / hold)
     - Own hold at the end
     - Sign-off on its layout (setup / hold)
   * - 1, run 20
     - +0.39 / -0.09 ns
     - +0.0302 ns, 0 endpoints under 0.03 ns
     - +0.184 / -0.052 ns
   * - 2, run 20
     - +0.18 / -0.05 ns
     - +0.0305 ns, 0 endpoints under 0.03 ns
     - +0.333 / +0.007 ns
   * - 3, run 20 (drivers only)
     - +0.33 / +0.01 ns
     - +0.0070 ns, 0 endpoints under 0
     - +0.334 / +0.006 ns (the sign-off run)
   * - 1, run 19
     - -1.13 / -0.09 ns
     - -0.110 ns, 21 endpoints under 0.03 ns
     - +0.42 / -0.07 ns
   * - 2, run 19
     - +0.42 / -0.07 ns
     - -0.054 ns, 10 endpoints under 0.03 ns
     - +0.16 / +0.03 ns

The phantom misses of run 19 are gone: every hold check now reads what the
repair reads. The readings still differ from sign-off's on the routed
result, by 0.08 ns of hold in round 1 and 0.024 ns in round 2, because the
nets that the round makes are only estimated until they are routed. Round
2's hold repair stops at its margin of 0.03 ns on the estimate, and the
routes of its 40 hold buffers and their neighbours took 0.024 ns of it. The
third round repairs hold only where an endpoint misses, so the release ends
at +0.0056 ns of hold at the fast corner, thinner than release 1.0's +0.036
ns (section Figures).

Own checks
----------

``make checks`` of the run stopped in the congestion check: it strips every
signal net from a scratch copy of the database to measure the tracks that
blockages withhold, and the database refuses to destroy the spare cells'
``dont_touch`` tie nets (``ODB-0364``). The check now clears ``dont_touch``
in its copy first (b9cbe92). At b9cbe92, on the run's build, every own check
passed: scan shift through 8 chains of 709 flops, four-state reset,
congestion 0.03% of gcells, nothing on TopMetal2, the floorplan check, the
spare check and the clock gate check. ``make review-report`` was run there
too, with its new sections (the figures above).

Release bars
------------

The release commit adds to 1c1027c this record, run 20's views with their
``[[rebuilt]]`` entries, the own checks of the spare cells and the clock
gates, the review report's new sections, the congestion check's fix and the
documents. ``signoff run signoff/fdps.toml --release`` at the release commit
6830abd, in the run's checkout on its build folder (6 threads), held the
four committed views to the built ones and the figures to
``runs/signoff.csv``, and left out the kit's extra DRC rules, as a release of
over 10,000 cells does:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  bench        14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 179 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  placement    3 of 3 items passed, 226 s
   PASS  crossings    6 of 6 items passed, 301 s
   PASS  macros       7 of 7 items passed, 468 s
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   28 of 28 items passed, 473 s
   PASS  slack        57 of 57 items passed, 478 s
   PASS  corners      15 of 15 items passed, 479 s
   PASS  power        3 of 3 items passed, 546 s
   PASS  routing      6 of 6 items passed, 549 s
   PASS  constrained  26 of 26 items passed, 737 s
   PASS  clocks       15 of 15 items passed, 738 s
   PASS  exceptions   3 of 3 items passed, 738 s
   PASS  sdc          29 of 29 items passed, 740 s
   PASS  lvs          10 of 10 items passed, 1013 s
   PASS  gatesim      22 of 22 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  rtl          6 of 6 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1290 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdps: 31 passed; not applicable: frozen, levels, faults

CI passed at 6830abd with an empty HOME in 17 min 27 s, while the release
bars and run 21 shared the machine.

Run 21
------

Run 21 is ``make signoff NUM_CORES=8`` from a clean checkout of 2b4f875,
whose layout flow equals 1c1027c's and whose committed views are run 20's,
started at 14:50 beside the release work. It is to show that a clean run of
the release's flow ends in SIGNOFF PASS with ``rebuilt`` included. Its
base flow equals run 20's byte for byte at every saved stage that was
compared (md5 of ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb`` and
``6_final.v``; the base ``6_final.odb`` is 22287a38...), in 96 minutes. It
was stopped in its ECO rounds by the end of the working session that started
it. Run 22, from a clean checkout of 159ab24, then ran to its end and passed
(its own record).

