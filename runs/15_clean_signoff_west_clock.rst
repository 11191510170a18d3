Run 15: make signoff at d9a8e9d, clock on the west edge
========================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit d9a8e9d with an
empty build folder, started at 00:44. The commit puts ``clk_core`` back on
the west edge with a corridor of six rows for the tree's trunk, places every
SRAM read-data register under its pin before global placement, and adds
capture mode's removal check at the reset synchroniser to the flow's
constraints. The flow reached the GDS in 100 minutes (global route 34,
detailed route 47), and the two ECO rounds took 2 hours 18 minutes and 53
minutes, most of it in detailed routing after antenna repair. The whole
sign-off run that ``make signoff`` then started (DRC about two hours) had
not ended when this record was written. The figures below come from
``signoff run --only`` on the routed block before the ECO (variant ``base``)
and on the final layout (variant ``eco``), and from the own checks and
reports run on those layouts by hand.

Trials before the run
---------------------

Two trial flows to global route (at 8 and 4 threads) settled the corridor.

* With a soft blockage over the corridor, global placement left some cells
  inside the hard-blocked space around it, and the legaliser moved 20 of
  them (``nand2``, ``o21ai`` and repair buffers) into the corridor's rows.
* A hard blockage over the corridor with the tree's buffers fixed in it
  failed ``check_placement``:

  .. code-block:: text

     [WARNING DPL-0004] Placed in rows check failed (7).
     [ERROR DPL-0033] detailed placement checks failed.

The corridor is therefore blocked through placement, opened before the tree
is built, and closed after it by blockages over every part of its rows that
no tree cell covers. In run 15:

.. code-block:: text

   [INFO FLW-0942] Placed 512 read-data registers at their macro pins.
   [INFO FLW-0943] Released 512 cells held through global placement.
   [INFO FLW-0935] Clock corridor opened to the tree.
   [INFO FLW-0936] Clock corridor closed around 7 tree cells (12 blockages), 0 other cells moved to the band.
   worst slack max 0.07      (end of global route, flow estimates)
   worst slack min 0.03

Global routing had no overflow.

Clock pin on the west edge
--------------------------

Arrival of ``clk_core`` at the register clock pins, late rising edge with
derates, on sign-off's extraction (``make review-report``). Run 14 had the
pin on the south edge near the band's middle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, slow
     - Run 15 base, slow
     - Run 14, fast
     - Run 15 base, fast
   * - Registers, min, mean, max
     - 2.066, 2.314, 2.769 ns
     - 2.116, 2.324, 2.808 ns
     - 0.915, 1.029, 1.290 ns
     - 0.935, 1.032, 1.308 ns
   * - Spread
     - 0.703 ns
     - 0.692 ns
     - 0.376 ns
     - 0.373 ns
   * - SRAM clock pins, mean
     - 1.870 ns
     - 1.912 ns
     - 0.857 ns
     - 0.876 ns
   * - Port registers against the mean
     - -0.118 to +0.106 ns
     - -0.079 to +0.025 ns
     - -0.057 to +0.067 ns
     - -0.040 to +0.018 ns

The mean arrival rose by 0.01 ns at the slow corner and 0.003 ns at the fast
one. The root net runs about 1,100 um from the west pin to the tree's first
buffer in the band, against about 750 um from the south pin before, and the
tree builder drives it through two ``sg13g2_buf_16`` in the corridor. Sign-off's ``clocks`` check passes
(15 of 15 items, clock slew 139 ps). The floorplan check passes on the
routed layout with the pin on the west edge and the corridor holding only
the 7 tree cells, and it fails on run 11's layout:

.. code-block:: text

   FAIL clock pin on the west edge between the west pairs, with its corridor
   FAIL port clk_core on the south edge in Metal4 (wanted west, Metal3)

SRAM read data and reset removal
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Run 15 base
   * - Longest read-data net (wire, load at slow)
     - 296.5 um, 70.4 fF (run 14 after the ECO)
     - 49.3 um, 12.4 fF
   * - Removal, capture, fast, ``rst_n`` to the synchroniser
     - -0.023 ns (run 12 after the ECO)
     - +0.247 ns

The registers that drive the macro inputs stay where the placer put them.
The longest such net is ``B_DIN[17]`` of bank 3 set 0, 1,159 um and
283.5 fF, driven by a repair buffer. Moving those registers to their pins
would move the long wire into the engine's and loader's paths into them,
which have far less slack than the SRAM input pins.

Before the ECO
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 15 base
   * - Setup, func, slow
     - -1.131 ns, 8 endpoints (``u_output.drain_rd_set`` to ``a_addr_q[2]``
       of bank 3 set 0)
   * - Hold, fast
     - -0.087 ns, 27 endpoints (``B_DIN[31]`` of bank 3 set 0)
   * - Slew pins over, slow
     - 104
   * - Capacitance pins over, slow, typical, fast
     - 75, 51, 37
   * - Cells, area without fill, utilisation
     - 43,171, 761,549 um\ :sup:`2`, 50.2%
   * - Hold buffers
     - 510 (run 12: 692)
   * - Congestion (``make congestion-check``)
     - 0.02% of gcells

The own checks (scan shift through all 8 chains of 708 and 709 flops, reset,
congestion, TopMetal2, floorplan) pass on the base layout.

ECO round 1
-----------

.. code-block:: text

   worst slack max -1.13
   worst slack min -0.09
   [INFO RSZ-0034] Found 269 slew violations.
   [INFO RSZ-0036] Found 149 capacitance violations.
   [INFO RSZ-0038] Inserted 160 buffers in 315 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.   (WNS -0.202 -> +0.386 on the estimates)
   [INFO RSZ-0032] Inserted 91 hold buffers.
   [INFO FLW-0990] ECO: 791 instances new, moved or resized; 1509 nets routed again.
   [INFO DRT-0199]   Number of violations = 0.        (first detailed route)
   [INFO GRT-0015] Inserted 91 diodes.
   [INFO DRT-0199]   Number of violations = 3960.
   ...
   [INFO DRT-0199]   Number of violations = 89.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing       11      2      4      0
   Short               10     19     16     27
   ...
   [INFO DRT-0199]   Number of violations = 22.

Run 14's first round inserted 39 diodes and its second detailed route ended
clean within minutes. Here the router's later iterations took 6 to 10
minutes each, mostly on one thread, and held 22 violations for about 25
minutes before they cleared. That detailed route took 69 minutes. A further
antenna round then found 6 nets, inserted 15 diodes and routed clean in 16
minutes, and the round ended at 04:45, 2 hours 18 minutes after it started.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:40:40, elapsed time = 01:08:50
   [INFO ANT-0002] Found 6 net violations.
   [INFO GRT-0015] Inserted 15 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first round repairs 269 slew and 149 capacitance misses, which run 14's
round 1 (246 and 190) did as well, but it reroutes 1,509 nets (run 14:
1,318) and needs more than twice the diodes. Of the 106 diodes that round 1
added, 85 stand within 60 um of a macro's pin edge, mostly on nets that
repair buffers or the input registers drive into the macro inputs, and only
2 on nets of the read-data registers. Why the router took so long to clear
the last violations around them was not found.

ECO round 2
-----------

Round 2 starts from sign-off's extraction of round 1's layout:

.. code-block:: text

   worst slack max -0.02
   worst slack min -0.04
   tns max -0.02
   [INFO RSZ-0034] Found 40 slew violations.          (with the 30% margin)
   [INFO RSZ-0036] Found 108 capacitance violations.  (with the 30% margin)
   [INFO RSZ-0038] Inserted 24 buffers in 135 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 22 hold buffers.

Round 2 routed 340 nets again and ended clean without a further antenna
round at 05:38, after 53 minutes.

After the ECO
-------------

While ``make signoff`` went on with its sign-off run, ``signoff run --only
parasitics,slack,clocks,electrical,antenna,routing,placement,crossings,macros,grid
-D variant=eco -j 6`` judged the final layout:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 39 s
   PASS  crossings    6 of 6 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  macros       7 of 7 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 284 s
   FAIL  electrical   25 of 28 items passed, 285 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place13258/X 319.3 fF (at most 300), place12505/X 314.9 fF (at most 300)
   PASS  slack        57 of 57 items passed, 285 s
   PASS  routing      6 of 6 items passed, 402 s
   PASS  clocks       15 of 15 items passed, 514 s
   figures: ... setup_slack_ns=0.49187 hold_slack_ns=0.025528

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 after the ECO
     - Run 15 after the ECO
   * - Setup, func, slow
     - +0.119 ns
     - +0.492 ns
   * - Hold, func, fast
     - +0.031 ns
     - +0.026 ns (``A_BIST_DIN[14]`` of bank 1 set 0)
   * - Removal, capture, fast
     - -0.023 ns
     - +0.249 ns
   * - Slew pins over
     - 3
     - none
   * - Capacitance pins over, slow, typical, fast
     - 44, 21, 5
     - 2, 0, 0
   * - Longest read-data net
     - not read (run 14: 70.4 fF)
     - 49.3 um, 12.4 fF
   * - Hold at the macro inputs, slow and fast (DR8)
     - +0.061, +0.004 ns, 692 hold buffers
     - +0.087, +0.026 ns, 623 hold buffers
   * - SRAM read and read-back setup (DR7)
     - +1.350, +2.084 ns
     - +1.353, +1.982 ns
   * - Clock arrival at the registers, mean and spread, slow
     - not read
     - 2.322 ns, 0.686 ns
   * - Port registers against the mean, slow
     - not read
     - -0.087 to +0.036 ns
   * - Cells, area without fill
     - 43,451, 764,817 um\ :sup:`2`
     - 43,587, 767,740 um\ :sup:`2`

The scan, TopMetal2 and floorplan checks, run from the clone on the final
layout, pass (8 chains of 708 and 709 flops, no TopMetal2 shape, the clock
pin on the west edge and the corridor holding only the 7 tree cells).

The two capacitance pins are ``sg13g2_buf_1`` cells of the placement
repair (``place13258`` and ``place12505``) in bank 3's channel, each driving
one load about 790 um north in bank 2's channel, across macros and the
blocked space between the east pairs, where no buffer can stand. The wire
of ``net13222`` (driven by ``place13258``) grew with each routing, 185 fF in
sign-off's extraction of the base layout, 221 fF after round 1 and 283 fF
after round 2, as the rounds rerouted the nets around it. At round 2's
input it already stood above the 30% margin (about 226 fF with its load pin,
against 210), yet round 2 left the ``sg13g2_buf_1`` on it, and why was not
found. A stronger driver on such long single-load nets, set before the last
routing, is the next fix.

``runs/layout.png`` is this final layout (``make layout-image``).

Not run
-------

The rest of ``make signoff``: its sign-off run (DRC and LVS among it) was
still running, and its own checks, reports and hand-off views had not run,
when this record was written. The block is not signed off.
