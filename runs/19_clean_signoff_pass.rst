Run 19: make signoff at 7f42844, SIGNOFF PASS
=============================================

``make signoff NUM_CORES=8`` from a fresh clone of commit 7f42844 with an
empty build folder, started at 02:20 and run to its end with nothing done by
hand (4 hours 51 minutes). It ends in **SIGNOFF PASS** at ``fdps``, and
``make`` ended with status 0: the own checks, the views' read-back and the
review and size reports passed too. Against run 18 (f03fa00) the commit
changes only the timing ECO:

* 9bdb2d2: the driver step runs again after ``repair_design``, and
  ``flow/spef_keep.py`` compares net names without their escapes.
* 7f42844: a third, drivers-only round (``ECO_STEPS = drivers``) on the
  sign-off command's extraction of the second round's layout: buffers and
  inverters over 60% of their capacitance limit get the drive of four, no
  net is made, and hold is repaired only where an endpoint misses.

A first start at f100f83 (without the third round) was stopped 14 minutes
in, in the base flow's placement, when trial t26 had shown the third round's
repairs and hold check at work on run 18's final layout; the run was started
again at 7f42844. The base layout repeated runs 15 to 18's exactly
(``6_final.odb``, md5 bab5e675...).

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18
     - Run 19
   * - Synthesis to the base GDS
     - 97 min
     - 103 min (trials ran beside it)
   * - ECO round 1, with its extraction, report and GDS
     - 105 min
     - 89 min
   * - ECO round 2
     - 71 min
     - 52 min
   * - ECO round 3, drivers only
     - none
     - 21 min
   * - Sign-off run
     - 15 min (DRC 935 s, LVS 870 s)
     - 16 min (DRC 921 s, LVS 875 s)
   * - Views, own checks, review and size reports
     - 13 min
     - 11 min

The ECO rounds:

.. code-block:: text

   round 1 (base to eco1)
   worst slack max -1.13
   worst slack min -0.09
   [INFO FLW-0996] upsize_drivers: 42445 outputs read at slow, down to a slack of 4.8000 pF; 213 drivers swapped.
   [INFO FLW-0987] buffer_slow_drivers: 145974 pins read at slow; 149 buffers inserted.
   [INFO FLW-0974] buffer_slow_clock_pins: 5704 clock pins read at typ, worst 0.1389 ns; 1 buffers inserted.
   [INFO RSZ-0038] Inserted 78 buffers in 140 nets.
   [INFO FLW-0996] upsize_drivers: 42673 outputs read at slow, down to a slack of 4.8000 pF; 0 drivers swapped.
   [INFO RSZ-0046] Found 128 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0989] ECO hold check 1: 21 endpoints under 0.03 ns on the extraction, worst -0.1099 ns.
   [INFO FLW-0989] ECO hold check 3: 21 endpoints under 0.03 ns on the extraction, worst -0.1099 ns.
   [INFO FLW-0990] ECO: 1305 instances new, moved or resized; 2243 nets routed again.
   [INFO GRT-0015] Inserted 121 diodes.
   [INFO GRT-0015] Inserted 13 diodes.
   round 2 (eco1 to eco2)
   worst slack max 0.42
   worst slack min -0.07
   [INFO FLW-0996] upsize_drivers: 42784 outputs read at slow, down to a slack of 4.8000 pF; 27 drivers swapped.
   [INFO FLW-0987] buffer_slow_drivers: 146786 pins read at slow; 8 buffers inserted.
   [INFO FLW-0974] buffer_slow_clock_pins: 5704 clock pins read at typ, worst 0.1051 ns; 0 buffers inserted.
   [INFO RSZ-0038] Inserted 94 buffers in 122 nets.
   [INFO FLW-0996] upsize_drivers: 42886 outputs read at slow, down to a slack of 4.8000 pF; 0 drivers swapped.
   [INFO RSZ-0046] Found 88 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   [INFO FLW-0989] ECO hold check 1: 10 endpoints under 0.03 ns on the extraction, worst -0.0536 ns.
   [INFO FLW-0989] ECO hold check 3: 10 endpoints under 0.03 ns on the extraction, worst -0.0536 ns.
   [INFO FLW-0990] ECO: 434 instances new, moved or resized; 785 nets routed again.
   [INFO GRT-0015] Inserted 24 diodes.
   [INFO GRT-0015] Inserted 11 diodes.
   round 3 (eco2 to eco, drivers only)
   worst slack max 0.16
   worst slack min 0.03
   [INFO FLW-0995] upsize_drivers: fanout15853/X (sg13g2_buf_1) drives 0.2075 pF against 0.3: sg13g2_buf_4
   [INFO FLW-0996] upsize_drivers: 42943 outputs read at slow, down to a slack of 4.8000 pF; 8 drivers swapped.
   [INFO FLW-0989] ECO hold check 1: 0 endpoints under 0.0 ns on the extraction, worst 0.0326 ns.
   [INFO FLW-0990] ECO: 19 instances new, moved or resized; 36 nets routed again.

The third round found no buffer or inverter over its limit on the second
round's extraction (the heaviest, ``fanout15853/X``, at 207.5 fF of 300),
and hold there at +0.0326 ns. The hold checks of rounds 1 and 2 read misses
that the repair, asked again, did not find; they are readings of nets with
no wire (below), and sign-off found none.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        14 of 14 items passed, 23 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  crossings    6 of 6 items passed, 89 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   28 of 28 items passed, 206 s
   PASS  slack        57 of 57 items passed, 213 s
   PASS  corners      15 of 15 items passed, 214 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  macros       7 of 7 items passed, 318 s
   PASS  gatesim      22 of 22 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 429 s
   PASS  clocks       15 of 15 items passed, 429 s
   PASS  constrained  26 of 26 items passed, 429 s
   PASS  sdc          29 of 29 items passed, 432 s
   PASS  power        3 of 3 items passed, 458 s
   PASS  routing      6 of 6 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  rtl          6 of 6 items passed, 739 s
   PASS  lvs          10 of 10 items passed, 875 s
   PASS  drc          3 of 3 items passed, 921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 18
   * - Setup, slow, func
     - +0.165 ns (``u_sequencer.init_wr_en`` to a ``b_din_q`` register of
       bank 1 set 1)
     - +0.302 ns
   * - Hold, fast (func, shift, capture)
     - +0.036 ns
     - +0.027 ns
   * - Hold, slow
     - +0.101 ns
     - +0.078 ns
   * - Removal, capture, fast (``rst_n`` to the synchroniser)
     - +0.249 ns
     - +0.248 ns
   * - Worst capacitance, slow
     - 286.8 fF of 300 (``g_bank[2].u_bank_pair.bist_b_data[20]`` register)
     - **366 fF of 300** (``fanout15816/X``)
   * - Worst slew, slow
     - 0.446 ns of 0.595 (``B_BIST_DIN[13]``, bank 3 set 1)
     - 0.490 ns of 0.595
   * - DR7, macro outputs to registers / read-back to ``bist_dout``
     - +1.217 / +2.002 ns
     - +1.327 / +1.996 ns
   * - DR8, hold at the macro inputs, fast / slow
     - +0.040 / +0.101 ns, 678 hold cells
     - +0.027 / +0.078 ns, 637
   * - Clock pin slew, typical corner, worst
     - 104.9 ps
     - 104.5 ps
   * - Clock arrival at the registers, slow: mean, spread
     - 2.329 ns, 0.741 ns
     - 2.329 ns, 0.760 ns
   * - Clock arrival at the registers, fast: mean, spread
     - 1.033 ns, 0.395 ns
     - 1.033 ns, 0.399 ns
   * - Port registers against the mean, slow / fast
     - -0.087 to +0.024 / -0.046 to +0.017 ns
     - -0.092 to +0.025 / -0.046 to +0.021 ns
   * - Longest SRAM read-data net
     - 43.3 um, 10.1 fF (``B_DOUT[20]``, bank 3 set 1)
     - 49.3 um, 12.4 fF
   * - Cells, fill and taps aside / area
     - 43,838 / 772,016 um2
     - 43,846 / 771,579 um2
   * - ECO additions: diodes, hold buffers, repair and slew buffers, clock buffers
     - 169, 168, 329, 1
     - 211, 127, 336, 1
   * - Power on the workload / static IR drop
     - 113.8 mW / 0.147% (1.76 mV)
     - 113.8 mW / 0.143% (1.72 mV)
   * - Wire length
     - 3,809,657 um
     - 3,816,400 um
   * - Bench block and latency cycles
     - 567 and 575
     - 567 and 575
   * - Coverage lines / branches, mutants / control
     - 99.72% / 99.19%, 100% / 90%
     - 99.72% / 99.19%, 100% / 90%

Setup fell from +0.302 to +0.165 ns; the worst path, from the sequencer's
initialisation write enable to an SRAM write-data register of bank 1, was
not traced further. It holds at every corner and mode with the 0.2 ns
uncertainty included.

The own checks on the final layout: scan shift through all 8 chains (708 or
709 flops each, 5,669 flops), four-state reset (no control output unknown
after reset), global-route congestion 0.02% of gcells, nothing on
TopMetal2, and the floorplan check with ``clk_core`` on the west edge and
its corridor.

Hand-off views
--------------

``make signoff`` built the views before its sign-off run: GDS, LEF, Liberty
at the slow and fast corners (each written in an OpenROAD session with only
its corner loaded), the netlist with and without supply pins, SPEF at both
corners, one SDC a mode and the north pin order. The read-back passed: the
LEF's 357 signal pins match the GDS pins and the recorded north order,
nothing is on TopMetal2, every port of both models has an arc, and the
one-instance top's port slacks lie within +0.0869 ns of the block's at the
slow corner (hold at ``s_axis_tdata[9]``) and -0.0277 ns at the fast corner
(tolerances 0.10 and 0.04 ns). The LEF and both Liberty models are committed
under ``views/`` from this run, with ``[[rebuilt]]`` entries.
Release bars
------------

The release commit e4f2ed2 adds to 7f42844 the record of this
run, its figures, the documents, and this run's LEF and Liberty models under
``views/`` with three ``[[rebuilt]]`` entries. ``signoff run
signoff/fdps.toml --release`` at e4f2ed2, in the run's checkout on its build
folder (6 threads), held the committed views to the built ones and the
figures to ``runs/signoff.csv``, and leaves out the kit's extra DRC rules,
as a release of over 10,000 cells does:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        14 of 14 items passed, 26 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  crossings    6 of 6 items passed, 135 s
   PASS  placement    3 of 3 items passed, 151 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   28 of 28 items passed, 277 s
   PASS  slack        57 of 57 items passed, 282 s
   PASS  corners      15 of 15 items passed, 284 s
   PASS  macros       7 of 7 items passed, 373 s
   PASS  routing      6 of 6 items passed, 530 s
   PASS  power        3 of 3 items passed, 869 s
   PASS  lvs          10 of 10 items passed, 889 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  gatesim      22 of 22 items passed, 986 s
   PASS  clocks       15 of 15 items passed, 993 s
   PASS  exceptions   3 of 3 items passed, 993 s
   PASS  constrained  26 of 26 items passed, 993 s
   PASS  sdc          29 of 29 items passed, 994 s
   PASS  rtl          6 of 6 items passed, 1064 s
   PASS  ir           2 of 2 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdps: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run`` with an empty HOME) passed at e4f2ed2 in 14 min 25 s: lock,
design, bench, coverage, mutants, the flow through global placement,
``signoff --early`` and the floorplan check.

Trials beside the run
---------------------

Four trials ran outside ``make signoff``, in ``/var/cache`` beside the run, four to six
threads each, and were judged by ``signoff run --only
parasitics,slack,electrical,routing,antenna,clocks,placement,macros,grid,equiv,drc,lvs``
on their layouts. They are not from ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran, on which layout
     - Setup / hold fast / hold slow
     - Worst capacitance at the slow corner
   * - t25
     - The second round of 9bdb2d2 (the ECO of this run's first two
       rounds) on trial t21's round-1 layout
     - +0.461 / +0.014 / +0.115 ns
     - ``bist_b_data[22]`` register of bank pair 2, 296.7 fF of 300
   * - t26
     - The drivers-only third round of this run's commit on run 18's final
       layout: 7 buffers to the drive of four, 12 cells changed or moved
     - +0.304 / +0.025 / +0.079 ns
     - ``bist_b_data[20]`` register of bank pair 2, 297.1 fF of 300
       (run 18's 366 fF pin closed)
   * - t27
     - t25 with each net that the round reads without extraction estimated
       on its own (below)
     - +0.474 / +0.007 / +0.096 ns
     - ``bist_b_data[22]``, 296.7 fF of 300
   * - t28
     - t26 with scan flops of drive 1 over 60% of their limit swapped for
       drive 2: 84 flops and 7 buffers, 191 cells changed or moved
     - +0.672 / +0.029 / +0.077 ns
     - every standard-cell output below 83% of its limit

All twelve checks passed on each trial's layout, DRC and LVS included.

The round's own timing reads the nets that it made or reconnected with no
wire. In t25 the hold checks after the repair (``FLW-0989``) read 9 endpoints
under the margin, the worst -0.114 ns at ``A_BIST_DIN[25]`` of bank 1 set 1,
and the repair, asked again three times, inserted nothing. A session on the
round's saved layout with its filtered extraction read that endpoint's
driving net (``g_bank[0].u_bank_pair.bist_a_din[25]``, reconnected by the
round) at 0 fF of wire: the placement estimate gives it 130 fF, but
``read_spef`` takes every net that its file leaves out off the estimate as
well. Estimated again net by net (``est::estimate_parasitic_net``, then
``sta::delays_invalid``), the endpoint read +0.041 ns and the worst of the
round +0.0306 ns, which is what the repair itself had reported. So the
``FLW-0991`` line's "keep the placement estimate" has not held since
f03fa00: those nets read with pin loads only, the hold checks after the
repair read misses that the repair does not see, and the driver step after
``repair_design`` (9bdb2d2) reads only pin loads on the new nets and takes
none of them. This run's rounds 1 and 2 show the same: hold checks of 21
endpoints at -0.110 ns and 10 at -0.054 ns, left as they were. Sign-off
judges the final layout on its own extraction, so the verdict does not rest
on these readings. t27 ran round 2 with the per-net estimate: the hold check
read 0 endpoints under the margin (+0.0306 ns), the driver step after
``repair_design`` took one buffer (184 fF estimated), and sign-off's hold
came out at +0.007 ns, thinner than t25's +0.014 ns: the estimate and the
route of the nets around the SRAM inputs still differ by about 0.02 ns.

The capacitance closest to its limit is now at register outputs, which no
step of the ECO takes: the SRAM read-data registers and the BIST read-back
registers of the bank pairs stand at the macro pins and drive nets across
the rows, and ``repair_design``, which reads its own estimate of a net,
leaves them. On run 18's final layout 87 flop outputs were over 60% of their
limit of 300 fF and 5 over 90%. t28 gave the third round the swap of
``sg13g2_sdfrbpq_1`` for ``sg13g2_sdfrbpq_2`` (limit 600 fF, the same clock
pin capacitance): 41 SRAM read-data registers, 23 BIST read-back registers,
the rest in the crossbars and the input and output stages. Setup rose by
0.37 ns: run 18's worst setup path starts at ``u_output.tag_bank[4][0]``,
whose 236 fF the swap took.
