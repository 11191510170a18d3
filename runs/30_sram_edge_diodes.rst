Run 30: antenna diodes at the SRAM edges, base layout from a clean build
========================================================================

A clean build in a new work folder, 8 threads. Synthesis, floorplan,
placement and clock tree ran at fefb357 (``make place``, ``make cts``) from
21:05 to 21:37, and gave the netlist and placed database of runs 26 to 29
again (md5 of ``1_2_yosys.v`` b6a174a5, of ``3_place.odb`` 8018faf1). Global
and detailed routing and the GDS (``make grt route finish``) ran at eecb0de,
from 23:34 to 01:03.

Commit 96772fc puts an ``sg13g2_antennanp`` beside each SRAM input and each
gate on an SRAM read-data net before the first global route
(``flow/macro_diodes.tcl``, doc/physical.rst, Antenna diodes at the SRAM
edges).

First attempt: congestion at global routing
-------------------------------------------

At 96772fc, the global route stage (21:44 to 23:30) placed 2,797 diodes for
2,976 pins, routed with no overflow at first, and repaired setup from -0.456
to +0.050 ns on routing parasitics in 1,725 s. The incremental route after
that repair then ended with ``GRT-0116`` (congestion). Under each SRAM's
edge, 308 inputs share 703 um, and each pin's net now leaves on Metal2
towards its driver and towards its diode: with Metal2's reserve of 0.65 the
router had about 1.7 tracks a pin there. Commit eecb0de keeps 0.5 in reserve
(about 2.4 tracks a pin).

Second attempt (eecb0de)
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - SRAM edge diodes
     - 2,797 new for 2,976 pins (2,464 SRAM inputs, 512 gates on read-data
       nets); after legalisation 36 pins have their nearest diode 50 to
       68 um away, every other within 49.9 um
     - ``FLW-0916``, ``FLW-0917``, ``FLW-0918`` in ``5_1_grt.log``
   * - Metal2 capacity for the global router
     - 283,467 (597,320 before the reserve), 39.4% used at the first route
     - ``GRT-0053``, ``GRT-0096``
   * - Global route overflow
     - 0, also after each incremental route
     - ``5_1_grt.log``
   * - Setup at global routing
     - -0.331 ns before repair, +0.24 ns after; hold +0.05 ns
     - ``5_1_grt.log``
   * - Diodes of the flow's antenna repair
     - 174 at global routing, 103 at detailed routing (3,074 in all)
     - ``GRT-0015``
   * - Detailed routing
     - 49 minutes, 0 violations; ``check_antennas`` 0
     - ``5_2_route.log``, ``5_route_drc.rpt``, ``drt_antennas.log``
   * - Base layout, flow's own extraction, slow corner
     - setup +0.42 ns; one hold path at -0.13 ns (the BIST byte-mask input ``A_BIST_BM[26]``
       of bank 1 set 1), which the ECO's hold repair is for; design
       area 1,521,656 um2 with macros, 50%
     - ``6_finish.rpt``, ``6_report.log``
   * - Antenna ratios on the GDS (``make antenna-check`` on
       ``base/6_final.gds``, 6 threads, 21 minutes)
     - **PASS**: no gate over 220; two gates of one flop
       (``u_input.load_wr_data[34]``) at 202.1 on Metal2 stand
     - ``build/checks/antenna-base/antenna.lyrdb``

Release 1.4's layout, built at fefb357 from a clean checkout, read 248, 243
and 238 at three SRAM inputs with the same stricter deck.

Timing ECO
----------

The ECO of the head's flow (29a81c1, whose flow files equal eecb0de's) on
this base layout, ``make eco NUM_CORES=8`` from 03:13, in the same work
folder. An earlier start at 01:03 stopped with its first round unfinished;
this one started again from the base layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Round 1 (03:13 to 05:39)
     - 37 hold buffers, 3 buffers on slow drivers; 275 new SRAM edge
       diodes, after legalisation 22 pins with their nearest diode 50 to
       71 um away; 643 instances changed, 1,129 nets routed again;
       detailed route 17,068 violations to 0; ``check_antennas`` then 45,
       6, 1 and 0 nets over three repairs, each a detailed route of its
       own
     - ``FLW-0916``, ``FLW-0917``, ``FLW-0918``, ``FLW-0990``, ``RSZ-0032``,
       ``GRT-0012``, ``ANT-0002`` in ``eco1/6_0_eco.log``
   * - Round 1 layout, flow's own extraction, slow corner
     - setup +0.410 ns, hold +0.003 ns, no slew or capacitance
       violation; 47,368 cells, 3,432 antenna diodes
     - ``eco1/6_report.json``
   * - Antenna ratios on the GDS (``make antenna-check`` on
       ``eco1/6_final.gds``, 6 threads, 17 minutes)
     - **PASS**: no gate over 220; four gates stand, two at 203.2 and two
       at 202.1 (``u_input.load_wr_data[34]``), all first over the limit
       on Metal2
     - ``build/checks/antenna-eco1/antenna.lyrdb``
   * - Round 2 (05:42 to 08:36)
     - 38 hold buffers; 61 new SRAM edge diodes, after legalisation 5
       pins with their nearest diode 50 to 68 um away; 165 instances
       changed, 263 nets routed again; detailed route 11,339 violations to
       0; ``check_antennas`` then 9, 3 and 0 nets over two repairs
     - ``eco2/6_0_eco.log``
   * - Round 2 layout, flow's own extraction, slow corner
     - setup +0.442 ns, hold +0.026 ns, no slew or capacitance violation;
       47,527 cells, 3,509 antenna diodes. The report lists 35 fanout
       entries (34 after round 1, 3 at the base), not examined here;
       sign-off's fanout bar leaves antenna diodes aside
     - ``eco2/6_report.json``
   * - Antenna ratios on the GDS (``make antenna-check`` on
       ``eco2/6_final.gds``, 6 threads, 19 minutes)
     - **PASS**: no gate over 220; two gates of ``u_input.load_wr_data[34]``
       at 202.1 on Metal2 stand
     - ``build/checks/antenna-eco2/antenna.lyrdb``

Round 3 (08:37 to 09:04, drivers and hold only): 6 drivers swapped, 1 hold
buffer, 17 new SRAM edge diodes (7 pins then 50 to 63 um from their nearest
diode), 37 instances changed, 43 nets routed again, ``check_antennas`` 0.
Final layout on the flow's extraction: setup +0.443 ns, hold +0.026 ns,
47,558 cells, 3,526 antenna diodes.

Sign-off and own checks on the final layout
-------------------------------------------

``make signoff-run``, ``make views`` and ``make -k checks ANTENNA_THREADS=6``
side by side from 09:04 to 09:26:

* **SIGNOFF FAIL fdps: 27 passed; failed: slack, rebuilt, goals**. ``antenna``,
  ``routing``, ``drc``, ``lvs``, ``electrical`` and ``clocks`` passed.
  ``slack``: one endpoint misses setup in mode func at the slow corner by
  0.0297 ns, ``u_output.drain_rd_set`` to
  ``g_bank[3].u_bank_pair.g_set[0].a_men_q`` (D): the path runs through a
  ``sg13g2_nand2_1`` (``_56677_``, 159 fF, 1.52 ns) and a
  ``sg13g2_a21oi_2`` (``_68052_``, 201 fF, 1.57 ns) placed near
  (1427, 444) um, about 400 um from their loads near (1800, 296) um.
  ``goals``: setup_slack_ns -0.0297 against at least 0.2. ``rebuilt``: the
  committed views are release 1.4's. Hold +0.050 ns, power 88.5 mW, cell
  area 758,600 um2, wire 3.73 m, block 567 and latency 575 cycles.
* ``make views``: written, and their read-back passed.
* ``make checks``: every own check passed: scan shift through 8 chains of
  709 flops, four-state reset, congestion, TopMetal2, floorplan, spares,
  clock gates, and **antenna ratios on the final GDS: PASS**, no gate over
  220, the two gates of ``u_input.load_wr_data[34]`` at 202.1 on Metal2
  stand.
* ``make size-report`` stopped with ``FLW-0966``; the review report was not
  read.

Not done
--------

The setup miss was not repaired, so no release holds this layout: the views
and figures of this run are not committed, and ``--release`` was not run.
Release 1.4 (run 29) stays the signed-off layout, with the three antenna
faults above.
