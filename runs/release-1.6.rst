release-1.6: every configuration from a clean clone, with revision B at the grade mended
=======================================================================================

Release 1.6 is commit 9e5be7b. It takes the all-ones tap of field bit 0 in
revision B at the 1 GHz grade off the adder's worst path, where release 1.5
had left the project's flat timing check 5.5 ps short (run
grade-eco-engine-02), and makes ``make signoff`` build and sign off every
level of the five configurations. The RTL is that of release 1.5.

How it was run
--------------

The repository was cloned at 9e5be7b into a new folder beside the
specification's locked limits, so that sign-off's lock check compared them,
with ``build/`` a link to a new, empty folder under
``/var/cache``. There, on 15 cores, from 21:15 UTC::

  make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=-j5

built every level (to 21:32), the base and revision B, then the grade
and revision B at the grade, then the derivative, ran the five engines'
whole sign-off runs with the release bars side by side on three cores each,
then the five tops' runs on six cores each, and then the project's own
checks. Each run passed the start gate of the target: an engine's with
14 GB of memory free and two minutes after the last start, a top's with
28 GB free and 15 minutes after it. The make ended at 00:08 with status
0; the memory in use, sampled each minute, peaked at 32.8 GB of 47.

Two earlier runs of the same command did not reach their end, and neither
is counted here:

- At e0eb136, with ``SIGNOFF_PARALLEL=-j4`` and five cores a run, each top
  started as soon as its own engine's run had ended. Three tops started
  beside the derivative's engine run, and the kernel's out-of-memory killer
  stopped them five minutes in (6.4 to 8.5 GB each). Commit 19aa31a made
  every top wait for all five engines' runs, at most three tops at a time.
- At 19aa31a, with ``SIGNOFF_PARALLEL=-j5`` and five cores a run, the five
  engines' runs held up to 44 GB together as they started and all passed.
  The three tops that then started together ran the machine out of memory
  within three minutes, while their timing runs (3 GB each, five to a top)
  went side by side, and the base's top was stopped (status 137). That run
  was ended there. Commit 9e5be7b put every run behind the start gate above.

Routed layouts
--------------

Nine routed DEFs of the clone's build equal release 1.5's byte for byte (run
release-1.5 lists their SHA-256); revision B's engine at the grade is new:

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of ``final.def``
   * - ``sequencer_engine_1ghz_eco``
     - 2854fe17bc1eda0af679009744e07dc9955542478931cad28a6e07f06dc01eb5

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
     - 1,465 s
   * - ``sequencer_cluster``
     - SIGNOFF PASS sequencer_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 2,266 s
   * - ``sequencer_engine_eco``
     - SIGNOFF PASS sequencer_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 1,371 s
   * - ``sequencer_cluster_eco``
     - SIGNOFF PASS sequencer_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 2,437 s
   * - ``sequencer_engine_1ghz``
     - SIGNOFF PASS sequencer_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 1,456 s
   * - ``sequencer_cluster_1ghz``
     - SIGNOFF PASS sequencer_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 2,293 s
   * - ``sequencer_engine_1ghz_eco``
     - SIGNOFF PASS sequencer_engine_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 1,496 s
   * - ``sequencer_cluster_1ghz_eco``
     - SIGNOFF PASS sequencer_cluster_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 2,298 s
   * - ``sequencer_engine_ram128``
     - SIGNOFF PASS sequencer_engine_ram128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 1,417 s
   * - ``sequencer_cluster_ram128``
     - SIGNOFF PASS sequencer_cluster_ram128: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 2,252 s

The longest check's figure is its end, in seconds from its run's start. The
lock check passed at every level: the clone stood beside the specification's
locked files. The base configurations freeze nothing (the respins freeze their
bases), the kit has no antenna rules, no rebuilt view and no fault is listed,
and the engine holds no hardened block. Each top's levels check read its
engine's run above, and the grade's, its respin's and the derivative's tops
took the engine's power from it (47.1, 47.1 and 39.4 mW, checked by
``scripts/engine_power.py`` before each top's run).

Figures
-------

Sign-off's figures, timing at SS and FF with 5% OCV, power at TT on the
workload and drop on the worst rail (both estimates, on the macros' stated
power and typical-only views). They equal release 1.5's but for the setup of
revision B's engine at the grade (+0.8 ps there):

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

The target's own checks ran in the clone from 23:58 to 00:08 UTC and passed
at every configuration (status 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision B
     - Grade
     - Revision B at the grade
     - Derivative
   * - layers below M1 changed (engine, top)
     -
     - none, none
     -
     - none, none
     -
   * - scan shift: engine, top chains and flops
     - 8 of 6,676; 17 of 64,026
     - 8 of 6,676; 17 of 64,027
     - 8 of 6,676; 17 of 64,026
     - 8 of 6,676; 17 of 64,027
     - 8 of 6,680; 17 of 64,058
   * - flat timing at SS: worst register setup (ps)
     - +65.8
     - +37.6
     - +20.2
     - +9.7
     - +71.3
   * - flat timing at FF: worst hold; earliest engine data and scan inputs (ps)
     - +4.8; 59.9, 60.5
     - +4.8; 59.9, 60.5
     - +3.7; 46.3, 48.4
     - +3.7; 46.2, 48.3
     - +6.2; 61.8, 58.6
   * - drop-in comparison with the base, engine and top
     -
     -
     - 9 and 13 items, no difference
     - 9 and 13 items, no difference
     -

Four-state runs, cell targets and floorplan checks passed, and the hold
buffers were counted. The engine's core use (52.7%, 53.0% at the grade,
52.8% for the derivative) and the base's hold-buffer counts (127 in the
engine, 2,134 in the top) equal release 1.5's. The three ``Error 1`` lines of
the make's log are the flat timing check failing, as it must, with budgets of
500 ps, each followed by its ``ok:`` line. Revision
B at the grade's worst register path is the one that the mended tap relieves,
now in engine 0 (release 1.5: -5.5 ps in engine 3).

Not run
-------

- Sign-off's drc draws 36 of the engine's 160 windows and 296 of the top's
  1,476 at a run; no other draw was made for these layouts.
- No hand-off views were written in the clone.
