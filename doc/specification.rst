Pulse shaper specification
==========================

The pulse shaper is a flat partition of the modulator, top module ``fdps``,
built in IHP SG13G2 for 140 MHz. It filters a symbol stream with a
root-raised-cosine response in the frequency domain: every block of 192
symbols goes through a 192-point FFT, is extended periodically to 256 bins and
weighted, and returns through a 256-point inverse FFT, of which 192 samples
are kept. One butterfly engine does all eight passes out of eight two-port
256x32 SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist), arranged as two sets of four
banks. What the ports show, and the arithmetic, are in the interface
specification. This document covers the structure, the schedule, the clocking
and the floorplan.

Block schedule
--------------

The two memory sets swap roles at every block. The engine set holds block
``p`` in transform. The other set takes the new symbols of block ``p+1``
through its write ports, and drains finished samples through its read ports.

* A swap needs three things: the input holds all 144 new symbols of block
  ``p+1`` (the last beat is accepted in the swap cycle), the engine has
  finished block ``p``, and the other set holds no block still to drain.
* A finished block drains from its own set as soon as the engine finishes it,
  before or after the swap. The output unit drains blocks in order and keeps
  at most two pending, one a set.
* The 48 overlap symbols of block ``p+1`` are the last 48 positions of block
  ``p``. Pass F1 reads them as lane 3 and writes a copy to positions 0 to 47
  of the other set, so no overlap buffer is needed.
* Both sets keep a weight table. Pass X reads the engine set's table and copies
  every word it reads into the other set, so a table written by a packet
  reaches the second set one block later. A packet writes the other set only.
  Each of the 256 weights of the other set has a flag, cleared at the swap and
  set by a packet write, and a copy write masks out the half-words of flagged
  weights with the macro's bit mask.
* After reset the sequencer writes zeros to the table and the overlap
  positions of both sets before the input is ready.

Memory map
----------

Each 32-bit word holds one complex sample, I in bits 31 to 16 and Q in bits 15
to 0, each sign-extended from ``W`` bits. Bank and address follow from the
sample's digits so that every butterfly, every pair of samples in a beat and
every copy touch distinct banks.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
     - Bank
     - Address
   * - 0 to 63
     - FFT region, position ``i = 48*d1 + 12*d2 + 3*d3 + d4``
     - ``(d1 + d2 + d3 + d4) mod 4``
     - ``16*d1 + 4*d2 + d3``
   * - 64 to 127
     - IFFT region, position ``u = 64*e1 + 16*e2 + 4*e3 + e4``
     - ``(e1 + e2 + e3 + e4) mod 4``
     - ``64 + 16*e1 + 4*e2 + e3``
   * - 128 to 143
     - Table word 0 of group ``b``: ``w[b]`` in bits 13 to 0, ``w[b+64]`` in bits 29 to 16
     - ``(k1 + k2 + k3 + 3) mod 4``
     - ``128 + (b >> 2)``
   * - 144 to 159
     - Table word 1 of group ``b``: ``w[b+128]`` in bits 13 to 0, ``w[b+192]`` in bits 29 to 16
     - ``(k1 + k2 + k3 + 3) mod 4``
     - ``144 + (b >> 2)``

Here ``b = k1 + 4*k2 + 16*k3``. The table words of group ``b`` lie in the one
bank that the group's three radix-3 reads leave free. Bits 15, 14, 31 and 30
of a table word are zero. Bins ``2k`` and ``2k+1`` of a configuration beat
differ in ``k1`` and so lie in different banks.

Port A of every macro only reads and port B only writes, in both roles; BIST
may use either port either way.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``fdps``
     - Top level: pin registers belong to the units, the top only connects
   * - ``fdps_input``
     - Input stream register and skid buffer, symbol and packet parser, symbol
       counter, weight flags, write arbiter for the other set (copies first,
       then symbols and weights)
   * - ``fdps_sequencer``
     - Set roles, swap condition, engine start, drain bookkeeping,
       initialisation after reset, BIST lock-out
   * - ``fdps_bank_pair`` (4)
     - One bank of both sets: two SRAM wrappers, input registers, registers at
       every A_DOUT and B_DOUT pin, the set multiplexers, BIST staging
   * - ``fdps_read_xbar``
     - Engine read requests from lanes to banks, and read data from banks to
       lanes
   * - ``fdps_write_xbar``
     - Engine write requests from lanes to banks
   * - ``fdps_engine``
     - Pass control, address generation, radix-4 and radix-3 datapath,
       rounding and saturation, copy requests
   * - ``fdps_twiddle``
     - Three twiddles a cycle from one table of 768th roots of unity
   * - ``fdps_extend_weight``
     - Extension from three bins to four and the weight products of pass X,
       four real multipliers used over two cycles
   * - ``fdps_output``
     - Drain addressing, output gain and saturation, output stream register
   * - ``fdps_bist``
     - BIST pin registers, command staging and read-back multiplexer
   * - ``fdps_sram``
     - Wrapper of one macro, A_DLY and B_DLY tied high
   * - ``fdps_clock_gate``
     - Wrapper of sg13g2_slgcp_1 with test enable
   * - ``fdps_reset_sync``
     - Two-stage release synchroniser of ``rst_n``, bypassed in test mode

Internal interfaces
-------------------

Shared constants and types are in ``fdps_pkg``. Buses to and from the banks
are indexed by bank, and those of the engine by lane.

Engine to memory
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rd_lane_en``, ``rd_lane_bank``, ``rd_lane_addr``
     - 4, 4x2, 4x8
     - Read request of each lane in the engine set. The lanes of one cycle use
       distinct banks.
   * - ``rd_lane_data``
     - 4x32
     - Data of the request made ``ENGINE_READ_LATENCY`` cycles earlier
   * - ``wr_lane_en``, ``wr_lane_bank``, ``wr_lane_addr``, ``wr_lane_data``
     - 4, 4x2, 4x8, 4x32
     - Write request of each lane in the engine set
   * - ``copy_en``, ``copy_bank``, ``copy_addr``, ``copy_data``, ``copy_table``
     - 1, 2, 8, 32, 1
     - Overlap or table copy into the other set; ``copy_table`` marks a table
       word, which the input unit masks by the weight flags

The engine's read and write requests both reach the macro pins
``ENGINE_MEMORY_DELAY`` edges after they leave the engine's output registers,
so a read issued after the last write of a pass sees its data.

Sequencer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``engine_set``
     - sequencer, all
     - Set that the engine uses; the other set loads
   * - ``swap_ready``
     - sequencer, input
     - The swap can be taken at once, so the block's last symbol beat may be
       accepted
   * - ``last_beat_taken``
     - input, sequencer
     - The block's last symbol beat leaves the input's head register in this
       cycle, one cycle after its port handshake
   * - ``block_start``
     - sequencer, engine and input
     - One-cycle pulse, one cycle after ``last_beat_taken`` and so two cycles
       after the port handshake; the weight flags clear one cycle later
   * - ``block_done``
     - engine, sequencer
     - One-cycle pulse, one cycle after the engine's last write request
   * - ``drain_start``, ``drain_set``
     - sequencer, output
     - One-cycle pulse: a finished block waits in this set
   * - ``drain_done``
     - output, sequencer
     - The block's last beat has entered the output buffer, so no read of the
       set is pending. Reads are issued again after back-pressure, so the last
       read request alone does not free the set.
   * - ``init_wr_en``, ``init_wr_addr``
     - sequencer, bank pairs
     - Zero write to both sets in every bank. ``init_wr_en`` is one register
       for each bank pair, all four equal in every cycle, so that each
       drives only its own pair's 86 port-B registers.
   * - ``input_enable``
     - sequencer, input
     - Initialisation has ended and BIST has not locked the block

Other memory requests
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``load_wr_en``, ``load_wr_addr``, ``load_wr_data``, ``load_wr_half``, ``load_wr_set``
     - input, bank pairs
     - Write of the other set by bank: symbols, weights, and copies after the
       flag mask, with a write enable for each half-word
   * - ``drain_rd_en``, ``drain_rd_addr``, ``drain_rd_set``
     - output, bank pairs
     - Read of the drain's set by bank
   * - ``macro_*``
     - BIST unit, bank pairs
     - BIST command at the macro pins, memory enables by bank and set

Pipeline latencies
~~~~~~~~~~~~~~~~~~

Every stage below is one register. A wire between the centre and a macro
channel has a full cycle with a register at each end.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Latency
   * - Engine read
     - engine request, crossbar, macro pin register, macro, A_DOUT register,
       set multiplexer, crossbar bank side, lane register
     - data in cycle t+7
   * - Engine write
     - engine request, crossbar, macro pin register, macro
     - 3 edges
   * - Overlap or table copy
     - engine request, copy register, arbiter and flag mask, macro pin
       register, macro
     - 4 edges
   * - Symbol or weight write
     - port handshake, skid register, write register, macro pin register,
       macro
     - 4 edges
   * - Drain read
     - request, macro pin register, macro, A_DOUT register, set multiplexer,
       gain and saturation, ``m_axis`` register
     - beat valid 6 cycles after the request
   * - BIST command and read-back
     - pin register, two staging registers, macro pin register, macro,
       DOUT register, read-back multiplexer, ``bist_dout`` register
     - 4 and 7 edges

The engine takes 563 cycles: ``block_done`` comes 563 cycles after
``block_start``. With ``block_done`` in cycle d, the first drain read is
issued in cycle d+4 and ``m_axis_tvalid`` rises in cycle d+10. The next block
may start in cycle d+4 when its last beat is waiting, so a block takes 563 + 4
= 567 cycles, and the latency from the port handshake is 2 + 563 + 10 = 575
cycles.

Clocks and resets
-----------------

``clk_core`` (7.14 ns) is the only clock. Three clock gates
(``fdps_clock_gate``, an ``sg13g2_slgcp_1`` with its test enable on
``test_mode``) sit behind it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Clocks
   * - Engine
     - ``engine_clock_enable``
     - engine, twiddle generator, weighting, both crossbars
   * - Set 0, set 1
     - ``set_clock_enable[0]``, ``set_clock_enable[1]``
     - the set's four macros (A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK) and its
       registers in the bank pairs

A gate passes the rising edge at the end of every cycle in which its enable
is high. With ``test_mode`` low, the enables keep to the rule below, in
cycles of ``clk_core`` and in terms of the sequencer and memory signals above.

* The engine gate is open in every cycle from ``block_start`` to
  ``block_done``. It may stay open for nine more cycles, because the last
  requests of a block need the engine read latency and the memory delay
  (ten cycles from the last write request) to leave the crossbars. It is
  closed at every other time, so it is closed in reset and while no block is
  in the engine.
* A set's gate is open in every cycle from ``block_start`` to ``block_done``
  of a block that the set holds in the engine.
* A set's gate may also be open while that set is in use, and is closed in
  every other cycle. A set is in use in these cycles:

  - the engine's nine cycles after ``block_done`` of a block in that set;
  - a cycle with a load write to the set (``load_wr_en`` with
    ``load_wr_set``), and the cycle after it, since the write needs the edge
    that takes it at the macro pins and the edge that performs it;
  - the cycles from ``drain_start`` for the set to its ``drain_done``;
  - for both sets, every cycle with ``init_wr_en`` high and the three after it;
  - for both sets, every cycle in which ``bist_en`` was high at one of the
    last six rising edges, which covers the command staging and the fall of
    the macros' BIST_EN.

* Reset here means the synchronised reset, from the fall of ``rst_n`` to the
  second rising edge after its release. The engine gate is closed in reset.
  The set gates are closed too, except in a cycle that follows an edge at which
  ``bist_en`` was high, because the BIST pin registers sample the pins in
  reset.

Input, output, sequencer and BIST registers run on ``clk_core`` itself.
``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser, which ``test_mode`` bypasses. Only control state and valid
bits have a reset. The modes are ``func`` (7.14 ns), ``shift`` (40 ns,
``scan_en`` and ``test_mode`` high) and ``capture`` (40 ns, ``test_mode`` high,
``scan_en`` low). The physical design document gives the constraints.

Floorplan
---------

The RTL was frozen at commit 5b5af20, and with it the outline and the north
pins. The die is 2237.76 by 1398.60 um (3,129,731 um\ :sup:`2`), the core
2217.60 by 1375.92 um, and the starting utilisation of cells and macros
45.89%. One change came after the freeze, in the base-layer respin of
release 1.1 (commit 1c1027c): ``init_wr_en`` became one register for each
bank pair, equal in every cycle to the single one, because the single
register drove all four pairs across the macro field and held the worst
setup path of release 1.0. The outline and the north pins did not change.
Other changes after the freeze are ECOs on the routed database.

The block is a rectangle of 1.6 to 1, long side north, sized for 46%
utilisation of the cells and macros of the netlist that the floorplan sees.
The macros stand in two columns flush with the west and east core edges, two
bank pairs a column. In each pair the set 0 macro faces down (R0) and the set 1
macro faces up (MX) across a channel of 180 um that holds both macros' pin
registers and the set multiplexers. The engine, crossbars, stream units and
BIST registers sit in the central band, and the space between the two pairs
of a column holds no cells except the clock tree's trunk, in a corridor of six
rows through the west space. The streams enter on the north edge
(input west, output east, bits ascending west to east), BIST, scan and reset
on the south edge, and the clock on the west edge (Metal3, at the corridor).
The physical design document gives the sizes, the pin order and the power
grid.

Size
~~~~

The requirements estimate the block at about 31,000 standard cells, and that
figure stays the estimate. The planned size is the one measured on run 14's
routed block (the timing ECO's layout, ``make size-report``) at the narrowest
allowed sample width of 14 bits. It holds 43,637 standard cells with
768,148 um\ :sup:`2` and the eight SRAMs. Cells are counted as sign-off's
placement check counts them, without fill, decap, tap cells and macros (the
kit needs no tap cells).

Synthesis gives 42,957 cells. The floorplan removes their 8,977 buffers and
delay cells and replaces their two tie cells, and all 33,978 cells of logic
are still in the layout. The flow adds about 9,700 cells, most of them repair
and clock tree buffers.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um\ :sup:`2`)
   * - Synthesised flops
     - 5,669
     - 360,334
   * - Synthesised clock gates
     - 3
     - 93
   * - Other synthesised logic
     - 28,306
     - 261,577
   * - Timing and fanout repair buffers
     - 4,872
     - 43,678
   * - Port and scan port buffers
     - 356
     - 2,613
   * - Hold buffers
     - 606
     - 9,896
   * - Tie cells
     - 1,206
     - 8,753
   * - Clock tree buffers
     - 1,987
     - 74,490
   * - Antenna diodes
     - 312
     - 1,698
   * - Added by the timing ECO (98 hold buffers, 172 repair buffers, 50 diodes)
     - 320
     - 5,017
   * - Standard cells
     - 43,637
     - 768,148
   * - SRAMs
     - 8
     - 770,133

North pin order
~~~~~~~~~~~~~~~

The north pins are fixed at RTL freeze. The transmit-chain partition to the
north builds to this order. Every pin is on Metal4 at the die's north edge
(y = 1398.60 um), and positions run west to east, bus bits ascending.

.. list-table::
   :header-rows: 1

   * - Position
     - Pins
     - x (um)
   * - 1 to 48
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[47]``
     - 724.32 to 1084.32
   * - 49 to 52
     - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 1092.00 to 1115.04
   * - 53 to 116
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``
     - 1121.76 to 1496.64
   * - 117 to 119
     - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 1502.40 to 1514.40

Each stream's pins sit on the Metal4 tracks nearest an even spread. Input
pins are 7.68 um apart (7.20 um after bits 12 and 38), output pins 5.76 or
6.24 um apart, and ``m_axis_tdata[0]`` is 6.72 um east of ``s_axis_tready``.
``make views`` copies the exact positions (``fdps_north_pins.csv``) with the
other hand-off views.
