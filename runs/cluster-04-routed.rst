cluster-04: the routed top
==========================

``make route-cluster`` and ``make gds-cluster`` take the placed top through the
clock tree (cluster-03), repair at SS and FF, global route, a second repair on
the routes, the detailed route, fill and extraction, on the routed engine's
views. Signals route on M2 to M7. The GDS holds the eight engines' own layout
from ``build/sequencer_engine/final.gds`` (``flow/cluster/stream.py``, after the
shared stream of the top).

Global route judged first
-------------------------

No global-routing cell edge is over its real capacity. The router reports the
edges over the capacity that the layer adjustments leave::

  [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.

The detailed route then ended with no violation after five iterations, and the
router's own check on the filled design found nothing
(``reports/final_drc.rpt`` is empty). ``scripts/check_floorplan.py`` passes on
``final.def``, keep-out included::

  PASS keepout_cells: no cell inside
  PASS keepout_wires: no signal wire below M5 over it
  PASS routing_layers: 449817 wire segments, none above M7

Flow figures
------------

Extracted wires, the flow's mode (``scan_en`` free), from
``reports/final_timing.rpt`` and ``reports/final_area.rpt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - +64.4 ps
     - 0
     - +4.4 ps
   * - TT
     - +176.9 ps
     - 0
     - +16.1 ps
   * - FF
     - +229.0 ps
     - 0
     - +12.8 ps

The top has 58,323 cells of 8,161 um2 (21,027 after synthesis), 2.8% of them
SLVT, and utilization is 84.4% (cells, taps and engines over the core). The
repair on the routes buffered 9,256 nets into or over the engines for their
edge rates, and hold repair added 18,888 buffers in all.

A first sign-off run of the timing and layout groups, on the routed database
before the engine's insertion delay was read at the pins' slew, passed every
item but the stale pending rows: setup +46.2 ps (func, SS), hold +9.2 ps (func,
FF), clock skew 52.9 ps, port skew 26.4 ps, clock slew 27.2 ps, no router
marker. Power and drop did not run, because the workload fails on the final
netlist (``ERROR cycle 10378: out_valid with no vector inside the cluster``).
