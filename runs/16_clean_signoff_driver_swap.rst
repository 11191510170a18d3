Run 16: make signoff at cd6bfd5, stronger drivers in the ECO
============================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit cd6bfd5 with an
empty build folder, started at 06:18 and run to its end with nothing done by
hand (4 hours 13 minutes). Against run 15 (d9a8e9d) the commit changes two
things:

* The timing ECO swaps every ``sg13g2_buf_1``, ``buf_2``, ``inv_1`` and
  ``inv_2`` whose extracted load at the slow corner is over 60% of its
  Liberty limit for the drive of four, then reads the parasitics again
  (``flow/upsize_drivers.tcl``). Run 15's two capacitance misses were such
  buffers, each left by both ECO rounds. The step first stopped
  ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``
  in a trial on run 15's base layout; reading the parasitics again after the
  swaps cured it.
* The sign-off configuration leaves out the kit's extra DRC rules
  (``decks.extra_rules = false``), as a release of over 10,000 cells does.

The flow up to the base layout is unchanged, and it repeated run 15's
exactly: the ECO read the same base slack as there (setup -1.13 ns, hold
-0.09 ns on sign-off's extraction).

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 16
   * - Synthesis to the base GDS
     - 100 min
     - 99 min (global route 32, detailed route 50)
   * - ECO round 1, with its report and GDS
     - 137 min
     - 92 min
   * - ECO round 2
     - 53 min
     - 29 min
   * - Sign-off run
     - not finished (DRC alone about 2 h with the extra rules)
     - 17 min (DRC 976 s, LVS 882 s)
   * - Own checks, review and size reports, views
     - not run
     - 26 min

The ECO rounds:

.. code-block:: text

   round 1 (base to eco1)
   [INFO FLW-0996] upsize_drivers: 42445 outputs read at slow, down to a slack of 4.8000 pF; 213 drivers swapped.
   [INFO RSZ-0034] Found 185 slew violations.
   [INFO RSZ-0036] Found 85 capacitance violations.
   [INFO RSZ-0038] Inserted 140 buffers in 214 nets.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO FLW-0990] ECO: 999 instances new, moved or resized; 1880 nets routed again.
   [INFO GRT-0015] Inserted 114 diodes.
   [INFO GRT-0015] Inserted 6 diodes.
   round 2 (eco1 to eco)
   worst slack max 0.24
   worst slack min -0.04
   [INFO FLW-0996] upsize_drivers: 42676 outputs read at slow, down to a slack of 4.8000 pF; 27 drivers swapped.
   [INFO RSZ-0038] Inserted 25 buffers in 89 nets.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   [INFO FLW-0990] ECO: 293 instances new, moved or resized; 526 nets routed again.
   [INFO GRT-0015] Inserted 17 diodes.

Verdict
-------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 199 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst wire15420/A 2.571 ns (at most 2.507), _67866_/Y 2.568 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 6 pins over; worst wire15420/A 2.571 ns (at most 2.507), _67866_/Y 2.568 ns (at most 2.507)
           fail slew/capture/slow_1p08V_125C: 6 pins over; worst wire15420/A 2.571 ns (at most 2.507), _67866_/Y 2.568 ns (at most 2.507)
   PASS  slack        57 of 57 items passed, 208 s
   PASS  lvs          10 of 10 items passed, 882 s
   PASS  drc          3 of 3 items passed, 976 s
   SIGNOFF FAIL fdps (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The 28 checks that pass include lock, design, bench, coverage, mutants,
gatesim, equiv, crossings, placement, macros, grid, routing, antenna,
parasitics, slack, clocks, power, ir, drc and lvs. The sign-off run notes
that the kit's extra DRC rules were not run. ``make`` ended with an error,
from the sign-off verdict and from ``make views-check`` (below); the own
checks passed: scan shift through all 8 chains, four-state reset, global-route
congestion, TopMetal2 and the floorplan check with the clock corridor.

Capacitance: closed
-------------------

No pin is over its capacitance limit at any corner. The two buffers that
missed in run 15 are now ``sg13g2_buf_4`` (limit 1.2 pF):

.. list-table::
   :header-rows: 1

   * - Driver
     - Run 15
     - Run 16
   * - ``place13258/X``
     - ``buf_1``, 319.3 fF against 300
     - ``buf_4``, 325.4 fF
   * - ``place12505/X``
     - ``buf_1``, 314.9 fF against 300
     - ``buf_4``, 344.0 fF

Slew: 6 pins over at the slow corner
------------------------------------

The pins over the limit, read on sign-off's extraction of the final layout:

.. code-block:: text

   wire15420/A                                            2.507    2.571   -0.064 (VIOLATED)
   _67866_/Y                                              2.507    2.568   -0.061 (VIOLATED)
   wire15421/A                                            2.507    2.561   -0.054 (VIOLATED)
   _56752_/Y                                              2.507    2.559   -0.052 (VIOLATED)
   g_bank[3].u_bank_pair.g_set[0].u_sram.u_macro/B_DIN[17]  0.595    0.622   -0.027 (VIOLATED)
   g_bank[1].u_bank_pair.g_set[0].u_sram.u_macro/B_DIN[21]  0.595    0.613   -0.018 (VIOLATED)

Diagnosis:

* ``_67866_`` and ``_56752_`` are ``sg13g2_o21ai_1`` gates in the band
  (x about 1,460 to 1,520 um, y about 510 um). On the base layout, gates of
  this kind (``_67866_``, ``_56679_``, ``_41723_``) drive the address
  registers of banks 1 and 3 by the macros directly, over 0.19 to 0.23 pF,
  with slews of 3.4 ns and more (4.1 ns at worst, ``_41726_``). In round 1
  ``repair_design`` inserted a ``wire*`` repeater on each, but placed it by
  the loads (``wire15420`` at y = 308 um), so the gate still drives about
  0.17 pF. In run 15 the same repairs had put the repeaters next to the
  gates (``wire15643`` at 1519, 516 um for ``_56679_`` at 1524, 576 um); why
  they moved was not found. Both stayed over after round 2.
* ``B_DIN[17]`` of bank 3 set 0 and ``B_DIN[21]`` of bank 1 set 0 end 0.26
  and 0.14 pF of wire that ``buf_4`` and ``buf_2`` repair buffers drive from
  the band (1,159 um of route for ``B_DIN[17]``). The macro's limit of
  0.595 ns binds at the pin, and the wire's resistance degrades the
  driver's 0.43 ns.

Fix, committed after the run: ``flow/upsize_drivers.tcl`` gets a second
step. Wherever the extraction gives a pin over 80% of its slew limit at the
slow corner, a ``sg13g2_buf_4`` goes right after the net's driver if that is
a logic gate, and right before the pin if that is a macro input. On run 16's
final layout it takes exactly the two gates and four SRAM inputs (the two
above and ``B_DIN[12]``, ``B_DIN[16]`` at 0.491 and 0.481 ns). Its trial
results are under "Trial of the slew step" below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 15 (partial sign-off)
   * - Setup, slow, func
     - +0.585 ns
     - +0.492 ns
   * - Hold, fast (func, shift, capture)
     - +0.025 ns
     - +0.026 ns
   * - Hold, slow
     - +0.090 ns
     - not recorded
   * - DR7, macro outputs to registers / read-back to ``bist_dout``
     - +1.273 / +1.976 ns
     - +1.353 / +1.982 ns
   * - DR8, hold at the macro inputs, fast / slow
     - +0.025 / +0.090 ns, 644 hold cells
     - +0.026 / +0.087 ns, 623
   * - Clock arrival at the registers, slow: mean, spread
     - 2.333 ns, 0.776 ns
     - 2.322 ns, 0.692 ns (base)
   * - Clock arrival at the registers, fast: mean, spread
     - 1.035 ns, 0.410 ns
     - 1.031 ns
   * - Port registers against the mean, slow / fast
     - -0.071 to +0.035 / -0.039 to +0.023 ns
     - -0.087 to +0.036 ns (slow)
   * - Longest SRAM read-data net
     - 49.3 um, 12.4 fF (``B_DOUT[29]``, bank 2 set 0)
     - 49.3 um, 12.4 fF
   * - Cells, fill and taps aside / area
     - 43,608 / 769,260 um2
     - 43,587 / 767,740 um2
   * - ECO additions: diodes, hold buffers, repair buffers
     - 137, 134, 166
     - not recorded
   * - Power on the workload / static IR drop
     - 113.8 mW / 0.164% (1.97 mV)
     - not run
   * - Wire length
     - 3,798,693 um
     - not recorded
   * - Bench block and latency cycles
     - 567 and 575
     - not run
   * - Coverage lines / branches, mutants / control
     - 99.72% / 99.19%, 100% / 90%
     - not run

The size breakdown (``make size-report``): 5,669 flops, 3 clock gates,
28,306 other synthesised cells, 4,912 timing and fanout repair buffers, 356
port buffers, 510 hold buffers from the flow, 1,206 tie cells, 1,959 clock
tree buffers, 250 antenna diodes and 437 ECO additions.

Hand-off views
--------------

``make signoff`` built the views with the views script of cd6bfd5, and
their timing read-back failed as on run 14 (models without the OCV derates;
largest difference 0.99 ns, ``rst_n`` at the fast corner). The views script
was changed after the run was started (commit 25e0590: OCV derates put into
the model's delays, no driving cells, ``rst_n`` compared by its arc only);
``make views`` at the head on run 16's final layout is recorded under "Views
at the head" below.

Views at the head
-----------------

``make views`` with the views script of 25e0590, on run 16's final layout
and sign-off extraction (``VIEWS_PARASITICS`` set to the run's
``build/signoff/fdps/parasitics``), passed its read-back:

.. code-block:: text

   view pin check passed
   NOTE slow: rst_n not compared: set_max_delay -ignore_clock_latency becomes a setup arc with the insertion delay
        slow: largest difference +0.0877 ns, hold s_axis_tdata[9]: block +0.3304, top +0.4181
   PASS slow: every compared port slack of the top within 0.1 ns of the block's
        fast: largest difference -0.0277 ns, setup bist_dout_a[1]: block +2.9761, top +2.9484
   PASS fast: every compared port slack of the top within 0.04 ns of the block's
   view timing check passed

The ranges by port kind are in doc/integration.rst (section Timing models).
The views are not committed: they wait for a run that is signed off.

Trials of the slew step
-----------------------

Run 16's first-round layout (``eco1``) was repeated by the same commands at
4 threads on run 15's base layout, which is the same layout, and gave the
same repairs, diodes and slacks. ECO round 2 was then run again on it with
the new step, at 6 or 8 threads, and the result judged by ``signoff run
--only parasitics,slack,electrical,antenna,routing`` (DRC and LVS not run).
These are trials by hand, not ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Round 2
     - Step's edits
     - Setup / hold (fast)
     - Electrical
     - Routing
   * - As in run 16
     - 27 swaps
     - +0.585 / +0.025 ns
     - 6 slew pins over
     - clean
   * - With the step, global routing started after it
     - 27 swaps, 9 buffers after gates, 5 before SRAM inputs
     - +0.419 / +0.024 ns
     - clean; worst slew 0.5865 ns against 0.595 (``B_DIN[9]``, bank 3
       set 0), worst load 290.1 fF against 300
     - **4 opens**: the stubs from the gates to their new buffers
   * - With the step, global routing started before it (commit b1232ae)
     - the same
     - +0.449 / +0.027 ns
     - clean; worst slew 0.4754 ns against 0.595 (``A_MEN``, bank 3 set 0),
       worst load 274.9 fF against 300
     - clean

The step needs incremental global routing to have started before it: a net
made earlier gets no route guide, and the detailed router left those four
stubs open. With that order, round 2 on run 16's first-round layout passes
every electrical item. The step has not yet run in round 1 of a whole run.

A further trial also buffered every logic gate and flop loaded over 70% of
its capacitance limit (69 buffers in round 2). It made a new miss:
``fanout15692/X``, a buffer that ``repair_design`` then added, drove 316 fF
against 300 at the slow corner. That criterion was dropped; the committed
step is the one of the third row above.
