Run 05: hold after global route, clock layers
=============================================

Run 05 took the clock tree of run 04 (7f8f524) through global routing again.
Setup repair with routing parasitics ended at +0.013 ns, as in run 04, but
hold repair was still working after 30 minutes and was stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 144 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.292 |  -6.320 | g_bank[0].u_bank_pair.g_set[1].a_addr_q[7]$_SDFF_PP0_/D
          30 |       0 |      25 |            0 |    +0.0% |  -0.088 |  -2.176 | g_bank[0].u_bank_pair.g_set[1].b_dout_q[4]$_DFF_P_/SCD
         130 |       0 |      83 |            0 |    +0.1% |  -0.019 |  -0.019 | g_bank[0].u_bank_pair.g_set[1].a_addr_q[0]$_DFF_P_/SCD

The record of run 03 gave -0.088 ns as the start of this repair. That figure
is the slack after 30 iterations; the repair starts at -0.292 ns.

Cause
-----

The clock tree stage had met hold everywhere with placement parasitics, so
the misses came from the routed clock. The worst path, at the fast corner,
shows the capture clock of ``a_addr_q[7]`` arriving 0.57 ns after the launch
clock, all of it on one leaf net of the set 1 gated tree:

.. code-block:: text

     5    0.470    0.029    0.061    1.256 ^ clkbuf_4_4_0_g_bank[0].u_bank_pair.g_set[1].u_sram.a_bist_clk_regs/X (sg13g2_buf_16)
     8    0.048    0.041    0.567    1.822 ^ clkbuf_leaf_12_g_bank[0].u_bank_pair.g_set[1].u_sram.a_bist_clk_regs/X (sg13g2_buf_16)

That net runs 257 um north and 140 um across from its driver to five leaf
buffers and carries 0.47 pF. The global router gave it 1,650 um of guides on
Metal2 and Metal3, which have 2.5 and 1.5 ohm/um, and 1,270 um on Metal4 and
Metal5, while the tree builder had estimated every clock wire at the
platform's single clock value. On a net of this length the difference is
about half a nanosecond. With the fix below the same net has 2,090 um of
guides on Metal4 and Metal5 and only short pin stubs below.

Fix
---

The clock is routed on Metal4 and Metal5 (0.63 and 0.68 ohm/um), and the tree
is built and its hold repaired against the same wires
(``flow/clock_wires.tcl`` before the tree, ``set_routing_layers -clock`` in
``flow/global_route.tcl``). Two trials from the same placement, both read at
global route before any repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Clock on Metal4 and Metal5 at global route only
     - Tree built for Metal4 and Metal5 as well
   * - Hold buffers at the tree stage
     - 563
     - 563
     - 172
   * - Worst hold after global route
     - -0.30 ns
     - -0.05 ns
     - -0.12 ns
   * - Total negative hold slack
     - -5.93 ns
     - -0.28 ns
     - -0.84 ns
   * - Routing resources used
     - 34.2%
     - 34.0%
     - 34.0%

The last column was kept, because it needs a third of the hold buffers and
its tree is balanced against the wires that it gets. Setup before repair is
dominated in all three by the slew of long nets that the repair after global
routing fixes (run 05 started its setup repair at -1.51 ns and ended at
+0.013 ns).
