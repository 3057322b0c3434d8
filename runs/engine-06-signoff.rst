engine-06: the engine signs off
===============================

The routed engine of engine-05, unchanged, was signed off whole again on the
files of commit 2348cd0: the three pending rows that engine-05 had found stale
are removed, and the testbench's shortest core resets are the specified 8
cycles::

  signoff run -j 6 signoff/sequencer_engine.toml --out build/signoff/engine_final

It took 22 minutes beside the top's own run, and ended::

  PASS  drc          3 of 3 items passed, 1128 s
  PASS  ir           2 of 2 items passed, 1136 s
  PASS  mutants      2 of 2 items passed, 1299 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sequencer_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that applies passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, goals and record. The figures equal engine-05's
(the record check holds them within 2% of runs/signoff.csv): setup +62.3 ps at
SS, hold +7.9 ps at FF, skew 24.6 ps, 42.9 mW and a drop of 0.39% at TT, 52.3%
utilization, 90% of all mutants and 80% of control mutants caught, and 100% of
lines and branches covered. The memories' typical-only views make the slack
through them, the power and the drop estimates.

The report was then moved to ``build/signoff/sequencer_engine``, where the top's
``levels`` check looks for the engine's run on the same GDS; engine-05's report
went to ``build/signoff/engine_05``. Both runs judged the same files.

The project's own checks still list two misses on this engine (checks-01):
spare cells at 1.997% of the routed cell area, and 28 spare flip-flops on
clock leaves of their own. Sign-off does not judge them, so the engine's
SIGNOFF PASS does not yet make it signed off by the project's definition.
