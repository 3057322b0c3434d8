r128-cluster-01 to -03: the derivative's top from the first build to a clean route
==================================================================================

The derivative's top was built with the base's flow and floorplan rules
around the derivative's engine views (``make gds-cluster
LEVEL=sequencer_cluster_ram128``). With the engine at 92.448 x 155.520 um the
rules gave a die of 404.784 x 361.260 um (146,232 um2), 11.7 um channels, the
spine from y = 155.52 to 205.74 um and the keep-out at x = 81.1 to 106.1 um.
Each run took the top from synthesis to the routed database in about three
minutes on 8 threads; the router left no violation in any of them.

The flow's own drop estimate on the first routed top, with each engine at
37.1 mW, was 0.87% on VDD and 1.04% on VSS, well inside the 1.75% share, so
the M8 and M9 straps were left as in the base. Sign-off later read 0.91% and
1.18% with each engine at its measured 39.6 mW (run r128-signoff).

r128-cluster-01
---------------

Setup at SS -108.8 ps and -89.3 ps in the routed flow, both scan inputs in
``func`` held to 60% of the period::

  Startpoint: scan_in[3] (input port clocked by clk)
  Endpoint: u_ingress.g_beat[1].stored[83]$_DFF_P_
  ...
     1    9.3   15.9   22.3 1743.8 ^ load_slew20008/Y (BUFx12f_ASAP7_75t_SL)
                19.4    4.1 1747.9 ^ u_ingress.g_beat[1].stored[83]$_DFF_P_/SI

Chains 3 and 1 began on flops in the ingress and column 0, about 350 um from
their pins at the middle of the north edge, and the wire took ten repair
buffers and 385 ps. The repair on the global routes made it worse (worst
setup -2.5 ps before it, -190.6 ps after), since it had strung small buffers
on the long net. Fix: each chain starts on its own flop nearest its pin, as at
the 1 GHz grade (run grade-cluster-02), so the long wire becomes a register
path with the whole period.

r128-cluster-02
---------------

Setup at SS -1.5 ps, now on a head flop beside its pin::

  Startpoint: scan_in[3] (input port clocked by clk)
  Endpoint: u_registers.acknowledge$_SDFFE_PP0P_
     1    5.6   37.0   43.6 1400.3 v input7150/Y (BUFx2_ASAP7_75t_R)
     1    0.7   28.2   88.6 1488.9 v hold8581/Y (HB3xp67_ASAP7_75t_R)
     1    0.8   30.3   84.9 1573.8 v hold8582/Y (HB3xp67_ASAP7_75t_R)
     1    0.5   10.7   35.4 1609.2 v hold20399/Y (BUFx2_ASAP7_75t_R)
     1    0.6   21.9   52.5 1661.7 v hold8583/Y (HB2xp67_ASAP7_75t_R)

The path is 223 ps of delay cells. The flow holds the scan inputs 30 ps over
sign-off's hold, and the hold repair on the global routes padded this end
for it in full. Fixes, both taken from the 1 GHz grade: the repair on the
global routes pads only the ends that miss (grade-cluster-06), and the flow
keeps 25 ps of setup on the scan inputs and ``out_ready`` against sign-off's
later port reference (grade-cluster-03).

r128-cluster-03
---------------

Setup at SS +6.1 ps in the flow, which keeps the 25 ps above, and hold at FF
-5.8 and -1.7 ps on two shift paths between ``hclk`` registers of the AHB
front end (``request_write`` to ``request_write_data[16]``, and
``request_write_data[13]`` to ``[15]``). The global routes had met them; the
detailed route took them under. A third end, ``out_ready`` to
``u_egress.out_beat[1]``, read -0.5 ps against the flow's own 15 ps of extra
hold, which leaves 14.5 ps in sign-off's terms. Fix: a routed hold stage at the
top as in the engine, which puts one delay cell in front of each
register-to-register end under 4 ps, in up to three rounds, and leaves the
inputs to the flow's margins. One round placed 7 delay cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (flow)
     - Hold at FF (flow)
     - Worst path
   * - r128-cluster-01
     - -108.8 ps
     - +6.6 ps
     - ``scan_in[3]``, head 350 um away
   * - r128-cluster-02
     - -1.5 ps
     - +5.8 ps
     - ``scan_in[3]``, 223 ps of hold padding
   * - r128-cluster-03
     - +6.1 ps (25 ps kept)
     - -5.8 ps
     - ``hclk`` shift path in the AHB front end
   * - r128-cluster-03 with the routed hold stage
     - +6.1 ps (25 ps kept)
     - -0.5 ps (15 ps kept on ``out_ready``)
     - none beyond the flow's margins

Sign-off on the last database is run r128-signoff.
