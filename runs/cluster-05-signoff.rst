cluster-05: first whole sign-off run of the top
================================================

``signoff run signoff/sequencer_cluster.toml --record --out
build/signoff/sequencer_cluster`` on the routed top of cluster-04, after the
engine's own whole run had ended. It took 68 minutes on 8 cores, 51 of them in
``drc`` (304 of the die's 1,517 windows)::

  PASS  drc          3 of 3 items passed, 4085 s
          note: 211503 markers lie in 14 rules that stock blocks break too, and are not judged
  FAIL  electrical   12 of 13 items passed, 810 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid
  OPEN  levels       0 of 1 items passed, 0 s
          fail sequencer_engine: no run of its own has judged this GDS
  SIGNOFF FAIL sequencer_cluster (not signed off): 20 passed; failed: power, ir, electrical, goals;
  open: bench, coverage, mutants, gatesim, levels

Power, drop and goals failed only on their pending rows, which the workload
had overtaken: it passed on the final netlist during the run. The bench,
coverage, mutants and gate simulation stopped at two runs that the design then
named and the testbench did not have (``ERROR cycle 174: no run named
one_per_column``).

Port buffer
-----------

Setup repair at placement had taken out the buffer behind ``in_valid``, whose
path to the ingress registers is the tightest of the inputs, and nothing put it
back. The clock tree stage now gives every read or driven signal port without a
buffer of its own a ``BUFx3`` again, and holds the port nets for the later
repairs. The rebuilt top passed ``electrical``, ``slack`` and ``clocks`` in a
run of those checks alone (``build/cluster_be/signoff_port``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Port buffers restored
   * - Setup, func SS / TT / FF
     - +72.6 / +176.2 / +226.5 ps
     - +109.2 / +188.3 / +229.0 ps
   * - Hold, func SS / TT / FF
     - +2.0 / +15.5 / +12.6 ps
     - +8.6 / +16.8 / +11.0 ps
   * - Setup, shift SS
     - +167.3 ps
     - +167.2 ps
   * - Clock latency (clk, SS), skew, port skew
     - 652.7 ps, 46.6 ps, 27.1 ps
     - 658.0 ps, 52.0 ps, 25.3 ps
   * - Clock slew
     - 28.3 ps
     - 28.3 ps
   * - Electrical
     - ``in_valid`` without a port buffer
     - pass
   * - Router markers, DRC markers beyond stock
     - 0, 0
     - not rerun
   * - Cells placed, cell area, utilization
     - 58,323, 8,161 um2, 84.4%
     - 58,331, 8,165 um2, 84.4%
   * - Workload power (the top's own cells)
     - 16.4 mW
     - not rerun
   * - Static drop, engines without power
     - 0.742% (5.2 mV)
     - not rerun
   * - Worst engine, actions per 1,000 cycles
     - 1,693 (at least 1,400)
     - not rerun

The drop in the whole run leaves out the engines, whose own run gave no power
figure, so the configuration now takes each engine at its flow's 37.1 mW. With
that, ``power`` and ``ir`` on the rebuilt top give 313.3 mW, 296.8 mW of it in
the engines::

  drop/VDD  0.84957 % (at most 1.75), 5.95 mV at u_engine_4 (256.527, 284.667)
  drop/VSS  1.059 % (at most 1.75), 7.41 mV at u_engine_1 (46.575, 79.677)

The testbench, coverage, mutants and gate simulation passed in runs of those
checks alone once the design's list of runs matched the testbench. Only
``levels`` stays open: the engine's layout was rebuilt after its last whole
run. The figures in ``runs/signoff.csv`` are those of the whole run, so the
next whole run needs ``--record``.
