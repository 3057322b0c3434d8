port-eco-01: hold buffers taken off the port paths that miss setup
==================================================================

With the three RTL mends of the base (the limit compare, the round-robin
unload and the program-write acknowledge) every level was laid out again
from synthesis. The engines met timing, but sign-off's slack check failed
both tops on scan inputs in mission mode at SS::

  sequencer_cluster       fail setup/func/SS: -0.042884 ns, scan_in[5] to u_column_0.load_data[120]$_DFF_P_/SI
  sequencer_cluster_1ghz  fail setup/func/SS: -0.059497 ns, scan_in[6] to u_column_2.load_data[66]$_DFF_P_/SI

Each of these paths carried four or five hold buffers (about 40 ps each at
SS) between the input buffer and the chain's first flop. The route stage's
hold repair put them there against the flow's constraints, which hold the
scan inputs 30 ps over sign-off's hold, and on global-route estimates. On
the routed wires and the functional constraints the base's path had 88.8 ps
of hold at FF, far more than it needed. The head flop's clock sits on
another tap than the port's reference register, and the two swap order
between the corners (77 ps earlier at SS, 55 ps later at FF), so every
picosecond of padding costs about two of setup.

A scripted ECO stage on the routed top (``port_eco``, between the route and
final stages of every top) now times the port paths with the functional
constraints. On each path under 40 ps of setup at SS it takes out hold
buffers from the port inwards while the hold slack at FF stays above 20 ps
and until the setup target is reached, then routes the joined nets again.
The 40 ps target covers the 19.5 ps by which sign-off read the base's path
below the flow (a later reference register at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - sequencer_cluster
     - sequencer_cluster_1ghz
     - sequencer_cluster_ram128
   * - hold buffers taken out
     - 5 (4 ports)
     - 19 (12 ports)
     - 5 (5 ports)
   * - worst listed scan input, setup at SS, flow
     - -23.4 -> +53.6 ps
     - -58.0 -> +24.0 ps
     - +30.6 -> +42.0 ps
   * - sign-off setup at SS, before
     - -42.9 ps (2 ends)
     - -59.5 ps (4 ends)
     - not run
   * - sign-off setup at SS, after
     - +28.7 ps
     - +17.9 ps
     - +39.8 ps
   * - sign-off hold at FF, after
     - +9.2 ps
     - +3.1 ps
     - +5.1 ps

Figures after are sign-off's slack and electrical checks (both passed) on the
three tops. The grade's four ``scan_out`` paths that the flow reads at -5 to
-22 ps at SS carry no hold buffer and are left as they are, since sign-off
meets them with its own reference register. The flow's own hold view, with
its extra margins on the ports, reads -7.2 ps (grade) and -7.8 ps
(derivative) at FF after the stage; sign-off's hold met on both.

The project's cell check then failed the base top on spare reach, which the
requirements set at 25 um from every flop to a group::

  FAIL spare_reach: 10618 flops, farthest 25.3 um from a group centre (at most 25 um); 1 flops beyond, such as u_column_0.load_data\[123\]$_DFF_P_

The spares stage had left that flop at most 18.5 um from a group, so it
moved 6.8 um in the later placement and repair, more than the 3 um margin
that the stage keeps. The margin is now 8 um (``SPARE_MARGIN``), with which
the stage places 60 groups where 37 reached every flop, still 90 in all for
the 2% share, and the farthest flop starts 13.5 um from a group. The three
tops were laid out again from the spares stage on.
