cluster-12: repeaters on the clock trunk's branches, and hold kept on out_ready
==============================================================================

The two half buffers on the top's spine were driven from the trunk's last
buffer across 105 um of wire each, and their inputs reached 77.5 ps of slew
at TT, above the 60 ps that sign-off holds the registers' clock pins to.
Sign-off does not judge a buffer's input, so the top still passed
(cluster-11), but the slew was outside what the plan allows the tree.

A BUFx16f now stands halfway along each branch (commit 7c9f090), built by
the clock tree script like the rest of the trunk. The top was rebuilt from
the clock tree stage on the engine of engine-07. The worst input of the
clock network at TT became a column buffer at 54.5 ps, and the insertion to
the top's registers grew by about 10 ps at SS, the engines' pins moving
alike, so the balance of the tree did not change.

Sign-off's timing check on that layout then failed hold on one path, from
``out_ready`` to ``u_egress.out_beat[0]`` (-0.2 ps at TT, -1.9 ps at FF, in
both modes), where the flow's own timing of the routed top read +5.9 ps at
FF. ``out_ready`` reaches the egress output registers through a few gates,
and the new tree moved their capture edge a little later against the port's
reference register. The flow's constraints now keep 15 ps more hold on
``out_ready`` (commit cf35daf), as they already did for the scan inputs. The
top was rebuilt from synthesis: the netlist and the placement came out
byte-identical, and the tree and the routes changed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst clock input slew, TT
     - Hold buffers inserted, tree / routes (left in the routed top)
     - Flow setup SS, hold FF
     - Sign-off setup, hold
   * - cluster-09 (cluster-11's run)
     - 77.5 ps, ``clkbuf_half_0/A``
     - 3,983 / 2,309 (6,291, 513.5 um2)
     - +44.5 ps, +7.9 ps
     - +27.0 ps, +11.3 ps
   * - repeaters
     - 54.5 ps, ``clkbuf_column_3/A``
     - 3,726 / 3,269 (6,992, 593.4 um2)
     - +46.1 ps, +6.8 ps
     - +42.7 ps, -1.9 ps (``out_ready``)
   * - repeaters, hold on ``out_ready`` (cluster-12)
     - 51.4 ps, ``clkbuf_column_3/A``
     - 3,708 / 2,989 (6,692, 566.7 um2)
     - +50.2 ps, +10.0 ps
     - +52.6 ps, +9.4 ps

Sign-off figures are from its timing check alone (``--only slack``); the
whole run of this layout is the release run. The hold-buffer counts vary by
some hundreds between builds that differ only in the tree. The cluster-12
layout has 401 more than cluster-09 (53 um2, 0.7% of the top's cell area).

``make clock-corners-cluster`` now writes the insertion delay from both
clock pins to the registers at each corner, each corner in a session of its
own, and fails when an input of the clock network passes 60 ps at TT. Run on
the database of cluster-09 it fails::

  clock network slew 77.5 ps at clkbuf_half_0/A over the limit of 60 ps at typical

and on cluster-12 it passes at 58.2 ps (SS), 51.4 ps (TT) and 48.9 ps (FF).

Whole sign-off run
------------------

The whole run with the release bars started from commit e2cf275, with the
engine's run of engine-07 under build/signoff for the levels check::

  signoff run -j 6 --release signoff/sequencer_cluster.toml --out build/signoff/cluster_12

It ended in 6,759 s, the drc check the longest, beside a second drc draw of
the same top and revision B's run::

  SIGNOFF PASS sequencer_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-11 (cluster-09's layout)
     - cluster-12
   * - setup at SS, func / shift
     - +27.0 / +136.7 ps
     - +52.6 / +166.4 ps
   * - hold at FF
     - +11.3 ps
     - +9.4 ps (an ``hclk`` path)
   * - ``hclk`` setup at SS
     - +695.2 ps
     - +787.4 ps
   * - clock skew, slew at the registers at TT
     - 57.5 ps, 30.1 ps
     - 65.1 ps, 32.7 ps
   * - mean clock arrival at SS / TT / FF, ``clk``
     - 682.4 / 494.6 / 385.4 ps
     - 687.9 / 496.4 / 385.5 ps
   * - power at TT, drop VSS / VDD
     - 357.3 mW, 1.22% / 0.98%
     - 357.3 mW, 1.22% / 0.98%
   * - placed cells, cell area
     - 46,818, 7,174.9 um2
     - 46,948, 7,221.6 um2
   * - router violations, DRC beyond a stock block
     - 0, 0
     - 0, 0 (212,654 stock markers in 14 rules)
   * - mutants, coverage (bench of 1fd1383)
     - 30 / 30, 20 / 20; 99.4%, 98.7%
     - the same

The record check passed against the figures that the timing, power,
placement and routing checks had recorded on this layout. The skew grew by
7.6 ps with the repeaters, inside what the port budgets allow (port skew
25.6 ps against at most 55.6 ps).
