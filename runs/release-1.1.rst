release-1.1: the release run of both revisions on the smaller base
==================================================================

Release 1.1 is commit e46326f. It takes the hold buffers of release 1.0 to
their causes (run hold-01), with the RTL frozen at c06f6fc and no target of
the specification eased. Its release run cloned the repository at that
commit into a new folder, made ``build/`` a plain, empty folder there, and
ran::

  make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=-j2 SIGNOFF_JOBS=6
  make handoff handoff-eco

The first builds every level of the base and of revision B to GDS, runs a
whole sign-off run of each of the four configurations with the release bars,
the base's and revision B's side by side, each top after its engine, and then
the project's own checks on the four routed levels, the layer comparison of
the two revisions and the count of hold buffers. The second writes the
hand-off views of both revisions. Both ended with status 0, on 2026-12-21
from 20:36 to 22:32 UTC, on 15 cores. With ``build/`` a plain folder,
revision B's engine was built once, under its own constraints, which a run of
release 1.0's commit had not done.

The routed layouts of both levels came out byte for byte as in the builds of
run hold-01, on which sign-off's timing, power, drop, placement and routing
checks had recorded the figures of ``runs/signoff.csv``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (last line of the run)
     - Run time
   * - ``sequencer_engine``
     - SIGNOFF PASS sequencer_engine: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults
     - 1,296 s
   * - ``sequencer_engine_eco``
     - SIGNOFF PASS sequencer_engine_eco: 29 passed; not applicable: lock,
       antenna, rebuilt, levels, faults
     - 1,343 s
   * - ``sequencer_cluster``
     - SIGNOFF PASS sequencer_cluster: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults
     - 4,344 s
   * - ``sequencer_cluster_eco``
     - SIGNOFF PASS sequencer_cluster_eco: 30 passed; not applicable: lock,
       antenna, rebuilt, faults
     - 4,355 s

Each report.json says ``release: true`` and lists no failed check.
``signoff/pending`` is empty. Sign-off's lock check did not apply in the
clone, which stood where no locked copy of the limits lies beside it, so
nothing was compared. ``signoff lock`` in the
working checkout at the release commit compared the 16 locked files and
passed. The other checks that do not apply: the base configurations freeze
nothing (revision B's freeze its base), the kit has no antenna rules, no
rebuilt view and no fault are listed, and the engine holds no hardened
block.

Figures
-------

``scripts/release_figures.py runs`` and ``ports`` read these from the four
report.json files; release 1.0's are beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, 1.0
     - Engine, 1.1
     - Cluster, 1.0
     - Cluster, 1.1
   * - setup at SS, func (limit 1.111 ns)
     - +53.7 ps
     - +68.6 ps
     - +52.6 ps
     - +42.3 ps
   * - hold at FF, func and shift
     - +8.3 ps
     - +6.4 ps
     - +9.4 ps
     - +7.2 ps
   * - ``hclk`` setup at SS
     -
     -
     - +787.4 ps
     - +810.2 ps
   * - setup in shift at SS
     - +3,720 ps
     - +3,695 ps
     - +166.4 ps
     - +153.1 ps
   * - port paths at SS: inputs setup / hold, outputs setup / hold
     - south +182.9 / +29.5, +164.1 / +110.6 ps
     - south +193.3 / +17.7, +139.1 / +114.5 ps
     - west +245.8 / +85.0, +358.3 / +223.4; east +93.8 / +37.2,
       +170.4 / +193.1; AHB +877.5 / +140.6, +1,326.6 / +148.6; scan
       +52.6 / +42.5, +141.7 / +158.5 ps
     - west +216.1 / +46.2, +326.5 / +246.5; east +82.6 / +75.7,
       +185.0 / +124.5; AHB +823.0 / +119.3, +1,307.4 / +145.0; scan
       +42.3 / +42.1, +134.4 / +170.9 ps
   * - clock skew, slew at the registers' clock pins at TT
     - 32.6 ps, 50.7 ps
     - 30.0 ps, 36.3 ps
     - 65.1 ps, 32.7 ps
     - 39.7 ps, 36.2 ps
   * - mean ``clk`` arrival at SS / TT / FF
     - 262.4 / 180.8 / 135.2 ps
     - 258.7 / 179.0 / 134.2 ps
     - 687.9 / 496.4 / 385.5 ps
     - 666.6 / 480.9 / 373.3 ps
   * - mean ``hclk`` arrival at SS / TT / FF
     -
     -
     - 326.8 / 229.5 / 173.4 ps
     - 297.9 / 210.3 / 160.0 ps
   * - power at TT, workload (standard cells alone)
     - 42.6 mW (6.3 mW)
     - 42.5 mW (6.2 mW)
     - 357.3 mW (the top's own 16.5 mW)
     - 356.1 mW (the top's own 15.3 mW)
   * - static IR drop (worst rail)
     - 0.39%
     - 0.37%
     - 1.22%
     - 1.30%
   * - placed cells, cell area
     - 22,056, 3,977.3 um2
     - 18,986, 3,752.4 um2
     - 46,948, 7,221.6 um2
     - 42,488, 6,814.3 um2
   * - die, utilization
     - 93.15 x 156.87 um, 52.6%
     - 91.692 x 154.440 um, 52.6%
     - 408.078 x 363.960 um, 83.7%
     - 402.732 x 359.100 um, 83.2%
   * - router violations, DRC beyond a stock block
     - 0, 0 (15,278 stock markers)
     - 0, 0 (15,561)
     - 0, 0 (212,654)
     - 0, 0 (203,188)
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

Revision B: setup at SS +51.2 ps in the engine (1.0: +33.8 ps) and +40.1 ps
in the cluster (1.0: +51.1 ps), hold at FF +6.4 and +7.2 ps, power
42.5 mW and 356.1 mW.

Hold buffers
------------

``make hold-buffers``, part of ``make signoff``, counted them in the routed
layouts of the base (revision B has the same):

.. list-table::
   :header-rows: 1

   * - Class
     - Engine, 1.0
     - Engine, 1.1
     - Top, 1.0
     - Top, 1.1
   * - scan link
     - 1,987
     - 8
     - 1,162
     - 523
   * - input port
     - 1,054
     - 7
     - 2,165
     - 669
   * - register to register
     - 18
     - 5
     - 2,654
     - 775
   * - output port
     - 0
     - 0
     - 631
     - 35
   * - logic, SRAM pin or scan enable
     - 182
     - 177
     - 80
     - 32
   * - total
     - 3,241
     - 197
     - 6,692
     - 2,034
   * - area, share of the level's cell area
     - 247.6 um2, 6.2%
     - 13.9 um2, 0.4%
     - 566.7 um2, 7.8%
     - 151.8 um2, 2.2%

Both are under this release's targets of 1,000 and 3,300. The classes and
the causes that stay are in run hold-01.

Engine input budgets
--------------------

The engine's inputs now carry a minimum input delay of 45 ps (40 ps for the
scan inputs) against its reference register, which the top must honour. On
the layouts of this release, flat timing at FF gave the top's earliest
arrival at the engine pins, against the register that sign-off takes as the
engine's reference, as 50.0 ps for ``load_data``, 53.3 ps for
``program_data`` and 48.9 ps for ``scan_in``, and the paths from the top's
registers into the engines' registers hold with +24.6 ps at FF (flat timing
below).

Build and own checks
--------------------

The flow's own reports, as the release run's build wrote them:

- Clock network of the top (``make clock-corners-cluster``): worst slew at
  an input of the clock network 61.1 ps at SS, 47.6 ps at TT and 45.1 ps at
  FF, against 60 ps at TT. The insertion delays are in the integration
  notes, section Clock balancing.
- Revision B: 25 gates from spares in the engine, 8 gates and 1 flop in the
  top; the extract-compare-pointer path at +255.3 ps (slot 0) and +296.4 ps
  (slot 1) after the change (at least 150 ps).

The project's own checks on the four routed levels all passed:

- Scan shift through every chain: 8 chains of 833 to 834 flops in the
  engine; 17 chains and 63,975 flops in the top (63,976 in revision B).
- Four-state runs of the RTL and of both netlists: no unknown control
  output after reset.
- Flat timing across both levels at SS / TT / FF: registers setup +62.8 /
  +357.4 / +507.7 ps and hold +30.4 / +18.9 / +6.2 ps; ports setup +57.4 /
  +157.3 / +213.9 ps and hold +35.9 / +24.1 / +10.6 ps; from the top into the
  engines hold +79.1 / +45.8 / +24.6 ps, from the engines into the top
  +77.4 / +49.0 / +31.3 ps.
- Cells: SLVT 1.0% and 3.6% of cells; spares 2.65% and 2.61% of cell area,
  every flop within 12.1 and 18.5 um of a spare group.
- Crossing run with AHB resets in each cycle of a transfer: passed.
- Floorplan: engine core 89.5 x 152.3 um (1.701), 52.6% routed, every signal
  pin south, nothing above M6; top channels 11.988 um (all six), keep-out
  free of cells and of signal wires below M5, pin sides as planned, 17
  chains of 3,991 to 3,996 flops on ``clk``, nothing above M7.
- Layer comparison of the two revisions: no layer below M1 changed, in
  either level.
- Clock gating on the routed netlists: 41 gates with 4,368 of 6,764 flops
  behind one (64.6%) in the engine, 43 gates with 6,958 of 10,791 (64.5%) in
  the top.

- Revision B, flat timing at SS / TT / FF: registers setup +33.3 / +343.2
  / +494.4 ps and hold +30.4 / +18.9 / +6.2 ps; ports setup +57.0 / +157.2
  / +213.9 ps and hold +35.7 / +24.1 / +10.7 ps.

The whole cluster places 8 x 18,986 + 42,488 = 194,376 cells and 48 SRAM
macros (release 1.0: 223,396), against the specification's estimate of about
206,000 and 48.

DRC
---

Sign-off's drc check ran the kit's deck on 36 of the engine's 160 windows and
on 296 of the top's 1,476, and found no marker beyond a stock block's
(15,561 and 203,188 stock markers in 11 and 14 rules; revision B 15,575 and
203,244). Run drc-01 gives further seeds of release 1.0's layouts. No own
check repeats the deck on the other windows: ``scripts/drc_windows.py``
was removed before this release (the release 1.0 record says why).

Hand-off views
--------------

``make handoff`` and ``make handoff-eco`` wrote the same files as in release
1.0, in ``build/<level>/handoff/`` and ``build/<level>_eco/handoff/``. Each
mode's constraints were read back in a session of their own: no
unconstrained endpoint in the engine, and in the top the same 8 as with the
project's constraints (the AHB inputs that the slave does not read).
Revision B's top abstract is equal to the base's. What changed for chip
integration is in the integration notes, section Changes from release 1.0.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (builds, four sign-off runs, own checks)
     - 6,833 s
   * - ``make handoff handoff-eco``
     - 122 s
   * - flow stages of the engine, synthesis to abstracts (logged)
     - 164 s
   * - flow stages of the top, synthesis to stream and equivalence
     - 379 s
   * - revision B: engine and top changes, streams, synthesis and views
     - 257 s
   * - sign-off runs, engine / top (base; revision B beside it)
     - 1,296 / 4,344 s (1,343 / 4,355 s)

Not run
-------

- Sign-off's lock check in the clone (above); it passed in the checkout.
- The deck on the windows that sign-off's draw leaves out, and no further
  seeds of sign-off's drc, mutant or sampled checks on the 1.1 layouts.
- The stock flow's LVS target (it fails as installed); sign-off's lvs check
  passed at every level.
