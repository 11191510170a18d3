Physical design
===============

The shaper is placed as one flat block with the eight SRAMs in two columns
against the west and east core edges and all logic in the band between them.
Each column holds two bank pairs. In a pair, the set 0 macro faces down and
the set 1 macro of the same bank faces up, so that both macros have their pins
on one shared channel. The channel holds the registers at the macro pins and
the set multiplexers, and the central band holds the engine, the crossbars,
the stream units and the BIST registers. Both streams enter on the north edge
above the central band, BIST, scan and reset enter on the south edge, and the
clock enters on the west edge between the west bank pairs.

.. code-block:: text

   north: s_axis pins (west half of band)   m_axis pins (east half of band)
   +------------------------------------------------------------------+
   | bank 0 set 0  R0  |                              | bank 2 set 0 R0 |
   |   channel 180 um  |                              |   channel       |
   | bank 0 set 1  MX  |       central band           | bank 2 set 1 MX |
   | no cells          |  input, output, sequencer    | no cells        |
   > clock corridor    |  engine, twiddle, crossbars  |                 |
   | no cells          |                              |                 |
   | bank 1 set 0  R0  |  BIST registers              | bank 3 set 0 R0 |
   |   channel 180 um  |                              |   channel       |
   | bank 1 set 1  MX  |                              | bank 3 set 1 MX |
   +------------------------------------------------------------------+
   south: rst_n, test_mode, scan_en, scan_in, scan_out and bist_* pins
   west: clk_core pin at the corridor (>)

Outline
-------

The core is sized for 46% utilisation of cells and macros in the netlist that
the floorplan sees. That netlist has the synthesis buffers removed, its tie
cells shared, and every flop counted at the area of its scan twin.
``flow/outline.tcl`` reads the synthesised database and applies the same
steps as the floorplan. It derived the die and core areas below, which are
frozen in ``flow/config.mk``, and now reports the utilisation that the
netlist gives on the frozen core.

The die is 1.6 times as wide as it is tall, long side north. The margin
between die and core is 10.08 um (21 sites) in x and 11.34 um (3 rows) in y,
so rows and tracks start on the core edge. With cell area *A*\ :sub:`c`,
macro area *A*\ :sub:`m` and margins *m*\ :sub:`x`, *m*\ :sub:`y`:

* core area *A* = (*A*\ :sub:`c` + *A*\ :sub:`m`) / 0.46,
* die height *H* solves (1.6 *H* - 2 *m*\ :sub:`x`) (*H* - 2 *m*\ :sub:`y`) = *A*,
* the core height is rounded to whole rows of 3.78 um and the die width to
  whole sites of 0.48 um.

The outline was fixed at RTL freeze, from the figures below (run 03,
internal width 14 bits, unchanged in run 07). The die is 3,129,731
um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at the floorplan, with shared tie cells
     - 35,185 (5,669 flops, 1,206 tie cells)
   * - Cell area with scan twins
     - 630,136 um\ :sup:`2`
   * - Macro area, 8 x 702.83 x 136.97 um
     - 770,133 um\ :sup:`2`
   * - Die
     - 2237.76 x 1398.60 um
   * - Core
     - 2217.60 x 1375.92 um, 364 rows
   * - Utilisation at the floorplan
     - 45.89%

Tie cells
---------

Every flop of the kit has a reset pin, so each flop without a functional
reset has ``RESET_B`` tied high. Synthesis leaves one tie cell for the whole
design, and the stock flow gives each tied pin a tie cell of its own, which
made 5,872 cells in run 01. ``flow/ties.tcl`` instead gives each group of up
to eight pins of one register a tie cell (the kit's fanout limit is 8), and
each constant pin of a macro one of its own, because those pins are spread
along the macro edge. That leaves 1,206 tie cells.

Macros
------

The macros are found by their master name, ``RM_IHPSG13_2P_256x32_c2_bm_bist``.
The bank index comes from the element of the instance path named after the
bank or the bank pair, and the set from the element named after the set.

.. list-table::
   :header-rows: 1

   * - Bank
     - Set
     - Orientation
     - Column
     - Vertical place
   * - 0
     - 0
     - R0, pins down
     - west
     - flush with the north core edge
   * - 0
     - 1
     - MX, pins up
     - west
     - one channel below bank 0 set 0
   * - 1
     - 0
     - R0, pins down
     - west
     - one channel above bank 1 set 1
   * - 1
     - 1
     - MX, pins up
     - west
     - flush with the south core edge
   * - 2, 3
     - 0, 1
     - as banks 0 and 1
     - east
     - as banks 0 and 1

A pair is 2 x 136.97 + 180 = 454 um tall, so each column leaves a gap of
1375.92 - 2 x 454 = 468 um between its pairs. The clock pin enters at the
middle of the west column's gap.

Each channel holds the registers at both macros' 64 DOUT pins, the input
registers of both macros and the set multiplexers, and takes the hold
buffers of the macro inputs. Its mouth is crossed by about 380 functional
signals, the 150 bits of the BIST command bus, which reaches every macro,
and 64 bits of BIST read-back, about 600 in all. Run 02, with 150 um
channels, overflowed at the mouth of bank pair 3 and routed nets across its
macros. At 180 um the mouth has 428 Metal3 and 428 Metal5 tracks. With the
router's adjustments of 0.3 on Metal3 and 0.15 on Metal5, 664 of them are
usable.

Rows are cut 7.56 um (two rows) around every macro. This keep-out keeps cells
and repair buffers off the macro pins and leaves room for pin access.

The space between the two pairs of a column (703 by 468 um) is covered by a
hard placement blockage. A net from there reaches a channel only around the
end of a macro, which the placer and the repair steps don't see. In run 06,
which still placed 8,689 cells there, such nets carried up to 0.37 pF at
global route, 64 pins broke their slew limit, four ``A_DOUT`` pins their
capacitance limit, and an SRAM read register missed setup. Without that
space, 1.62 mm\ :sup:`2` of the core remains for 0.68 mm\ :sup:`2` of cells.

The west space keeps a corridor of six rows (22.68 um) at the clock pin's
height for the clock tree's trunk, which runs about 700 um from the west edge
to the central band. The corridor is blocked like the rest of the space
during placement, because global placement leaves a few cells inside the
blocked space and the legaliser would move them into the nearest free rows.
``flow/clock_corridor.tcl`` opens it to the tree builder and closes it again
once the tree is built. The tree's buffers in it are then fixed, and any other
cell is moved to the band before the repairs that follow.

Each macro's 64 read-data registers are placed by ``flow/read_registers.tcl``
before global placement, in the two rows next to the macro's pin edge, each
under its ``A_DOUT`` or ``B_DOUT`` pin, alternating between the rows. They are
held in place through global placement and then released to the legaliser.
Without this, placement left some registers up to 100 um from their pins,
and in run 14 one ``A_DOUT`` net still loaded its pin with 70.4 fF against the
SRAM's limit of 64 fF.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
   * - North, west half of the central band
     - ``s_axis_*``
     - Metal4
     - 52 pins, about 8.3 um apart
   * - North, east half of the central band
     - ``m_axis_*``
     - Metal4
     - 67 pins, about 6.4 um apart
   * - South, central band
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``bist_*``
     - Metal4
     - 237 pins, about 3.4 um apart
   * - West, middle of the gap between bank pairs 0 and 1
     - ``clk_core``
     - Metal3
     - one pin

The central band runs from the west column plus its keep-out to the east
column less its keep-out. Pins stay inside it because the macros block
Metal1 to Metal4 up to the core edge.

The north pins follow the order that the specification fixes (section
Floorplan, North pin order). The floorplan writes the pin positions to
``fdps_north_pins.csv`` beside its database.

The south pins follow the order of the table above, then ``bist_en``,
``bist_sel``, the port A commands (``addr``, ``din``, ``bm``, ``men``, ``wen``,
``ren``), the port B commands, ``bist_dout_a`` and ``bist_dout_b``.

Up to run 14 the clock pin stood on the south edge, 57 um west of the band's
middle, because the blocked space left the tree's root buffers no rows near a
west pin (DPL-0036 in the first run with the blockage). The corridor gives
them rows and puts the pin back on the west edge, where the requirements
place it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - Rails along the rows
     - 0.44 um
     - 3.78 um
   * - Metal5
     - Horizontal straps over the macros
     - 2.0 um, 2.0 um apart
     - 40 um
   * - TopMetal1
     - Vertical straps over the whole die, the block's supply pins
     - 4.0 um, 4.0 um apart
     - 75.6 um

The rails connect straight up to TopMetal1. The SRAM supply pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` run upright on Metal4, with ``VDD!`` over the
lower 47 um of the macro (32 of its 40 shapes; 8 run the full height) and
``VDDARRAY!`` over the rest. A strap pitch of
40 um therefore puts straps of both nets over each pin in either orientation.
``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``.

No Metal5 straps are drawn over the rows. With Metal5 straps there, pdngen left
the rails around every strap unconnected and stopped with PDN-0179. Metal5 is
also the only horizontal signal layer over the macros. Nothing is drawn
on TopMetal2. The flow runs ``check_power_grid`` on both nets after the grid is
built, and stops on any unconnected shape or macro supply pin. It then stops
with FLW 930 unless every shape of every macro supply pin carries a via of
its own net up from the shape's layer (``flow/check_grid.tcl``): 896 shapes
on the eight SRAMs. Run 26's record shows the check stopping a macro grid
whose straps miss most of those shapes, which ``check_power_grid`` passes.

Clocks and constraints
----------------------

``clk_core`` is the only clock. Three clock gates (engine, set 0, set 1) sit
behind it, and each set's gate clocks its four macros and its registers in
the bank pairs. The constraints are written for three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Held by case analysis
   * - ``func``
     - 7.14 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1
   * - ``capture``
     - 40 ns
     - ``test_mode`` = 1

``test_mode`` is held high in shift as well, because the clock gates must
pass every edge while the chains shift. Capture leaves ``scan_en`` free with
the scan ports' budget, so that its tree to every scan-enable pin is timed
in one mode at the shift rate, and the paths of both of its states are
timed there. ``rst_n`` is held released in shift,
since the test bypass would otherwise clear every flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay (min, max)
     - Driver
     - Load
   * - ``s_axis_*``, ``m_axis_*``
     - 0, 2.9 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``bist_*``
     - 0, 3.6 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``scan_in``, ``scan_out``, ``scan_en`` (capture only)
     - 0, 3.6 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``rst_n`` (capture only)
     - 0, 3.6 ns
     - ``sg13g2_buf_4``
     -

Delays count from the mean clock arrival at the registers. Setup and hold
uncertainty are 0.2 ns and 0.05 ns, and cells and nets carry 5% derates early
and late. In function, ``rst_n`` reaches only the reset synchroniser, and its
path there is bounded to one period with ``set_max_delay
-ignore_clock_latency`` and released for hold. The scan ports share the BIST
budget because they come from the same test controller.

The flow times with the function constraints but releases ``test_mode`` and
``scan_en``. Shift paths are then timed at the functional period, and hold
repair covers the chains. The flow also gives ``scan_en`` the scan ports'
budget of 0 to 3.6 ns, so that its tree to the scan-enable pins is repaired
for setup at the functional period and for hold, as capture mode times it.

Scan
----

All flops are swapped for their scan twins by OpenROAD's ``scan_replace``
after the floorplan and before the power grid, because ``scan_replace``
crashes on IHP once the grid exists. Every ``SCE`` pin is connected to
``scan_en`` at the same step.

The chains are stitched by our own script after global placement. We did not
use ``execute_dft_plan``. It orders chains without regard to placement, may end
a chain on a synchroniser's first stage, and in a trial run it connected a
scan output straight to the net of a functional output port.

* The scan flops are split by x into eight stripes of equal count, west to
  east, and chain *i* takes stripe *i*.
* A chain climbs the west half of its stripe and returns down the east half,
  in bands of five rows walked in alternate directions, so both ends lie near
  the south edge.
* No chain ends on a flop of the reset synchroniser. Its last flop is moved
  forward when needed.
* ``scan_in[i]`` drives the first ``SCD`` and the last ``Q`` drives
  ``scan_out[i]``, each through a buffer at the pin. The tie cell that held
  ``scan_out[i]`` low in the RTL is removed.

Run 03 gave eight chains of 708 or 709 flops.

Spare cells
-----------

The block carries clusters of spare cells, so that a late logic fix can go in
by changing metal only. Each cluster holds the mix of
``flow/spare_cells.txt``, which can build a small fix by itself:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``, ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 1 each
   * - ``sg13g2_tielo``
     - 4, one for every eight inputs

``flow/spares.tcl`` places them after the chains are stitched at global
placement, among the logic and never on the macros. Clusters stand on a
hexagonal grid that covers a radius of 130 um, each at the logic cell nearest
its grid point. A grid point with under 2% of logic within that radius gets
none, and one with over 45% gets a second, which puts more spares in the
engine, the crossbars and the stream stages. A logic cell still over 130 um
from a cluster gets a cluster of its own. The 20 um left to the rule of 150
um covers legalisation and the cells that the tree and the repairs add. On
run 20's placement this gave 78 clusters (70 from 53 grid points, 17 of
them dense, and 8 for uncovered cells), 1,248 cells with their ties and
15,285 um\ :sup:`2`; on run 26's, which the delivered layout (run 29) keeps, 77 clusters, 1,232
cells and 15,089 um\ :sup:`2`.

Every input of a spare, the flop's clock, reset, ``SCD`` and ``SCE``
included, is tied low through the cluster's own tie cells, at most eight pins
each, and every output is left open. The spares, their tie cells and tie nets
are ``dont_touch``, so no repair, resizing or buffer removal takes them. The
flops are left free, because a ``dont_touch`` flop stops the tree builder;
with their clock tied, no tree or timing repair reaches them. After detailed
placement every spare is FIRM. The chains are stitched before the spares
exist, so no chain passes through one.

Instances are named ``spare_<cluster>_<index>`` and tie cells
``spare_<cluster>_tie<index>``. ``make views`` writes the final layout's
spares (instance, cell, location, cluster) to ``fdps_spares.csv`` for the
engineer of a metal-only ECO. The flow places no density fill, on the
base layers or in metal, so a metal-only ECO has no fill to redo.

Flow
----

The flow is OpenROAD-flow-scripts with our own hooks, configured in
``flow/config.mk`` and run from the top-level Makefile. Every stage saves its
database under ``build/flow/results/ihp-sg13g2/fdps/base``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Database
   * - ``synth``
     - Synthesis with the slang front end, the area script of ABC and Booth
       multipliers
     - ``1_synth.odb``
   * - ``outline``
     - Utilisation that the synthesised netlist gives on the frozen core
     - report only
   * - ``floorplan``
     - Outline, pins, shared tie cells, scan swap, macros, row keep-outs,
       blockage between the pairs, power grid
     - ``2_floorplan.odb``
   * - ``place``
     - Global placement, chain stitching, spare cells, port buffers, repair
       of slew and fanout, ``scan_en`` tree, detailed placement, setup repair
     - ``3_place.odb``
   * - ``place-report``
     - Timing at both corners, electrical limits and a global route for
       congestion
     - reports only
   * - ``place-image``
     - Pictures of the placement and of the grid
     - reports only
   * - ``cts``
     - Clock tree against Metal4 and Metal5 wires, delay buffers taken off
       the macro branches, branches balanced, SDC read again, reset tree of
       ``sg13g2_buf_8``, setup and hold repair
     - ``4_cts.odb``
   * - ``grt``
     - A diode beside each SRAM input and each gate that an SRAM output
       drives, global route with the clock on Metal4 and Metal5, repairs
       with routing parasitics, antenna repair, then one more round of
       repairs
     - ``5_1_grt.odb``
   * - ``route``
     - Detailed route with antenna repair, fill cells
     - ``5_route.odb``
   * - ``finish``
     - Extraction, final report, GDS
     - ``6_final.odb``, ``6_final.gds``
   * - ``eco``
     - Two full rounds of repairs and a drivers-only third, each on the
       sign-off command's extraction of the layout before it, one file a
       corner; routing of the touched nets, antenna repair, fill, report and
       GDS
     - ``eco1/6_final.odb``, ``eco2/6_final.odb``, then ``eco/6_final.odb``

Runs use eight threads, and each stage starts again from the previous stage's
database, so that a run repeats. Global placement is timing-driven. Setup is
repaired once after detailed placement, with placement parasitics, and hold
waits for the clock tree.

The flow's wire and via estimates (``flow/set_rc.tcl``) are the platform's,
with two changes that follow the sign-off extraction: each via cut has the
technology LEF's resistance (20 ohm on Via1 to Via4, where the platform's
figures give 2 ohm), and capacitance is scaled by 1.12 at the slow corner and
0.88 at the fast one. On run 07's routed block the flow's placement estimates
read the worst setup slack as -0.07 ns where sign-off read -1.914 ns. The
routed nets of more than 100 fF, mostly into the channel registers, came out
1.3 times their placement estimate and 1.2 times their global-route estimate
(medians), up to 2.2 times on the worst path. Run 11, with these estimates and
timing-driven placement, routed with -0.573 ns and 3 setup misses where run 10
had -1.971 ns and 185.

Clock tree
~~~~~~~~~~

The tree has ``sg13g2_buf_4`` leaves for clusters of up to eight sinks
within 60 um, ``sg13g2_buf_8`` segments every 200 um, a ``sg13g2_buf_16``
root and no dummy loads (``CTS_ARGS`` in ``flow/config.mk``).

The tree builder balances each of its nets on its own. The registers clocked
straight from ``clk_core`` and those behind the engine gate and the two set
gates each get a tree, and the ungated one came out about 0.5 ns earlier than
the set gates' trees at the slow corner. ``flow/balance_tree.tcl`` puts
``sg13g2_buf_16`` buffers in series at the top of each early branch until its
mean register arrival is within 50 ps of the latest branch's, and only then
is the SDC read, so that the port budgets count from the balanced mean. The
macros have their own nets below the set gates and are not balanced to the
registers. They stay early, as the SRAM read paths (DR7) and the hold at the
macro inputs (DR8) need: on the delivered layout (run 29) their mean arrival
is 0.53 ns before the registers' mean at the slow corner and 0.19 ns at the
fast corner, inside the band of 0.3 to 0.6 ns that the project aims for.
On the base layout they were 0.25 ns early: the macros' own trees have the
same slow segment nets across the rows as the register tree (0.46 to 0.82 ns
of slew at their leaf inputs), and the ECO's tree step takes both.

The register clock spread has an aim of 0.5 ns at the slow corner on
sign-off's extraction, and the delivered layout misses it with 0.565 ns
(run 29). The branches are balanced on placement estimates, and inside each
set gate's tree the ``sg13g2_buf_8`` segments stand in the central band and
drive leaf buffers in the channels across the macro rows. Those nets are
routed on Metal4 and Metal5 around the macros and carry about twice the
load that the tree builder estimated (set 1's ``clknet_4_4_0``, from
(713, 885) to leaves at y = 295 and 1,090 um: 202 fF estimated, 460 fF
extracted on run 26's base layout), so the registers of the bank pairs
that they reach come latest. Their far leaf inputs read 0.38 to 0.47 ns of
slew at the slow corner, where every other net of the register tree reads
under 0.25 ns, and the ECO gives the buffers that drive such nets, and the
like nets of the macros' trees, the drive of 16 (step 4 of its full rounds,
below): eight buffers on run 29, spread 0.690 ns on the base layout and
0.565 ns on the delivered one.

``scan_en`` drives 5,672 scan-enable pins. Left to ``repair_design``, which
buffers it for fanout alone, it became a chain of 876 ``sg13g2_buf_1`` up to
68 deep, 27.6 ns from the port to the last pin at the slow corner.
``flow/scan_enable_tree.tcl`` takes those buffers out after placement and
builds a balanced tree. The pins are split into groups of at most eight by
recursive bisection, each group gets a ``sg13g2_buf_2`` at its centre, and
the buffers are grouped in turn with ``sg13g2_buf_4`` and then
``sg13g2_buf_8`` until the port drives two: 812 buffers in four levels.

The clock is routed on Metal4 and Metal5, and the tree is built against their
resistance. On Metal2 and Metal3 a leaf net of 300 um cost 0.5 ns at the fast
corner (run 05). The repairs at global routing are repeated after antenna
repair, because the diodes and the rerouted nets moved a clock-gate enable
from met to -0.59 ns (run 08).

Timing ECO
~~~~~~~~~~

The timing ECO (``make eco``, ``flow/eco.tcl``) closes what remains after
detailed routing in three rounds, written as the flow variants ``eco1``,
``eco2`` and ``eco``. Each round reads the sign-off command's extraction of
the layout before it (``signoff run --only parasitics``), one file a corner,
and repairs at the slow, typical and fast corners, since the SRAM output
pins' capacitance limit binds at the typical and fast ones. The first two
rounds take these steps in order:

1. Driver swaps (``fdps_upsize_drivers`` in ``flow/upsize_drivers.tcl``): a
   buffer or inverter of drive 1 or 2 whose extracted load is over 60% of
   its capacitance limit gets the drive of four, and a scan flop of drive 1
   the drive of two (limit 600 fF, the same clock pin load).
2. Slow nets (``fdps_buffer_slow_drivers``): a net whose driver the
   extraction reads over 70% of its capacitance limit, or any of whose pins
   over 70% of its slew limit, gets a stronger driver if the driver is a
   buffer or inverter below drive 16 (the next of drives 4, 8 and 16), and
   otherwise a ``sg13g2_buf_4`` right after its driver, so that a logic
   gate or register drives only a stub. A macro input over 70% of its slew
   limit gets a ``sg13g2_buf_4`` right before it.
3. Clock pins (``fdps_buffer_slow_clock_pins``): where a register's, clock
   gate's or macro's clock pin reads over 80% of the sign-off bar of 150 ps
   at the typical corner, the slow pins of that net go behind a
   ``sg13g2_buf_8`` at their centre, at most eight to a buffer.
4. Slow tree nets (``fdps_upsize_slow_clock_buffers``): a clock tree
   buffer below drive 16 whose net reads over 0.3 ns of slew at one of its
   sinks at the slow corner gets the drive of 16 (Clock tree, above). The
   corridor's fixed trunk is left alone.
5. ``repair_design`` with margins of 30% on slew and capacitance.
6. The driver swaps again, on the estimate of the nets that
   ``repair_design`` made.
7. Setup repair with a margin of 0.05 ns, then hold repair with a margin of
   0.05 ns, checked again on the parasitics and repeated while an endpoint
   is under the margin, up to three passes.

The third round (``ECO_STEPS = drivers``) reads the second round's
extraction and takes only steps 1 and 2, with logic gates of drive 1 given
the drive of two where the library has one, and repairs hold only where an
endpoint is under the margin. Its only new nets are those of its own
buffers.

Steps 1 and 2 read the extraction because ``repair_design`` does not repair
on it: it finds a violation on the extraction but rebuilds the net on its
placement estimate, which around the macros falls well short of the route.
On run 26's final layout the estimate gave the net of ``a_dout_q[22]`` of
bank 1 set 0 (780 um to its scan successor) 195 fF where the extraction read
501 fF, and ``repair_design`` left it at 83.5% of its limit. The 70% of
step 2 is ``repair_design``'s own margin. The rest of the way to the target of
80% is for a net that a later round routes again, which can add to its load
(5% to 6% on run 26).

Each round records every net's pins as the extraction holds them. Whenever
it reads the parasitics again (``fdps_read_parasitics``, after each of its
steps), it drops the nets that are new, reconnected or gone from a copy of
each corner's extraction (``flow/spef_keep.py``) and estimates each of them
on its own (``est::estimate_parasitic_net``), and every other net takes the
extraction (``FLW-0991`` in the round's log). A net that a repair
reconnected would otherwise read the parasitics of its old connections, and
a net that ``read_spef`` leaves out would read no wire at all. Net names are
compared without their escapes, since the database escapes some of them
(``bank_rd_addr\[24\]``).

The antenna diode's pin is an input in the Liberty, so ``repair_design``
would count diodes toward the fanout limit of 8, which sign-off does not.
Each round takes the diodes off their nets for ``repair_design`` and puts
each back on the net that reaches the input pin nearest it on its old net
(``flow/diodes.tcl``); those nets are judged on the placement estimate
meanwhile. ``make diode-count`` counts the buffers that each round put on a
net over the fanout limit only by its diodes. The repair after global
routing still counts the diodes: taking them off there stops
``repair_design`` on EST-0104 (inconsistent parasitics state).

Only new and resized cells move in legalisation: every cell that the round
did not add or resize is locked for ``detailed_placement`` (``FLW-0903``).
A cell that moves has all of its nets routed again, and a clock buffer moved
by a few microns takes a whole level of the tree with it: in run 26's first
round, a leaf buffer of set 1's tree moved by 11 um, its level-4 net of
2.2 mm was routed again, and two registers on another leaf of that net were
clocked 0.18 ns later. Each round then routes the nets of its new,
resized or moved cells again, repairs antennas in rounds, places fill and
writes its database; a third round that changed nothing leaves the routing
as it is.

The flow's constraints (``flow/fdps_flow.sdc``) add capture mode's removal
check at the reset synchroniser to the function constraints, so the flow and
the ECO repair it too.

The target is every standard-cell output at most 80% of its capacitance limit
and every pin at most 80% of its slew limit at the slow corner, on sign-off's
extraction. ``make review-report`` lists the ten outputs closest to each
limit. On the delivered layout (run 29) the nearest are ``a_dout_q[5]`` of bank 2
set 1 at 60.9% of its capacitance limit and ``_42388_/Y`` at 68.2% of its
slew limit.

Antenna diodes at the SRAM edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's antenna check and repair know an SRAM only by the antenna values
of its LEF, not by the metal and the gates inside it, so a net across an
SRAM's edge can break the kit's antenna rule in the GDS while
``check_antennas`` passes it (``make antenna-check``, doc/verification.rst,
Own checks). Before the first global route, ``flow/macro_diodes.tcl`` gives
each SRAM input, and each gate input on a net that an SRAM output drives, an
``sg13g2_antennanp`` on its net, unless the net already has one within
50 um of the pin. An SRAM's diode is put just outside the edge nearest its
pin, beyond the 7.56 um keep-out, and a gate's on the gate; the stage's
``detailed_placement`` then legalises them with the rest. There are 2,976
such pins: 2,464 SRAM inputs and 512 gates on the 512 read-data nets. On
run 30's clock-tree database the step made 2,797 diodes (tied inputs share
nets), and after legalisation 36 pins had their nearest diode 50 to 68 um
away (``FLW-0918`` warnings, ``FLW-0917`` summary in the stage's log).

Each net at an SRAM pin then leaves the SRAM's edge on Metal2 towards both
its driver and its diode. With 308 inputs along 703 um of edge, the global
router's Metal2 reserve of 0.65 left about 1.7 tracks a pin there, and the
incremental route after the timing repair at global routing ended in
congestion (GRT-0116, run 30's first attempt). The reserve on Metal2 is
therefore 0.5, about 2.4 tracks a pin.

Each ECO round runs the same step after its repairs and before legalisation
(only the new diodes move), for pins that a new buffer took onto a net
without a diode, and reports the distances again after legalisation.

Checks
------

The flow stops on an illegal macro (outside the core, off the manufacturing
grid, overlapping or not fixed), on a supply shape or macro supply pin that
does not reach the grid, and on a port without a pin. The early sign-off run
on the placed database fails on an unconstrained endpoint and on a
constraint that names nothing.

``scripts/check_floorplan.py`` holds the placed database and the flow's
settings to the floorplan and scan targets. It reports each item and exits
non-zero on any miss.

* Utilisation of the floorplan netlist within 1 point of 46%.
* Die ratio within 0.5% of 1.6.
* Eight macros, one per bank and set, in their column, flush with their core
  edge, R0 for set 0 and MX for set 1, fixed, and set 0 above set 1 with a
  channel within 10% of the configured 180 um.
* No row and no cell inside any macro keep-out, and a hard placement blockage
  with no cell between the two pairs of each column.
* Every port on its edge and layer, and the north pins in the order above.
* Eight chains from ``scan_in[i]`` to ``scan_out[i]`` through ``SCD`` and
  ``Q``, every scan flop on exactly one chain, none ending on the reset
  synchroniser, and ``scan_en`` at every ``SCE``.
* ``MAX_ROUTING_LAYER`` of Metal5, signal pins at or below Metal5, and no
  shape on TopMetal2.
