Integration notes
=================

The pulse shaper is delivered as one hard block, ``fdps``, for the chip's top
level in IHP SG13G2. It runs on one clock, ``clk_core``, at 140 MHz, takes its
supplies on TopMetal1 and leaves TopMetal2 to the chip. ``make views`` writes
every view from the final layout into ``build/views``. The abstract and the
two timing models are also committed under ``views/``, and sign-off holds them
equal to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``fdps.gds``
     - Final layout with fill, as signed off
   * - Abstract
     - ``fdps.lef``
     - Outline, pins, obstructions
   * - Timing, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``fdps_slow.lib``, ``fdps_fast.lib``
     - Arcs of every port against ``clk_core``, area, leakage
   * - Netlist
     - ``fdps.v``, ``fdps.pg.v``
     - Final netlist, and the same with supply pins and without fill cells
       for the top's LVS
   * - Parasitics
     - ``fdps_slow.spef``, ``fdps_fast.spef``
     - The sign-off extraction of the final layout
   * - Constraints
     - ``fdps_func.sdc``, ``fdps_shift.sdc``, ``fdps_capture.sdc``
     - The signed-off constraints of each mode, resolved to plain SDC
   * - North pin order
     - ``fdps_north_pins.csv``
     - Pin, layer and position of every north pin, as recorded at freeze
   * - Spare cells
     - ``fdps_spares.csv``
     - Instance, cell, centre and cluster of every spare cell and its tie
       cells, for a metal-only ECO

The figures below come from run 29, the layout of release 1.4, which built
these views (runs/29_release_1_4.rst), unless another run is named. The
abstract, the two Liberty models and the spare-cell list of that run are
committed under ``views/``.

Release 1.4 keeps release 1.3's netlist, placement, clock tree and routing
up to the timing ECO, whose rounds now buffer or strengthen every net over
70% of a capacitance or slew limit and the slow segment nets of the clock
tree. The outline, pins, pin order, supply straps, the LEF and the spare
cells are unchanged. The port timing and the insertion delays have changed,
so the top must take the Liberty models of release 1.4 and run its timing
again.

Release 1.4's GDS breaks the kit's antenna rule inside the block, at three
SRAM inputs, read with a stricter form of the kit's antenna deck that counts
the metal and gates inside the SRAMs and a diode only from the layer that
joins it: 248 on Metal3 at ``B_ADDR[6]`` of bank 0 set 0, 243 on Metal2 at
``B_BIST_ADDR[4]`` of bank 2 set 0 and 238 on Metal2 at ``A_BIST_ADDR[6]`` of
bank 0 set 0, against 200. These nets lie wholly inside the block and none
reaches a port. Sign-off's antenna check does not see them, so a top-level
antenna run on the kit's deck will not show them either. The flow at head
puts a diode beside every SRAM input and every gate on an SRAM read-data net
(doc/physical.rst, Antenna diodes at the SRAM edges), and its base layout
passes ``make antenna-check`` (run 30), but no release holds that layout yet.

Release 1.2 changed the following against release 1.1:

* The clock tree is new. The insertion delay to the registers and the SRAMs
  has changed (section Clock), so the top's clock tree must be balanced to
  the new Liberty models again, and the top's timing run again on them.
* ``scan_en`` now reaches its scan-enable pins through a timed tree, so the
  test controller's timing of ``scan_en`` can be tightened (section Scan).
* The spare cells stand at new positions with the same types and counts, so
  a metal-only ECO must take the ``fdps_spares.csv`` of the release it patches.
* The outline, pins, pin order and supply straps are those of release 1.1,
  and the LEF's pins equal the recorded north order.

Outline and placement
---------------------

The block is a rectangle of 2237.76 by 1398.60 um (3,129,731
um\ :sup:`2`), long side north. Its origin is the lower left corner, and it
is placed unrotated (R0), because the pin order of the north edge is fixed
for the partition that abuts it there.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline.
Around each pin it leaves a gap of that layer's minimum spacing, so that the
top can reach the pin from outside the outline. The top keeps its spacing
rules to these obstructions and places no cell inside the outline. The
partition to the north abuts the north edge, so that its stream pins meet
the block's.

Pins
----

The stream, BIST, scan and reset pins are on Metal4 at the outline, 0.20 um
wide and 1 um deep. ``clk_core`` is on Metal3, 1 um deep and 0.20 um tall.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - North, west half of the central band
     - ``s_axis_*``
     - 52
   * - North, east half of the central band
     - ``m_axis_*``
     - 67
   * - South
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``bist_*``
     - 237
   * - West
     - ``clk_core``
     - 1

The north order and positions are those of the specification (section
Floorplan, North pin order), and ``fdps_north_pins.csv`` gives each pin's
exact position. The positions of the other pins are taken from the LEF.
``clk_core`` enters on the west edge at the middle of the gap between bank
pairs 0 and 1, where a corridor of six rows carries the clock tree's trunk.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps,
4.0 um wide, alternating 4.0 um apart, at a pitch of 75.6 um for each net,
over the full height of the block. The top's grid must connect every strap of
both nets, with horizontal TopMetal2 straps and TopVia2 on each crossing. The
block draws nothing on TopMetal2, and the top may route TopMetal2 over the
whole block.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um. This
holds for the top's straps and rings over the block as well as elsewhere.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run, check
   * - Power at 140 MHz on the workload
     - 88.7 mW, of which the clock network 16.8 mW (estimate; release 1.1: 109.9 and 37.6 mW)
     - run 29, sign-off ``power``
   * - Static IR drop, fed over the TopMetal1 pins
     - 0.081% (estimate; release 1.1: 0.130%)
     - run 29, sign-off ``ir``
   * - Leakage in the timing models
     - 51.8 uW slow, 25.1 uW fast (estimate)
     - run 29, ``make views``

The figures are estimates because the SRAMs enter them through their
Liberty models and LEF abstracts, whose internal grid the drop analysis does
not see. The block's limit of 3% per rail is the specification's share of
the chip's drop, and the top's grid adds its own drop to these figures.

Clock
-----

``clk_core`` is the only clock. It enters on the west edge and drives a tree
built for 7.14 ns, of ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` segments and
a ``sg13g2_buf_16`` root. Three clock gates (``sg13g2_slgcp_1``) sit behind
it, one for the engine and one for each memory set. ``test_mode`` high
forces all three open, so every flop and macro sees every edge during scan
test. The SRAMs are clocked before the registers on purpose: their mean
clock arrival is 0.53 ns before the registers' mean at the slow corner and
0.19 ns before it at the fast corner.

The insertion delay from the pin to the clock pins, late rising edge with
the block's 5% OCV derates and a ``sg13g2_buf_4`` driving the pin, on the
sign-off extraction (``make review-report``, run 29):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers: shortest, mean, longest
     - SRAM clock pins: shortest, mean, longest
   * - Slow, 1.08 V, 125 C
     - 2.089, 2.331, 2.655 ns
     - 1.713, 1.799, 1.958 ns
   * - Fast, 1.32 V, -40 C
     - 0.890, 0.995, 1.179 ns
     - 0.750, 0.802, 0.896 ns

Release 1.1 had 1.919, 2.242 and 2.757 ns to the registers at the slow
corner and 0.842, 0.994 and 1.280 ns at the fast one. The registers of the ports lie within -0.126
to +0.145 ns of the mean at the slow corner and -0.046 to +0.071 ns at the
fast one.
The port budgets count from the mean arrival, so the top sees the block's
ports as if they were clocked that much after its own edge at the pin.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchroniser on ``clk_core``. It must stay low for at least 4 rising edges of
``clk_core`` with the clock running. While it is low, and until the
initialisation after it has ended (at most 100 cycles), ``s_axis_tready`` and
``m_axis_tvalid`` are low, so no port accepts a transfer. In function the
path from the pin to the synchroniser is bounded to one period and has no
hold requirement. ``test_mode`` bypasses the synchroniser.

Port budgets
------------

The block was closed with the budgets below, counted from the mean clock
arrival at its registers. Every stream and BIST port is registered next to
its pin, so the rest of the period is the top's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay, min and max
     - Driver
     - Load
   * - ``s_axis_*``, ``m_axis_*``
     - 0, 2.9 ns (40% of the period)
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``bist_*``
     - 0, 3.6 ns (50%)
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``scan_in``, ``scan_out``
     - 0, 3.6 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``rst_n``
     - one period to the synchroniser in function, 0 and 3.6 ns in capture
     - ``sg13g2_buf_4``
     -

The stream budgets assume that the partition to the north abuts the block
and registers both streams at its own pins, so 2.9 ns covers its clock to
output, the wire across the boundary and its setup. The BIST budget assumes a
controller across the die that launches from and captures into registers
clocked by ``clk_core`` with the same insertion delay as the block. The scan
ports come from the same test controller and share its budget.

The BIST controller must keep to the rules of the interface specification
(section BIST). A command taken at edge E acts on the macro at E+4, and its
read data is on ``bist_dout_a`` or ``bist_dout_b`` from E+7. The first edge
after ``rst_n`` rises still belongs to the reset. The block must be reset
after BIST, because BIST overwrites the stored block and the weight table.
The edge at which initialisation starts after a reset released with
``bist_en`` high, and the edges at which ``bist_en`` locks the block until the
next reset, are given in the interface specification, section BIST.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
*i* takes the *i*-th of eight stripes of equal flop count from west to east,
and both ends of every chain lie near the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
   * - 0 to 7
     - 709 each

The lengths are those that ``make scan-check`` traced and shifted on run 20.
The spare flops are on no chain.
Chains shift at 25 MHz with ``test_mode``, ``scan_en`` and ``rst_n`` high.
Capture runs at 25 MHz with ``test_mode`` high and ``scan_en`` low. In
function both ``test_mode`` and ``scan_en`` must be held low.

``scan_en`` is timed in capture mode, where it is left free, against the
test controller's budget of 0 to 3.6 ns after the mean clock arrival at the
registers. A balanced tree of 812 buffers in four levels reaches all 5,672
scan-enable pins, and the flow repairs it for setup at the functional period
and for hold. At the slow corner the latest arrival at a scan-enable pin
is 2.012 ns after the port, which leaves +33.120 ns of setup at 40 ns. At
the fast corner the earliest arrival is 0.440 ns after the port, with +0.413
ns of hold (run 29, ``make review-report``). The test controller must change ``scan_en`` at least
2.1 ns plus the flop's setup before the next active edge, and no
earlier than its own clock-to-output after an edge. In release 1.1 the
fanout repair had built the tree as a chain, 27.59 ns to its last pin.

Spare cells
-----------

The block holds 77 clusters of spare cells for a metal-only ECO, 1,232
cells and 15,089 um\ :sup:`2` with their tie cells (run 29, the same as
run 26). Each cluster
holds one ``sg13g2_sdfrbpq_1``, one each of ``sg13g2_inv_1``,
``sg13g2_inv_4``, ``sg13g2_buf_1``, ``sg13g2_buf_4``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1`` and ``sg13g2_mux2_1``, and two each of
``sg13g2_nand2_1`` and ``sg13g2_nor2_1``. Every standard cell of the central
band and the channels lies within 150 um of a complete cluster, and the
clusters stand closer where the logic is densest.

Every input of a spare is tied low through one of the cluster's four
``sg13g2_tielo`` cells, and every output is open. A fix disconnects the
inputs that it uses from their tie net, connects them and the output to its
own nets, and routes only those nets. The spare flops are on no scan chain,
and their clock, reset, ``SCD`` and ``SCE`` are tied, so a flop taken into
use needs its clock from the nearest leaf of the tree and its reset.
``fdps_spares.csv`` lists every spare and tie cell of the final layout by
instance, cell, centre and cluster. The block carries no density fill on
any layer.

Timing models
-------------

Each Liberty model is written in an OpenROAD session with only its own corner
loaded, on the sign-off extraction of the final layout and the function
constraints. Inputs carry setup and hold arcs against ``clk_core``, outputs
carry clock-to-output arcs over the output load, and ``clk_core`` carries the
shortest and longest paths of the tree. ``test_mode`` and ``scan_en`` are
constant in function, so their arcs are those of a second model written with
both released. The model's area is the outline, and its leakage is the
block's at that corner.

Supply pins are ``pg_pin`` groups. The models are written without the SDC's
driving cells, at an ideal input transition, so the top's own drivers time
the block's pins; with the driving cells, every arc carried the delay of the
``sg13g2_buf_4`` on ``clk_core`` (0.17 to 0.19 ns at the slow corner), which
the top then counted a second time.

``write_timing_model`` leaves out ``set_timing_derate``, so the block's 5%
OCV derates are put into the delays before the model is written: the
session's delays are written as SDF, each early delay of a cell or a net is
scaled by 0.95 and each late one by 1.05, and the SDF is read back as
annotations, with the derates then taken off. Setup and hold arcs at the
inputs are therefore built from late data against the early clock and early
data against the late clock, as in the block's own timing. A clock-to-output
arc holds one value, the late one. **The top derates the block's instance
early by 0.95 / 1.05**, so that its clock-to-output arcs are early in hold
analysis, and sets no other derate on it:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.904762 [get_cells u_fdps]

``rst_n`` is bounded in the block by
``set_max_delay 7.14 -ignore_clock_latency`` to the reset synchroniser. A
Liberty model holds that only as a setup arc against ``clk_core`` that
contains the insertion delay, which makes the bound about 2 ns too easy at
the slow corner. The top must keep the bound itself: its own delay to the
``rst_n`` pin plus the block's delay from the pin to the synchroniser must
stay within one period. The block takes 1.15 ns of the 7.14 ns at the slow
corner and 0.46 ns at the fast corner, its setup included (run 20).

``make views`` reads the views back in a top that holds the block as its one
instance, from the LEF and each Liberty model, timed with ``fdps_func.sdc``
and the instance derate above. There the budgets are counted from the clock
pin, so the arrival at the reference register that the SDC names is added to
each input delay and taken from each output delay. Every port's setup and
hold slack, ``rst_n`` aside, must then lie within **0.10 ns at the slow
corner and 0.04 ns at the fast corner** of the block's own timing, flat on
its SPEF. The tolerance covers what the models cannot follow: their
constraints are single values at an ideal input transition, while the
block's first clock buffers see the transition of the pin's driver, and the
top's driver sees the input net as one lumped capacitance. A check of the
pins compares the LEF with the GDS and the north order with the
specification. The timing check was seen to fail on a model whose arcs at
``m_axis_tvalid`` were made 60 ps slower (-0.067 ns at the fast corner).

On run 29's final layout the check passed with the largest difference
+0.0740 ns at the slow corner (hold at ``s_axis_tdata[28]``) and -0.0364 ns
at the fast corner (setup at ``bist_dout_b[27]``). On run 24's it passed
with +0.0952 ns and -0.0324 ns. On run 20's final layout it
passed with the largest difference
+0.0994 ns at the slow corner (hold at ``s_axis_tlast``, 0.6 ps inside the
tolerance) and -0.0289 ns at the fast corner. On run 19's final layout the
top read the port slacks as follows (top less block, 214 input and 139 output slacks at each corner), and the check
passed; on runs 16 and 18 the ranges were the same within 2 ps. The fast
corner, where hold is judged, is within 28 ps; at the slow corner the top
reads input hold up to 0.087 ns better than the block does.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - Slow
     - -0.054 to -0.027 ns
     - +0.069 to +0.087 ns
     - -0.005 to +0.051 ns
     - -0.035 to +0.010 ns
   * - Fast
     - -0.001 to +0.004 ns
     - +0.005 to +0.011 ns
     - -0.028 to -0.005 ns
     - +0.008 to +0.027 ns

The models written before the derates were annotated (run 14) read input
setup up to 0.407 ns and output hold up to 0.407 ns better than the block at
the slow corner.
