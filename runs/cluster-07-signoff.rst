cluster-07: the rebuilt top and its second whole sign-off run
=============================================================

The top was rebuilt on the engine of engine-05 with ``make route-cluster
gds-cluster``, from the flow of commit 24ee4bc. Every stage reran from
synthesis, because the engine's views had changed (synth 9 s, global_place
15 s, place 17 s, cts 63 s, route 82 s, final 50 s, stream 193 s). The whole
sign-off run then started from commit c172a6e, after the engine's own run had
ended::

  signoff run -j 8 signoff/sequencer_cluster.toml --record --out build/signoff/sequencer_cluster

Between the two commits only documents and the testbench changed: the core
resets of the testbench are now at least 8 cycles long. Since cluster-05 the
status register's spare group holds 4 NOR4 and 2 AO22, a group of 2 NAND2,
2 INV and 1 AO22 stands at the centre of the read data registers (199.1,
216.3), every stage reads the top's own flow constraints, the port buffers of
cluster-05 are restored by the clock tree stage, the testbench has 11 runs and
the RTL is frozen.

The run took 58 minutes and ended with ``drc``, which covered 304 of the die's
1,517 windows. Every check that judges the top passed, and only ``levels``
stayed open, on its row in ``signoff/pending``::

  PASS  drc          3 of 3 items passed, 3396 s
          note: 210459 markers lie in 14 rules that stock blocks break too, and are not judged
  OPEN  levels       0 of 1 items passed, 0 s
          fail sequencer_engine: build/signoff/sequencer_engine/report.json says FAIL
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF OPEN sequencer_cluster (not signed off): 28 passed; open: levels;
  not applicable: frozen, antenna, rebuilt, faults, record

The bench (11 runs), gate simulation (22 runs), coverage and mutants passed
with the testbench of commit c172a6e, and the port buffers, missing in
cluster-05, all stand (``port_buffers``: 0 ports meet logic with no buffer).

Routed layout
-------------

The detailed route ended with no violation after five iterations (3,470 at the
first), and the router's check of the filled design found none. Global route
left no edge over its real capacity::

  [INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.

``scripts/check_floorplan.py`` passed all 12 checks on ``final.def`` with the
engines' longest chain of 834 flops::

  PASS channels: channels 11.8, 11.8, 11.8, 11.8, 11.8, 11.8 um, at most 12
  PASS keepout: 82.0 to 107.0 by 164.3 to 199.7 um, in the spine west of the centre
  PASS keepout_cells: no cell inside
  PASS keepout_wires: no signal wire below M5 over it
  PASS chain_lengths: lengths 3991 to 3996, spread 5 (at most 79)
  PASS routing_layers: 445886 wire segments, none above M7

There are 69 spare groups (the status and read groups, 41 that cover the
flops and 26 more for the area share). The farthest flop is 18.8 um from a
group, and all 136 spare flops sit on clock leaves that clock working flops.
The spares are 1.64% of the routed cell area, short of the 2% target
(``checks-01-routed.rst``).

Figures
-------

Sign-off figures are from the whole run, flow figures from
``reports/final_timing.rpt`` and ``reports/final_area.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-05
     - cluster-07
   * - Setup, func, SS / TT / FF (sign-off)
     - +72.6 / +176.2 / +226.5 ps
     - +43.5 / +147.5 / +202.1 ps
   * - Hold, func, SS / TT / FF (sign-off)
     - +2.0 / +15.5 / +12.6 ps
     - +14.9 / +22.7 / +11.5 ps
   * - Setup, shift, SS (sign-off)
     - +167.3 ps
     - +175.0 ps
   * - Clock latency (clk, SS), skew, port skew, clock slew (sign-off)
     - 652.7, 46.6, 27.1, 28.3 ps
     - 663.9, 57.5, 34.0, 29.6 ps
   * - Setup and hold, flow's mode, SS / TT / FF (flow)
     - +64.4 / +176.9 / +229.0 ps, hold +4.4 / +16.1 / +12.8 ps
     - +54.2 / +158.0 / +214.7 ps, hold +15.6 / +22.7 / +11.8 ps
   * - Cells placed, cell area, utilization (flow)
     - 58,323, 8,161 um2, 84.4%
     - 59,828, 8,304 um2, 84.5%
   * - Signal wire, vias
     - 590,219 um, 517,910
     - 591,094 um, 515,331
   * - Router violations, edges over adjusted capacity
     - 0, 30
     - 0, 51
   * - Workload power at TT, the top's own cells (sign-off)
     - 16.4 mW
     - 16.7 mW (313.5 mW with the engines)
   * - DRC markers beyond stock, stock markers (sign-off)
     - 0, 211,503
     - 0, 210,459
   * - Worst engine, actions per 1,000 cycles
     - 1,693
     - 1,693 (at least 1,400)
   * - Static drop, engines at 37.1 mW, VDD / VSS (sign-off, limit 1.75%)
     - 0.850% / 1.059% (port buffers restored)
     - 0.85% (5.95 mV) / 1.06% (7.41 mV)
   * - Spare groups, share of routed cell area
     - not recorded
     - 69, 1.64%

TNS is zero in every mode and corner. The worst setup path at SS runs from a
scan input, which mission mode holds idle, to an ingress register
(``scan_in[3]`` to ``u_ingress.g_beat[7].stored[87]``). The worst hold path at
SS is ``scan_in[4]`` to ``u_column_0.load_data[131]``, and at FF one inside the
AHB front end (``u_ahb_front.ahb_hrdata[5]`` to ``ahb_hrdata[8]``).

The drop counts each engine at its flow's estimate of 37.1 mW, which
``[power.macro_mw]`` in the configuration sets. The engine's own run has since
measured 42.86 mW on the workload, 5.8 mW more an engine, so the top's drop is
an underestimate until the configuration takes the measured figure.

Levels
------

``levels`` read the engine's report of engine-05, which says FAIL only on
three stale pending rows. The engine's next whole run (engine-06) says SIGNOFF
PASS on the same GDS, and with it ``levels`` passed in a run of that check
alone, once the row had been taken out of ``signoff/pending``::

  signoff run -j 4 signoff/sequencer_cluster.toml --only levels --out build/signoff/cluster_levels
  PASS  levels       1 of 1 items passed, 25 s

Every check of the top has therefore passed on this layout, but not in one
run. A whole run that says SIGNOFF PASS is still needed.

The project's own checks on this layout are in ``checks-01-routed.rst``. Flat
timing fails at SS by 7.9 ps of hold on the path above, and the spare share of
the top is 1.64%. Neither is judged by sign-off. The figures in
``runs/signoff.csv`` are those of this run.
