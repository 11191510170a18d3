Run 24: power respin from the floorplan, release 1.2
====================================================

Release 1.2 takes back power that the first closure spent, with the same
function, outline, pins, limits and workload. Release 1.1 read 109.9 mW on
sign-off's workload, of which the clock network drew 37.6 mW. This run
rebuilt the block from the floorplan with a new clock tree, a timed
``scan_en`` tree, a hold margin of 0.05 ns and the antenna diodes kept out
of ``repair_design``'s fanout count.

Release 1.1's power and clock tree
----------------------------------

Sign-off's power check on release 1.1's layout (run 22, which equals run 20)
split as below (``scripts/power_split.py``). Mode ``func``, typical corner,
the whole run ``+test=workload``.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Kind of cell
     - Cells
     - mW
   * - clock
     - 37.62
     - clock tree buffers (all ``sg13g2_buf_16``)
     - 1,284
     - 35.29
   * - sequential
     - 39.47
     - flops
     - 5,672
     - 39.47
   * - combinational
     - 15.79
     - logic
     - 29,900
     - 11.71
   * - macro
     - 17.03
     - SRAMs
     - 8
     - 17.03
   * -
     -
     - repair and port buffers
     - 5,589
     - 3.73
   * -
     -
     - clock dummy loads
     - 474
     - 2.24
   * -
     -
     - hold buffers
     - 889
     - 0.43

Internal power was 83.10 mW, switching 26.79 mW and leakage 0.01 mW. By
unit, after the clock network, the engine drew 18.3 mW, each bank pair 6.3
mW, the BIST 4.3 mW and the input buffer 3.7 mW. The eight SRAMs are the
eight instances that draw most (2.10 to 2.16 mW each), and the next are the
first buffers below the set gates (92 and 75 uW).

The tree was the tree builder's stock one, a ``sg13g2_buf_16`` for every
buffer, one every 100 um and dummy loads for balance (``make tree-report``
on release 1.1's final layout with sign-off's extraction and activity):

.. code-block:: text

   Clock tree cells: 1287, 58357 um2; dummy loads: 474, 7755 um2
     level 13    451  buf_16 451
     level 15    196  buf_16 195, buf_8 1
     level 16    328  buf_16 328
   registers            5750   5672    1.919    2.242    2.757    0.838   (slow)
   SRAM clock pins        32     32    1.792    1.928    2.180    0.388   (slow)
   registers            5750   5672    0.842    0.994    1.280    0.437   (fast)
   earliest register u_engine.u_radix3.q7_re[5]$_DFF_P_/CLK at 1.919 ns, 12 cells from the port
   latest   register g_bank[1].u_bank_pair.g_set[0].a_dout_q[25]$_DFF_P_/CLK at 2.757 ns, 15 cells from the port
   worst clock pin slew 108.2 ps (typical)

Sixteen levels of ``sg13g2_buf_16`` fed leaves of about six sinks each. The
tree builder makes a tree for each of its clock nets: the 2,025 registers
clocked straight from ``clk_core``, the 2,719 behind the engine gate, and
the 928 behind each of the two set gates. It balanced each net on its own,
so the spread of 0.838 ns was mostly between those trees. The flow's power
estimate with sign-off's activity and extraction read 110.0 mW, close
enough to sign-off's 109.9 mW that trials were compared on it.

Trials at the clock-tree stage
------------------------------

Each trial ran the tree stage on release 1.1's placement (run 22's
``3_place.odb``) with the new ``scan_en`` tree and the flow's constraints
timing it, and was read by ``make tree-report`` on placement parasitics.
Clock and total are the flow's power estimate with sign-off's workload
activity.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Tree cells, um2
     - Spread slow, fast (ns)
     - Hold cells
     - Clock pin slew (ps)
     - Clock, total (mW)
   * - release 1.1
     - stock: ``buf_16`` every 100 um, dummy loads
     - 1,286 + 474 dummies, 66,088
     - 0.813, 0.434
     - 465
     - 282
     - 36.9, 108.0
   * - c3
     - stock without dummy loads
     - 1,283, 58,197
     - 0.778, 0.424
     - 330
     - 238
     - 33.6, 104.0
   * - c1
     - ``buf_4`` leaves (8 sinks, 60 um), ``buf_8`` every 200 um, ``buf_16`` root
     - 1,141, 22,459
     - 0.821, 0.380
     - 521
     - 121
     - 15.8, 86.4
   * - c2
     - as c1, ``buf_8`` and ``buf_16`` every 250 um
     - 1,087, 23,798
     - 0.905, 0.429
     - 699
     - 125
     - 16.3, 87.0
   * - c4
     - as c1, ``buf_2`` leaves within 50 um
     - 1,198, 18,474
     - 0.937, 0.444
     - 450
     - 193
     - 14.1, 84.4
   * - c6
     - as c1, 80 um clusters, every 300 um
     - 1,034, 19,022
     - 0.840, 0.388
     - 688
     - 123
     - 14.3, 85.0
   * - c7
     - c1 with the branches balanced, hold margin 0.05 ns
     - 1,150, 22,867
     - 0.406, 0.208
     - 449
     - 121
     - 16.0, 86.5

The leaf and segment cells carry the saving. ``buf_2`` leaves saved
another 1.7 mW but left clock pins near 190 ps at the typical corner,
against the sign-off bar of 150 ps. ``-balance_levels`` changed nothing
(trial c5 equalled c1). In c1 the registers straight from ``clk_core``
arrived at 1.700 ns on average, those behind the engine gate at 1.848 ns and
those behind the set gates at 2.208 and 2.181 ns, which is where the spread
came from. ``flow/balance_tree.tcl`` put five ``sg13g2_buf_16`` at the top
of the ungated tree and four at the top of the engine's (c7), and the
spread fell to 0.406 ns. The SRAMs, on their own nets below the set gates,
stayed at 1.668 ns, 0.56 ns before the register mean.

The run
-------

``make signoff NUM_CORES=8`` from a fresh clone of commit 78a1d5c with an
empty build folder. It stopped twice in the repair after global routing, on
EST-0104 (inconsistent parasitics state) right after the antenna diodes
were taken off their nets for ``repair_design``: at 78a1d5c, and again at
841a6b1, which estimated the nets again after taking the diodes off. Commit
f2e71ce leaves the diodes on their nets there, as release 1.1 did, and keeps
the change in the timing ECO, where a trial on run 22's base layout ran the
first round through ``repair_design`` without the error (331 diodes off, 32
buffers, no fanout violation, all 331 put back on their nets). The run went on
at f2e71ce with ``make grt route finish``, ``make eco`` and the rest of
``make signoff``'s recipe, from its own clock-tree database. Synthesis,
floorplan, placement and the clock tree are unchanged by the two fixes, and
the clone of CI at 964b2bd built the same placement (md5 of ``3_place.odb``
e26e3c95 in both).

At the clock-tree stage (``make tree-report``, placement parasitics,
sign-off's workload activity of release 1.1):

.. code-block:: text

   Clock tree cells: 1168, 23128 um2; dummy loads: 0, 0 um2
     sg13g2_buf_16       149      6759 um2
     sg13g2_buf_4        845     12265 um2
     sg13g2_buf_8        174      4104 um2
   Mean register arrival by branch: root 2.198, g_set_gate[0] 2.201, g_set_gate[1] 2.217, u_engine_gate 2.245
   registers            5752   5672    1.971    2.225    2.387    0.416   (slow)
   SRAM clock pins        32     32    1.664    1.675    1.686    0.022   (slow)
   registers            5752   5672    0.891    1.008    1.107    0.216   (fast)
   scan_en at 5672 scan-enable pins, late arrival after the port 1.488 to 1.931 ns   (slow)
   worst clock pin slew 66.9 ps (typical)
   Clock 16.1 mW, total 86.6 mW

At global route the router left no overflow on any layer (Metal2 45.7%,
Metal3 34.7%, Metal4 26.0%, Metal5 16.6% of their tracks), setup read +0.26
ns and hold +0.05 ns on the router's estimate after the stage's repairs, and
the hold repair with the margin of 0.05 ns found 500 endpoints and took 35
minutes (release 1.1: 314 endpoints, 21 minutes at 0.03 ns). The layout then
held 910 hold cells (14,858 um2) and the flow's power estimate read 87.0 mW.

Detailed routing took 42 minutes and ended with no violation. The timing ECO
then read the base layout on sign-off's extraction with setup at -0.51 ns
(TNS -1.00 ns) and hold at -0.04 ns: 34 drivers of long nets in the bank
area, logic gates of drive 1 up to 2.75 ns of slew against the limit of 2.51
ns, and SRAM inputs near their slew limit. Release 1.1's base layout had read
+0.39 and -0.09 ns there. The first round buffered those 34 drivers, put 17
buffers in with ``repair_design`` (308 diodes off their nets and all back on
their own) and 74 hold buffers, and changed 948 cells. On sign-off's
extraction of its layout setup read +0.45 ns and hold +0.02 ns, and the
second round started from there (2 slow drivers, 8 buffers from
``repair_design`` with 368 diodes off, 10 hold buffers).

The second round read the same sign-off extraction figures on its own
layout (setup +0.46 ns, hold +0.05 ns), and the third swapped 11 drivers and
added no hold buffer (24 cells, 57 nets routed again). Every round's own last
hold check read no endpoint under the margin (worst +0.0507, +0.0525 and
+0.0530 ns).

The final layout on sign-off's extraction
-----------------------------------------

``make tree-report`` on the ECO's final layout with the extraction that
``make views`` had sign-off make of it (the same layout and rules as the
sign-off run's), and release 1.1's workload activity for the estimate:

.. code-block:: text

   Clock tree cells: 1168, 23128 um2; dummy loads: 0, 0 um2
   registers            5752   5672    2.094    2.323    2.821    0.727   (slow)
   SRAM clock pins        32     32    1.934    2.070    2.340    0.406   (slow)
   registers            5752   5672    0.888    0.990    1.235    0.348   (fast)
   SRAM clock pins        32     32    0.795    0.899    1.083    0.287   (fast)
   latest   register g_bank[0].u_bank_pair.g_set[1].b_din_q[23]$_SDFF_PP0_/CLK at 2.821 ns, 12 cells from the port
   scan_en at 5672 scan-enable pins, late arrival after the port 1.464 to 1.905 ns   (slow)
   worst setup 0.457 ns, worst hold 0.053 ns (fast)
   hold cells: 994, 16215 um2
   worst clock pin slew 85.5 ps (typical)
   Clock 16.9 mW, total 88.8 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 22)
     - Run 24
   * - Clock tree cells, area
     - 1,287 and 474 dummy loads, 66,088 um2
     - 1,168, no dummy loads, 23,128 um2
   * - Tree levels from the port
     - 16
     - 15
   * - Register arrival, slow: min, mean, max, spread
     - 1.919, 2.242, 2.757, 0.838 ns
     - 2.094, 2.323, 2.821, 0.727 ns
   * - Register arrival, fast: spread
     - 0.437 ns
     - 0.348 ns
   * - SRAM mean before the register mean, slow
     - 0.31 ns
     - 0.25 ns
   * - Clock pin slew, typical
     - 108.2 ps
     - 85.5 ps
   * - ``scan_en``, latest pin after the port, slow
     - 27.59 ns
     - 1.91 ns
   * - Hold cells
     - 889, 14,517 um2
     - 994, 16,215 um2
   * - Flow's power estimate, workload activity
     - 110.0 mW, clock 37.6 mW
     - 88.8 mW, clock 16.9 mW

The spread target of 0.5 ns is missed at the slow corner. The branches were
balanced on placement estimates, where the spread was 0.416 ns, and the
routed clock nets of the bank-pair registers in the channels between the
macros came out slower than estimated: the latest register is a ``b_din``
register of bank pair 0, set 1, at 2.821 ns, 0.50 ns after the mean. The
SRAMs are clocked 0.25 ns before the register mean at the slow corner,
less than release 1.1's 0.31 ns, for the same reason. The spare-cell step
made 80 clusters of release 1.1's twelve cells and four ties where release
1.1 had 78, because it places clusters until every cell is covered.

``make diode-count`` on the ECO's layouts, each round checked against the
count in its log:

.. code-block:: text

   ROUND eco1: new buffers 17, on nets with diodes 0 (owed to diodes 0, over the limit anyway 0), nets over the limit only by diodes 3, buffers behind owed ones 0
   ROUND eco2: new buffers 8, on nets with diodes 0 (owed to diodes 0, over the limit anyway 0), nets over the limit only by diodes 3, buffers behind owed ones 0
   ROUND eco: new buffers 0, on nets with diodes 0 (owed to diodes 0, over the limit anyway 0), nets over the limit only by diodes 3, buffers behind owed ones 0

Release 1.1's rounds (run 22) gave 4 and 1 buffers owed to diodes, with 4
more behind them in the first round.

Sign-off
--------

``make views`` wrote the views (the LEF equals release 1.1's; the port
slacks of the read-back lie within +0.0952 ns at the slow corner and
-0.0324 ns at the fast one), and ``signoff run signoff/fdps.toml -j 8
--record`` ended in **SIGNOFF OPEN fdps: 29 passed; open: rebuilt; not
applicable: frozen, levels, faults, record**. ``rebuilt`` held release 1.1's
committed Liberty models and spare list against the respin's, with
``fdps:rebuilt`` on the pending list for that reason, and passed the LEF.
``make checks`` passed: eight chains of 709 flops shift, ``scan_en`` reaches
every scan-enable pin, reset, congestion, floorplan, TopMetal2, the clock
gates and the spare cells (every cell within 131.6 um of a complete
cluster). ``make size-report`` stopped on the ``scan_en`` tree's buffers,
which it did not know, and ran once ``flow/report_size.tcl`` had a row for
them. ``make`` therefore ended with an error, on that report alone.

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        6 of 6 items passed
   OPEN  rebuilt      1 of 4 items passed
   SIGNOFF OPEN fdps (not signed off): 29 passed; open: rebuilt; not applicable: frozen, levels, faults, record

Sign-off's power on the same workload, mode and corner as release 1.1
(``scripts/power_split.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 22)
     - Release 1.2 (run 24)
   * - Total
     - 109.91 mW
     - 89.02 mW
   * - Clock, sequential, combinational, macro
     - 37.62, 39.47, 15.79, 17.03 mW
     - 16.89, 39.28, 15.82, 17.03 mW
   * - Internal, switching, leakage
     - 83.10, 26.79, 0.01 mW
     - 65.77, 23.24, 0.01 mW
   * - Clock tree cells
     - 1,284 buffers 35.29 mW, 474 dummy loads 2.24 mW
     - 1,168 buffers 16.87 mW
   * - Hold cells
     - 889, 0.43 mW
     - 994, 0.46 mW
   * - ``scan_en`` tree
     - 876 ``buf_1`` in a chain
     - 812 buffers, 0.00 mW (static in function)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (run 24)
   * - Setup, slow corner
     - +0.334 ns
     - +0.508 ns
   * - Hold, fast corner, every mode
     - +0.006 ns
     - +0.053 ns
   * - Cell area, spares included
     - 782,489 um2, 45,059 cells
     - 743,060 um2, 44,490 cells
   * - Clock pin slew, typical
     - 108.2 ps
     - 72.2 ps
   * - Port skew, slow
     - 0.267 ns
     - 0.192 ns
   * - Capacitance and slew, worst output, slow
     - 80.4%, 78.1%
     - 60.5%, 77.9%
   * - DR7 (SRAM read, BIST read-back), DR8 fast
     - +1.181, +1.824, +0.006 ns
     - +1.003, +1.993, +0.053 ns
   * - ``scan_en``: latest pin slow, hold at the pins fast
     - 27.59 ns, +0.012 ns
     - 1.898 ns, +0.354 ns
   * - Static IR drop
     - 0.130%
     - 0.064%
   * - Wire length
     - 3,812,203 um
     - 3,852,944 um

The hold repair margin is 0.05 ns in the flow and the ECO, and sign-off read
+0.053 ns, so the last round's routes cost nothing. Its cost is 105 hold
cells more than release 1.1's, 1,698 um2 and 0.03 mW, against the 39,429
um2 and 20.9 mW that the respin saved.

The kit's extra DRC rules ran once on release 1.1's layout in a side run of
their own (``signoff run signoff/fdps_extra_drc.toml --only drc``, 2
threads): 862 rules, no violation, 15,060 s. They ran once more on run 24's
final layout, the release 1.2 layout, in a side run with its own output
folder at b41b93e (``signoff run signoff/fdps_extra_drc.toml --only drc -D
flow=<run 24's flow folder> -j 4``): **PASS drc, 3 of 3 items passed, 6191
s**, 862 KLayout rules and no violation, the GDS equal to the database
(``gds/wires``, ``gds/cells``). The SRAMs are read as black boxes (the
kit's macros) and density is not checked, as the command notes in both
runs.

Release bars
------------

The release commit b41b93e adds to the run's flow run 24's views (the LEF,
equal to release 1.1's, both Liberty models and the spare list), its
``runs/signoff.csv``, an empty ``signoff/pending`` and a goal of at most
98.9 mW on ``power_mw``. ``signoff run signoff/fdps.toml --release``
there, in the run's checkout on its build folder (12 threads, 13 minutes),
held the four committed views to the built ones and the figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        57 of 57 items passed, 177 s
   PASS  power        3 of 3 items passed, 321 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdps: 31 passed; not applicable: frozen, levels, faults

What failed or was left out
---------------------------

* Two stops on EST-0104 after global routing, described above; the run was
  resumed, not rerun from scratch. The clean ``make signoff`` of the release
  (run 25, at c7e1cde) later repeated it exactly from an empty build folder.
* The register spread of 0.727 ns misses the aim of 0.5 ns, and the SRAMs
  are 0.25 ns early, under the band of 0.3 to 0.6 ns.
* ``make size-report`` failed in the run, as above.
* 128 ``sg13g2_buf_16`` stand at the tree builder's lowest branch points
  (``clkbuf_*__f_*``); a ``-tree_buf`` of ``sg13g2_buf_8`` was not tried.
* Building the ``scan_en`` tree takes 9 minutes in the placement stage,
  because each ``insert_buffer`` estimates the 5,672-pin net again. Setting
  the parasitics source to detailed routing for the build crashed OpenROAD
  (signal 11) and was dropped.

