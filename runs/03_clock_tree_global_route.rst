Run 03: 180 um channels, clock tree and global route
====================================================

The flow of commit 5b5af20 from synthesis through the clock tree and global
routing: channels of 180 um, a Metal3 routing adjustment of 0.3, every macro
constant pin on a tie cell of its own, and ``m_axis_tlast`` with a reset. The
stages were run one after another with ``make layout`` at 8 threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - Floorplan
     - cells, tie cells, die, utilisation
     - 35,185, 1,206, 2237.76 x 1398.60 um, 45.89%
   * - Placement, after setup repair
     - cells, cell area
     - 40,599, 678,963 um2
   * - Placement, after setup repair
     - setup WNS, slow corner, ideal clock
     - +0.001 ns
   * - Clock tree
     - cells, cell area
     - 43,542, 764,987 um2
   * - Clock tree, after repair
     - setup WNS
     - +0.044 ns
   * - Clock tree, after repair
     - hold buffers inserted
     - 1,173 (worst hold before repair -0.934 ns at a B_DIN pin)
   * - Global route
     - overflow, resources used
     - 0, 34.2%
   * - Global route
     - setup WNS before and after repair
     - -1.880 ns, -0.207 ns (4 endpoints)

Clock tree
----------

Hold at the macro inputs is the case of finding DR8. Before repair the worst
hold was -0.934 ns at ``B_DIN[8]`` of bank 3 set 1, against a library hold
near 0.92 ns, and 1,002 endpoints missed. Repair added 1,173 delay buffers,
about one a macro input, as the review budgeted. The clock gate enables of
the two sets missed setup by 2.26 ns right after the tree, because the gate
clock pin sits at the root while its enable comes from registers across the
die. Repair resized and buffered that path to a positive slack.

Global route
------------

The global route had no overflow at 34% of the resources, so the wider
channels cured the congestion of run 02. The own congestion check reads
0.04% of gcells above 90% of their tracks on a global route of the same
placement. With routing parasitics, setup repair stopped at -0.207 ns on
four ``a_dout_q`` registers of bank pair 0 set 1. These are the SRAM read
paths (clock to A_DOUT about 5.3 ns at the slow corner), the path that the
plan's budget gives about 1 ns of margin. Clocking the macros early, as the
review of DR8 proposes, would help both this path and the hold at the macro
inputs.

The clock tree shows why. The tree builder puts the eight macros of a set on
a tree of their own and balances it against the set's registers with six
delay buffers (``delaybuf_6`` to ``delaybuf_11``, about 0.6 ns at the slow
corner), so the macros are clocked as late as their registers:

.. code-block:: text

   1.135 ^ g_set_gate[1].u_set_gate.u_cell/GCLK (sg13g2_slgcp_1)
   1.330 ^ delaybuf_6_clk_core/X (sg13g2_buf_16)
   ...
   1.833 ^ delaybuf_11_clk_core/X (sg13g2_buf_16)
   2.765 ^ g_bank[0].u_bank_pair.g_set[1].u_sram.u_macro/A_CLK
   8.415 ^ g_bank[0].u_bank_pair.g_set[1].u_sram.u_macro/A_DOUT[7]
   9.635 ^ g_bank[0].u_bank_pair.g_set[1].a_dout_q[7]$_DFF_P_/CLK

Without those buffers the macros would be clocked about 0.6 ns early, which
is the margin the read path lacks and part of the hold that the macro inputs
need. We tried ``clock_tree_synthesis -no_insertion_delay`` on the same
placement. It dropped the separate macro trees altogether and left the gated
trees unbalanced against the ungated ones: 2,625 hold endpoints, hold repair
stopping at -1.042 ns and setup at -0.280 ns. It was not kept.

We kept the stock tree instead and take the delay buffers out of the macro
branches after it is built, before timing repair (``flow/early_macro_clock.tcl``).
On the same placement, at the clock-tree stage with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Macro branches without delay buffers
   * - Delay buffers on macro branches
     - 12
     - 0 (13 removed)
   * - Hold endpoints before repair
     - 1,002
     - 572
   * - Hold buffers inserted
     - 1,173
     - 563
   * - Slack of ``a_dout_q[7]`` of bank pair 0 set 1 (SRAM read), slow
     - +0.492 ns
     - +1.086 ns
   * - Worst setup into a macro input, slow
     - not read
     - +5.53 ns
   * - Worst setup and hold after repair
     - +0.044 ns, +0.030 ns
     - +0.045 ns, +0.030 ns

The read paths gain 0.6 ns, which covers the -0.207 ns that the global route
showed, and half of the hold buffers are no longer needed. Run 04 took this
tree through global routing: no overflow (34.2% of resources), setup repair
ended at +0.013 ns with routing parasitics, and hold repair started from 144
endpoints with a worst of -0.292 ns, against 172 and -0.626 ns in run 03
(run 05 gives the log).

Hold repair after the global route found 172 endpoints, the worst at -0.626 ns
on the scan input (SCD) of those ``a_dout_q`` registers, which are chained
behind flops on another clock branch. Each repair iteration reroutes
incrementally, so this step ran for more than 30 minutes.

Not reached in this session
---------------------------

Detailed routing, fill, GDS and the full sign-off run had not finished when
the session ended, so there are no routed, DRC, LVS, IR-drop or sign-off
timing figures yet.

Review findings DR7 and DR8
---------------------------

On the tree with early macro clocks, at the clock-tree stage with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Worst slack
   * - B_DOUT to its register at the macro (DR7)
     - slow, setup
     - +1.272 ns
   * - Read-back multiplexer to ``bist_dout_a`` (DR7)
     - slow, setup
     - +0.983 ns
   * - Into a macro address pin (DR8)
     - fast, hold
     - +0.032 ns
   * - Into a macro data pin (DR8)
     - slow, hold
     - +0.142 ns

Hold at the macro pins is met at both corners with 563 hold buffers. These
figures come before routing and before the sign-off extraction.
