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
