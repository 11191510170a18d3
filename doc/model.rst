Reference model
===============

The reference model is plain integer NumPy code in ``model/fdps_model.py``. It
follows the sections Block framing, Configuration packets and Arithmetic of the
interface specification to the bit, for an internal width ``W`` of 14 to 16.
All values are ``int64``. The largest intermediate value is the radix-3 sum
``16384*(a0 + a1 + a2)``, which stays below 2**32, so no product comes near
the limit of the type.

Organisation
------------

Each pass is written as in the specification. A radix-4 pass is described by a
table of the four positions of every butterfly and its twiddle step, built
from the digit expansion of the position, and pass X is written out step by
step. The stream model keeps the weight table, the 48 overlap symbols and the
packet beat counter, and transforms a block when its 144th new symbol arrives.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Function
     - Result
   * - ``twiddle_table()``
     - ``(c, s)``, two integer arrays of 768 entries
   * - ``passes(block, weights, width=16)``
     - Memory image after each pass as a dict with keys ``F1``, ``F2``,
       ``F3``, ``X``, ``I2``, ``I3`` and ``I4``. Every image is an integer
       array of shape (256, 2) in position order. F1 to F3 use rows 0 to 191
       and leave the rest zero.
   * - ``transform(block, weights, width=16)``
     - ``v[n]`` for ``n`` from 0 to 255, shape (256, 2), before the output
       gain. The block has shape (192, 2) and is already scaled to ``W`` bits
       (input times ``2**(W-12)``).
   * - ``output_stage(v, width=16)``
     - ``y[n]``, the output gain with saturation to 16 bits
   * - ``stream(beats, width=16)``
     - Output beats ``(tdata, tlast)`` for input beats
       ``(tdata, tuser, tlast)`` accepted since reset
   * - ``rrc_weights(rolloff=0.25, gain=4/3)``
     - 256 weights of 14 bits, ``4096 * gain * H(f)`` rounded half up, where
       ``H`` is the root-raised-cosine response at the bin frequency
   * - ``symbol_beats``, ``packet_beats``
     - Input beats for a list of symbols or a list of weights from bin 0

The weight of a bin is taken at the beat that carries it, and a block uses the
table as it stands when its last symbol beat arrives. Symbol beats between the
beats of a packet do not reset the packet beat counter. Only the ``tlast`` of
a configuration beat does.

Test vectors
------------

``model/gen_cases.py`` writes every case into its own folder under
``tests/cases``. It takes ``W`` from ``SAMPLE_WIDTH`` in ``fdps_pkg`` unless
``--width`` is given, and every case is seeded from ``--seed`` (default 1), so
the files are reproducible. The first line of each file is a ``//`` comment
with the case name and width. All other lines are plain hex for
``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Bits
   * - ``stimulus.hex``
     - One input beat, 18 digits
     - ``{gap[15:0], 3'b0, tuser, 3'b0, tlast, tdata[47:0]}``
   * - ``expected.hex``
     - One output beat, 17 digits
     - ``{3'b0, tlast, tdata[63:0]}``
   * - ``info.hex``
     - Three lines
     - Input beats, output beats, blocks

The gap is the number of cycles that the testbench holds ``s_axis_tvalid``
low before it presents the beat. It is counted from the cycle after the
previous handshake, or for the first beat from the first cycle that the
testbench drives. A run may add random gaps of its own, because the expected
output does not depend on timing.

QPSK symbols are at plus or minus 1024, half of full scale, unless noted. The cycle estimate
assumes 100 cycles of initialisation, a block period of 640 cycles whenever
the input is faster, 700 cycles of latency and 96 cycles to drain the last
block, so it is an upper bound for an engine that meets its limits.

.. list-table::
   :header-rows: 1
   :widths: 16 44 8 10 10 12

   * - Case
     - Purpose
     - Blocks
     - Input beats
     - Output beats
     - Cycles
   * - ``workload``
     - RRC table, then QPSK with no gaps for the throughput and latency figures
     - 16
     - 1280
     - 1536
     - 10,696
   * - ``rated``
     - RRC table, then one block per 640 cycles (64 gaps of 8 and 8 of 7 in
       every block)
     - 12
     - 992
     - 1152
     - 8,704
   * - ``stalls``
     - Random gaps of 0 to 6 on every beat. Odd blocks carry full-scale
       random symbols to drive the saturation.
     - 10
     - 848
     - 960
     - 7,468
   * - ``packet_offsets``
     - One RRC block, then for every offset g from 150 to 420 a full random
       table (0 to 8191) whose first beat follows the previous block's last
       symbol after a gap of g, and one block
     - 272
     - 54,400
     - 26,112
     - 174,536
   * - ``short_packet``
     - Tables T0 and T1, a 32-beat packet right after the block that took T1,
       then short packets of 40, 1, 23 and 9 beats in consecutive blocks
     - 9
     - 1009
     - 864
     - 6,216
   * - ``reset_first``
     - RRC table and blocks sent in part before a reset
     - 4
     - 416
     - 384
     - 3,016
   * - ``reset_second``
     - RRC table and blocks sent in full after that reset
     - 3
     - 344
     - 288
     - 2,376
   * - ``after_bist``
     - RRC table and blocks after BIST and reset
     - 2
     - 272
     - 192
     - 1,736

Together the cases come to about 215,000 cycles and 1.7 MB of hex, of which
``packet_offsets`` takes 1.5 MB. ``--offset-first``, ``--offset-last`` and
``--offset-step`` change its sweep.

The filtered signal has an RMS level equal to the symbol level and peaks near
1.8 times it, so QPSK at 1448 through the unity-gain RRC table would saturate
about 8% of the output components, and the cases stay at 1024. The full-scale
blocks of ``stalls`` saturate on purpose. The random tables of
``packet_offsets`` reach a gain of 2 and saturate about 16%. The tables of
``short_packet`` stay below a gain of 1.0 and saturate none, so a wrong weight
shows in every sample there.

Model tests
-----------

``tests/test_model.py`` runs under pytest in about 3 seconds. With ``-s`` it
prints the figures below, which are for seed and width as committed.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Test
     - Check
     - Figure
   * - Kept window
     - Floating-point block method (roll-off 0.25, random QPSK, 64 blocks)
       against one circular FFT over the whole stream with the continuous RRC
       response. Every kept position ``n`` from 32 to 223 must reach 50 dB.
     - Minimum 55.6 dB, mean 64.7 dB
   * - Wrong window
     - The same data over ``n`` from 64 to 255 must fall below 50 dB
     - Minimum 9.6 dB at ``n = 255``
   * - Twiddle table
     - Exact at ``e`` of 0, 192, 384 and 576, within 14 bits, radius within
       0.71 of 4096, and no entry on a rounding tie
     - Radius 4095.37 to 4096.56
   * - Rounding and saturation
     - ``rhe`` ties to even for both signs, and ``sat`` at 16 bits
     -
   * - Constant output level
     - Constant input of I = 2047 and Q = 0 with all weights at 4096 gives
       I within one LSB of ``v`` (``2**(24-W)``) of 24,564 from block 1 on,
       and Q = 0
     - I = 24,576 at every width
   * - RRC output level
     - QPSK at 1024 through the stream model against the unscaled
       floating-point filter at output scale (16 times the filtered symbols)
     - 33.2, 39.1 and 45.2 dB at W = 14, 15 and 16
   * - Fixed point
     - ``transform`` against the floating-point block method with the same
       integer weights, QPSK at 1448, 32 blocks
     - 36.1, 42.2 and 48.2 dB at W = 14, 15 and 16
   * - Pass images
     - Keys and shapes of ``passes``, and ``transform`` as the digit-reversed
       I4 image
     -
   * - Framing and packets
     - Block 0 starts with 48 zeros. A packet after a block's last symbol
       applies to the next block, a packet inside a block applies to that
       block, and a short packet keeps the other bins.
     -
   * - Reset and long packets
     - Zero output with no packet, and beats after the 128th ignored
     -
   * - Generated cases
     - Each case decoded from its files, run through ``stream`` and compared
       with ``expected.hex`` and ``info.hex``. The width in the files must
       match ``fdps_pkg``.
     -

The SNR floors are set about 5 dB under the measured figures. With QPSK at 1448
and 16 bits, the signal at ``v`` is only about 90 LSBs RMS after eight
divisions by four, so
the rounding of the last passes limits the SNR, and every bit less of ``W``
costs 6 dB. The RRC level test uses QPSK at 1024 so that no output saturates
and the comparison measures gain and rounding alone.
