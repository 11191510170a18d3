Run 11: timing ECO on sign-off's extraction, two rounds on run 07's block
=========================================================================

Why
---

Run 07's routed block read -1.914 ns of setup in sign-off, but -0.07 ns on
the flow's placement estimates and -1.21 ns on the flow's own extraction (the
first line of run 09's ECO log). Loaded into OpenROAD with the Liberty of the
slow corner and the block's SDC, sign-off's own SPEF of the slow corner gives
the same figure as sign-off (``worst slack max -1.91``, ``tns max -123.90``).
Two differences explain the gap:

* Sign-off's extraction uses the kit's rules, gives each via cut the
  technology LEF's resistance (20 ohm on Via1 to Via4; the platform's
  estimates give 2 ohm) and scales capacitance by 1.12 at the slow corner
  (``*C_UNIT 1.12 PF`` in its SPEF) and 0.88 at the fast one.
* Long nets route longer than estimated. Against the typical SPEF, nets of
  more than 100 fF came out 1.31 times their placement estimate and 1.23
  times their global-route estimate (medians of 755 and 743 nets). On the
  worst path, the last gate (``_71000_``, an ``a21oi_1``) drives 113 fF by
  placement estimate and 216 fF in sign-off at the slow corner, and a
  ``buf_1`` of the fanout tree 89 fF against 219 fF.

Run 09's ECO read the flow's SPEF, and the nets that it made had no
parasitics at all (EST-0027).

What ran
--------

``flow/eco.tcl`` as at 4033d2c, at 4 threads, on run 07's ``6_final.odb``:
the repairs read sign-off's SPEF one file a corner (``read_spef -corner``)
after ``estimate_parasitics -placement``, so that new and changed nets get
placement estimates; setup is repaired with a margin of 0.05 ns. The first
round read sign-off's extraction of run 07 (``signoff run --only
parasitics``), the second that of the first round's result.

.. code-block:: text

   round 1
   worst slack max -1.91
   worst slack min -0.02
   [INFO RSZ-0034] Found 55 slew violations.
   [INFO RSZ-0036] Found 104 capacitance violations.
   [INFO RSZ-0038] Inserted 129 buffers in 183 nets.
   [INFO RSZ-0094] Found 107 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO FLW-0990] ECO: 602 instances new, moved or resized; 1076 nets routed again.
   [INFO GRT-0015] Inserted 81 diodes.
   round 2
   worst slack max -0.73
   worst slack min 0.01
   [INFO RSZ-0036] Found 54 capacitance violations.
   [INFO RSZ-0094] Found 29 endpoints with setup violations.
   [INFO FLW-0990] ECO: 126 instances new, moved or resized; 260 nets routed again.

Each round routed clean (0 violations) and needed three or four rounds of
antenna repair after detailed routing, each about ten minutes.

Sign-off on each result (``--only slack,electrical,antenna,routing``)
-------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - After round 1
     - After round 2
   * - Setup, func, slow
     - -1.914 ns, 194 endpoints, -123.9 ns
     - -0.733 ns, 13 endpoints, -2.43 ns
     - -0.124 ns, 2 endpoints, -0.21 ns
   * - Hold, fast
     - -0.019 ns, 13 endpoints
     - met
     - met
   * - Slew pins over, slow
     - 98
     - 14
     - 4 (SRAM inputs, 0.671 ns against 0.595)
   * - Capacitance pins over, slow, typical, fast
     - 107, 51, 22
     - 51, 19, 5
     - 49, 17, 6
   * - Antenna, routing
     - pass
     - pass
     - pass

Setup converges over the rounds. The capacitance misses do not: the same
pins (``_69011_/Y``, 372 fF against 300; ``A_DOUT[9]`` of bank 3, set 0,
90 fF against 64 at the fast corner) stay over after both rounds. The
likely cause, not yet shown: once repair_design touches a net, the net's
extracted parasitics give way to a placement estimate, which reads about a
quarter lower on such long nets, so the repair stops short. In round 2 of run
12 repair_design reported 52 nets repaired with one buffer and four resized
cells. The SRAM output pins' limit of 64 fF binds at the
typical and fast corners only, and the flow has no typical corner.
The DRC decks were not run on these layouts.
