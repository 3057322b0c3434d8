engine-05: whole sign-off of the rebuilt engine
===============================================

The engine was rebuilt from commit 27265b6 with ``make route-engine gds-engine
engine-views`` and signed off whole with the figures recorded::

  signoff run -j 8 signoff/sequencer_engine.toml --record --out build/signoff/sequencer_engine

Since engine-04 the groups beside the slots hold the gates of the all-ones
compare (10 NOR4, 3 NAND4, 2 AO22 and 3 INV each), the flow reads the engine's
own constraints, the testbench has 11 runs, and the RTL is frozen. The rebuild
reran the stages from the spare groups on (spares 1 s, place 9 s, cts 18 s,
route 19 s, final 12 s, stream 48 s, three views 15 s). The run took 26 minutes
and ended::

  SIGNOFF FAIL sequencer_engine (not signed off): 25 passed; failed: gatesim, power, ir;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

This run did not say SIGNOFF PASS. Every item that judges the engine passed,
and the three checks failed only on their rows in ``signoff/pending``, under
which nothing failed any more::

  FAIL  gatesim      22 of 23 items passed, 1099 s
          fail pending/*: nothing fails under the pending row sequencer_engine:gatesim: remove the row
  FAIL  power        3 of 4 items passed, 1009 s
          fail pending/*: nothing fails under the pending row sequencer_engine:power: remove the row
  FAIL  ir           2 of 3 items passed, 1143 s
          fail pending/*: nothing fails under the pending row sequencer_engine:ir: remove the row

The three rows have been removed. This run's report has moved to
``build/signoff/engine_05``, and the next whole run on the same GDS (engine-06)
says SIGNOFF PASS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-04
     - engine-05
   * - Setup slack, func, SS / TT / FF (ps)
     - +39.6 / +248.1 / +294.2
     - +62.3 / +236.2 / +291.3
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +17.9 / +14.3 / +9.1
     - +31.0 / +18.6 / +7.9
   * - Setup slack, shift, SS / TT / FF (ps)
     - +3,718 / +3,804 / +3,850
     - +3,696 / +3,792 / +3,847
   * - Mean clock arrival, SS / TT / FF (ps)
     - 280 / 194 / 146
     - 272 / 189 / 141
   * - Clock skew, largest clock slew at TT, port register skew (ps)
     - 17.3, 39.5, 7.5
     - 24.6, 31.2, 7.4
   * - Placed cells, cell area, utilization
     - 22,177, 4,002.5 um2, 52.7%
     - 21,602, 3,942.2 um2, 52.3%
   * - Signal wire
     - 171,067 um
     - 169,998 um
   * - Router violations, DRC markers beyond stock
     - 0, 0 (14,973 stock)
     - 0, 0 (15,123 stock, 11 rules)
   * - Power, workload at TT
     - no activity
     - 42.86 mW (36.34 mW in the memories)
   * - Static drop, VDD / VSS (share 0.75%)
     - not measured
     - 0.393% (2.75 mV) / 0.383% (2.68 mV)
   * - Gate simulation
     - 0 of 16 runs
     - 22 of 22 runs (11 on each netlist)
   * - Worst engine, actions per 1,000 cycles
     - not measured
     - 1,693 (at least 1,400)

TNS is zero in every mode and corner, and no pin is over its slew or
capacitance limit. The worst setup path runs from a thread's ready bit to the
scheduler's pick (``u_thread_table.half[0].thread[0].present.ready`` to
``u_scheduler.pick_thread[4]``), the worst hold path at FF ends at
``slot[0].u_slot.extract_field[31]``. The flow's own report of the routed
engine agrees within a few picoseconds at SS::

  slow     setup wns    51.6 tns       0.0, hold wns    31.5 tns       0.0
  fast     setup wns   224.4 tns       0.0, hold wns     9.2 tns       0.0

Both the power and the drop are estimates, because the memories draw only what
their Liberty views and the stated macro power give. Slack on paths through the
memories rests on their typical-only views with the 10% derate.

Function
--------

The bench passed all 11 runs through the cluster testbench, and the gate
simulation passed them on the synthesized and the final netlist. Coverage is
100% of lines and branches. The mutants check passed at 90% of all mutants and
80% of control mutants, with 7 survivors listed in the report. Equivalence
between the RTL and the final netlist rests on 20,000 random cycles for one of
20,885 compare points (``status_threads_live_pin[1]``).

The bench ran on the testbench of commit 27265b6. Commit f6aa10d later
lengthened the core resets of the testbench and changed no RTL or layout, so
this run's bench and gate simulation did not see that change.

Not checked
-----------

The project's own checks on this layout are in ``checks-01-routed.rst``. Two of
them fail on the routed engine: the spare cells are 1.997% of the cell area
(77.2 um2 over 3,865.0 um2), just under the 2% target, and
the clock tree gave 28 spare flops leaves of their own instead of joining them
to leaves that clock working flops. Neither is judged by sign-off.
