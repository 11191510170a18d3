Interface specification
=======================

The pulse shaper takes a stream of complex symbols at one sample per symbol and
returns the root-raised-cosine filtered signal at 4/3 samples per symbol. It
works in blocks of 192 symbols that overlap by 48, so every block brings 144
new symbols and gives 192 output samples. This document gives everything that
can be seen at the ports, and the arithmetic that the reference model
(``model/fdps_model.py``) follows bit for bit.

Ports
-----

All ports are synchronous to ``clk_core`` except ``rst_n``. Every stream and
BIST port is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Functional clock, 140 MHz, also the scan and BIST clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released synchronously
   * - ``s_axis_tdata``
     - in
     - 48
     - Input beat: two symbols, or two weights of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 marks a configuration beat, 0 a symbol beat
   * - ``s_axis_tlast``
     - in
     - 1
     - Ends a configuration packet; ignored on symbol beats
   * - ``s_axis_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``m_axis_tdata``
     - out
     - 64
     - Output beat: two samples
   * - ``m_axis_tlast``
     - out
     - 1
     - Marks the last beat (96th) of each output block
   * - ``m_axis_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``test_mode``
     - in
     - 1
     - Scan test mode: clock gates open, reset synchroniser bypassed
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, one a chain
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs; tied low in the RTL and connected by scan insertion
   * - ``bist_en``
     - in
     - 1
     - BIST mode request
   * - ``bist_sel``
     - in
     - 3
     - Macro addressed by BIST: set in bit 2, bank in bits 1 and 0
   * - ``bist_a_addr``, ``bist_b_addr``
     - in
     - 8
     - BIST address, port A and port B
   * - ``bist_a_din``, ``bist_b_din``
     - in
     - 32
     - BIST write data
   * - ``bist_a_bm``, ``bist_b_bm``
     - in
     - 32
     - BIST bit mask (1 writes the bit)
   * - ``bist_a_men``, ``bist_b_men``
     - in
     - 1
     - BIST memory enable
   * - ``bist_a_wen``, ``bist_b_wen``
     - in
     - 1
     - BIST write enable
   * - ``bist_a_ren``, ``bist_b_ren``
     - in
     - 1
     - BIST read enable
   * - ``bist_dout_a``, ``bist_dout_b``
     - out
     - 32
     - BIST read-back of the addressed macro, port A and port B

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
valid and ready are both high. The block never lowers ``m_axis_tvalid`` or
changes ``m_axis_tdata`` or ``m_axis_tlast`` while a beat waits for
``m_axis_tready``, except in reset. The input may present ``s_axis_tvalid``
whether or not ``s_axis_tready`` is high, and the block never makes
``s_axis_tready`` depend combinationally on ``s_axis_tvalid``.

Sample formats
--------------

Symbols, samples and weights are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
     - Format
   * - Symbol 2m of a beat
     - ``s_axis_tdata[23:0]``
     - I in ``[23:12]``, Q in ``[11:0]``, 12-bit signed each
   * - Symbol 2m+1 of a beat
     - ``s_axis_tdata[47:24]``
     - I in ``[47:36]``, Q in ``[35:24]``
   * - Weight of bin 2k
     - ``s_axis_tdata[13:0]`` of configuration beat k
     - 14-bit unsigned, 12 fraction bits (4096 is a gain of 1.0)
   * - Weight of bin 2k+1
     - ``s_axis_tdata[37:24]`` of configuration beat k
     - as above
   * - Sample n of a beat (n even)
     - ``m_axis_tdata[31:0]``
     - I in ``[31:16]``, Q in ``[15:0]``, 16-bit signed each
   * - Sample n+1 of a beat
     - ``m_axis_tdata[63:32]``
     - I in ``[63:48]``, Q in ``[47:32]``

Bits of a configuration beat outside the two weight fields are ignored.

Internally a sample is ``W`` bits per component, with ``W = 14``. The width is
a design parameter, allowed from 14 to 16, and 14 brings the block nearest its
estimated size. A 12-bit input component ``s`` enters as ``s * 2**(W-12)``, so
it is left-aligned in the internal word.

Block framing
-------------

Symbols are numbered from 0 in the order accepted since reset, two per symbol
beat. Configuration beats do not count. Block ``p`` (from 0) is the 192-point
sequence ``x_p[i]`` with

* ``x_p[i] = symbol[144p - 48 + i]`` for ``i`` from 0 to 191,
* where a negative symbol index reads as zero, so block 0 starts with 48 zeros.

Output block ``p`` holds 192 samples, ``y_p[n]`` for ``n`` from 32 to 223, in
that order, two per beat with the lower ``n`` in the lower half. Its 96th beat
carries ``m_axis_tlast``. Output blocks leave in the order of their input
blocks, and every input block gives exactly one output block.

The kept window drops 32 samples at each end of the 256-point inverse
transform. The weights are real, so the shaping filter has zero phase and its
impulse response wraps round both ends of the block. Output sample ``n`` of
block ``p`` lies at input time ``144p - 48 + 0.75n``, so the kept window covers
input times ``144p - 24`` to ``144p + 119.25`` and consecutive blocks join
without a gap. The last 24 symbols before a pause in the input reach the
output only once the next block is complete.

Configuration packets
---------------------

A configuration packet is a run of configuration beats (``s_axis_tuser`` high)
that ends with a beat that has ``s_axis_tlast`` high. Beat ``k`` of the packet
(from 0) carries the weights of bins ``2k`` and ``2k+1``. A packet of fewer
than 128 beats (a short packet) changes only the bins that it carries, and the
other bins keep their weights. Beats after the 128th of a packet are ignored
until its last beat. A weight is in effect from the first block whose last
symbol is accepted after the beat that carries it. For a packet sent between
symbol beats, as is usual, the whole packet takes effect at that block. Symbol
beats may arrive in the middle of a packet. They are taken as symbols and do
not end or restart the packet, whose beat count runs on until its last beat.

Bin ``u`` (0 to 255) is the output bin at signed frequency ``f = u`` for
``u < 128`` and ``f = u - 256`` otherwise, in units of 1/192 of the symbol
rate. After reset every weight is zero, so the block gives zero samples until
a packet has been loaded.

Arithmetic
----------

The block computes, for every input block, a 192-point FFT, a periodic
extension to 256 bins with a weight on every bin, and a 256-point inverse FFT.
Every one of the eight passes scales by 1/4 with round-half-to-even, and the
output stage restores the scale. The definitions below are exact integer
operations and the model follows them to the bit.

Helper functions, for integer ``v``:

* ``rhe(v, s)`` divides by ``2**s`` and rounds to nearest, with ties to the
  even result.
* ``sat(v, b)`` clamps ``v`` to the range of a ``b``-bit signed number.
* Complex values are pairs of integers ``(re, im)``.

Twiddle table
~~~~~~~~~~~~~

Twiddles are 14-bit signed numbers with 12 fraction bits, so +1, -1, +j and -j
are exact. For ``e`` from 0 to 767,

* ``c(e) = round(4096 * cos(2*pi*e/768))`` and
  ``s(e) = round(4096 * sin(2*pi*e/768))``, rounded to nearest. No value of the
  table lies on a tie.
* The twiddle of exponent ``e`` is ``c(e) - j*s(e)``, which is
  ``exp(-j*2*pi*e/768)`` scaled by 4096. Exponents are taken modulo 768.

A twiddled product with the pass scaling is

* ``tw(y, e) = (sat(rhe(y.re*c(e) + y.im*s(e), 14), W), sat(rhe(y.im*c(e) - y.re*s(e), 14), W))``.

For ``e = 0`` this is ``sat(rhe(y, 2), W)``.

Radix-4 butterfly
~~~~~~~~~~~~~~~~~

Inputs ``x0`` to ``x3`` are the four samples of one butterfly, indexed by the
digit over which the pass runs. Sums are exact.

.. list-table::
   :header-rows: 1

   * - Output
     - Forward (F1, F2, F3)
     - Inverse (X, I2, I3, I4)
   * - ``z0``
     - ``x0 + x1 + x2 + x3``
     - ``x0 + x1 + x2 + x3``
   * - ``z1``
     - ``(x0 - x2) - j(x1 - x3)``
     - ``(x0 - x2) + j(x1 - x3)``
   * - ``z2``
     - ``(x0 + x2) - (x1 + x3)``
     - ``(x0 + x2) - (x1 + x3)``
   * - ``z3``
     - ``(x0 - x2) + j(x1 - x3)``
     - ``(x0 - x2) - j(x1 - x3)``

Output ``k`` of the butterfly is ``tw(z_k, k*t)``, where ``t`` is the pass's
twiddle step below.

Passes
~~~~~~

Input position ``i`` of the FFT is written with digits
``i = 48*d1 + 12*d2 + 3*d3 + d4`` (``d1``, ``d2``, ``d3`` from 0 to 3, ``d4``
from 0 to 2). IFFT position ``u`` is written ``u = 64*e1 + 16*e2 + 4*e3 + e4``
(all digits 0 to 3). Every pass works in place: a butterfly reads four
positions that differ in one digit, and writes output ``k`` back to the
position whose digit equals ``k``.

.. list-table::
   :header-rows: 1

   * - Pass
     - Digit
     - Butterflies
     - Twiddle step ``t``
   * - F1
     - ``d1``
     - 48, over ``j = 12*d2 + 3*d3 + d4``
     - ``4*j``
   * - F2
     - ``d2``
     - 48
     - ``16*(3*d3 + d4)``
   * - F3
     - ``d3``
     - 48
     - ``64*d4``
   * - X
     - ``d4``, then ``e1``
     - 64 groups
     - ``-3*b`` (see below)
   * - I2
     - ``e2``
     - 64
     - ``-12*(4*e3 + e4)``
   * - I3
     - ``e3``
     - 64
     - ``-48*e4``
   * - I4
     - ``e4``
     - 64
     - 0

After F3, the position ``48*k1 + 12*k2 + 3*k3 + d4`` holds the partial
transform that the radix-3 step completes into FFT bins
``b``, ``b + 64`` and ``b + 128``, with ``b = k1 + 4*k2 + 16*k3``.

Pass X, for each group ``b`` from 0 to 63:

1. Radix-3 step on ``a_m`` = the sample at position ``48*k1 + 12*k2 + 3*k3 + m``
   for ``m`` = 0, 1, 2. With ``p = a1 + a2``, ``q = a1 - a2`` and
   ``K = 14189`` (``sqrt(3)/2`` with 14 fraction bits, rounded):

   * ``A0 = sat(rhe(16384*(a0 + p), 16), W)``
   * ``mid = 16384*a0 - 8192*p`` and ``rot = (K*q.im, -K*q.re)``
   * ``A1 = sat(rhe(mid + rot, 16), W)`` and ``A2 = sat(rhe(mid - rot, 16), W)``

   ``A0``, ``A1`` and ``A2`` are FFT bins ``b``, ``b + 64`` and ``b + 128``.
2. Extension and weighting. Bin ``u`` of the 256-point spectrum takes FFT bin
   ``f mod 192``, so bins ``b``, ``b + 64``, ``b + 128`` and ``b + 192`` take
   ``A0``, ``A1``, ``A1`` and ``A2``. With ``g(A, w) = (sat(rhe(A.re*w, 12), W), sat(rhe(A.im*w, 12), W))``:

   * ``x0 = g(A0, w[b])``, ``x1 = g(A1, w[b+64])``
   * ``x2 = g(A1, w[b+128])``, ``x3 = g(A2, w[b+192])``
3. Inverse radix-4 butterfly on ``x0`` to ``x3`` with ``t = -3*b``. Output
   ``k`` goes to IFFT position ``64*k + b``.

After I4, IFFT position ``64*k1 + 16*k2 + 4*k3 + k4`` holds time sample
``n = k1 + 4*k2 + 16*k3 + 64*k4`` of the inverse transform, ``v[n]``.

Output stage
~~~~~~~~~~~~

``y[n] = sat(v[n] * 2**(24 - W), 16)`` for each component, that is a left
shift of 10 at ``W = 14``. The eight passes divide by 4 each, so without this
gain a full-scale input would leave at about 1/256 of full scale. With all
weights at 4096 and a constant input, ``y`` is about 3/4 of the input, the ratio of
the two transform lengths. A weight table scaled by 4/3 gives unity gain.

Overflow
~~~~~~~~

Every rounded result saturates to ``W`` bits, as defined above. The radix-3
step cannot overflow, because its outputs stay below 0.94 of full scale. A
radix-4 pass can exceed full scale only when its four samples add coherently
at a twiddle that does not divide the sum back, and a weight above 1.0 can
raise a bin past full scale. Both saturate. The filtered signal peaks near 1.8
times the symbol level, so with a root-raised-cosine table of unity gain the
output saturates for QPSK above about half of full scale. QPSK at 1024 passes
without saturation.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Definition
   * - Block period
     - 640 cycles
     - Steady-state cycles per block with the input always valid and the
       output always ready, also with a configuration packet of up to 128
       beats before every block
   * - Latency
     - 700 cycles
     - From the cycle in which a block's last symbol beat is accepted to the
       cycle in which the first beat of its output block is valid, at any
       input rate and with the output always ready

The input accepts the beat that carries a block's last symbol only in a cycle
in which the block can start its transform at once, so latency does not grow
when the input runs ahead of the engine. While the next symbol beat would
complete a block and the transform cannot start yet, ``s_axis_tready`` stays
low except to take a configuration beat that already waits at the port.
``s_axis_tready`` can also drop, for up to 8 cycles at a time, when a symbol
or weight write meets the overlap or table copy in the same memory bank.

Reset
-----

``rst_n`` low resets the whole block at once. It must stay low for at least 4
rising edges of ``clk_core`` with the clock running. This length clears the
two-stage release synchroniser and every pipeline valid bit. Edges after the
release are counted from the first rising edge after ``rst_n`` rises, edge 1,
which still belongs to the reset.

* While ``rst_n`` is low, and until initialisation has ended, ``s_axis_tready``
  and ``m_axis_tvalid`` are low. Any output beat that was waiting is dropped.
* With ``bist_en`` low, initialisation starts at edge 3 and writes zeros to
  the weight table and the overlap positions of both memory sets.
  ``s_axis_tready`` rises at edge 55, when it ends, so edge 56 is the first
  that can take a beat. With ``bist_en`` high after the release,
  initialisation starts later (see BIST).
* A reset does not touch the memory macros. Initialisation then rewrites the
  table and the overlap positions, and every other word that function reads
  is written before it is read.
* After reset the block is as new: symbol numbering restarts at 0, all weights
  are zero, and the overlap of block 0 is zero. A block whose output had not
  been fully sent before the reset is lost.
* A reset in mid-traffic therefore returns the table to zero, and the first
  block after it gives zero samples unless a packet is sent first.

BIST
----

BIST runs on ``clk_core`` and addresses one macro at a time with ``bist_sel``.
Bit 2 selects the set and bits 1 and 0 the bank. The commands on
``bist_a_*`` and ``bist_b_*`` drive the two ports of the selected macro as the
datasheet of RM_IHPSG13_2P_256x32_c2_bm_bist describes. A write takes
``din`` where ``bm`` is 1, a read returns the whole word, and a command with
both ``wen`` and ``ren`` high writes and returns the new word.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Command acceptance
     - A command is taken at a rising edge at which ``bist_en`` is also high.
       Commands at edges where ``bist_en`` is low are ignored.
   * - First command
     - The first edge with ``bist_en`` high may carry a command. After
       ``rst_n`` rises, the first rising edge still belongs to the reset, and
       commands are taken from the second edge on.
   * - Command latency
     - A command taken at edge E acts on the macro at edge E+4.
   * - Read-back latency
     - The word read by a command taken at edge E is on ``bist_dout_a`` or
       ``bist_dout_b`` from edge E+7, and stays there until the next read
       command of that port reaches the port, or ``bist_sel`` changes.
   * - Read-back select
     - ``bist_dout_*`` follows the macro that ``bist_sel`` addressed 7 edges
       earlier. Once ``bist_en`` has fallen, functional reads may change it.

Inside the block, every macro's BIST_EN rises one edge before the first
command can reach it and falls two edges after the last one, and functional
access stops before BIST_EN rises. No read or write then meets a macro in the
cycle before or after its BIST_EN changes, as its datasheet requires.

BIST overwrites the stored block, the overlap and the weight table, so the
block must be reset after BIST. Once ``bist_en`` is seen high at an edge E
from the edge at which initialisation starts, the block locks: no input beat is accepted
after edge E+1, and no new output beat is presented after edge E+1, until the
next reset. A beat
that was already valid on the output stays valid until it is accepted. If
``bist_en`` is high when reset is released, BIST may run as usual. Counting
edges as in Reset:

* With ``bist_en`` low at edge 2, initialisation starts at edge 3, even if
  ``bist_en`` was high at edge 1.
* Otherwise, initialisation starts at the edge that follows nine consecutive
  edges with ``bist_en`` low.
* ``bist_en`` high at that edge, or at any later edge, locks the block.

``bist_dout_a`` and ``bist_dout_b`` are zero in reset. A reset during
BIST ends it at once, without the quiet cycles around BIST_EN, so the macro
contents are undefined afterwards. Initialisation rewrites every word that
function reads before it writes it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Weight write against the table copy of the same bin
     - The weight of the packet wins, whichever reaches the memory first.
       Each bin has a flag that a packet write sets and a block start clears,
       and the copy skips flagged bins.
   * - Short packet while the two memory sets hold different tables
     - Bins that the packet does not carry take the table of the block in
       transform. The flags are kept per bin, so a short packet never brings
       back an older weight of another bin.
   * - Two packets before the same block's last symbol
     - The later beat for a bin wins.
   * - Symbol or weight write against an overlap or table copy in one bank
     - The copy goes first and the input waits until the copies have left
       the bank. Order and data are unchanged.
   * - Output drain against the engine
     - They never share a memory port. A block drains from its own set, which
       the engine has finished.
   * - Read and write of the same memory word in one cycle
     - Never happens: the passes wait for their last write, and loading and
       draining use separate regions.
   * - Output back-pressure
     - The output holds its beat. Once both finished blocks wait to drain, the
       engine stops after its block and the input then stops at the next
       block's last beat. No data is lost.
   * - BIST during traffic
     - The block locks as above. Output blocks already being sent may stop
       part way.
   * - Reset during traffic
     - See Reset.
