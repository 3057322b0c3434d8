function-01: testbench, coverage and mutants in CI
==================================================

``make ci`` on a clean clone of commit 24ee4bc, with an empty ``HOME``, passed
in 11 minutes on 15 cores. Its function part is sign-off's lock, design,
bench, coverage and mutant checks at each level. The engine is tested where
it stands, inside the cluster's bench.

==========================  =====================  =====================
Check                       ``sequencer_engine``   ``sequencer_cluster``
==========================  =====================  =====================
bench (11 runs)             pass                   pass
lines covered               100% (474 of 474)      99.1% (882 of 890)
branches covered            100% (146 of 146)      98.4% (310 of 315)
mutants, all modules        27 of 30 (90%)         27 of 30 (90%)
mutants, control logic      16 of 20 (80%)         20 of 20 (100%)
==========================  =====================  =====================

Before the limits and egress_order runs and the 16-bit tags were added
(commit 45cf4fa), the cluster's draw caught 24 of 30 over all modules, below
the 26 required. The survivors that remain change only the fairness of the
scheduler's two round robins with equal programs, a counter's carry past
65,535, the full flag of a load buffer one beat early (its words are always
written after the last beat), the order of two vectors that request together,
and the first cycle after power-up. The uncovered lines of the top are the
carry into the counters' upper bytes and an acknowledge that arrives while the
core's view of the AHB reset is low.

The rest of CI passed on the same clone: the engine through placement with its
flow checks and an equivalence proof of the placed netlist, early sign-off of
both levels on their placed layouts, the floorplan and scan targets, four-state
runs of both levels' RTL, the cell targets, and every bad case of the
project's own checks.
