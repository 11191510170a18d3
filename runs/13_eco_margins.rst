Run 13: second ECO round with repair margins and the typical corner
===================================================================

Why
---

After run 12's two ECO rounds, 3 slew and 44 capacitance pins stayed over at
the slow corner, 21 at the typical and 5 at the fast one, mostly long nets
that the rounds had reported as repaired (run 12's second round: 52 nets
repaired with one buffer). Two causes were taken on together:

* A net that repair_design touches is judged on a placement estimate, which
  reads long nets about a quarter light (run 11). Margins of 30% on slew and
  capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``) make up for it.
* The SRAM output pins' limit of 64 fF binds at the typical and fast corners,
  and the flow had no typical corner. The round loaded the typical Liberty and
  sign-off's typical SPEF as a third corner.

What ran
--------

Run 12's first ECO round (``eco1``) repaired again as the flow variant
``eco2m``, in place of its second round: ``flow/eco.tcl`` at 4033d2c with
``CAP_MARGIN=30 SLEW_MARGIN=30 CORNERS="slow fast typ"`` and sign-off's SPEF
of all three corners, at 4 threads. These are the settings that ``make eco``
gives both rounds from the commit after this run; a full run of them has not
been made.

.. code-block:: text

   worst slack max 0.15
   worst slack min 0.03
   [INFO RSZ-0034] Found 197 slew violations.
   [INFO RSZ-0036] Found 205 capacitance violations.
   [INFO RSZ-0039] Resized 83 instances.
   [INFO RSZ-0038] Inserted 132 buffers in 317 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO FLW-0990] ECO: 481 instances new, moved or resized; 958 nets routed again.
   [INFO GRT-0015] Inserted 33 diodes.

It routed to 0 violations with two rounds of antenna repair.

Sign-off (``--only slack,electrical,antenna,routing``)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, second round
     - Run 13
   * - Setup and hold
     - met
     - met
   * - Removal, capture, fast
     - -0.023 ns, 2 endpoints
     - -0.022 ns, 2 endpoints
   * - Slew pins over, slow
     - 3
     - 0
   * - Capacitance pins over, slow, typical, fast
     - 44, 21, 5
     - 3, 1, 0
   * - Antenna, routing
     - pass
     - pass

The capacitance misses left: ``fanout15632/X`` (a fanout buffer of this
round) at 360 fF against 300 at the slow corner and 324 fF at the typical,
and ``A_DOUT[27]`` of bank 0, set 1 at 70.8 fF against 64. The removal miss
is run 12's and needs a repair in capture mode. The DRC decks, LVS and the
rest of sign-off were not run on this layout.
