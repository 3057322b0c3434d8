engine-04: first sign-off of the routed engine
==============================================

``make route-engine gds-engine engine-views`` took the placed engine through the
clock tree, repair at SS and FF, global and detailed route, fill, the GDS and
the views for the top in under four minutes (cts 14 s, route 15 s, final 9 s,
stream 44 s, three views 17 s). Sign-off then ran whole, with ``--record``, in
26 minutes::

  signoff run signoff/sequencer_engine.toml --record -j 8 --out build/signoff/sequencer_engine

Global route ended with no overflow (20% of the adjusted capacity used, M3 and
M4 the fullest at 25%), and the detailed route with no violation after five
iterations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +39.6
     - +248.1
     - +294.2
   * - Hold slack, func and shift (ps)
     - +17.9
     - +14.3
     - +9.1
   * - Setup slack, shift (ps)
     - +3,718
     - +3,804
     - +3,850
   * - Mean clock arrival (ps)
     - 280
     - 194
     - 146

TNS is zero in every mode and corner. The tree has 17.3 ps of skew at the
registers, a largest clock-pin slew of 39.5 ps at TT (limit 60) and port
registers at most 7.5 ps from the mean arrival (limit 55.6). The routed engine
has 22,177 placed cells, 4,002.5 um2 of standard cells, a utilization of 52.7%
(cells, taps and macros over the core), 171,067 um of signal wire and 0.8% SLVT
cells.

Verdicts
--------

Passed: lock, design, size, equiv, rtl, crossings, placement, macros, grid,
routing, antenna (the kit has no rules), drc (0 markers beyond the 14,973 in
rules that stock blocks break), lvs (memories as black boxes at their LEF pins),
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
record. Not applicable: frozen, rebuilt, levels, goals, faults.

Still open, each in ``signoff/pending``:

- bench, coverage and mutants: no testbench run passes on the RTL.
- gatesim: every run stops at the assertion in ``cluster_column.sv`` line 185,
  on both netlists.
- power and ir: the workload fails on the routed netlist, so no activity is
  measured. The flow's own estimate at TT, with a flat input activity of 10%,
  is 37.1 mW and a static drop of 0.52% on VDD and 0.51% on VSS, against the
  engine's share of 0.75%. Both are estimates.
- structure: ``scan_mode`` is never read in the engine and has no ``[[allow]]``
  entry.

The slack on paths through the memories rests on their typical-only views with
the 10% derate, so those figures are estimates.
