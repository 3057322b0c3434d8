function-02: tests for the surviving mutants, and sign-off again at both levels
================================================================================

The base sign-off runs (engine-07, cluster-09) left 3 of 30 mutants alive at
each level and 4 of 20 control mutants in the engine. The bench had no test
that measured the pick's round robins, the load gearbox's skip of a pick, the
latency of a vector or a counter past 65,535, and these mutants change only
those. The RTL and the layouts are unchanged. The bench gained:

- in ``limits``, eight passes in which seven threads of each slot loop on one
  action bank beside a 4-action program on the same bank or a higher one, with
  a vector loaded into each half while its slot writes every cycle, and two
  passes in which one slot loops on banks 0 and 3 against the other on bank 0
  (commit f5b7959). Each engine's action counter passes 65,535 in the run.
- in ``single``, the idle latency of 65 + 7n cycles, first through half 0 of
  every engine (commit f5b7959) and then through half 1 beside a thread that
  loops in half 0 (commit 369f039).

The interface specification now gives that latency, the rule that the loser
of a collision takes its best candidate on another bank, and that the order of
two unload buffers filled in the same cycle is free. Each survivor was applied
by hand to a copy of the RTL and run in Verilator (see the verification plan,
section Mutants, for each first failure). The bounds and their derivation are
in the same plan, section Runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - engine-08
     - f5b7959
     - SIGNOFF PASS, 29 passed. Mutants 28 of 30 and 17 of 20. The load
       buffer of half 1, full one beat early, survived: ``single`` checked
       the latency through half 0 alone, where every vector of an idle
       engine goes.
   * - eco-engine-02
     - f5b7959
     - SIGNOFF PASS, 30 passed, with the same survivors.
   * - cluster-10
     - f5b7959
     - Stopped by hand in its DRC check, once 369f039 had changed the bench.
       Every other check had passed, mutants with all 30 and all 20 caught
       (the three cluster survivors of cluster-09 among them).
   * - eco-cluster-02
     - f5b7959
     - Killed by the kernel when memory ran out, 25 minutes in, with four
       whole runs side by side (two of them tops). Later runs kept to at
       most one top beside the engines.
   * - engine-09
     - 1fd1383
     - SIGNOFF PASS, 29 passed. Mutants 29 of 30 (96.7%) and 17 of 20
       (85%). Lines and branches 100%.
   * - eco-engine-03
     - 1fd1383
     - SIGNOFF PASS, 30 passed (frozen among them). Mutants 29 of 30 and
       17 of 20, with the same survivors as engine-09.
   * - cluster-11
     - 1fd1383
     - SIGNOFF PASS, 30 passed, levels on the engine report of engine-08.
       Mutants 30 of 30 and 20 of 20. Lines 99.4% (885 of 890) and branches
       98.7% (311 of 315): the carry into the counters' third byte is now
       covered, that into the fourth is not.
   * - eco-cluster-03
     - 1fd1383
     - SIGNOFF PASS, 31 passed (frozen, levels on eco-engine-01's report and
       the goals of the respin among them). Setup +26.7 ps, hold +11.3 ps.
       Mutants 30 of 30 and 20 of 20. Lines 99.4% and branches 98.7%.

The last line of each run of commit 1fd1383:

.. code-block:: text

   SIGNOFF PASS sequencer_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sequencer_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sequencer_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sequencer_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The layout figures of engine-09 and cluster-11 equal those of engine-07 and
cluster-09, as they must on the same databases: setup +53.7 ps and hold
+8.3 ps in the engine, 42.59 mW and 0.39% of drop.

Survivors
---------

Four engine mutants survive engine-09, none at the top:

.. code-block:: text

   3,all,survived,,"rtl/engine_scheduler.sv:100: bit 3 of 'available[s] & ~first_bank[s]' stuck at 0, in the logic of u_scheduler.second_bank"
   92,control,survived,,"rtl/engine_unload_gearbox.sv:87: 'queued_next == 2'b11' stuck at 0, in the logic of u_unload_gearbox.head"
   101,control,survived,,"rtl/engine_action_store.sv:48: u_action_store.buffer_valid stuck at 1 in 'buffer_valid & buffer_bank[b]', in the logic of u_action_store.bank[0].writing"
   103,control,survived,,"rtl/engine_unload_buffer.sv:110: u_unload_gearbox.half[0].u_buffer.wait_count[2] inverted"

The first changes which bank a slot that lost a collision takes when bank 3
is its only candidate after the bank picked last. The slot still picks, and
bank 3 comes round again within its next picks, so no bound of the bench
moves. A copy with bank 3 left out of the loser's fallback instead fails the
collision passes (3,265 cycles against a bound of 2,831), but the drawn
mutant does not. A test for it needs a cycle-exact model of the pick, which
the bench does not have. The second changes only the order of two vectors
whose unload buffers fill in the same cycle, which the specification leaves
free. The third writes a broadcast word that was in flight when a core reset
began, which the specification allows. The fourth is equivalent: the
inverted bit maps the wait count onto 4, 1, 6, 3, 0, 5, 2, 7, so the skip
still comes after eight cycles of waiting.

The bench's 11 runs take 17 s together in Verilator on one core each
(``limits`` 3.9 s, ``priming`` 3.5 s), within the 40 s allowed.
