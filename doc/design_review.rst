Design review
=============

Before design work the plan was checked in independent readings of the
requirements and the plan alone. Each reading worked concrete cases through
the plan and kept only faults that it could show. A second
reading of the plan added three more cases (R1 to R3), a reading of the
routed layout seven more (C1 to C7), a reading of release 1.0 seven more
(P1 to P7), and a reading of release 1.1 for its power respin seven more (Q1
to Q7). The table keeps every
fault that held, its fix, the test or run that covers it, and its result.
Rows DR1 to C7 give it at release 1.0 (run 19, a ``make signoff`` from a
clean checkout of commit 7f42844 that ended in SIGNOFF PASS), rows P1 to P7
at release 1.1 (run 20 at 1c1027c), and rows Q1 to Q7 at release 1.2 (run
24, whose build passed the release bars at b41b93e), unless another run is named. Run 20
ran the same checks on the respin, and every one of them passed again.
The hold margins of C7 and DR8 are thinner there, +0.006 ns at the fast
corner (README and run 20's record).

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR1
     - Dropping the first 64 samples keeps the wrapped ends of the zero-phase
       response: 24 to 9.7 dB SNR at n = 252 to 255 against a long-block
       reference.
     - high
     - Keep n = 32 to 223, dropping 32 samples at each end.
     - Model test of the block method against one long-block reference, with
       an SNR floor at every kept position. Bit-exact bench comparison.
     - Passes: model tests (CI at 9bdb2d2; the model and its tests are
       unchanged at the release) and every bench run bit for bit.
   * - DR2
     - With the input always valid, a block waits about 440 cycles for the
       engine, so its latency nears 1,000 cycles.
     - high
     - The beat that carries a block's last symbol is accepted only when the
       swap can be taken at once.
     - Bench runs ``workload`` (figure ``latency_cycles``) and ``rated``, both
       at most 700.
     - Met: latency 575 cycles in ``workload`` and ``rated``.
   * - DR3
     - BIST_EN registered once reaches the macros while functional commands
       are still in flight. BIST during initialisation, and a reset released
       with ``bist_en`` high, lose the initialisation writes.
     - medium
     - BIST_EN reaches the macros two stages after functional access is
       blocked, commands are delayed to match, and initialisation waits for
       nine edges of ``bist_en`` low (interface specification, section BIST).
     - Assertion of the datasheet rule at every macro. Bench run ``bist``:
       entry during initialisation and in mid-traffic, then reset and a
       checked block.
     - Passes: the assertions and bench run ``bist``.
   * - DR4
     - A table copy issued one cycle before a packet's first beat lands after
       it and restores the old weights.
     - medium
     - A flag per weight of the other set, cleared at the swap and set by a
       packet write. Copies skip flagged weights.
     - Bench runs ``packet_offsets`` (a packet at every cycle offset across
       pass X) and ``short_packet``.
     - Passes: ``packet_offsets`` and ``short_packet``.
   * - DR5
     - Three plain complex multipliers and eight real ones use about 29,800
       cells before any flip-flop.
     - high
     - Four real weight multipliers shared over the two cycles of pass X, and
       three-product complex multipliers.
     - Cell counts at first synthesis and first placement in the run records.
     - 33,978 logic cells synthesised, 43,838 placed (``make size-report``).
   * - DR6
     - Sizing at synthesis lands about 15% over when placed, and sizing the
       core before scan gives 47.7% utilisation.
     - medium
     - Count at synthesis and at placement. Size the core from the netlist
       that the floorplan sees, scan flops included.
     - Floorplan check in CI (utilisation), cell counts in the run records.
     - Floorplan check passes on run 19's routed layout; 50.5% of the core
       used.
   * - DR7
     - B_DOUT registered only at the south edge misses setup by about 0.8 ns
       on BIST read-back.
     - medium
     - Register every B_DOUT pin at the macro, as for A_DOUT.
     - Setup of the read-back paths at the slow corner in the placed timing
       report.
     - Met: +1.217 ns and +2.002 ns.
   * - DR8
     - The slow corner asks for 0.95 to 1.38 ns of hold at the macro inputs,
       and short or BIST paths arrive too early.
     - medium
     - Budget hold delay at every macro input, or clock the macros early.
     - Hold at the macro pins at both corners after the clock tree, with the
       count of hold cells.
     - Met: +0.040 ns fast, +0.101 ns slow, 678 hold cells.
   * - DR9
     - All seven passes drain their pipelines, and pass X is deeper, so a
       block takes about 555 cycles.
     - low
     - Schedule recounted. Both targets still hold.
     - Figures ``block_cycles`` and ``latency_cycles`` of the workload run.
     - Met: 567 and 575 cycles.
   * - DR10
     - A 14-bit twiddle with 13 fraction bits cannot hold +1 or +j.
     - low
     - Twiddles carry 12 fraction bits, so every quarter turn is exact.
     - Model test of the table at W0 and the quarter turns.
     - Passes: model test (CI at 9bdb2d2, unchanged at the release).
   * - R1
     - Eight passes that each divide by 4 leave a full-scale constant input at
       96 of 32767 at the output, so the output saturation can never act.
     - high
     - The output stage shifts left by 24 - W bits before it saturates.
     - Model test of the output level against an unscaled floating-point
       filter. Bench run ``stalls`` with full-scale inputs that saturate.
     - Passes: model test (CI at 9bdb2d2, unchanged at the release) and
       ``stalls``.
   * - R2
     - With one flag per table word, a short packet of bins 0 to 63 flags
       words that also hold bins 64 to 127, so their new weights are dropped
       and the old ones come back.
     - medium
     - One flag per weight. A copy write uses the bit mask to skip only the
       flagged half of a word.
     - Bench run ``short_packet``, which loads a full table, then a short
       packet while the two sets differ, then short packets in consecutive
       blocks. Bench run ``split_packet``, with packets split across a block
       boundary and ending on an even beat.
     - Passes: ``short_packet`` and ``split_packet``.
   * - R3
     - A BIST command sent with the first or last edge of ``bist_en`` reaches
       its macro in the cycle after BIST_EN rises or just before it falls.
     - medium
     - Commands pass only when taken with ``bist_en`` high and reach the macro
       one edge after BIST_EN. BIST_EN falls two edges after the last command.
     - Assertion of the datasheet rule at every macro. Bench run ``bist`` with
       commands at the first and last edges of ``bist_en``.
     - Passes: the assertions and ``bist``.

   * - C1
     - The clock pin stood on the south edge, against the requirements' west
       edge, and the floorplan check had been changed to expect it there. The
       chip's top level would bring the clock to the west edge and find no pin.
     - high
     - ``clk_core`` on the west edge at the middle of the gap between bank
       pairs 0 and 1, with a corridor of six rows through that gap for the
       tree's trunk. The floorplan check expects the west edge again.
     - Floorplan check (``make floorplan-check`` in CI, and on the routed
       layout in ``make checks``), seen to fail on run 11's layout with the
       pin on the south edge. Clock insertion delay, spread and port
       registers against the mean in ``make review-report``.
     - Passes: floorplan check with the corridor; sign-off ``clocks``
       (tree, port skew, clock pin slew at most 104.9 ps against 150; run
       17 had failed one pin at 151.7 ps). Mean insertion delay 2.329 ns
       slow, 1.033 ns fast; port registers -0.087 to +0.024 ns of the mean.
   * - C2
     - The release of ``rst_n`` missed removal at the reset synchroniser in
       capture mode at the fast corner (-0.024 ns in run 14), because the flow
       and the ECO repaired hold with the function constraints only, which
       release ``rst_n`` for hold.
     - medium
     - The flow's constraints add capture mode's removal check at the
       synchroniser to the function constraints, so placement, the clock
       tree, global routing and the ECO repair it. The function exception
       and its reason stay in the sign-off constraints.
     - Sign-off ``slack`` in capture mode at the fast corner.
     - Met: hold and removal in every mode; removal +0.249 ns in capture at
       the fast corner, hold +0.036 ns.
   * - C3
     - An ``A_DOUT`` net of bank 0 set 1 loaded its pin with 70.4 fF against
       the SRAM's limit of 64 fF after the ECO (run 14), since placement left
       read-data registers away from their pins.
     - medium
     - Every read-data register is placed under its pin in the two rows next
       to the macro before global placement.
     - Sign-off ``electrical``. Longest ``DOUT`` net of each macro in
       ``make review-report``.
     - Met at the SRAM outputs: longest read-data net 43.3 um, 10.1 fF.
       ``electrical`` passes at every pin (run 16 had 6 slew pins over, two
       of them SRAM data inputs, and run 18 one capacitance pin).
   * - C4
     - ``signoff/pending`` held rows under which nothing failed any longer.
     - low
     - Each row is rewritten from the last whole run.
     - The whole sign-off run, which fails a pending row under which nothing
       fails.
     - Run 17 failed the row that run 16 had left, under which nothing
       failed any more. Run 19 ran with ``signoff/pending`` empty and
       passed; it is empty at the release.
   * - C5
     - The planned size of about 31,000 cells is far below what the layout
       holds at the narrowest allowed width.
     - low
     - The specification gives a measured breakdown of the routed block.
     - ``make size-report``.
     - Done: breakdown in the specification (section Size, run 17); run 19
       places 43,838 cells.
   * - C6
     - The outline was frozen with the RTL but no limit held it.
     - low
     - The locked limits cap the die area at 3,129,732 um\ :sup:`2`.
     - Sign-off ``lock`` and the die-area figure.
     - Passes in run 19: ``lock``, ``goals`` (die 3,129,731 um\ :sup:`2`).
   * - C7
     - Thin margins: function hold at the fast corner +0.021 ns and hold at the
       macro inputs +0.004 ns with 692 hold buffers (run 14 and run 12).
     - low
     - Watched, not changed. Paths are read before buffers are added.
     - Sign-off ``slack`` and ``make review-report`` (DR8).
     - Still thin: +0.025 ns at the fast corner in function, +0.030 ns at
       the macro inputs. A trial of the head's ECO with the clock step
       (after run 17) missed hold at two macro inputs by 0.017 and 0.015 ns;
       the cause was the ECO reading untouched nets on the placement
       estimate after ``repair_design``. Run 18, with parasitics matched to
       the edits: +0.027 ns at the fast corner, +0.027 ns fast and +0.078 ns
       slow at the macro inputs (637 hold cells), met in every mode. Run 19:
       +0.036 ns at the fast corner, +0.040 ns fast and +0.101 ns slow at the
       macro inputs (678 hold cells), met in every mode; setup +0.165 ns.
   * - P1
     - The block has no spare cells, so a logic fix found at chip level needs
       new base layers.
     - high
     - Clusters of spare cells placed after global placement
       (``flow/spares.tcl``, mix in ``flow/spare_cells.txt``), inputs tied,
       outputs open, ``dont_touch`` but the flops, FIRM, on no chain; the
       final layout's spares are listed in ``fdps_spares.csv``.
     - ``make spare-check`` on the final layout, and ``make
       spare-check-fail``, which removes one cluster and must fail.
     - Passes in run 20 (at b9cbe92): 78 complete clusters, 1,248 cells
       with their ties, 15,285 um\ :sup:`2` (1.95%), the farthest cell
       132.8 um from a complete cluster; with cluster 063 removed the check
       fails (319 cells over 150 um).
   * - P2
     - The ECO round read the nets that it made or reconnected with no wire,
       so its hold checks read misses that sign-off did not see and its
       driver step after ``repair_design`` took none of the new nets.
     - medium
     - Each net left out of the extraction is estimated on its own after
       ``read_spef``.
     - Each round's own readings against sign-off's timing on that round's
       layout (run 20's record).
     - Run 20: every round's last hold check read 0 endpoints under its
       margin (run 19: 21 and 10 phantom misses). Sign-off read the rounds'
       layouts 0.08 and 0.024 ns below the rounds' own hold, the cost of
       routing the nets that they made (run 20's record).
   * - P3
     - Register outputs near their capacitance limit, which no step took
       (286.8 fF of 300 in run 19).
     - medium
     - ``repair_design`` keeps 25% of every capacitance and slew limit free
       from placement on, and every ECO round gives scan flops of drive 1
       over 60% of their limit the drive of two.
     - Sign-off ``electrical``; ``make review-report`` lists the ten pins
       nearest each limit. Target: at most 80% at the slow corner.
     - Missed by one output in run 20: ``_41386_/X``, a ``mux2_1`` of the
       BIST read-back driving one register 600 um away, at 80.4% (241.2 fF
       of 300), whose net routes at twice the estimate that
       ``repair_design`` judges it on; every other output at most 75.0%,
       the former worst registers included. Slew: outputs at most 78.1%,
       SRAM inputs 75.1%. Met after the release by the head's flow, whose
       third ECO round also gives logic gates the drive of two (run 23 at
       f27cfc4: every output at most 75.0%, SIGNOFF PASS). Missed again in
       run 26 (83.5% capacitance at a drive-2 register, 81.6% slew), since
       ``repair_design`` repairs on the estimate; every ECO round now
       buffers or strengthens each net over 70% of a limit on the
       extraction. Run 29: at most 60.9% capacitance and 68.2% slew.
   * - P4
     - The worst setup path (+0.165 ns in run 19) was not traced.
     - medium
     - Traced: one register, ``u_sequencer.init_wr_en``, drove 344 port-B
       registers in all four bank pairs through a trunk of 3.7 ns across the
       field, and an ECO split its net behind a ``buf_1`` because antenna
       diodes counted toward fanout (0.730 ns lost against run 18). The
       register is now one copy for each bank pair, kept apart in synthesis.
     - Sign-off ``bench``, ``mutants`` and ``equiv`` on the new RTL; the
       slack of the four copies on sign-off's extraction.
     - Run 20: the four copies have +2.662 to +3.698 ns of setup on the
       final layout (+0.165 ns in run 19); worst setup +0.334 ns on another
       path. Bench, mutants (30 of 30, 18 of 20) and equivalence pass. The
       ECO still counts diodes as fanout (listed open).
   * - P5
     - ``scan_en`` was timed in no mode, so its tree to the scan-enable pins
       was never checked.
     - medium
     - Capture mode leaves ``scan_en`` free, with the test controller's
       budget of 0 to 3.6 ns.
     - Sign-off ``slack`` in capture; ``make review-report`` gives its
       latest and earliest arrival.
     - Run 20: met in capture at both corners; latest arrival 27.59 ns
       after the port at the slow corner (setup +8.267 ns), earliest 0.077
       ns at the fast corner (hold +0.012 ns).
   * - P6
     - Nothing tested that the clock gates close, and two control mutants
       that keep the engine clock running survived.
     - medium
     - The specification states when each gate is open. An own Icarus bench
       (``make gate-check``) reads the enables and holds them to that rule
       in reset, idle, BIST and around blocks. The sign-off bench reads only
       ports and the mutants check strips assertions, so both stay as they
       are.
     - ``make gate-check`` in CI and ``make checks``; ``make
       gate-check-mutants``.
     - Passes on the RTL (10 s, in CI); ``make gate-check-mutants`` passes,
       since the check fails on both engine mutants. The sign-off mutants
       check still reports them as survivors.
   * - P7
     - The README claimed a tag that the repository does not keep, and this
       document spoke of reviewers.
     - low
     - The README names release commits only. This document says what the
       review was.
     - Reading of the README and this document.
     - Done at release 1.1.
   * - Q1
     - The clock tree was the stock one: 1,287 ``sg13g2_buf_16`` every 100
       um, 16 levels deep, and 474 dummy loads (66,088 um2, nearly a tenth
       of the cell area), with the register arrivals spread over 0.838 ns at
       the slow corner.
     - high
     - ``sg13g2_buf_4`` leaves for up to eight sinks within 60 um,
       ``sg13g2_buf_8`` segments every 200 um on Metal4 and Metal5, a
       ``sg13g2_buf_16`` root, no dummy loads, and the branches behind the
       three gates balanced to the latest one by buffers at their tops. The
       macros stay clocked early.
     - ``make tree-report`` at the clock-tree stage, at global route and on
       the final layout with sign-off's extraction; ``make review-report``
       for DR7 and DR8; sign-off ``clocks``.
     - Partly met in run 24. 1,168 tree cells, 23,128 um2, no dummy loads
       (release 1.1: 1,761 with the dummy loads, 66,088 um2). Register
       spread on sign-off's extraction 0.727 ns slow and 0.348 ns fast
       (0.838 and 0.437), which misses the aim of 0.5 ns because the
       balance is made on placement estimates (0.416 ns there) and the
       channel registers' routed clock nets come out slower. The SRAMs are
       0.25 ns before the register mean at the slow corner (0.31 ns), DR7
       +1.003 and +1.993 ns, DR8 +0.053 ns fast, clock pins at most 72.2 ps
       at the typical corner (108.2 ps), port skew 0.19 ns. Run 29 (release 1.4): the ECO
       locks unchanged cells and gives slow segment nets' buffers the drive
       of 16; spread 0.565 ns slow and 0.289 ns fast, SRAMs 0.53 ns early,
       DR7 +1.285 and +2.039 ns, DR8 +0.079 ns, 765 hold cells.
   * - Q2
     - Power was not broken down anywhere in the records.
     - high
     - ``scripts/power_split.py`` splits a sign-off run's power by group,
       kind of cell and unit. Release 1.1's 109.9 mW: clock tree buffers
       35.3, flops 39.5, SRAMs 17.0, logic 11.7, dummy loads 2.2 mW. The
       clock network came first, and no clock gate was added.
     - Sign-off ``power`` on the routed layout, mode ``func``, typical
       corner, the whole workload run. Target: at most 98.9 mW.
     - Met in run 24: 89.0 mW (release 1.1: 109.9 mW), clock network 16.9
       mW (37.6), flops 39.3, SRAMs 17.0, logic 11.8 mW. The clock network
       came first and sufficed, so no clock gate was proposed.
   * - Q3
     - Hold was thin: +0.006 ns at the fast corner in release 1.1, against
       +0.036 ns in release 1.0.
     - high
     - The flow and the ECO repair hold to a margin of 0.05 ns (was 0.03),
       and ``scan_en`` is timed in the flow, so that capture's paths to the
       scan-enable pins get hold repair too.
     - Sign-off ``slack`` and the goal ``hold_slack_ns`` at least +0.036 ns.
     - Met in run 24 with a margin of 0.05 ns: hold +0.053 ns at the fast
       corner in every mode (release 1.1: +0.006 ns). The layout holds 994
       hold cells (16,215 um2, 0.46 mW), against 889 (14,517 um2, 0.43 mW).
   * - Q4
     - ``scan_en`` was a fanout chain of 876 ``sg13g2_buf_1`` up to 68 deep,
       27.59 ns from the port to its last scan-enable pin at the slow corner,
       with hold +0.012 ns in capture.
     - medium
     - ``flow/scan_enable_tree.tcl`` rebuilds it after placement as a
       balanced tree of four levels, and the flow times it with the test
       controller's budget.
     - ``make tree-report``, ``make review-report`` and sign-off ``slack``
       in capture. Target: latest arrival at most 5 ns, hold at least +0.036
       ns.
     - Met in run 24: 812 buffers in four levels, latest scan-enable pin
       1.898 ns after the port at the slow corner (27.59 ns), earliest 0.455
       ns at the fast one, hold at the scan-enable pins +0.354 ns in
       capture; the integration notes give the new arrival.
   * - Q5
     - The ECO's ``repair_design`` counted antenna diodes toward the fanout
       limit and split such nets behind a buffer (release 1.1: 4 buffers in
       the first round, 1 in the second, each with one more behind it in
       the first round).
     - medium
     - In the ECO, diodes are taken off their nets for ``repair_design``
       and put back after it on the net that reaches the pin that they
       protect (``flow/diodes.tcl``).
     - ``make diode-count``, checked against each round's log.
     - Met in run 24. Release 1.1: 4 buffers owed to diodes in the first
       round and 1 in the second, each with one more behind it in the
       first. Run 24: none in any round (17, 8 and 0 buffers from
       ``repair_design``, each round's log agreeing), while 3 nets of each
       round's input were over the limit only by their diodes and were left
       as they were. The repair after global routing still counts diodes,
       because taking them off there stopped ``repair_design`` on EST-0104.
   * - Q6
     - Power could be bought with area or margin.
     - high
     - Goals in the sign-off configuration: cell area at most 782,489 um2,
       setup at least +0.20 ns, hold at least +0.036 ns. The 80% rule and
       the spare cells' rule stay.
     - Sign-off ``goals``, ``make review-report``, ``make spare-check``.
     - Met in run 24: cell area 743,060 um2, setup +0.508 ns, hold +0.053
       ns, and sign-off's goals pass. Capacitance at most 60.5% and
       slew at most 77.9% of the limits at the slow corner. Spares: 80
       clusters of release 1.1's twelve cells and four ties (78 in release
       1.1), every cell within 131.6 um of a complete cluster, 2.11% of the
       area. Run 29: cell area 738,615 um2, setup +0.317 ns, hold +0.052 ns,
       capacitance at most 60.9% and slew at most 68.2%.
   * - Q7
     - The README's status ran to several paragraphs, and the layout picture
       showed only grey cells.
     - medium
     - One short paragraph a release in the README, the table from the
       release run, a short list of open items, and a second picture of the
       clock tree and the spare clusters (``make tree-image``).
     - Reading of the README; ``runs/clock_tree.png``.
     - Done at release 1.2: the README's status is one paragraph, the table
       gives both releases, and ``runs/clock_tree.png`` shows run 24's
       tree and spare clusters (release 1.1's beside it in
       ``runs/clock_tree_release_1_1.png``).

The suspicions that did not hold up were bank conflicts, the digit order of
the transforms, packets that straddle a swap, deadlock between loader, engine
and drain, unread random SRAM words, the SRAM read path with its register at
the pin, the routing capacity of a 150 um channel, the port budgets and the
static IR drop.
