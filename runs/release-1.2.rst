release-1.2: the 1 GHz grade, and the 900 MHz levels rebuilt as released
========================================================================

Release 1.2 is commit b4a4a63. It adds a 1 GHz grade of both levels
(``sequencer_engine_1ghz``, ``sequencer_cluster_1ghz``), built from the RTL
frozen at c06f6fc, the same testbench, scripts and constraint files, in
release 1.1's footprint, with no target of the specification eased.
Revision B's changes stay on the 900 MHz base. The release run cloned the
repository at that commit into a new folder beside the working checkout,
made ``build/`` a plain, empty folder there, and ran::

  make gds-engine engine-views gds-cluster
  make eco-sources gds-engine-eco engine-eco-views gds-cluster-eco
  make -k signoff-1ghz SIGNOFF_FLAGS=--release
  make handoff-1ghz

The first two build the 900 MHz base and revision B to GDS. ``signoff-1ghz``
writes the grade's design files, builds both grade levels to GDS with the
top's equivalence proof and clock report, runs the engine's whole sign-off,
checks that the top's configuration takes the engine's power from that run,
runs the top's whole sign-off, and then the project's own checks on the
grade's routed levels, the count of hold buffers and the drop-in check
against the base from the same build. The last writes the grade's hand-off
views. All four ended with status 0, on 2026-12-22 from 02:47 to 03:43 UTC, on
15 cores.

Two earlier release runs did not stand. The first, on commit 4fc41f5,
stopped at the engine's record check, since runs/signoff.csv had no grade
rows yet; e489f89 commits the rows of runs grade-engine-03 and
grade-cluster-07, whose layouts the release builds byte for byte. The
second, on e489f89, passed every sign-off run and own check, but its
``make handoff-1ghz`` copied no GDS, netlist or SPEF into the grade's
hand-off folders, because the recipe named the grade's folder through an
unset shell variable; b4a4a63 mends the recipe. The run below is the third,
on b4a4a63, and its figures equal the second's.

The 900 MHz levels
------------------

The routed DEFs of the base and of revision B came out byte for byte as
release 1.1's, rebuilt from a clone of commit e46326f on the same machine:

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of ``final.def``, release 1.1 and release 1.2
   * - ``sequencer_engine``
     - e8aaa43892befefd45cee980a3bb1b8589406fc0749523fd2c47517946598b48
   * - ``sequencer_cluster``
     - f4c26806407520b0a868e942b22cda4991bddbae8ad5ae12c33cb6ac48892641
   * - ``sequencer_engine_eco``
     - 88bf55abf4c1597d19ac8e503596a79fb174f882d719488cc80cb4821f0d8406
   * - ``sequencer_cluster_eco``
     - c2efa2cbee5b8f547a565c7c92517e9e44fa3394266539088fd3fe269d92767b

No DEF differs, so the whole sign-off runs of the four 900 MHz
configurations were not run again; release 1.1's verdicts stand for them.

The grade's routed DEFs (engine ca615eb10186…6f7c6817, top
9b7e351c2c79…8ab464b98) equal those of runs grade-engine-03 and
grade-cluster-07.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (last line of the run)
     - Run time
   * - ``sequencer_engine_1ghz``
     - SIGNOFF PASS sequencer_engine_1ghz: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - about 10 minutes (02:57 to 03:07 UTC)
   * - ``sequencer_cluster_1ghz``
     - SIGNOFF PASS sequencer_cluster_1ghz: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults
     - about 32 minutes (03:07 to 03:39 UTC)

The end of the top's run::

  PASS  ir           2 of 2 items passed, 813 s
  PASS  mutants      2 of 2 items passed, 1155 s
  PASS  drc          3 of 3 items passed, 1901 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sequencer_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report.json says ``release: true`` and lists no failed check.
``signoff/pending`` is empty. The clone stood beside the locked copy of the
limits, so sign-off's lock check compared the grade's locked files and
passed. The checks that do not apply: the grade freezes nothing, the kit has
no antenna rules, no rebuilt view and no fault are listed, and the engine
holds no hardened block. The engine's power in the top's configuration
(47.2 mW) was checked against the engine's run before the top's run
(``PASS engine power: 47.2 mW ..., as the engine's run gives``); a copy of
that file with 47.0 mW fails the same check.

Figures
-------

The grade's figures are sign-off's in this run (``scripts/release_figures.py
runs`` and the per-endpoint tables of each run's timing folder). Release
1.1's are from its release record or, where that has none (TT and FF
slacks, leakage, the top's ``hclk`` endpoints), from sign-off runs with
``--only slack,power,ir`` (and ``placement`` at the engine) on release 1.1's
rebuilt layouts, whose DEFs are those of the table above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, 1.1
     - Engine, 1 GHz
     - Cluster, 1.1
     - Cluster, 1 GHz
   * - period of ``clk``
     - 1.111 ns
     - 1.000 ns
     - 1.111 ns
     - 1.000 ns
   * - setup, func, SS / TT / FF
     - +68.6 / +237.6 / +290.5 ps
     - +49.3 / +214.5 / +257.6 ps
     - +42.3 / +147.3 / +206.6 ps
     - +18.9 / +112.3 / +165.5 ps
   * - hold, func, SS / TT / FF
     - +17.7 / +18.7 / +6.4 ps
     - +7.3 / +12.0 / +1.8 ps
     - +37.0 / +22.5 / +7.2 ps
     - +29.6 / +16.5 / +2.7 ps
   * - setup, shift, SS / TT / FF
     - +3,695.1 / +3,793.6 / +3,846.5 ps
     - +3,741.6 / +3,814.5 / +3,857.6 ps
     - +153.1 / +432.9 / +590.4 ps
     - +134.7 / +382.7 / +521.3 ps
   * - hold, shift, SS / TT / FF
     - as in func
     - as in func
     - +37.0 / +22.5 / +9.2 ps
     - +29.6 / +16.5 / +6.1 ps
   * - ``hclk`` register to register: setup at SS, hold at FF
     -
     -
     - +2,591.9, +7.2 ps
     - +2,585.7, +2.7 ps
   * - ``clk`` to ``hclk`` crossings at SS (bound 1.0 ns, grade 0.9 ns)
     -
     -
     - +535.4 ps
     - +521.7 ps
   * - port paths at SS, func: inputs setup / hold, outputs setup / hold
     - south +193.3 / +17.7, +139.1 / +114.5 ps
     - south +151.8 / +7.3, +141.6 / +89.7 ps
     - west +216.1 / +46.2, +326.5 / +246.5; east +82.6 / +75.7,
       +185.0 / +124.5; AHB +823.0 / +119.3, +1,307.4 / +145.0; scan
       +42.3 / +42.1, +134.4 / +170.9 ps
     - west +137.9 / +86.0, +227.5 / +232.2; east +33.0 / +54.0,
       +135.2 / +132.3; AHB +766.5 / +134.0, +1,316.9 / +185.7; scan
       +18.9 / +77.9, +112.4 / +144.1 ps
   * - port paths at FF, func: inputs hold, outputs hold
     - south +21.5, +49.4 ps
     - south +15.8, +40.3 ps
     - west +9.2, +113.7; east +27.1, +51.6; AHB +12.6, +15.0; scan +37.6,
       +56.2 ps
     - west +31.8, +106.9; east +22.6, +65.3; AHB +13.4, +31.9; scan
       +34.7, +43.0 ps
   * - ``out_ready`` to the clock gate's enable: setup at SS, hold at FF
     -
     -
     - +82.6 ps (setup)
     - +62.7, +76.0 ps
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 258.7 / 179.0 / 134.2 ps
     - 269.0 / 186.5 / 141.0 ps
     - 666.6 / 480.9 / 373.3 ps
     - 650.8 / 469.4 / 364.5 ps
   * - ``clk`` arrival at SS, min / max over the registers
     - 242.5 / 272.5 ps
     - 249.8 / 282.7 ps
     - 653.9 / 693.6 ps
     - 637.2 / 683.3 ps
   * - clock skew, slew at the registers' clock pins at TT
     - 30.0 ps, 36.3 ps
     - 33.0 ps, 43.5 ps
     - 39.7 ps, 36.2 ps
     - 46.1 ps, 30.6 ps
   * - threshold mix by routed cell count, RVT / LVT / SLVT
     - 96.5 / 2.6 / 1.0%
     - 91.7 / 4.9 / 3.4%
     - 90.0 / 6.4 / 3.6%
     - 88.7 / 7.9 / 3.4%
   * - cells synthesized, placed; cell area
     - 16,241, 18,986; 3,752.4 um2
     - 16,185, 19,098; 3,752.1 um2
     - 21,022, 42,488; 6,814.3 um2
     - 21,041, 42,313; 6,843.9 um2
   * - die, utilization
     - 91.692 x 154.440 um, 52.6%
     - 91.692 x 154.440 um, 52.6%
     - 402.732 x 359.100 um, 83.2%
     - 402.732 x 359.100 um, 83.2%
   * - power at TT, workload: total, standard cells, leakage
     - 42.55, 6.20, 0.783 mW
     - 47.13, 6.82, 0.793 mW
     - 356.1 mW, the top's own 15.3 mW, its leakage 0.034 mW
     - 394.8 mW, the top's own 17.2 mW, its leakage 0.034 mW
   * - static IR drop, worst rail
     - 0.37%
     - 0.41%
     - 1.30%
     - 1.44%
   * - router violations, DRC beyond a stock block
     - 0, 0 (15,561)
     - 0, 0 (15,602)
     - 0, 0 (203,188)
     - 0, 0 (203,878)
   * - mutants caught, all and control; lines, branches
     - 100%, 85%; 100%, 100%
     - 100%, 85%; 100%, 100%
     - 100%, 100%; 99.4%, 98.7%
     - 100%, 100%; 99.4%, 98.7%
   * - worst engine's actions per 1,000 cycles
     - 1,693
     - 1,695
     - 1,693
     - 1,695

The grade's limits are the base's at the shorter period. At 1 GHz the
engine's port budget is 60% of the period (600 ps), with inputs changing no
earlier than 45 ps (scan 40 ps) after its registers' clock, and the cluster's
are 450 ps west, 560 ps east, 1.5 ns on AHB and 60% (600 ps) on scan. The
``clk``/``hclk`` crossings are bounded at 0.9 ns instead of 1.0 ns, and the
floorplan check holds the engine's routed core utilization to 50 to 56%. The
top's worst rail is VSS in both releases, and VDD drops 1.23% at the grade
(release 1.1: 1.11%).

The whole cluster at 1 GHz places 8 x 19,098 + 42,313 = 195,097 cells and 48
SRAM macros. Its total leakage at TT is 8 x 0.793 + 0.034 = 6.38 mW against
6.30 mW in release 1.1 (+1.3%), with SLVT at 3.4% of the cells at both
levels. Release 1.1's mean ``clk`` arrivals are from its release record,
its min and max from the slack runs; the cluster's count the top's
registers only (the engines' registers are in the integration notes'
table).

Hold buffers
------------

``make hold-buffers`` on the grade's routed levels:

.. list-table::
   :header-rows: 1

   * - Class
     - Engine, 1.1
     - Engine, 1 GHz
     - Top, 1.1
     - Top, 1 GHz
   * - scan link
     - 8
     - 11
     - 523
     - 601
   * - input port
     - 7
     - 0
     - 669
     - 674
   * - register to register
     - 5
     - 0
     - 775
     - 439
   * - output port
     - 0
     - 0
     - 35
     - 13
   * - logic, SRAM pin or scan enable
     - 177
     - 114
     - 32
     - 109
   * - total
     - 197
     - 125
     - 2,034
     - 1,836
   * - area
     - 13.9 um2
     - 9.0 um2
     - 151.8 um2
     - 151.7 um2

Both grade levels are under the targets of 1,000 and 3,300. The engine's
count includes the eight delay cells of its routed hold stage. No hold
buffer of the top has a chain that ends on an engine pin.

Arrival into the engines
------------------------

Flat timing at FF on the grade's layouts gives the top's earliest arrival at
the engine pins, after the engine's mean register clock, as 46.6 ps for data
(``u_engine_0/load_data[70]``) and 46.1 ps for scan (``scan_in[0]``),
against the engines' minimum input delays of 45 ps and 40 ps (release 1.1:
50.0 ps and 48.9 ps). The data margin is 1.6 ps. The paths from the top's
registers into the engines' registers hold with +15.0 ps at FF. With
budgets of 500 ps the same check fails (``make check-engine-arrival-case``).

Build and own checks
--------------------

- The top's clock network (``make clock-corners-cluster``): worst slew at an
  input of the network 56.1 ps at TT (limit 60 ps). The insertion delays are
  in the integration notes, section The 1 GHz grade.
- Equivalence of the grade's routed top with the RTL, engines as boxes:
  passed.
- Scan shift through every chain: 8 chains of 833 to 834 flops in the
  engine; 17 chains and 63,975 flops in the top.
- Four-state runs of the RTL and of both grade netlists: no unknown control
  output after reset.
- Flat timing across both levels at SS / TT / FF: registers setup +41.3 /
  +310.8 / +461.4 ps and hold +24.1 / +16.5 / +3.3 ps; ports setup +23.6 /
  +114.9 / +165.9 ps and hold +47.1 / +30.1 / +17.2 ps; from the top into
  the engines setup +269.8 / +503.5 / +633.9 ps and hold +70.1 / +35.9 /
  +15.0 ps; from the engines into the top setup +96.9 / +382.8 / +532.7 ps
  and hold +45.7 / +31.6 / +21.3 ps.
- Cells: SLVT 3.4% at both levels; spares 2.65% and 2.63% of cell area,
  every flop within 12.3 and 19.0 um of a spare group.
- Crossing run with AHB resets in each cycle of a transfer: passed.
- Floorplan: engine core 89.5 x 152.3 um (1.701), 52.6% routed, every signal
  pin south, nothing above M6; top channels 12.0 um (all six), keep-out free
  of cells and of signal wires below M5, pin sides as planned, 17 chains of
  3,991 to 3,996 flops on ``clk``, nothing above M7.
- Drop-in comparison with the base's views from the same build: engine 8
  passed, top 12 passed, no difference.
- Clock gating on the routed netlists: 41 gates with 4,368 of 6,764 flops
  behind one (64.6%) in the engine, 43 gates with 6,958 of 10,793 (64.5%) in
  the top.

DRC
---

Sign-off's drc check ran the kit's deck on 36 of the engine's 160 windows
and on 296 of the top's 1,476, and found no marker beyond a stock block's
(15,602 and 203,878 stock markers in 11 and 14 rules). The rest of each die
is not checked by the deck, as in release 1.1.

Hand-off views
--------------

``make handoff-1ghz`` wrote into ``build/sequencer_engine_1ghz/handoff/`` and
``build/sequencer_cluster_1ghz/handoff/`` the files of the base's hand-off:
each level's GDS, routed netlist and SPEF, the abstract, the Liberty view
and its parasitics for SS, TT and FF, and the constraints of the ``func``
and ``shift`` modes. Each mode's constraints were read back in a session of
their own: no unconstrained endpoint in the engine, and in the top the same
8 as with the project's constraints (the AHB inputs that the slave does not
read). What differs from release 1.1 for chip integration is in the
integration notes, section The 1 GHz grade.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - base: ``make gds-engine engine-views gds-cluster``
     - 199 s
   * - revision B: eco sources, both levels and the engine's views
     - 127 s
   * - ``make -k signoff-1ghz SIGNOFF_FLAGS=--release`` (grade builds, two
       sign-off runs, own checks, drop-in check)
     - 2,853 s
   * - ``make handoff-1ghz``
     - 42 s

Not run
-------

- The four 900 MHz configurations' sign-off runs, since their DEFs equal
  release 1.1's; release 1.1's runs stand.
- The project's own checks on the 900 MHz routed levels, for the same
  reason; only their views took part, in the drop-in comparison.
- Sign-off's drc deck on the windows that its draw left out, at either
  grade level.
- Flat timing of revision B, which this release does not change.
- A grade with revision B's changes, which the requirements keep off the
  grade.

Open items
----------

These stand at every configuration of this release, the 900 MHz base and
revision B as released in release 1.1 and the grade alike:

- Sign-off's drc check runs the kit's deck on a draw of each die's windows
  at every run, 36 of the engine's 160 and 296 of the top's 1,476, and
  further seeds add fewer and fewer new windows (drc-01). The rest of each
  die is not checked by the deck. The own window check of release 1.0 was
  removed, since it repeated a check that sign-off makes.
- The top keeps 2,034 hold buffers at 900 MHz (151.8 um2, 2.2% of its cell
  area) and 1,836 at the grade. Their causes stay: the west inputs
  (``in_data``, ``in_tag``) under the specification's minimum input delay of
  0 at the mean clock arrival, with 5% derate on about 390 ps of insertion
  that the reference register and the capture register do not share (545
  buffers in release 1.1), the AHB inputs under 100 ps of hold uncertainty
  (124), and links between the top's clock groups, which stand up to 10 ps
  from their aim after the trim, and between clock gates on the scan chains
  (523 on scan links). Each engine keeps 197 at 900 MHz, most of them on
  the SRAMs' pins, which need about 50 ps of hold (run hold-01), and 125 at
  the grade.
- The engine's east macros follow the core's east edge, and their pin edges
  move against the vertical tracks with the core's width. A core 0.22 um
  narrower than release 1.1's left 242 router violations at the
  header-vector bank (run hold-01), so a change of the engine outline must be
  routed before it is taken.
- Three of 20 control mutants survive in the engine (30 of 30 and 17 of 20
  caught), none at the top (function-03, and again in the release runs).
  They change only an order that the specification leaves free (the unload
  head when both unload buffers fill in one cycle), a write that it allows
  in the first cycle of a core reset, and nothing at all (an equivalent wait
  count). The verification plan, section Mutants, gives each with its
  reason.
- The hand-off constraints name one reference register for each mode's port
  budgets, the one nearest the mean clock arrival over all three corners,
  where sign-off takes the register nearest each corner's own mean. Port-path
  slack under the hand-off files can differ from sign-off's by a few ps (the
  integration notes, section Constraints).
- In the layout tool, the sign-off installation's helper for the mean clock
  arrival, which the constraints source, can take an SRAM's clock pin as a
  register, so the flow's port budgets may count from a macro pin in a
  session of one corner. Sign-off's own timing is not affected.
- Power, IR drop and SRAM-path timing remain estimates, since the SRAMs have
  typical-only views and the power that the specification states.

Revision B's static drop passed sign-off's ir check in release 1.1's run,
but no figure of it is recorded in that run or in ``runs/signoff.csv``.

At the 1 GHz grade, beside the items above:

- The spine hops into the engines are taken off SLVT after the top's hold
  repair, so a delay cell that repair put on a hop while it was SLVT stays
  in. The routed top has no hold buffer whose chain ends on an engine pin,
  and flat timing at FF keeps the arrival into the engines above the
  engines' minimum input delays, by 1.6 ps for data (46.6 ps against 45 ps).
  Keeping SLVT off those cones from synthesis on is not done.
- The output register's clock gate has a branch of its own, but the tree
  builder puts two levels under each of its leaf buffers, so the branch is
  four buffers deep like the others. The gate's SLVT flavour closed the
  enable path (+62.7 ps at SS). A branch without those levels was not tried.
- The flow's timing takes the port reference register about 20 ps earlier at
  SS than sign-off, so its port slacks differ from sign-off's. The grade's
  flow keeps 25 ps more setup on ``scan_in`` and ``out_ready``. Sign-off's
  figures are the ones reported.
- The engine's hold at FF is +1.8 ps, after one delay cell before each of
  eight memory inputs on the routed wires. Sign-off's extraction reads hold
  on those inputs a few ps below the flow's, which the routed stage's 4 ps
  margin covers.
- The grade keeps the base's function. Revision B's all-ones compare and
  sticky flag are not carried, by requirement, and the integration notes say
  so. ``scan_in`` in ``func`` keeps the specification's 60% of the period,
  600 ps at the grade, which the chip's scan drivers must meet.
