cluster-03: the top's clock tree and the engines' insertion delay
===================================================================

The tree is built by ``flow/cluster/cts.tcl`` in three parts. A trunk of four
``BUFx16f`` buffers runs from the ``clk`` pin down the central channel
(x = 204.04 um, y = 359.96 to 181.98 um). The centre buffer feeds a west and an
east half buffer on the spine's north edge, clear of the keep-out, and each
half feeds the buffers of two columns at the middle of the spine. Each column
buffer drives three branches: a driver for the clock pins of its two engines,
a tap for the top's registers of that column and a tap for its clock gates.
The tree builder then builds the leaves below the taps and behind every clock
gate (``clock_tree_synthesis -clk_nets``), and ``hclk`` gets its own two taps
below its pin.

The engine's registers lie behind its clock pin by the insertion delay of its
own tree, which the engine's Liberty view gives as ``max_clock_tree_path``
(``min_clock_tree_path`` at the fast corner). The top clocks the engine pins
that much ahead of its own registers, so that flat timing across the boundary
sees both sides on one edge.

First attempts
--------------

With the clock gates on the register taps, the registers behind a gate came a
whole gated tree later than the rest, since the builder does not balance the
trees of the nets it is given against each other::

  [WARNING CTS-0928] By the timer the registers of clk lie 1758.5 ps apart, over all ways and edges

The gates got taps of their own, and the script then balances groups of the
tree: the registers of a tap, those behind one clock gate and the engine pins
of a column. Delay buffers (``BUFx4``) go in front of a group's driver until
every group stands within half a buffer of its aim. The first version of that
loop took a new aim from the latest group in every round. A group that
overshot by part of a buffer set the next aim, so the aim rose by a buffer a
round (706 ps to 1,610 ps in 30 rounds) and never settled. The aims are now
fixed from the first measurement, and the delay of one buffer is measured after
each round. Two rounds settle it.

The engine's insertion delay was first read as the largest entry of its table
(338.7 ps, for a 306 ps clock slew). It is now looked up at the pins' own slew
(52 ps at SS), which gives 268.8 ps at SS and 127 ps at FF.

Result
------

``build/sequencer_cluster/reports/final_clock_tree.rpt``, extracted wires, late
arrival at SS and early arrival at FF::

  top registers on clk   late   662.6   689.8   707.3 (spread 44.7), early   315.4   335.0   348.0 (spread 32.6)
  top registers on hclk  late   320.1   338.5   356.0 (spread 35.8), early   148.6   156.8   167.0 (spread 18.5)
  engine clock pins      late   408.9   411.6   414.6 (spread 5.7), early   205.8   208.3   211.0 (spread 5.2)
  engine registers       late   675.4   678.1   681.2 (spread 5.8), early   331.6   334.1   336.8 (spread 5.3)
  engine registers against the top's: late -11.7 ps, early -0.9 ps (insertion inside by the views)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Delay buffers placed by the balance
     - 142 in two rounds
   * - Top registers on ``clk``, mean latency SS / FF
     - 689.8 / 335.0 ps
   * - Spread of the top's ``clk`` registers SS / FF
     - 44.7 / 32.6 ps
   * - Engine pins, mean latency SS / FF
     - 411.6 / 208.3 ps
   * - Engine registers against the top's, SS / FF
     - -11.7 / -0.9 ps
   * - ``hclk`` registers, mean latency SS / FF
     - 338.5 / 156.8 ps

The long latency follows from the engine's own 269 ps: the engine pins cannot
be reached much before 410 ps at SS, so the top's registers stand near 690 ps.
Beyond the column buffer about 180 ps (FF) of each gated branch is not shared
with its neighbours, and the 5% early and late derates on it cost the scan
links between gated groups their hold margin. Hold repair put in 11,320 buffers
after the tree and 7,568 more on the global routes, most of them on scan links.
