Run 06: clock on Metal4 and Metal5, first detailed route
========================================================

Run 06 (e590ed8) took run 03's placement through the clock tree, global
routing and detailed routing with the clock on Metal4 and Metal5 (run 05).
Its global route decided the placement blockage between the bank pairs that
run 07 has.

Clock tree and global route
---------------------------

The tree stage needed 172 hold buffers (563 in run 04). Global routing used
34.0% of the resources with no overflow, and 0.04% of gcells outside the
macros were above 90% of their tracks (``make congestion-check``). The
repairs with routing parasitics:

.. code-block:: text

   [INFO RSZ-0034] Found 188 slew violations.
   [INFO RSZ-0036] Found 61 capacitance violations.
   [INFO RSZ-0038] Inserted 263 buffers in 249 nets.
   Took 552 seconds: repair_design -verbose
       final |       5 |      34 |        8 |      0 |     2 |    +0.0% |   -0.073 |        0.0 |       -0.1 |      2 | g_bank\[2\].u_bank_pair.g_set\[1\].a_dout_q\[17\]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 48 endpoints with hold violations.
       final |       0 |      51 |            0 |    +0.1% |   0.030 |   0.000 | u_bist.pin_a[71]$_DFF_P_/D
   Took 513 seconds: repair_timing -setup_margin 0 -hold_margin 0.03 -repair_tns 100 -verbose

Hold repair now took 51 buffers and under 9 minutes, against more than 30
minutes unfinished in run 05. After antenna repair (283 diodes) the stage's
report still listed 64 slew, 7 fanout and 5 capacitance violations, and
setup at -0.52 ns:

.. code-block:: text

   g_bank[2].u_bank_pair.g_set[1].u_sram.u_macro/B_BIST_DIN[31]    0.60    1.54   -0.95 (VIOLATED)
   g_bank[0].u_bank_pair.g_set[0].b_din_q[21]$_SDFF_PP0_/D    2.51    3.08   -0.57 (VIOLATED)
   g_bank[2].u_bank_pair.g_set[1].u_sram.u_macro/A_DOUT[17]    0.064    0.351   -0.287 (VIOLATED)

Cause
-----

Every one of these nets ends at a macro pin or a channel register and starts
between the two pairs of a column. The driver of ``B_BIST_DIN[31]``, a repair
buffer, stood at (2204.6, 895.9) um, below the set 1 macro of bank 2, and the
pins are in the channel above that macro. Metal1 to Metal4 are blocked over
the macro, so the net went round its west end: 0.36 pF of wire for 370 um
between the points. ``b_din_q[21]`` of bank 0 had its driver 333 um away,
below the set 1 macro, and 0.24 pF. The SRAM read register that missed setup
drove ``A_DOUT[17]`` over 0.35 pF for the same reason.

The placer had put 8,689 cells in the two spaces between the pairs (703 by
468 um each), where it sees distances straight across the macros. Run 07
covers those spaces with a hard placement blockage (``flow/rows.tcl``), and
the floorplan check now fails on any cell inside them (it reports 3,515 and
5,174 cells on this run's placement).

The blocked space also held the clock pin, at the west edge between the
pairs. The first attempt with the blockage stopped at the tree stage with
DPL-0036 on ``delaybuf_17_clk_core``, which had no legal site within reach
of the pin, so the pin moved to the south edge near the middle of the band.

Detailed route
--------------

The stock ``do-route`` target ran global routing a second time before
detailed routing; that copy was stopped after 27 minutes, and the flow's
route and finish targets now name their stages.
