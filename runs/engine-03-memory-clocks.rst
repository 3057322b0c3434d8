engine-03: memory clocks on the register tree
=============================================

The clock tree (``flow/engine/cts.tcl``) takes the memories' clock pins off the
clock net before the tree is built and clocks each memory from a buffer of its
own, driven by the parent net of the nearest leaf of the ungated tree. Three
tries on the placed engine (``build/engine_be``) and one sign-off run decided the
details.

Driver strength
---------------

A memory pin hung straight on the nearest leaf net saw 34 ps of wire and 86 ps
of slew, because the leaf buffer stood 15 to 18 um away. A buffer beside the
pins was then too weak at BUFx4, since a register file's two clock pins load
51 fF::

  clkbuf_macro_slot_1__u_vector_port_u_bank_u_macro/Y (BUFx4_ASAP7_75t_R)  cap 51.01  slew 205.7  delay 130.1

At BUFx12 the same pin arrived at 338 ps at SS against 260 to 315 ps at the
registers, and BUFx16f brought it into the registers' range.

A gated leaf
------------

The first choice of leaf took any buffer whose input net came from the tree.
For the second register file that was a leaf behind the clock gate of the
unload data, which sign-off's equivalence check caught::

  fail macros: 2 of 592 macro inputs differ from the synthesised netlist:
  slot[1].u_vector_port.u_bank.u_macro/rclk, slot[1].u_vector_port.u_bank.u_macro/wclk

The leaf search now walks each candidate's input net up through buffers to the
clock port and skips any that passes a gate. The register file moved to
``clknet_5_26__f_clk`` and equiv and rtl pass.

Hold margin
-----------

The flow's mode leaves ``scan_en`` free, so every scan connection from a flop to
its neighbour is held at the fast corner. Before repair, hold was -54.7 ps at SS
and -33.0 ps at FF, almost all of it at scan inputs between flops on different
leaves.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Ends under it
     - Hold buffers
     - Area after repair
   * - 15 ps
     - 3,261
     - 3,863
     - 53.1%
   * - 10 ps (kept)
     - 1,745
     - 2,613
     - 52%
   * - 5 ps
     - 469
     - 1,852
     - 52.0%

The 15 and 5 ps rows are from the placement before the macros moved onto the
M4 tracks (engine-02), the 10 ps row from the flow as it stands. 10 ps was
kept, since hold at the fast corner loses a few ps between estimated
and extracted wires, and flat timing at the top reads hold inside a block a few
ps worse again. Sign-off read +9.1 ps at FF on the routed engine.

A port buffer had also left inner nets named ``scan_out[0]`` to ``scan_out[7]``
beside the ports' own nets, which sign-off's structure check read as two drivers
on each scan output. The clock-tree stage renames them (``scan_out_0_inner``).
