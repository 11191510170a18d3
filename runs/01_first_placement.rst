Run 01: first synthesis and placement
=====================================

The first full synthesis and placement of the whole RTL, at an internal width
of 16 bits, on the planned floorplan (die 2304.48 x 1440.18 um, macros in two
columns, 150 um channels). The RTL was that of commit d1edf8f with the first
engine, before its multipliers were reduced. Placement ran at 8 threads, with
timing-driven global placement off and no timing repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells as synthesised
     - 49,525, of which 10,573 synthesis buffers
   * - Cells without synthesis buffers
     - 38,950
   * - Cells at the floorplan
     - 44,822 (5,803 flops), of which 5,872 tie cells
   * - Cells after detailed placement
     - 51,120 (5,950 buffers from slew and fanout repair)
   * - Cell area after placement
     - 774,077 um2
   * - Setup, slow corner, ideal clock
     - WNS -3.248 ns, TNS -1002 ns
   * - Hold, ideal clock
     - -0.675 ns slow, -0.273 ns fast
   * - Global route
     - 1,182 gcells with overflow of about 64,000, 1,055 of them vertical

What the reports showed
-----------------------

* The worst setup paths were all fanout, not logic. A table select in the
  twiddle generator (``octant_index``), the pass X select and the pass-cycle
  parity that steers the weight multipliers each drove 100 to 200 pins through
  chains of ``sg13g2_buf_1``, with slews near 1 ns and 2.4 to 4.4 ns of delay
  before the first logic gate.
* Synthesis had merged the four per-pair copies of the engine-set register
  into one flop, so one flop in bank pair 1 drove the set multiplexers of all
  four pairs across both macro columns (-3.05 ns).
* 5,872 of the 44,822 cells were tie cells, one for each reset pin of a flop
  without a reset, because every flop of the kit has one.
* The recovery path of the released reset missed by 0.34 ns through a
  ``buf_1`` tree.
* Hold at the macro inputs missed by up to 0.675 ns against a library hold of
  0.92 ns, the case of finding DR8. This is for the clock-tree stage.
* The overflow clustered at the mouth of bank pair 3's channel.

Fixes for the next run
----------------------

* The engine's multipliers were rebuilt in three-product form and its slow
  stages split (engine 27,457 to 25,215 cells), and the internal width was set
  to 14 bits, the width that comes nearest the estimate of 31,000 cells.
* The per-pair engine-set registers and the per-lane pass X selects carry a
  keep attribute, so synthesis cannot merge them.
* A tie cell drives up to eight pins of one register (``flow/ties.tcl``).
* Setup repair runs after detailed placement (``flow/place_repair.tcl``).
