function-03: the pick-order pass catches the collision mutant
==============================================================

One scheduler mutant had survived every engine run up to engine-09 and
eco-engine-03: when a slot lost a collision and bank 3 was its only other
candidate after the bank picked last, it took the lowest other bank. The
``limits`` run now opens with a pick-order pass from the reset state, in
which thread 0 of slot 0 must leave every engine ahead of thread 1 (the
verification plan, sections Runs and Mutants). On the RTL, thread 0 leaves
64 cycles ahead. Sign-off's own mutant 3 (``rtl/engine_scheduler.sv`` line
100, slot 0) fails::

  ERROR cycle 2492: pick order: thread 1 of slot 0 left 64 cycles before thread 0

in all eight engines. The interface specification now gives the two facts
that the pass rests on: slot 0 wins the first collision after a core reset,
and a pick moves its slot's round robins at the end of the cycle after it.

Sign-off's function checks ran on the bench of this change, each with its
own ``--out`` folder, and the engine's gate-level runs on the routed engine
of engine-07::

  signoff run -j 5 signoff/sequencer_engine.toml --only design,bench,coverage,mutants
  signoff run -j 5 signoff/sequencer_cluster.toml --only design,bench,coverage,mutants
  signoff run -j 5 signoff/sequencer_engine_eco.toml --only design,bench
  signoff run -j 5 signoff/sequencer_cluster_eco.toml --only design,bench
  signoff run signoff/sequencer_engine.toml --only gatesim

.. list-table::
   :header-rows: 1

   * - Check
     - Engine
     - Cluster
   * - mutants caught, all modules and control (at least 85%, 70%)
     - 30 of 30 (100%), 17 of 20 (85%)
     - 30 of 30, 20 of 20
   * - lines and branches covered (at least 90%)
     - 100%, 100%
     - 99.4%, 98.7%
   * - bench, simulation time of all runs
     - pass, 13.1 s
     - pass, 13.9 s
   * - revision B bench
     - pass, 16.3 s
     - pass, 14.2 s
   * - gate-level runs, synthesized and final netlists
     - 22 of 22 pass
     -

The engine's three survivors are the ones that the verification plan lists
with their reasons. ``limits`` grew from 66,530 to 68,851 cycles. The
workload run is unchanged (16,463 cycles, 1,693 actions per 1,000 cycles in
the worst engine). The eleven runs also pass in the simulator in four states.
The mutant check was not run again on revision B, whose RTL differs from the
base only in the compare and the sticky flag.
