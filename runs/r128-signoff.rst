r128-signoff: the derivative's whole sign-off at both levels
============================================================

The derivative's engine (database of run r128-engine-04) and top (run
r128-cluster-03 with its routed hold stage) were signed off in whole runs of
the sign-off command, each level once without and once with ``--record``.

r128-engine-05, the engine without ``--record``, passed 28 checks and failed
one::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sequencer_engine_ram128: run once with --record, and commit it

r128-engine-06 ran again with ``--record`` on the same database and wrote the
derivative's rows::

  SIGNOFF PASS sequencer_engine_ram128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's configuration then took the engine's power from r128-engine-06
(39.53 mW, rounded up to 39.6 mW) through ``scripts/engine_power.py``, and the
bumps' feed points from the derivative's own grid stage and routed straps
through ``scripts/bump_sources.py``. The top's run with ``--record``::

  SIGNOFF PASS sequencer_cluster_ram128: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 engine / top
     - Derivative engine / top
   * - setup at SS, worst of both modes
     - +68.6 / +42.3 ps
     - +53.3 / +21.7 ps
   * - hold at FF, worst of both modes
     - +6.4 / +7.2 ps
     - +4.9 / +4.0 ps
   * - die
     - 14,161 / 144,621 um2
     - 14,378 / 146,232 um2
   * - standard-cell area
     - 3,752 / 6,814 um2
     - 3,790 / 6,821 um2
   * - synthesized cells
     - 16,241 / 21,029
     - 16,539 / 21,019
   * - power at TT on the workload
     - 42.55 / 356.1 mW
     - 39.53 / 332.1 mW
   * - static drop, worse rail
     - 0.37 / 1.30%
     - 0.38 / 1.18%
   * - mutants, all and control
     - 30 of 30, 17 of 20 / 30 of 30, 20 of 20
     - 30 of 30, 17 of 20 / 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100% / 99.4%, 98.7%
     - 100%, 100% / 99.4%, 98.7%

The top's worst setup is ``scan_in[10]`` in ``func`` into
``u_column_1.east_collect_data[234]``, and its worst hold the ``hclk`` shift
path ``request_write_data[16]`` to ``[14]`` at FF, on the routed hold stage's
margin. The engine's power breaks down into 33.29 mW in the macros (20 mW
stated, 13.29 mW from the views) and 6.23 mW in the standard cells, with
1.30 mW of leakage inside those two figures. The top's own cells draw 15.3 mW; the rest is the engines at 39.6 mW
each. The worst drop is 0.91% on VDD at ``u_engine_4`` and 1.18% on VSS at
``u_engine_1``, in the top's 1.75% share, and 0.38% inside the engine, in its
0.75%.

The engine's three surviving control mutants are the base's (section Mutants
of the verification notes). Of the wrapper, the mutants drawn were
``~address[7]`` inverted and stuck at 1, both caught (by ``backpressure`` seed
2 and by ``priming``).

Release 1.1's figures are from its record (run release-1.1) and
runs/signoff.csv.

The project's own checks ran on the same routed levels (``make
signoff-own-checks LEVEL=sequencer_cluster_ram128``) and passed: scan shift
through the engine's 8 chains (6,674 flops) and the top's 17 (64,007 flops),
four-state runs of RTL and netlists, flat timing at SS, TT and FF (earliest
arrival into the engines at FF 55.3 ps for data and 49.3 ps for scan, against
45 and 40 ps), cell targets (SLVT 0.9% and 3.6%, spares 2.62% and 2.60% with
every flop within 12.3 and 18.0 um of a group), floorplan targets (routed
utilization 52.7%, aspect 1.699, channels 11.7 um, 10 and 8 macros with their
pin edges facing the centre), the crossing assertion and the hold buffers by
class (142 in the engine, 1,775 in the top, against 1,000 and 3,300).
