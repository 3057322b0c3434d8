checks-02: the project's own checks on the signed-off levels
============================================================

The scan shift, four-state, flat timing, cell target and crossing checks ran
on the routed engine of engine-07 and the routed top of cluster-09, with each
level's final netlist, DEF and extracted parasitics and the clock trees
propagated::

  make -k scan-shift four-state crossing-check ENGINE_NETLIST=... CLUSTER_NETLIST=...
  make -k flat-timing cell-targets ENGINE_NETLIST=... CLUSTER_NETLIST=... ENGINE_SPEF=... \
    CLUSTER_SPEF=... ENGINE_DEF=... CLUSTER_DEF=... FLAT_CLOCKS=propagated

(with the absolute paths of ``build/<level>/final.*``), from the scripts of
commit 14fc876. Every check passed, so the three rows that checks-01 had put
in ``signoff/pending`` are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - checks-01
     - checks-02
   * - Scan shift
     - engine, top
     - pass, pass
     - pass: 8 chains of 6,670 flops; 17 chains of 63,975 flops
   * - Four-state, RTL and final netlist
     - engine, top
     - pass
     - pass: no unknown control output 97 and 283 core cycles after reset
   * - Crossing assertion, ``ahb_reset`` on the RTL
     - top
     - not written
     - pass, 10,749 cycles
   * - Flat timing, SS
     - both
     - fail, hold -7.9 ps on ``scan_in[4]``
     - pass: registers +47.9 / +21.7 ps, ports +46.3 / +53.3 ps, boundary at least +139.0 / +59.6 ps (setup / hold)
   * - Flat timing, TT
     - both
     - pass
     - pass: registers +346.4 / +16.4 ps, ports +153.1 / +39.0 ps, boundary at least +447.2 / +39.6 ps
   * - Flat timing, FF
     - both
     - pass
     - pass: registers +504.4 / +7.9 ps, ports +204.5 / +22.0 ps, boundary at least +617.1 / +26.0 ps
   * - SLVT share
     - engine, top
     - 0.8%, 2.8%
     - 1.9%, 3.6% (at most 28%)
   * - Spare area
     - engine, top
     - 1.997%, 1.64%
     - 2.49% (96.7 over 3,880.6 um2), 2.47% (173.1 over 7,001.8 um2)
   * - Spare reach
     - engine, top
     - 14.0, 18.8 um
     - 12.4, 19.0 um (at most 25 um)
   * - Spare flops on working clock leaves
     - engine, top
     - 46 of 74, 136 of 136
     - 94 of 94, 176 of 176
   * - Spare flop inputs tied
     - engine, top
     - pass
     - pass

Flat timing now gives register-to-register and port paths on lines of their
own. In the flat netlist the port budgets' reference moves onto an engine
register, which the top's tree clocks earlier than its own registers, so the
port lines read worse than the top's own timing does. On a first build of
cluster-09 that difference reached about 100 ps at SS on a scan output
(-3.8 ps flat); on the final layout every port line passes.

Not run here: the layer comparison, which needs a second revision, and the
bad-input cases, which CI runs on the placed levels (``make check-cases``).
