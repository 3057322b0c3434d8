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

Two additions, and the layouts on the released outlines
--------------------------------------------------------

At the grade, sign-off's slack check then read ``ahb_hwdata[8]`` at -7.7 ps
of hold at FF, where the stage read -2.2 ps after the buffers came off. The
stage now puts a delay cell (``HB1xp67``, about 50 ps) before each input path
under 12 ps of hold at FF whose setup at SS can take it
(``PORT_ECO_HOLD_FLOOR``). It also takes a list of engine pins
(``PORT_ECO_ENGINE_PINS``): flat timing at FF on the grade put ``scan_in[5]``
of engine 2 36.4 ps after the engine's mean register clock, against the
40 ps that the engine's views assume, which the top's own timing against those
views does not see, and the project's flat timing check failed. That pin is
the only engine input under its budget (the next, ``program_data[26]`` of
engine 2, is at 46.3 ps against 45), and the grade names it.

The engines then went back to their released outlines (release 1.1's core
for the base and the grade, release 1.3's for the derivative), and the base
top's chains start on the flop nearest their pins, as the grade's and the
derivative's do: from heads deep in the spine, ``scan_in[2]`` and
``scan_in[6]`` had missed setup at SS in the flow by 34.0 and 32.9 ps with no
hold buffer to take off. With those heads the stage took 15 hold buffers off
the base's scan inputs. The base top then took release 1.1's pin table, as
the grade does, and was laid out again. The stage did this on the three final
tops (the flow's figures, at SS and FF, in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - sequencer_cluster
     - sequencer_cluster_1ghz
     - sequencer_cluster_ram128
   * - hold buffers taken out
     - none: no port path under 40 ps of setup
     - 23 (16 scan inputs listed)
     - 1 (``scan_in[2]``)
   * - worst listed scan input, setup before and after
     -
     - -11.5 -> +33.1 (``scan_in[0]``)
     - +34.3 -> +49.2
   * - delay cells on input paths
     - none
     - 2: ``request_write_data[8]`` -2.2 -> +9.6, ``state[0]`` -1.1 -> +15.1
     - 1: ``request_write_data[7]`` +11.6 -> +37.4
   * - delay cells on engine pins
     - none
     - 1: ``u_engine_2/scan_in[5]``, hold +40.8 after
     - none

After the engine pin's cell, flat timing at FF on the grade puts the earliest
engine scan input 48.4 ps after its engine's clock (``u_engine_1/scan_in[6]``)
and passes. Sign-off's slack check on the grade's and the derivative's tops
(``--only slack``) passed with +23.2 and +50.9 ps of setup and +2.8 and
+5.1 ps of hold; the whole sign-off runs of run release-1.5 give the figures
of all three.
