engine-07: spare flops on working leaves, and the engine signs off again
========================================================================

The project's own checks of engine-06 left two misses on the engine: spare
cells at 1.997% of the routed cell area, sized on the placed area, and 28
spare flip-flops on 11 clock leaves that clocked no working flip-flop. Both
came from the spare and clock tree stages, so the engine was rebuilt from the
spare stage on (commits 9af55f9 and 44fe9dd):

- The spare groups allow for a growth of 1.2 from the placed to the routed
  cell area (1.11 was measured in engine-06). The grid now has 5 x 9 groups,
  47 with the two beside the slots.
- The spare flip-flops leave the clock net before the tree is built. Once it
  stands, each joins the nearest leaf that clocks working flip-flops.

The first whole run on that engine failed only the clock slew check::

  FAIL  clocks       8 of 10 items passed, 812 s
          fail slew/func/TT: 68.942 ps (at most 60), spare_grid_0_8_sdfhx1_0/CLK; 69 of 6764 pins over

Every pin over the limit was on a leaf that had taken spares: the two extra
loads and the wire out to the group slowed an edge that was already near
60 ps. The 26 leaves that take spares are now one tree buffer size stronger
(``BUFx4`` to ``BUFx6f`` and so on). The worst clock pin slew at TT fell to
50.7 ps, and the flow's setup at SS stayed at +43.5 ps.

The whole run on the rebuilt engine started from commit 14fc876 and took
30 minutes beside other work::

  signoff run -j 6 signoff/sequencer_engine.toml --out build/signoff/sequencer_engine

  PASS  clocks       10 of 10 items passed, 526 s
  PASS  mutants      2 of 2 items passed, 1784 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sequencer_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A run on 44fe9dd was stopped after five minutes, because the testbench files
changed under it (commit 07b78c2), and its report was not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-06
     - engine-07
   * - Setup, func, SS / TT / FF
     - +62.3 ps at SS
     - +53.7 / +254.1 / +295.6 ps
   * - Hold, func, SS / TT / FF
     - +7.9 ps at FF
     - +21.8 / +16.2 / +8.3 ps
   * - Setup, shift, SS
     - +3,696 ps
     - +3,720 ps
   * - Clock latency, skew, port skew, clock slew at TT
     - 24.6 ps skew
     - 262.4, 32.6, 18.1, 50.7 ps
   * - Placed cells, cell area, utilization
     - 21,602, 3,942 um2, 52.3%
     - 22,056, 3,977 um2, 52.6%
   * - Spare groups, share of routed cell area
     - 37, 1.997%
     - 47, 2.49%
   * - Spare flip-flops on leaves that clock working flip-flops
     - 46 of 74
     - 94 of 94
   * - Power at TT (workload), drop VDD / VSS
     - 42.9 mW, 0.39%
     - 42.6 mW, 0.39% / 0.38%
   * - DRC beyond stock, stock markers
     - 0
     - 0, 15,278
   * - Mutants caught (all, control), lines and branches covered
     - 90%, 80%, 100%, 100%
     - 90%, 80%, 100%, 100%

The worst setup path is the slot's add, from ``slot[0].u_slot.extract_field[1]``
to ``slot[0].u_slot.execute_result[31]``, and the worst hold path at FF a link
between two words of an unload buffer. The drop and the power rest on the
memories' typical-only views and the stated macro power, and the slack
through the memories on their views with the 10% derate, so they are
estimates. The DRC deck ran on 36 of the die's 160 windows.

The spare figures are the project's own check on the routed engine
(``checks-02-routed.rst``).
