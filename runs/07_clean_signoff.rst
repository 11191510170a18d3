Run 07: make signoff from a clean checkout
==========================================

Run 07 is ``make signoff`` on a fresh clone of commit 882b57d with an empty
``build/``: synthesis, outline, floorplan with the placement blockage between
the bank pairs and the clock pin on the south edge, placement, tree, global
and detailed routing, fill and GDS, then ``signoff run signoff/fdps.toml -j 8
--record`` and the project's checks (``make -k signoff-run checks``).

The run did not end in one invocation. While run 08 was restarted in the
working tree, a ``pkill`` on the pattern ``make cts grt route finish`` also
matched this run's sub-make, so ``make signoff`` ended after detailed routing
had written ``5_2_route.odb``. The remaining targets were then run in the same
clone from that database: ``do-5_3_fillcell do-5_route do-5_route.sdc``,
``make finish`` and ``make -k signoff-run checks``. Every stage ran once, on
the committed scripts.

Two earlier attempts stopped in the flow and led to the last two commits
before 882b57d:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Tool's line
     - Fix
   * - 9cabf35
     - clock tree
     - ``[ERROR DPL-0036] Detailed placement failed.`` on
       ``delaybuf_17_clk_core``
     - clock pin from the blocked west edge to the south edge (a2310b7)
   * - 338ea04
     - global route
     - ``[ERROR GRT-0116] Global routing finished with congestion.``, 16
       tracks over in nine gcells at the mouth of bank pair 3
     - global-route adjustments on Metal3 and Metal5 from 0.3 and 0.15 to
       0.2 and 0.1 (882b57d)

Placement and global route
--------------------------

The placement blockage between the pairs emptied both spaces (the floorplan
check passes on ``3_place.odb``), and ``signoff --early`` passes on the
placed database. The effect at global route, against run 06:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Wire length after global route
     - 5,377,701 um
     - 4,621,694 um
   * - Routing resources used, overflow
     - 34.0%, 0
     - 26.8%, 0
   * - Slew and capacitance misses found by repair_design
     - 188 and 61
     - 25 and 18
   * - repair_design after global route
     - 552 s
     - 26 s
   * - Hold buffers at the tree stage and after global route
     - 172 and 51
     - 176 and 33
   * - Setup after the repair at global route
     - -0.073 ns
     - +0.002 ns
   * - Misses in the stage's final report
     - 64 slew, 7 fanout, 5 capacitance
     - 0 slew, 24 fanout, 1 capacitance

The stage's final report, after antenna repair, read -0.50 ns of setup on the
recovery path from the reset synchroniser to ``m_axis_tlast``, through a
chain of ``sg13g2_buf_1`` fanout buffers of 0.85 ns each at slews of about
1 ns. It also listed 24 fanout misses (up to 16 loads, mostly on buffers that
repair_design inserted for long wires). Run 08 takes both on.

Sign-off
--------

``signoff run signoff/fdps.toml -j 8 --record`` on the routed block:

.. code-block:: text

   FAIL  electrical   16 of 28 items passed, 276 s
           fail slew/func/slow_1p08V_125C: 98 pins over; worst g_bank[3].u_bank_pair.g_set[0].b_din_q[26]$_SDFF_PP0_/D 3.889 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 107 pins over; worst fanout3068/X 450.7 fF (at most 300), fanout3020/X 749 fF (at most 600)
           fail capacitance/func/fast_1p32V_m40C: 22 pins over; worst fanout3068/X 363.1 fF (at most 300), g_bank[3].u_bank_pair.g_set[0].u_sram.u_macro/A_DOUT[13] 91.21 fF (at most 64)
   FAIL  slack        53 of 57 items passed, 291 s
           fail setup/func/slow_1p08V_125C: -1.9139 ns (at least 0), u_sequencer.init_wr_en$_DFFE_PN0P_/Q to g_bank[1].u_bank_pair.g_set[0].b_din_q[3]$_SDFF_PP0_/D; 194 of 13197 endpoints miss, by 123.9 ns in all
           fail hold/func/fast_1p32V_m40C: -0.018605 ns (at least 0), g_bank[2].u_bank_pair.g_set[0].b_dout_q[28]$_DFF_P_/Q to g_bank[2].u_bank_pair.g_set[1].b_dout_q[28]$_DFF_P_/SCD; 13 of 13196 endpoints miss, by 0.1592 ns in all

The same slew and capacitance misses appear in all three modes, and the hold
miss at the fast corner too. Setup in shift and capture (40 ns) passes, and so
does every check not listed here: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, lvs, drc, corners, parasitics, clocks, sdc,
constrained, exceptions and goals. The kit's DRC decks took 7,300 s. The run
ended:

.. code-block:: text

   figures: bench_block_cycles=567 bench_latency_cycles=575 synth_cells=42957 die_area_um2=3.1297e+06 core_area_um2=3.0512e+06 cell_area_um2=7.6182e+05 wire_length_um=3.8178e+06 power_mw=114.01 period_ns=7.14 setup_slack_ns=-1.9139 hold_slack_ns=-0.018605 timed_endpoints=41010 exceptions=9 excepted_endpoints=6 max_delays_ns=7.14
   SIGNOFF FAIL fdps (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The misses now stand in
``signoff/pending``, and a run of the two failing checks on the same layout
with those rows reads OPEN for both.

Static IR drop is 0.146% on VSS and 0.145% on VDD, fed over the 90 TopMetal1
pin shapes of each net, so the chip's own drop comes on top of it. Power on
the workload is 114.0 mW at the typical corner, 42.2 mW of it in the clock
network and 17.1 mW in the macros.

The worst setup path (slow corner, the tree's buffers left out):

.. code-block:: text

     2  155.8776    0.8082    0.8983    3.0671 v u_sequencer.init_wr_en$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     7  272.6337    0.7128    0.8554    3.9225 v fanout2869/X (sg13g2_buf_2)
     1   57.1819    0.4921    0.7667    4.6892 ^ _40790_/Y (sg13g2_inv_1)
     8  488.6246    0.7800    0.8382    5.5274 ^ fanout2856/X (sg13g2_buf_4)
     4  218.8732    1.3825    1.3666    6.8941 ^ fanout2834/X (sg13g2_buf_1)
     4  146.9125    0.4735    0.7786    7.6727 ^ fanout2833/X (sg13g2_buf_2)
     7   42.3386    0.2762    0.4337    8.1064 ^ fanout2822/X (sg13g2_buf_1)
     1    5.8710    0.1248    0.1636    8.2700 v _70999_/Y (sg13g2_o21ai_1)
     1  215.9471    2.7469    2.1355   10.4055 ^ _71000_/Y (sg13g2_a21oi_1)
                    2.7494    0.0738   10.4792 ^ g_bank[1].u_bank_pair.g_set[0].b_din_q[3]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
                                       -1.9139   slack (VIOLATED)

``init_wr_en`` of the sequencer reaches the write-data multiplexer of every
bank through six levels of fanout buffers, and the last gate, placed in the
central band, drives 216 fF of wire into the channel. The worst path of the
clock's group in the report ends at a ``b_din_q`` register at the macro pins,
and the worst slew misses are at such registers too. At global route the same paths met with +0.002 ns: the detailed routes to the
channels are longer than their global routes. Placement is not timing-driven
(to fit the CI budget), and nothing keeps the last gate of such a cone near
its register.

Review findings DR7 and DR8
---------------------------

``make review-report`` on the routed block (the flow's own extraction, not
sign-off's):

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Worst slack
   * - Macro outputs to their registers (DR7)
     - slow, setup
     - +0.418 ns
   * - Read-back to ``bist_dout_a`` and ``bist_dout_b`` (DR7)
     - slow, setup
     - +2.548 ns
   * - Into a macro input (DR8)
     - fast, hold
     - +0.006 ns
   * - Into a macro input (DR8)
     - slow, hold
     - +0.043 ns

Hold at the macro inputs is met at both corners, with 209 hold buffers in the
layout (176 from the tree stage and 33 from global routing). Sign-off's own
hold misses are on scan paths between registers, not at the macros.

Own checks
----------

``make checks`` on the routed block, every one passed:

.. code-block:: text

   chain  traced  measured  unknown  inverted
       0     708       708      708        no  PASS
       ...
       7     709       709      709        no  PASS
   RESET SAMPLES 205, unknown control outputs 0, m_axis_tdata unknown in 205
   PASS 0.04% of gcells on Metal2 to Metal5 outside the macros above 90% of their tracks (limit 1%)
   PASS TopMetal2 shapes in 6_final.gds: 0 (0 labels)
   PASS utilisation at the floorplan 45.89% (target 46.0% +- 1.0)
   PASS no cells between the pairs at x = 10.08 um (blocked, 0 cells inside)
   PASS no cells between the pairs at x = 1524.85 um (blocked, 0 cells inside)

No clock-pin slew check was run, because no SDC of the project limits the
transition on clock paths.

Hand-off views
--------------

``make views`` wrote the LEF (2237.76 by 1398.6 um, class BLOCK), the
Liberty models of the slow and fast corners, each in a session of its own,
the netlist, the SPEF, the SDC, the GDS and the north pin positions. The
clock-to-output of ``m_axis_tdata[0]`` reads 3.13 ns in the slow model and
1.40 ns in the fast one. The views are of a block that is not signed off.
