Run 27: the ECO's slow-net step at 70% and locked legalisation, on run 26's base layout
=======================================================================================

The ECO of commit 1871c07 (``make eco NUM_CORES=8``, then ``make -k views
signoff-run checks review-report size-report``) on a copy of run 26's base
layout, from 02:27 to 04:44. Since 98d4ff6 (run 26) the files of the
stages from synthesis to the base GDS changed only in comments of three RTL
files: CI at 0eeaa36 synthesised the same netlist and placed the same
database as run 26 (md5 of ``1_2_yosys.v`` b6a174a5 and of ``3_place.odb``
8018faf1 in both), and the stages after placement read no changed file, so
the base layout was copied from run 26 rather than built again. 1871c07
changes two things in the
timing ECO (``flow/eco.tcl``, ``flow/upsize_drivers.tcl``):

* ``fdps_buffer_slow_drivers`` reads the capacitance report as well as the
  slew report and takes every pin over 70% of its limit (it took logic
  gates over 80% of their slew limit before), giving a buffer or inverter
  below drive 16 the next drive and any other driver a ``sg13g2_buf_4``
  after it, and runs in all three rounds.
* Every cell that a round did not add or resize is locked for its
  ``detailed_placement`` (``FLW-0903``).

The cause of run 26's two misses
--------------------------------

Read on run 26's databases with sign-off's extraction of each round's
input (slow corner):

.. list-table::
   :header-rows: 1

   * - Pin
     - Base
     - After round 1
     - After round 2 (final)
     - Placement estimate
   * - ``a_dout_q[22]`` of bank 1 set 0, ``sg13g2_sdfrbpq_2``, capacitance
     - 478.6 fF, 79.8%
     - 506.1 fF, 84.4%
     - 501.2 fF, 83.5%
     - 195.1 fF
   * - ``_71206_/Y``, ``sg13g2_a21oi_1``, slew
     - 1.966 ns, 78.4%
     - 1.952 ns, 77.9%
     - 2.047 ns, 81.6%
     - 1.156 ns (89 fF)

The register drives its scan successor, ``a_addr_q[1]`` of bank 0 set 1,
780 um away across the west column's gap. ``repair_design`` (30% margin in
the ECO) found both on the extraction and repaired them on the estimate,
on which neither needed anything; the driver step had no stronger flop for
a drive-2 register, and the slow-driver step took only slews over 80%.
Round 2 routed ``_02030_`` again (152.7 to 160.2 fF) and took it over 80%;
the drivers-only round had no slew step.

Run 26's register clock spread, read so: base 0.690 ns, after round 1
0.822 ns, after round 2 0.789 ns, final 0.791 ns. Round 1's legalisation
moved ``clkbuf_leaf_4`` of set 1's tree by 11 um, so its level-4 net
``clknet_4_4_0`` (2,215 um of Metal4 and Metal5 from a ``sg13g2_buf_8`` at
(713, 885)) was routed again, and the slew at ``clkbuf_leaf_56``'s input
went from 0.469 to 0.624 ns: its two registers (``a_addr_q[0]`` and ``[1]``
of bank 1 set 1) from 2.744 to 2.923 ns.

Result
------

Round 1 swapped 269 drivers and buffered 92 nets (47 after their drivers, 45
before SRAM inputs); ``repair_design`` then had nothing left to do; 500 cells
changed and 1,210 nets were routed again (run 26: 964 and 2,031). Round 2:
15 buffers, 62 cells, 139 nets.

``SIGNOFF FAIL fdps: 29 passed; failed: rebuilt`` (the committed views were
release 1.3's); every own check passed. Setup +0.333 ns, hold +0.051 ns,
power 88.7 mW, cell area 739,930 um2. Review report on sign-off's
extraction:

.. code-block:: text

   registers            5749   5672    2.091    2.332    2.828    0.738   (slow)
   SRAM clock pins        32     32    1.963    2.086    2.319    0.356   (slow)
   Nearest the capacitance limit: g_bank[2].u_bank_pair.g_set[1].a_dout_q[5]$_DFF_P_/Q 369.5 of 600 fF, 61.6%
   Nearest the slew limit: _71261_/Y 1.743 of 2.507 ns, 69.5%

Both misses of run 26 were closed; the spread was not (0.738 ns against
0.727). The clock routes stayed as they were (``clknet_4_4_0`` and
``clknet_4_6_0`` unchanged in length), but a signal net routed again in
round 1 (``net12743``) now runs beside set 1's level-2 net ``clknet_2_1_1``
and couples 29 fF onto it (56 to 83 fF), which made the 36 registers on
``clknet_4_6_0``'s leaves 0.045 to 0.053 ns later. The latest registers are
those on the four segment-to-leaf nets of the set trees that cross the
macro rows from the band (``clknet_4_1_0`` of set 0, ``clknet_4_4_0``,
``4_6_0`` and ``4_7_0`` of set 1), 0.38 to 0.47 ns of slew at their far leaf
inputs where the rest of the register tree reads under 0.25 ns. The SRAMs
were 0.246 ns before the register mean, as on the base layout: run 26's
0.30 came from its ECO routing their tree nets again. This led to the tree
step of 0eeaa36 (run 28) and 2f8d66f.
