Run 14: make eco at ba252d0 on run 12's routed block
====================================================

``make eco NUM_CORES=8`` at commit ba252d0 (two ECO rounds, each on sign-off's
extraction of the layout before it, with 30% slew and capacitance margins at
the slow, typical and fast corners) on run 12's routed block before its ECO,
in a flow folder of its own. The two rounds took 68 minutes. Then ``signoff
run --only slack,electrical,antenna,routing -j 8`` on the result.

.. code-block:: text

   round 1, on sign-off's extraction of run 12's routed block
   worst slack max -0.57
   worst slack min -0.04
   [INFO RSZ-0034] Found 246 slew violations.
   [INFO RSZ-0036] Found 190 capacitance violations.
   [INFO RSZ-0038] Inserted 152 buffers in 342 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0990] ECO: 672 instances new, moved or resized; 1318 nets routed again.
   [INFO GRT-0015] Inserted 39 diodes.
   round 2, on sign-off's extraction of round 1
   worst slack max 0.46
   worst slack min 0.01
   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0036] Found 158 capacitance violations.
   [INFO RSZ-0038] Inserted 20 buffers in 187 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0990] ECO: 94 instances new, moved or resized; 195 nets routed again.

Both rounds routed to 0 violations and ended with 0 antenna violations.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 91 s
   FAIL  electrical   25 of 29 items passed, 221 s
   OPEN  slack        56 of 57 items passed, 222 s
   PASS  routing      6 of 6 items passed, 480 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (ECO at 4033d2c)
     - Run 14 (ECO at ba252d0)
   * - Worst setup slack
     - +0.119 ns
     - +0.372 ns
   * - Worst hold slack, func, fast
     - +0.031 ns
     - +0.021 ns
   * - Removal, capture, fast
     - -0.023 ns, 2 endpoints
     - -0.024 ns, 2 endpoints
   * - Slew pins over
     - 3 at the slow corner
     - none
   * - Capacitance pins over, slow, typical, fast
     - 44, 21, 5
     - 1, 0, 0

Electrical fails only because run 12's slew row is no longer needed; the one
capacitance pin left is ``A_DOUT[27]`` of bank 0, set 1 at 70.4 fF against
64 fF at the slow corner, in every mode. The DRC decks, LVS and the rest of
sign-off were not run on this layout, and the flow before the ECO ran at 4
threads (run 12), so this is not the result of ``make signoff`` at the head.
