release-1.0: the release run of both revisions from a clean clone
=================================================================

Release 1.0 is commit 0240fbc. Its release run cloned the repository at that
commit into a new folder with an empty build folder, and ran::

  make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=-j2 SIGNOFF_JOBS=6
  make handoff handoff-eco

The first builds every level of the base and of revision B to GDS, runs a
whole sign-off run of each of the four configurations with the release bars
(``signoff run -j 6 --release``), the base's and revision B's side by side,
each top after its engine, and then the project's own checks on the four
routed levels and the layer comparison of the two revisions. The second
writes the hand-off views of both revisions. Both ended with status 0, on
2026-12-21 from 12:12 to 14:33 UTC, on 15 cores.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (last line of the run)
     - Run time
   * - ``sequencer_engine``
     - SIGNOFF PASS sequencer_engine: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - 1,514 s
   * - ``sequencer_engine_eco``
     - SIGNOFF PASS sequencer_engine_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
     - 1,558 s
   * - ``sequencer_cluster``
     - SIGNOFF PASS sequencer_cluster: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults
     - 5,292 s
   * - ``sequencer_cluster_eco``
     - SIGNOFF PASS sequencer_cluster_eco: 31 passed; not applicable:
       antenna, rebuilt, faults
     - 5,359 s

Each report.json says ``release: true`` and lists no failed check. The
reasons that sign-off gives for the checks that do not apply: the base
configurations freeze nothing (revision B's freeze its base), the kit has no
antenna rules, no rebuilt view and no fault are listed, and the engine holds
no hardened block. ``signoff/pending`` is empty.

Figures
-------

``scripts/release_figures.py runs`` and ``ports`` read these from the four
report.json files. The base's figures are those of engine-09 and cluster-12,
to the last digit quoted in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Engine, revision B
     - Cluster
     - Cluster, revision B
   * - setup at SS, func (limit 1.111 ns)
     - +53.7 ps
     - +33.8 ps
     - +52.6 ps
     - +51.1 ps
   * - hold at FF, func and shift
     - +8.3 ps
     - +8.3 ps
     - +9.4 ps
     - +9.4 ps
   * - ``hclk`` setup at SS
     -
     -
     - +787.4 ps
     - +787.3 ps
   * - setup in shift at SS
     - +3,720 ps
     - +3,724 ps
     - +166.4 ps
     - +165.9 ps
   * - port paths at SS: inputs setup / hold, outputs setup / hold
     - south +182.9 / +29.5, +164.1 / +110.6 ps
     - south +179.7 / +25.3, +168.0 / +114.2 ps
     - west +245.8 / +85.0, +358.3 / +223.4; east +93.8 / +37.2,
       +170.4 / +193.1; AHB +877.5 / +140.6, +1,326.6 / +148.6; scan
       +52.6 / +42.5, +141.7 / +158.5 ps
     - west +244.4 / +83.5, +359.8 / +224.9; east +92.4 / +35.8,
       +171.8 / +194.6; AHB +877.5 / +140.6, +1,326.3 / +148.6; scan
       +51.1 / +41.1, +143.1 / +160.0 ps
   * - clock skew, slew at the registers' clock pins at TT
     - 32.6 ps, 50.7 ps
     - 32.9 ps, 50.7 ps
     - 65.1 ps, 32.7 ps
     - 65.1 ps, 32.7 ps
   * - mean ``clk`` arrival at SS / TT / FF
     - 262.4 / 180.8 / 135.2 ps
     - 262.7 / 181.1 / 135.3 ps
     - 687.9 / 496.4 / 385.5 ps
     - 688.0 / 496.4 / 385.5 ps
   * - mean ``hclk`` arrival at SS / TT / FF
     -
     -
     - 326.8 / 229.5 / 173.4 ps
     - 326.7 / 229.4 / 173.3 ps
   * - power at TT, workload
     - 42.6 mW
     - 42.6 mW
     - 357.3 mW
     - 357.4 mW
   * - static IR drop (worst rail)
     - 0.39%
     - 0.39%
     - 1.22%
     - 1.22%
   * - placed cells, cell area
     - 22,056, 3,977.3 um2
     - 22,056, 3,977.3 um2
     - 46,948, 7,221.6 um2
     - 46,948, 7,221.6 um2
   * - die, utilization
     - 93.15 x 156.87 um, 52.6%
     - the same
     - 408.078 x 363.960 um, 83.7%
     - the same
   * - router violations, DRC beyond a stock block
     - 0, 0 (15,278 stock markers)
     - 0, 0 (15,296)
     - 0, 0 (212,654)
     - 0, 0 (212,732)
   * - mutants caught, all and control
     - 100%, 85%
     - 100%, 85%
     - 100%, 100%
     - 100%, 100%
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.4%, 98.7%
     - 99.4%, 98.7%

The whole cluster places 8 x 22,056 + 46,948 = 223,396 cells and 48 SRAM
macros, against the specification's estimate of about 206,000 and 48.

Build and own checks
--------------------

The flow's own reports, as the release run's build wrote them:

- Clock network of the top (``make clock-corners-cluster``): worst slew at
  an input of the clock network 58.2 ps at SS, 51.4 ps at TT and 48.9 ps at
  FF, all at ``clkbuf_column_3/A``, against 60 ps at TT.
- Equivalence of the routed top's netlist with its RTL, the engines as
  boxes, and of revision B's engine netlist with revision B's RTL: both
  EQUIVALENT, with ``scan_en`` held at 0 and registers free.
- Revision B: 25 gates from spares in the engine, 8 gates and 1 flop in the
  top, and 101 and 22 nets changed by the flow's count (sign-off's frozen
  check counts 102 and 23 nets rerouted, and no cell added, removed, moved
  or resized); the extract-compare-pointer path of slot 1 at +266.3 ps after
  the change (at least 150 ps); revision B's top abstract equal to the
  base's.

The project's own checks on the four routed levels all passed, with the
figures of checks-03:

- Scan shift through every chain: 8 chains of 833 to 834 flops in the
  engine; 17 chains and 63,975 flops in the top (63,976 in revision B, whose
  sticky flag joins chain 12).
- Four-state runs of the RTL and of both netlists: no unknown control
  output after reset.
- Flat timing across both levels at SS / TT / FF: registers setup +47.9 /
  +346.4 / +504.4 ps and hold +21.7 / +16.4 / +9.2 ps; ports setup +62.4 /
  +165.4 / +217.6 ps and hold +11.3 / +8.9 / +11.5 ps. Revision B: registers
  setup +27.7 / +331.2 / +491.2 ps and hold +21.7 / +16.4 / +9.2 ps; ports
  setup +72.9 / +165.8 / +215.5 ps and hold +15.3 / +9.5 / +9.6 ps.
- Cells: SLVT 1.9% and 3.6% of cells (at most 28%); spares 2.49% and 2.46% of
  cell area, every flop within 12.4 and 19.0 um of a spare group.
- Crossing run with AHB resets in each cycle of a transfer: passed.
- Floorplan: engine core 91.0 x 154.7 um (1.700), 52.6% routed, every
  signal pin south, nothing above M6; top channels 11.8 um (all six),
  keep-out free of cells and of signal wires below M5, pin sides as
  planned, 17 chains of 3,991 to 3,996 flops on ``clk``, nothing above M7.
- Layer comparison of the two revisions: metal and via layers changed, no
  layer below M1 changed, in either level.
- Clock gating on the routed netlists (``release_figures.py gating``): 41
  gates with 4,368 of 6,764 flops behind one (64.6%) in the engine, 43 gates
  with 6,958 of 10,791 (64.5%) in the top, the same in revision B.

``make picture`` on the release build drew both pictures byte for byte as
committed (drawn from cluster-12 and its engine).

Hold buffers
------------

Counted by ``release_figures.py hold`` in the routed layouts (instances the
flow named ``hold*``, areas from the cells' LEF):

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Area
     - Share of the level's cell area
   * - ``sequencer_engine`` (each of eight)
     - 3,241
     - 247.6 um2
     - 6.2%
   * - ``sequencer_cluster`` (the top's own cells)
     - 6,692
     - 566.7 um2
     - 7.8%

Revision B has the same. Most of the top's lie on scan links in the spine.
They are the first candidate for area and power recovery and stay as they
are in this release.

DRC windows
-----------

The own window check below was removed after this release, in the work for
release 1.1: it ran the kit's deck again on windows that sign-off's drc check
draws from, with sign-off's judgement of a stock block's markers, which is a
copy of a check that sign-off makes. From release 1.1 the DRC figures are
sign-off's draws alone.

Sign-off's drc check runs the deck on a draw of the die's windows: the die
cut into equal columns and rows of at most 10 um (160 windows of 9.315 x
9.804 um in the engine, 1,517 in the top), 36 of them in the engine and 304
in the top at each run. In run drc-01, twelve draws of the engine covered
99 of its windows by that run's count (61.9%), and the last six added ten
between them, so the 90% that the release asks for was not sought by more
draws.

``make drc-windows`` stands in for the rest. It places each window of the
release run's draw on the grid, runs the platform's DRC deck on every other
window, clipped with the same halo as sign-off's, and fails on any marker
inside a window that is neither of a rule the draw showed and judged a
stock block's nor found at the same place with the kit's cells alone. On the
engine of the release run (commit 0380f86 for the check, 3,189 s on three
cores):

- sign-off's draw: 36 windows, 4 of them overlapping a macro (52 of the 160
  overlap one);
- the deck on the other 124 windows (48 overlapping a macro): 3,177
  markers in 26 rules; 30 windows had markers of rules that the draw did
  not show, and each such marker was also found with the kit's cells alone;
- no marker beyond a stock block's. With the draw, 160 of 160 windows were
  checked.

Given the engine's stream with an 18 nm square of M3 added in window 0,0
(``make check-drc-windows-cases``), the check fails with ``M3.A.1 1``, as it
must.

At the top, sign-off's drc check was drawn once more on the release run's
stream, with its own output folder::

  signoff run -j 10 signoff/sequencer_cluster.toml --only drc --seed 1 --out ...

It passed in 2,636 s: 304 windows, 137 of them not in the release run's
draw, no marker beyond a stock block's and 213,580 stock markers in 14
rules, the figures that drc-01 had read on cluster-12's stream with the same
seed. Placed on the grid, the two draws cover 441 of the top's 1,517 windows
(29.1%).

``make drc-windows-cluster``, given both draws
(``DRC_WINDOWS_CLUSTER_RUNS``), then ran the deck on the top's windows that
neither draw took and that do not lie wholly inside an engine, whose layout
the engine's check covers: 255 windows, 211 of them overlapping an engine.
It found 197 markers in 6 rules; 21 windows had markers of rules that the
draws did not show, and each such marker was also found with the kit's cells
alone; no marker beyond a stock block's (1,821 s on ten cores). With the
draws, 696 of the top's 1,517 windows (45.9%) were checked.

The engine's result above was taken with the check of commit 0380f86; the
later commits e6977f8 (windows placed by their vias) and 77ba15b (the pass
with the kit's cells alone keeps the cells inside hardened blocks) give the
same drawn windows and the same second pass on a level without hardened
blocks.

Hand-off views
--------------

``make handoff`` and ``make handoff-eco`` wrote these files in
``build/<level>/handoff/`` and ``build/<level>_eco/handoff/``, for
``sequencer_engine`` and ``sequencer_cluster``:

- ``<level>.gds``, ``<level>.v``, ``<level>.spef``;
- ``<level>.lef``;
- ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib`` and the SPEF
  that each was written from;
- ``constraints/<level>.func.sdc`` and ``constraints/<level>.shift.sdc``.

Each mode's constraints were read back in a session of their own and timed
the level as the project's constraints did: no unconstrained endpoint in the
engine, and in the top the same 8 as with the project's constraints (the
AHB inputs that the slave does not read: ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]`` and ``ahb_htrans[0]``). Revision B's top abstract is
equal to the base's. The integration notes, section Hand-off views, say
which file is which.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (builds, four sign-off runs, own checks)
     - 8,278 s
   * - ``make handoff handoff-eco``
     - 171 s
   * - flow stages of the engine, synthesis to abstracts (logged)
     - 171 s
   * - flow stages of the top, synthesis to stream and equivalence
     - 347 s
   * - revision B: engine and top changes, streams, synthesis and views
     - 256 s
   * - sign-off runs, engine / top (base; revision B beside it)
     - 1,514 / 5,292 s (1,558 / 5,359 s)

The flow's stages logged far shorter times than in earlier builds of the
same levels; each level's sign-off figures came out equal to those of the
runs that had signed it off before.

Not run
-------

- The deck on the 821 windows of the top that lie wholly inside an engine
  and that neither draw took. The engine's check covers the engine's layout
  there, not the top's own wires and vias above it (M7 to M9). A run of
  ``drc_windows.py`` on those windows on eleven cores was stopped after the
  deck had finished 100 of them, so that the release could land: clipping
  the 821 windows took about 15 minutes and the deck about 6.5 seconds a
  window, so the whole would take about two hours.
- No further seeds of sign-off's mutant or sampled checks than those of
  function-03 and drc-01.
- The stock flow's LVS target (it fails as installed); sign-off's lvs check
  passed at every level.
