Verification plan
=================

The top-level testbench (``tb/fdps_tb.sv``, module ``fdps_tb``) drives the
pulse shaper through its ports alone and compares every output beat, bit for
bit, with vectors that the reference model writes into ``tests/cases``. It is
written from the interface specification and reads nothing inside the design,
which stands once as ``dut``. Each run is chosen by a ``+test`` plusarg, and a
``+seed`` plusarg selects the random gaps, back-pressure and reset cycle. The
clock period comes from ``+period_ns``.

We change every bench input at the falling edge of ``clk_core`` and
sample every output at the rising edge, so a transfer is counted in the same
cycle as the design counts it, at RTL and at gate level alike. A run ends with
``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the reason and
stops with a non-zero status.

Test vectors
------------

The model's generator (``model/gen_cases.py``) writes one folder for each case.
Every file starts with a comment line naming the generator, and holds one hex
word a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Bits
   * - ``stimulus.hex``
     - One input beat
     - 72 bits, with the gap in ``[71:56]``, ``tuser`` in bit 52, ``tlast``
       in bit 48, ``tdata`` in ``[47:0]`` and zeros elsewhere
   * - ``expected.hex``
     - One output beat
     - 68 bits, with ``tlast`` in bit 64, ``tdata`` in ``[63:0]`` and zeros
       elsewhere
   * - ``info.hex``
     - Three lines
     - Input beats, output beats, blocks

The gap is the number of cycles for which the bench holds ``s_axis_tvalid`` low
before it presents the beat, counted from the cycle after the previous
handshake, or from the first cycle after reset for the first beat. The bench
rejects a case whose files cannot be opened, have a line missing or malformed,
hold more lines than ``info.hex`` states, or whose symbol beats, output beats
and blocks do not agree (72 symbol beats and 96 output beats a block, with
``tlast`` on every 96th).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 34

   * - Run
     - Case
     - Stimulus and back-pressure
     - Checks beyond the common ones
   * - ``+test=workload``
     - workload
     - Every beat presented at once (file gaps ignored), output always ready
     - Prints ``FIGURE block_cycles`` and ``FIGURE latency_cycles``, fails above
       640 and 700 cycles
   * - ``+test=rated``
     - rated
     - File gaps (one block in 640 cycles), output always ready
     - Prints ``rated worst latency N cycles``, fails above 700
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - stalls
     - File gaps plus random gaps with random data while ``s_axis_tvalid`` is
       low, random ``m_axis_tready`` with one stall of 1,600 cycles
     - Random BIST commands and ``scan_in`` in every cycle with ``bist_en`` low
   * - ``+test=packet_offsets``
     - packet_offsets
     - File gaps, output always ready
     - Latency at most 700 cycles
   * - ``+test=short_packet``
     - short_packet
     - File gaps, output always ready
     - Latency at most 700 cycles
   * - ``+test=split_packet``
     - split_packet
     - File gaps, output always ready
     - Latency at most 700 cycles
   * - ``+test=reset +seed=1``, ``+seed=2``
     - reset_first, reset_second
     - reset_first with file gaps, a reset of 4 rising edges at a random cycle,
       and reset_second with its first beat presented in the first cycle after
       release. A second reset of 4 edges follows 1 to 40 cycles after that
       release, mostly inside initialisation, and reset_second starts again
       the same way. ``m_axis_tready`` is random throughout.
     - reset_first is checked up to the reset, reset_second in full
   * - ``+test=bist``
     - reset_first, after_bist
     - BIST entered during initialisation, then in mid-traffic with an output
       beat waiting, then a reset and after_bist
     - BIST read-back, bit masks, ignored commands, lock after BIST
   * - ``+test=bist_release``
     - reset_first, after_bist
     - An idle reset with ``bist_en`` high across the release and commands
       from its first edge, part of reset_first, then a reset in which
       ``bist_en`` rises and stays high across the release, a BIST pass that
       overwrites every word of every macro, and after_bist
     - Commands at the first edge after release are ignored, read-back holds
       after ``bist_en`` falls, initialisation after ``bist_en`` falls, and
       after_bist in full

Checks in every run
-------------------

* Every output beat matches ``expected.hex`` in ``tdata`` and ``tlast``. A
  mismatch prints the case, block, beat, expected and received words. The run
  fails at the eighth mismatch or at its end.
* An output beat beyond the case's count fails, and so does an output block
  whose first beat is valid before its last symbol beat was accepted. After the
  last expected beat the bench waits 800 cycles for stray output.
* While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the next cycle must
  show the same ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast``.
* At every rising edge with ``rst_n`` low, ``s_axis_tready``,
  ``m_axis_tvalid``, ``bist_dout_a`` and ``bist_dout_b`` must be low.
* After release, ``s_axis_tready`` must stay low for at least 20 edges and rise
  within 104 edges. Initialisation starts at edge 3 after the release and writes
  at least 44 words into every bank through its one write port (32 table
  words and 12 overlap positions), and it takes at most 100 cycles. When
  ``bist_en`` is high at the release, both bounds count from the eighth
  consecutive edge with ``bist_en`` low. ``m_axis_tvalid`` must stay low until ``s_axis_tready`` has
  risen.
* Once ``bist_en`` is seen high at an edge E after initialisation has started,
  ``s_axis_tready`` must be low from edge E+3 on, and from then on a valid
  output beat must be one that was already waiting. The two edges of grace
  cover the pin register of ``bist_en`` and the register of
  ``s_axis_tready``.
* A watchdog fails the run after 5,000 cycles without a transfer on either
  stream while output is still due, and after 400,000 cycles in any case.
* The bench checks itself: an input beat must not change before it is
  accepted, and the run must accept every input beat of the case.

Throughput and latency figures
------------------------------

The bench counts symbol beats (``tuser`` low) since reset, and every 72nd one
carries the last symbol of a block.

* ``latency_cycles`` is the worst block's count of cycles from the rising edge
  at which its last symbol beat is accepted to the first rising edge at which
  the first beat of its output block is valid.
* ``block_cycles`` is the longest interval between the ``tlast`` handshakes of
  two consecutive output blocks, from the third output block on. With the
  input always valid and the output always ready, the engine sets this
  interval. The workload case must therefore hold at least four blocks.

BIST sequence
-------------

A scoreboard keeps a model of the eight macros (``bist_sel`` gives set in bit 2
and bank in bits 1 and 0) with a mask of known bits for every word. It applies
each command taken at an edge with ``bist_en`` high, and compares
``bist_dout_a`` and ``bist_dout_b`` with the last word read from the macro
that ``bist_sel`` addressed 7 edges earlier, on the known bits. The
comparison samples the outputs one edge later, so a read taken at edge E must
show on the port from edge E+7. A port that reads one cycle after the other
port wrote the same word must return the new word, so both ports must act
with the same delay.

The ``bist`` run enters BIST six edges after the first release, while
initialisation is running:

#. The edge before entry carries write commands with ``bist_en`` low.
#. Every macro is written through port A at all 256 words and read through
   port B one cycle behind, then written through port B and read through port
   A. Masked writes (``bist_a_bm`` and ``bist_b_bm`` with alternating patterns)
   and a write with ``ren`` high on each port follow, with cross-port reads.
#. The last edge with ``bist_en`` high carries a write on port A and a read on
   port B, and the next edge carries writes with ``bist_en`` low.
#. Forty cycles of random writes with ``bist_en`` low follow. A second pass
   reads words 160 to 255 of every macro and must find the first pass's data.
   It starts with reads on both ports at its first edge.
#. A reset of minimum length, reset_first with file gaps, and a wait until
   beat 48 of the output. ``m_axis_tready`` then drops, and ``bist_en`` rises
   while a beat waits. A short pass writes and cross-reads eight words of every
   macro, with writes on both ports at its first edge and reads at its last.
   ``m_axis_tready`` rises 20 cycles after entry, and only the waiting beat may
   leave in the next 200 cycles.
#. Sixteen edges of writes on both BIST ports, a reset that falls in the
   middle of a cycle while they run, with ``bist_en`` low two cycles later,
   before the release, then after_bist, checked in full.

The ``bist_release`` run covers the release of a reset with ``bist_en`` high:

#. After the power-on reset and its initialisation, an idle reset of minimum
   length with ``bist_en`` rising inside it. The first edge after release
   carries writes with ``ren`` high to table words 130 and 150 of macro 5, one
   on each port. The second edge reads both words through the other ports,
   and they must still be zero.
#. ``bist_en`` falls, and reset_first runs with file gaps until the first
   output block is out.
#. A reset of minimum length in mid-traffic with ``bist_en`` rising inside it.
   From the second edge after release every word of every macro is written,
   and each macro is read on both ports.
#. ``bist_en`` falls, and ``bist_sel`` then steps through all eight macros,
   12 edges each. Every macro must still show its last read word on both
   ports, because initialisation only writes and no block can have reached the
   engine yet.
#. after_bist, checked in full.

The scoreboard applies no command taken at the first edge after ``rst_n``
rises, since that edge still belongs to the reset. It forgets words 0 to 159,
which the datapath uses, whenever ``bist_en`` falls, and forgets all words at
a reset. Step 1 above is the exception. Initialisation writes zero to words 0
to 15 and 128 to 159 of every macro, and the bench takes a reset with no
traffic to leave the macro contents as they were, because the macros have no
reset.

Packets across a block boundary
-------------------------------

The weight flags are indexed by bank, table address and half-word. Beat k of a
packet writes bins 2k and 2k+1, which share the address and half-word and lie
in two banks, so beats 2m and 2m+1 together cover all four banks of one
address and half-word. A flag set in the wrong bank stays hidden while a
packet writes both beats of such a pair into one set. It shows only when the
pair is split between the sets, or a packet ends on an even beat, and only if
the two sets hold different weights for the other bins when pass X copies that
word.

The split_packet case therefore sends:

* a full table and two blocks, so that both sets hold it;
* three full packets, each split by a whole block of symbols after 59, 75 and
  100 beats and followed by a block, so that the first part lands in one set
  and the rest in the other;
* a full packet, one block, and then a short packet of 27 beats right after
  the swap, while the sets still differ, followed by two blocks;
* a packet of 131 beats, whose last three beats must be ignored, and a block;
* a block whose last symbol beat comes after the first beat of a packet,
  with the rest of the packet after it, while the block before is still in
  transform, and one more block.

Every table differs from the one before in every bin, and every packet lands
before pass X reaches the table words.

Coverage of review findings
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Covered by
   * - DR1, kept window
     - Every run compares every output beat with the model, which keeps
       n = 32 to 223. The SNR floor against a long-block reference is a model
       test.
   * - DR2, latency when the input runs ahead
     - ``workload`` (input always valid) and ``rated`` fail above 700 cycles.
   * - DR3, BIST_EN rule
     - ``bist`` enters BIST during initialisation and in mid-traffic,
       ``bist_release`` holds ``bist_en`` across a reset release, and both
       then check a case against the model. The assertions at every macro in
       the RTL fire during these runs if the rule is broken.
   * - DR4, table copy against packets
     - ``packet_offsets`` sends one packet a block, each starting one cycle
       later after the block start than the one before, so that packets begin
       in every cycle of pass X. ``short_packet`` sends full packets in
       consecutive blocks and then short packets. ``split_packet`` splits
       packets across a block boundary and ends a short packet on an even
       beat (see below).
   * - DR5 to DR8
     - Not covered by the bench. They are synthesis, placement and timing
       results.
   * - DR9, cycle budget
     - ``workload`` figures.
   * - DR10, twiddle scale
     - The passes use W0 and the quarter turns, so the bit-exact comparison
       fails on a wrong scale. The table itself is a model test.
   * - Output gain, shift of 24 - W before saturation
     - Every beat is compared bit for bit, and the stalls case alternates QPSK
       and full-scale blocks, so a missing or wrong shift fails at once. The
       level against a floating-point filter is a model test.
   * - Table flags per bin rather than per word, with a short packet
     - ``short_packet`` sends a full packet, one block, and then a short packet
       (32 beats) right after the swap, while the two sets still hold different
       tables. Packets of 40, 1, 23 and 9 beats follow.
   * - First and last BIST commands against BIST_EN
     - ``bist`` and ``bist_release`` give commands at the first and last edges
       with ``bist_en`` high, on both ports, and ``bist`` gives commands at the
       edges just outside. The macro assertions and the read-back check cover
       them.

Not covered
-----------

* The clock gate rule (specification, section Clocks and resets) in the
  testbench. The gate enables are internal, and the testbench reads only the
  ports. A gate that closes too early stops its unit or loses a macro access,
  which the output comparison sees, but a gate that stays open too long
  changes only power. The own gate check covers the rule instead (section
  Clock gates below).
* Scan. ``test_mode`` and ``scan_en`` stay low, and ``scan_out`` is not
  checked.
* That ``s_axis_tready`` does not depend combinationally on
  ``s_axis_tvalid``, and that a configuration beat never waits for the engine.
* Latency limits in runs other than ``workload`` and ``rated``.
* BIST entry at other points of the transform than the one reached in
  reset_first, and read-back after ``bist_sel`` changes with no read pending
  beyond what the passes above produce.
* Unknown values. The bench runs on two-state Verilator, and the four-state
  reset check is a separate script.
* The ``test_mode`` arm of the reset synchroniser, which only scan reaches.
* The branch of ``fdps_twiddle`` for a tripled exponent from 768 to 1535. It
  needs a twiddle step from 256 to 511, and no pass uses one: F1 to F3 stay
  below 256, and the steps of X, I2 and I3 lie above 511 once taken modulo
  768.
* Which passes saturate. Coverage counts lines and branches, and saturation
  is an expression in every pass. The full-scale blocks of the stalls case
  saturate some outputs, but no case aims at each pass in turn.

Surviving mutants
-----------------

The mutant check (``signoff run signoff/fdps.toml --only mutants`` on commit
f82f63e) catches 30 of the 30 mutants drawn over all modules and 18 of the 20
in control logic. The two survivors are in the engine's clock request. Both
break only the clock gate rule (specification, section Clocks and resets) and
change no output. A run on the RTL of commit 1c1027c gives the same counts and
the same two survivors, with the stuck bit numbered 106 there. The numbers
below are those of f82f63e.

* ``u_engine.engine_active`` without reset (mutant 103). A reset that arrives
  during a block finds the register high, so the engine gate and the gate of
  the engine set stay open into the reset, where the rule has them closed.
  Registers with a reset are held by it, and the others carry only data that
  reset valid bits mark as unused.
* ``u_engine.tail_count[3]`` stuck at 1 (mutant 107). The count never reaches
  zero, so ``engine_active`` stays high and both gates stay open in every idle
  cycle after the first block. The engine makes no request while ``busy`` is
  low, and every request register at the macros is qualified by its own
  enable, so the extra edges reach no macro pin and no output.

The testbench cannot see either of them, because it reads only the ports (the
sign-off design check fails a bench that reaches inside the design) and no
port shows a gate enable. An assertion of the rule in the RTL would not catch
them either, since the mutant check simulates the design as Yosys elaborates
it, without assertions. Both therefore stay survivors of the mutant check.
The own gate check reads the enables inside the design and fails on each of
them (section Clock gates below).

An extra idle read of a macro changes only its DOUT register, and so shows
only on BIST read-back. The read-back check after ``bist_en`` falls in
``bist_release`` covers that case for every macro.

Own checks
----------

Eight scripts cover the requirements that the sign-off command does not
measure, the clock gate rule of the specification, the spare cells and the
antenna ratios of nets into the SRAMs. Each has a target in
``scripts/checks.mk`` and takes its input from a make variable. A script exits
non-zero on a miss, on a missing or unreadable input, and when a tool it calls
fails or runs out of time.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Variable
     - Default input
   * - ``scan-check``
     - ``scripts/check_scan.py``
     - ``SCAN_ODB``
     - ``6_final.odb``
   * - ``reset-check``
     - ``scripts/check_reset.py``
     - ``RESET_RTL``
     - ``rtl``
   * - ``gate-check``
     - ``scripts/check_clock_gates.py``
     - ``GATES_RTL``
     - ``rtl``
   * - ``congestion-check``
     - ``scripts/check_congestion.py``
     - ``CONGESTION_ODB``
     - ``5_1_grt.odb``
   * - ``topmetal2-check``
     - ``scripts/check_topmetal2.py``
     - ``TOPMETAL2_GDS``
     - ``6_final.gds``
   * - ``final-floorplan-check``
     - ``scripts/check_floorplan.py``
     - none
     - ``6_final.odb`` and ``2_floorplan.odb``
   * - ``spare-check``
     - ``scripts/check_spares.py``
     - ``SPARES_ODB``
     - ``6_final.odb``
   * - ``antenna-check``
     - ``scripts/check_antenna_gds.sh`` and ``scripts/check_antenna_gds.py``
     - ``ANTENNA_GDS``
     - ``6_final.gds``

The databases and the layout are read from the flow's results folder unless
the variable names another file. The floorplan check is the one that CI runs
on the placed database (utilisation at the floorplan, outline, macros and
their keep-outs, the blockage between the pairs, pins, chains and layers),
here run on the routed database.

No clock-pin slew check is written, because no SDC of the project sets a
transition limit on clock paths. The clock tree is held to the Liberty limits
that the sign-off command's electrical check applies to every pin.

Spare cells
~~~~~~~~~~~

The spare check reads the final layout and the cluster mix of
``flow/spare_cells.txt``. It fails when a cluster misses a cell or holds one
of another type (a resized spare counts as touched), when a spare input is
not on a tie net of its own cluster or a tie net has another load, a driver
of its own or over eight loads, when a spare output is connected, when a
spare other than a flop, a tie cell or a tie net has lost ``dont_touch``,
when a spare is not FIRM, when a chain or ``scan_en`` reaches a spare flop,
when a standard cell lies over 150 um (cell centre to cluster centre) from
every complete cluster, and when the spares take under 1.0% or over 2.5% of
the standard-cell area. Fill, antenna cells and the clock tree's cells in
the clock corridor between the west bank pairs are left out of the distance
rule, since that corridor holds no logic. The check also writes the spare
list as CSV.

``make spare-check-fail`` copies the layout, removes the complete cluster on
which the most cells depend, and passes only if the check then fails. On run
20's final layout it removed cluster 063 and the check failed with::

   FAIL every cluster holds the 12 listed cells: 1 (cluster 063 absent)
   FAIL 319 of 43375 cells over 150 um from a complete cluster, the worst
   hold15650 (sg13g2_dlygate4sd3_1) at 191.6 um from one

On the unchanged layout it passed: 78 complete clusters, 15,285
um\ :sup:`2` (1.95% of the standard cells), the farthest cell 132.8 um from
a complete cluster.

Scan shift
~~~~~~~~~~

The script traces every chain in the database from ``scan_in[i]`` through
``SCD`` and ``Q`` to ``scan_out[i]``, through buffers, delay cells and
inverters, and stops on a fork, a loop, a chain that ends on another port or a
scan flop that no chain reaches. It then writes the netlist with OpenROAD and
shifts all eight chains at once in Icarus, with ``test_mode``, ``scan_en`` and
``rst_n`` high and a 25 MHz clock. Each chain gets its own 32-bit
pseudo-random sequence for the length of the longest chain and 96 more
cycles. The cells are modelled by Yosys from their Liberty functions, because
the kit's flop models change ``Q`` in the same time step as the clock edge and
lose bits behind a clock tree. The clock gate, which that import leaves out,
is modelled in ``scripts/check_scan_cells.v``, and the macros are black boxes
whose outputs float. A chain passes when its output stays unknown for exactly
its traced length, since no flop is reset in shift, and then repeats its input
delayed by that length with the polarity of the traced inverters. A copy of
the placed database in which the first flop of chain 2 has its ``SCE`` tied low
still traces, and fails the simulation on that chain. The check covers the
chain wiring only. Capture, the clock gate enables and hold timing are not
tested.

Reset
~~~~~

The script builds the RTL in Icarus (``-g2012 -DFUNCTIONAL``) with the kit's
SRAM model and the kit's cell model of ``sg13g2_slgcp_1``, so every register
and memory word starts unknown. The testbench ``scripts/check_reset_tb.sv``
holds the other inputs idle, asserts ``rst_n`` between clock edges for 4 rising
edges of ``clk_core`` (the minimum given in the interface specification,
section Reset), releases it and runs 200 more cycles. It samples the outputs
at every falling edge, starting before the first rising edge of the reset. The
check fails when ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` or
``scan_out`` shows an unknown bit in any sample, when ``bist_dout_a`` or
``bist_dout_b`` shows one during reset, when an assertion of the RTL fires, or
when Icarus cannot build the RTL. After release the BIST read-back follows the
selected macro's unread output, so it and ``m_axis_tdata`` are data and only
counted. The first run of the check found whole-array assignments that Icarus
cannot build and an ``m_axis_tlast`` register without reset, and both were
fixed in the RTL. A copy of the RTL whose
``m_axis_tlast`` register has no reset fails from the first sample. The check
covers one reset from idle. Resets in mid-traffic and from a random state are
left to the testbench.

Clock gates
~~~~~~~~~~~

The gate check holds ``engine_clock_enable`` and ``set_clock_enable[s]`` to
the rule of the specification, section Clocks and resets, in every cycle of
one run. Its testbench, ``scripts/check_clock_gates_tb.sv``, instantiates
``fdps`` and reads the two enables and the signals that the rule is written
in (``block_start``, ``block_done``, ``engine_set``, ``load_wr_en``,
``load_wr_set``, ``drain_start``, ``drain_set``, ``drain_done`` and
``init_wr_en``) through the design's hierarchy. The sign-off design check
fails a bench that reaches inside the design, so the gate check stands beside
the testbench and outside the sign-off command. The script builds it in Icarus
as the reset check does, with the kit's SRAM and clock gate models.

Every signal is sampled just before a rising edge of ``clk_core``, which gives
the enable that the gate latch holds for that edge. The bench rebuilds the
windows of the rule from these samples and from ``rst_n`` and ``bist_en`` at
the pins. An enable that the rule requires high must be high, one that it
requires low must be low, and where the rule allows either it must still be
known. The first cycle after power-up is not judged, because the BIST pin
register has no reset and is unknown until the first edge.

The run follows the interface specification at the ports:

#. A power-on reset, initialisation and 300 idle cycles.
#. BIST in idle, with a write on port A and a read on port B of one macro in
   each set and ``bist_en`` high for 13 edges, then 300 idle cycles.
#. A reset in which ``bist_en`` rises two edges after ``rst_n`` falls and
   falls three edges after release, then initialisation and 300 idle cycles.
#. The after_bist case (a full weight packet and two blocks) with
   ``m_axis_tready`` low in every fourth cycle, then 300 idle cycles.
#. The symbols of one more block, a reset of 4 edges 100 cycles after its
   ``block_start``, initialisation and 300 idle cycles.

The run fails when it does not reach every case of the rule: two completed
blocks, two output blocks with ``m_axis_tlast`` on every 96th beat, a block
cut by a reset, idle cycles after a block, cycles in which each set gate must
be open and must be closed, BIST and reset. A watchdog stops it after 50,000
cycles. The output data are not compared with the model. Icarus 13 evaluates
the octant table of ``fdps_twiddle``, which a constant function builds at
elaboration, to wrong values (entry 8 holds a cosine of 6986 and a sine of
2219 instead of 4087 and 268), while the same function called at run time
returns the right table. A copy of the testbench without the BIST steps,
built in Verilator, matched the case's expected output bit for bit and gave
the same gate counts as Icarus.

``make gate-check-mutants`` writes each of the two surviving mutants as exact
text substitutions into a copy of the RTL (``--mutate 103`` and
``--mutate 107``). Every substitution must match exactly once. The target
passes only when the check fails on both with a gate violation, and it prints
the violations.

.. list-table::
   :header-rows: 1

   * - RTL or rule
     - Result
   * - RTL as it stands
     - ``GATE PASS`` in about 10 s, with 21 cycles judged in reset, 1,230 in
       blocks and 2,422 idle
   * - Mutant 103, ``engine_active`` without reset
     - Fails at the reset in a block: engine gate and set 0 gate open in
       reset
   * - Mutant 107, ``tail_count[3]`` stuck at 1
     - Fails from the tenth cycle after the second block's ``block_done``:
       engine gate open with no block in the engine, 1,082 cycles
   * - Copies of the testbench with a tighter rule: 8 engine cycles after
       ``block_done``, 2 after ``init_wr_en``, 5 BIST edges, or no cycle
       after a load write
     - Each fails on the RTL as it stands, so the RTL uses every allowance
       of the rule

``make ci`` runs the gate check after the model tests. The check covers
``test_mode`` low only, one run of one case, and one reset in a block at one
point of the transform. A reset or BIST during a drain is not run.

Congestion
~~~~~~~~~~

The global router stores a grid in the database, with the tracks of every
gcell and layer as its capacity. Its usage counts the wires and also the
tracks that blockages and the layer adjustments withhold. The script reads
that grid, then routes the same database again in its own session with every
signal net removed, so that only the withheld tracks remain. It does this once
with the flow's router settings (``flow/global_route.tcl``) and once with the
adjustments at zero, which leaves the blockages alone. Each macro pin keeps a
net of its own in these runs, because the router gives a track back at every
connected macro pin. A gcell counts as full on a layer when its wires and
blockages take more than 90% of its tracks. The check fails when more than 1%
of the gcell layers on Metal2 to Metal5 that do not overlap a macro are full,
and also when a gcell holds fewer tracks than the router withholds, which
means that the database was routed under other settings. The share of gcells
whose wires exceed 90% of the capacity left after the adjustments is printed
beside it and not judged, because it moves with the adjustments alone. A
database without a global route fails, and so does a copy of a routed database
in which a full set of Metal3 wires is added to 4,200 gcells of the central
band (2.4%).

Antenna ratios on the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check is ``check_antennas`` on the database, which knows
an SRAM only by the antenna values of its LEF, and its DRC leaves antennas
aside. The kit's own antenna deck reads the GDS with the metal and gates
inside the SRAMs, but counts a diode or driver that only a higher metal
joins, so it passes most nets across an SRAM's edge. Both passed three SRAM
inputs of release 1.4's layout that read cumulative ratios of 248, 243 and 238
against the limit of 200 on the GDS (``B_ADDR[6]`` and ``A_BIST_ADDR[6]`` of
bank 0 set 0, ``B_BIST_ADDR[4]`` of bank 2 set 0). This item stays open
against the sign-off command, and ``make antenna-check`` stands in for it. Its
row in ``signoff/pending`` (``gds:antenna``, a ``tool:`` row) carries a key of
the project's own, since sign-off fails a row of its own check under which
nothing fails, and its ``antenna`` check passes these layouts.

``scripts/check_antenna_gds.sh`` makes a stricter form of the kit's deck in a
temporary folder at run time: a diode counts only from the layer whose metal
joins it, and every gate takes the limit without a diode. It runs the deck on
the layout with KLayout in batch mode (``ANTENNA_THREADS``, 4 by default); on
the full block this takes over half an hour. It fails when one of its edits
to the deck did not take, when the deck stops or when the report is missing.
``scripts/check_antenna_gds.py`` then reads the report and lists each gate
once, at its largest ratio, with the layer where it first reaches the limit.
A metal ratio up to 1.1 times the limit (220) stands and is listed as
``STANDS``, since the stricter reading counts a diode from the layer that joins
it rather than from the contact. A metal ratio above that, any via item, any
item of another rule, and any value that the script cannot read fail the
check.

``make antenna-check-fail`` writes a small GDS (``scripts/make_antenna_probe.py``)
with three ``sg13g2_inv_1`` cells, read at run time from the kit's cell
library, whose inputs carry Metal1 plates of 248 and 210 times their gate
area and none. The check must fail, naming the first cell's gates at 248.2,
and list the second's at 210.2 as standing; CI runs this target.

TopMetal2
~~~~~~~~~

The script reads the layout with the KLayout Python module, takes the layer
number of TopMetal2 from the PDK's KLayout layer map, and counts every shape
on that layer, in any datatype and at any depth of the hierarchy. Any shape
fails the check. It also measures the kit's recommended rule TM2.bR on the
drawing datatype. Two edges closer than 5 um that face each other over more
than 50 um fail when either belongs to a part of the drawing at least 5 um
wide. With no TopMetal2 in the layout the spacing passes with nothing to
measure, and the output says so. A small layout with two 6 um lines 3 um apart
over 100 um fails both parts, while lines 5 um apart, lines 4 um wide or a
run of 40 um fail only on the shape count.
