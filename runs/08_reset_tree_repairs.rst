Run 08: reset tree, fanout limit and repairs after antenna repair
=================================================================

Run 08 started from run 07's placement (the same ``3_place.odb``, copied) and
ran the tree, global routing, detailed routing, fill and GDS at 8 threads
with three changes (3310d32 and 427be36):

* ``flow/reset_tree.tcl`` sets the 92 buffers behind the reset synchroniser
  to ``sg13g2_buf_8`` after the tree is built.
* Every SDC states the Liberty fanout limit of 8 (``set_max_fanout``), so
  that repair_design repairs it.
* ``flow/post_global_route.tcl`` runs repair_design and repair_timing once
  more after antenna repair at global routing.

The first start of its global route was stopped when the stage report of run
07 showed the gating miss below, and the last change was added before the
stage ran again.

Global route
------------

.. code-block:: text

   [INFO FLW-0980] Reset tree buffers set to sg13g2_buf_8: 92.
   [INFO RSZ-0035] Found 20 fanout violations.
   [INFO RSZ-0038] Inserted 41 buffers in 29 nets.
   worst slack max 0.00
   worst slack min 0.03

The recovery path from the synchroniser met with +4.11 ns at global route
(-0.50 ns in run 07). Before the added repairs, the enable of set 1's clock
gate missed its gating check by 0.59 ns behind an antenna diode (a
``sg13g2_nand4_1`` driving 0.16 pF at a slew of 2.8 ns); after them the stage
ended with setup at 0.00 ns and hold at +0.03 ns. Two slew misses and one
capacitance miss stayed, on a net that runs from bank pair 2's channel to bank
pair 3's (``_67861_/Y``, 0.34 pF), which repair_design did not buffer.

After detailed routing
----------------------

The flow's final report, with its own extraction, read much the same as run
07's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Worst setup slack, slow
     - -1.21 ns
     - -1.27 ns
   * - Total negative setup slack
     - -40.8 ns
     - -36.4 ns
   * - Setup and hold endpoints that miss
     - 99 and 11
     - 85 and 5
   * - Slew, fanout and capacitance misses
     - 43, 25 and 50
     - 44, 3 and 66

The fanout misses are gone, but most setup and electrical misses arise only
in detailed routing: the routed nets to the channel registers are longer
than their global routes. The worst path of both runs ends at a ``b_din_q``
register of a bank pair, after an ``sg13g2_a21oi_1`` that drives 0.19 pF at a
slew of 2.5 ns. The timing ECO on the routed database was started on this
run too, and stopped after its first detailed route to free the cores for
the sign-off run of run 07's ECO. Run 08 has no sign-off run.
