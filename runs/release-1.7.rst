release-1.7: every configuration from a clean clone, with the program run's beat-by-beat check
==============================================================================================

Release 1.7 is commit ae77093. Its bench's ``program`` run lets a finished
vector held at egress out one beat at a time and checks ``STATUS`` busy and
``VECTORS_OUT`` after each beat (run function-05; verification plan,
sections Runs and Mutants). The RTL, constraints and layout scripts are
those of release 1.6, and so are the layouts.

How it was run
--------------

The repository was cloned at ae77093 into a new folder beside the
specification's locked limits, so that sign-off's lock check compared them,
with ``build/`` a link to a new, empty folder under ``/var/cache``. There, on
15 cores, from 18:57 UTC::

  make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=-j5

built every level (to 19:42), ran the five engines' whole sign-off runs with
the release bars side by side on three cores each (started 19:42 to 19:50,
ended 20:41 to 20:50), then the five tops' runs on six cores each, and then
the project's own checks. The tops started through the start gate at 20:50,
21:05, 22:18, 22:33 and 22:56; a top needs 28 GB free, so two ran at a time
until 22:56, when the third started with 29 GB free. The make ended at 00:46 with status 0; the memory in use, sampled
each minute from 19:57, peaked at 43.7 GB of 47, at 23:02, while three tops ran
(release 1.6: 32.8 GB). ``make ci`` ran on another
clean clone of ae77093 from 18:57 to 19:17 beside the builds (run
function-05).

The runs took longer than release 1.6's: an engine's run about 60 minutes
(release 1.6: about 25) and a top's 86 to 92 minutes (release 1.6: about 38). An
engine's longest check was the mutant check, at 3,484 to 3,621 s from its
run's start, and a top's the drc check. The simulation itself is not slower:
the bench's runs take 23.1 s of simulation at the engine and 23.3 s at the
cluster in this run, and the built bench of ``make ci`` ran ``program`` in
2.0 s alone.

An earlier start of the same command, at commit 496e4e1, was stopped during
its builds: that commit had changed the link sink, one of the locked bench
files, and the lock check of ``make ci`` failed on it. Commit ae77093 takes
the change back out of the sink and drives the sink's hold from the bench.
That start is not counted here.

Routed layouts
--------------

All ten routed DEFs of the clone's build equal those of releases 1.5 and 1.6
byte for byte (their SHA-256 are listed in runs release-1.5 and
release-1.6).

Verdicts
--------

Every run applied the release bars (``release: true`` in each report.json),
and its record check compared its figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (last line of the run)
     - Longest check
   * - ``sequencer_engine``
     - SIGNOFF PASS sequencer_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 3,554 s
   * - ``sequencer_cluster``
     - SIGNOFF PASS sequencer_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 5,246 s
   * - ``sequencer_engine_eco``
     - SIGNOFF PASS sequencer_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 3,522 s
   * - ``sequencer_cluster_eco``
     - SIGNOFF PASS sequencer_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 5,172 s
   * - ``sequencer_engine_1ghz``
     - SIGNOFF PASS sequencer_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 3,485 s
   * - ``sequencer_cluster_1ghz``
     - SIGNOFF PASS sequencer_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 5,458 s
   * - ``sequencer_engine_1ghz_eco``
     - SIGNOFF PASS sequencer_engine_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 3,600 s
   * - ``sequencer_cluster_1ghz_eco``
     - SIGNOFF PASS sequencer_cluster_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 5,349 s
   * - ``sequencer_engine_ram128``
     - SIGNOFF PASS sequencer_engine_ram128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 3,621 s
   * - ``sequencer_cluster_ram128``
     - SIGNOFF PASS sequencer_cluster_ram128: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 5,506 s

The longest check's figure is its end, in seconds from its run's start. The
lock check passed at every level. The base configurations freeze nothing (the
respins freeze their bases), the kit has no antenna rules, no rebuilt view and
no fault is listed, and the engine holds no hardened block. Each top's levels
check read its engine's run above, and the grade's, its respin's and the
derivative's tops took the engine's power from it (checked by
``scripts/engine_power.py`` before each top's run).

The bench check passed at every level with the ``program`` run of ae77093,
and so did the gate-level runs of the bench on each level's synthesized and
final netlists (22 runs at each level of the base, the grade and the
derivative, 24 at each level of revision B, which adds ``respin``).

Figures
-------

Sign-off's figures equal release 1.6's at every level:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS / hold FF (ps)
     - Power TT (mW), drop
     - Placed cells
     - Mutants all, control; lines, branches
     - Worst engine, actions per 1,000 cycles
   * - ``sequencer_engine``
     - +71.4 / +4.7
     - 42.5, 0.55%
     - 19,064
     - 100%, 85%; 100.0%, 100.0%
     - 1,691
   * - ``sequencer_cluster``
     - +53.9 / +6.3
     - 355.2, 1.29%
     - 42,365
     - 100%, 100%; 99.7%, 99.1%
     - 1,691
   * - ``sequencer_engine_eco``
     - +45.3 / +4.7
     - 42.5, 0.55%
     - 19,064
     - 100%, 85%; 100.0%, 100.0%
     - 1,656
   * - ``sequencer_cluster_eco``
     - +54.3 / +6.3
     - 355.2, 1.29%
     - 42,365
     - 100%, 100%; 99.7%, 99.1%
     - 1,656
   * - ``sequencer_engine_1ghz``
     - +25.0 / +9.0
     - 47.0, 0.41%
     - 19,427
     - 100%, 85%; 100.0%, 100.0%
     - 1,692
   * - ``sequencer_cluster_1ghz``
     - +23.2 / +2.8
     - 393.7, 1.43%
     - 41,927
     - 100%, 100%; 99.7%, 99.1%
     - 1,692
   * - ``sequencer_engine_1ghz_eco``
     - +15.3 / +9.0
     - 47.0, 0.41%
     - 19,427
     - 100%, 85%; 100.0%, 100.0%
     - 1,658
   * - ``sequencer_cluster_1ghz_eco``
     - +24.4 / +2.8
     - 393.7, 1.43%
     - 41,927
     - 100%, 100%; 99.7%, 99.1%
     - 1,658
   * - ``sequencer_engine_ram128``
     - +80.7 / +1.6
     - 39.3, 0.53%
     - 19,473
     - 100%, 85%; 100.0%, 100.0%
     - 1,691
   * - ``sequencer_cluster_ram128``
     - +50.9 / +5.1
     - 330.2, 1.17%
     - 41,745
     - 100%, 100%; 99.7%, 99.1%
     - 1,691

Own checks on the routed levels
-------------------------------

The target's own checks ran in the clone from 00:25 to 00:46 UTC and passed
at every configuration (status 0), with the figures of release 1.6: flat
timing at SS reads +65.8, +37.6, +20.2, +9.7 and +71.3 ps (base, revision B,
grade, revision B at the grade, derivative); the scan shift passed through 8
engine chains of 6,676 flops (6,680 in the derivative) and 17 top chains of
64,026 or 64,027 flops (64,058 in the derivative); no layer below M1 changed in
either respin; the drop-in comparison of the grade and of revision B at the
grade with the base found no difference in 9 engine and 13 top items; the
engine's core use is 52.7% (53.0% at the grade, 52.8% in the derivative); and
the base keeps 127 hold buffers in the engine and 2,134 in the top. Four-state
runs, cell targets and floorplan checks passed. The three ``Error 1`` lines of
the make's log are the flat timing check failing, as it must, with budgets of
500 ps, each followed by its ``ok:`` line.

Not run
-------

- Sign-off's drc draws 36 of the engine's 160 windows and 296 of the top's
  1,476 at a run; no other draw was made for these layouts.
- No hand-off views were written in the clone.
