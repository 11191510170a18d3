Run 02: 14-bit samples, shared ties and setup repair at placement
=================================================================

The second placement, of commit 731e9ed: internal width 14 bits, the reduced
engine, keep attributes on the replicated select registers, tie cells shared
by up to eight pins, and setup repair after detailed placement. The channels
were still 150 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Cells at the floorplan
     - 44,822
     - 34,483
   * - Tie cells
     - 5,872
     - 717
   * - Die
     - 2304.48 x 1440.18 um
     - 2231.52 x 1394.82 um
   * - Cells after placement
     - 51,120
     - 39,856
   * - Cell area after placement
     - 774,077 um2
     - 673,338 um2
   * - Setup WNS, slow corner, before repair
     - -3.248 ns
     - -2.089 ns
   * - Setup WNS, after repair
     - not run
     - +0.018 ns, TNS 0
   * - Hold WNS, ideal clock
     - -0.675 ns
     - -0.679 ns
   * - Gcells reported congested in global route
     - 1,182
     - 1,605

Setup repair needed only 42 resized gates and one buffer. The worst path
before repair ran from a bank pair's write register through the set
multiplexer, and after repair the worst endpoint is a BIST read-back register
with 0.018 ns to spare. Every register of the block is a scan flop here, the
clock gates are in, and the constraints carry 0.2 ns of setup uncertainty and
5% derates.

Congestion
----------

Of the 1,605 congested gcells, 1,191 had no vertical capacity at all: they lie
over the two macros of bank pair 3, and the router sent nets across them.
Another 200 horizontal overflows sat at the mouth of the same channel. Most
nets involved were the BIST command bus, which reaches every macro, and the
address and data registers of bank pair 3. The channel mouth offers 357 Metal3
and 357 Metal5 tracks in 150 um, of which 482 remain after the router's
adjustments, while about 380 functional signals, the 150 BIST command bits
and the 64 read-back bits cross it. The channel is therefore too narrow by
about 20%.

Fix for the next run: channels of 180 um and a Metal3 adjustment of 0.3 in
place of 0.5, which together give about 690 usable tracks at each mouth.

The slew limit of 0.38 ns at the constant pins of the macros was missed where
one tie cell drove eight pins spread along a macro edge. Each macro pin now
keeps a tie cell of its own.
