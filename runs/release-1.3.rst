release-1.3: the 128-word action-store derivative, and the released levels rebuilt
==================================================================================

Release 1.3 is commit 77d2318. It adds the derivative whose action-store
banks are each built from two ``fakeram7_128x64`` macros
(``sequencer_engine_ram128``, ``sequencer_cluster_ram128``), at the 900 MHz
base's function, ports, clocks, modes, budgets and targets, in an outline of
its own. The 900 MHz base, revision B and the 1 GHz grade stay as released.

The release run cloned the repository at that commit into a new folder beside
the working checkout, made ``build/`` a plain, empty folder there, and ran
three streams side by side on 15 cores, on 2026-12-22 from 07:55 to 09:15
UTC:

1. ``make gds-engine engine-views gds-cluster``, then ``make eco-sources
   gds-engine-eco engine-eco-views gds-cluster-eco``, then ``signoff run -j 3
   signoff/NAME.toml --only lock,design,bench,coverage,mutants`` for
   ``sequencer_engine``, ``sequencer_cluster``, ``sequencer_engine_eco`` and
   ``sequencer_cluster_eco``, one after another;
2. ``make LEVEL=sequencer_cluster_1ghz signoff-build``, then the same
   ``signoff run --only ...`` for ``sequencer_engine_1ghz`` and
   ``sequencer_cluster_1ghz``;
3. ``make -k signoff-ram128 SIGNOFF_FLAGS=--release`` (both derivative levels
   to GDS with the top's equivalence proof and clock report, the engine's
   whole sign-off, the check that the top's configuration takes the engine's
   power from that run, the top's whole sign-off, and the project's own
   checks on the routed levels), then ``make handoff-ram128``.

Every command ended with status 0. An earlier release run on the same commit
was cut off by a restart of the machine before the top's derivative run
ended; nothing of it is used here.

The released levels
-------------------

The routed DEFs of the base, revision B and the grade came out byte for byte
as release 1.2's (SHA-256 in run release-1.2):

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of ``final.def``, release 1.2 and release 1.3
   * - ``sequencer_engine``
     - e8aaa43892befefd45cee980a3bb1b8589406fc0749523fd2c47517946598b48
   * - ``sequencer_cluster``
     - f4c26806407520b0a868e942b22cda4991bddbae8ad5ae12c33cb6ac48892641
   * - ``sequencer_engine_eco``
     - 88bf55abf4c1597d19ac8e503596a79fb174f882d719488cc80cb4821f0d8406
   * - ``sequencer_cluster_eco``
     - c2efa2cbee5b8f547a565c7c92517e9e44fa3394266539088fd3fe269d92767b
   * - ``sequencer_engine_1ghz``
     - ca615eb10186cfd9a50af9b9ea8265d7921109cd0523429861a603b26f7c6817
   * - ``sequencer_cluster_1ghz``
     - 9b7e351c2c79d9a5a91aae200bfef52bfd7f2e5b0f82312ad19a3af8ab464b98

No DEF differs, so the whole sign-off runs of these six configurations were
not run again: release 1.1's verdicts stand for the base and revision B, and
release 1.2's for the grade. The derivative's wrapper and its file lists
change nothing in their layouts (finding D4).

The extended testbench (the second priming image and the other tests that
the derivative added) ran at all six in sign-off's bench, coverage and mutant
checks. Each run's verdict is PARTIAL, since it runs five of sign-off's
checks by design; none failed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - lock, design, bench, coverage, mutants
     - Run time
   * - ``sequencer_engine``
     - 3, 14, 14, 3, 2 items passed
     - 491 s
   * - ``sequencer_cluster``
     - 3, 14, 15, 3, 2 items passed
     - 838 s
   * - ``sequencer_engine_eco``
     - 2, 14, 15, 3, 2 items passed
     - 722 s
   * - ``sequencer_cluster_eco``
     - 2, 14, 16, 3, 2 items passed
     - 861 s
   * - ``sequencer_engine_1ghz``
     - 3, 14, 14, 3, 2 items passed
     - 512 s
   * - ``sequencer_cluster_1ghz``
     - 3, 14, 15, 3, 2 items passed
     - 826 s

The derivative's verdicts
-------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (last line of the run, ``--release``)
   * - ``sequencer_engine_ram128``
     - SIGNOFF PASS sequencer_engine_ram128: 29 passed; not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``sequencer_cluster_ram128``
     - SIGNOFF PASS sequencer_cluster_ram128: 30 passed; not applicable:
       frozen, antenna, rebuilt, faults

The longest checks were the engine's mutants (976 s) and the top's drc (2,938
s). Each report.json says ``release: true`` and lists no failed check, and
``signoff/pending`` is empty. The engine's power in the top's configuration
was checked against the engine's run before the top's run (``PASS engine
power: 39.6 mW in signoff/sequencer_cluster_ram128.engine_power.toml, as the
engine's run gives``). The derivative's routed DEFs: engine
14dcd526824842eb03e96c2449796265a71b5f9f6e7ee6729e6d00e8440eb622, top
f2ef51954d9850c6f89445d9bd039cd7b2f9185876a48012f80a6337af85ad40. Its
sign-off figures equal those of runs r128-engine-06 and r128-signoff.

Figures
-------

The derivative's figures are from this release run: sign-off's report and
per-endpoint tables (``scripts/release_figures.py runs`` and ``ports``, and
the ``sink`` and ``slack`` rows of each mode's and corner's timing table),
the own checks' flat timing and hold-buffer reports, and the routed DEFs.
Release 1.1's are from release-1.2's table, read again with sign-off's slack
check alone (``signoff run --only slack``) on the base's layouts rebuilt in
this run, whose DEFs are release 1.1's. The clock arrivals count the level's
own registers, at the top without the engines' and at the engine without the
macros' clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, 1.1
     - Engine, derivative
     - Cluster, 1.1
     - Cluster, derivative
   * - setup, func, SS / TT / FF
     - +68.6 / +237.6 / +290.5 ps
     - +53.3 / +230.6 / +285.0 ps
     - +42.3 / +147.3 / +206.6 ps
     - +21.7 / +141.8 / +205.7 ps
   * - hold, func, SS / TT / FF
     - +17.7 / +18.7 / +6.4 ps
     - +13.2 / +15.2 / +4.9 ps
     - +37.0 / +22.5 / +7.2 ps
     - +26.4 / +18.9 / +4.0 ps
   * - setup, shift, SS / TT / FF
     - +3,695.1 / +3,793.6 / +3,846.5 ps
     - +3,690.1 / +3,786.6 / +3,841.0 ps
     - +153.1 / +432.9 / +590.4 ps
     - +245.2 / +496.6 / +636.7 ps
   * - hold, shift, SS / TT / FF
     - as in func
     - as in func
     - +37.0 / +22.5 / +9.2 ps
     - +26.4 / +18.9 / +8.4 ps
   * - ``hclk`` register to register: setup at SS, hold at FF
     -
     -
     - +2,591.9, +7.2 ps
     - +2,577.5, +4.0 ps
   * - crossings at SS against the 1.0 ns bound: ``clk`` to ``hclk``,
       ``hclk`` to ``clk``
     -
     -
     - +535.4, +153.1 ps
     - +560.6, +245.2 ps
   * - port paths at SS, func: inputs setup / hold, outputs setup / hold
     - south +193.3 / +17.7, +139.1 / +114.5 ps
     - south +163.8 / +13.2, +134.1 / +107.1 ps
     - west +216.1 / +46.2, +326.5 / +246.5; east +82.6 / +75.7,
       +185.0 / +124.5; AHB +823.0 / +119.3, +1,307.4 / +145.0; scan
       +42.3 / +42.1, +134.4 / +170.9 ps
     - west +252.5 / +75.7, +414.6 / +170.5; east +116.6 / +35.9,
       +198.4 / +112.4; AHB +779.4 / +130.3, +1,268.3 / +183.6; scan
       +21.7 / +71.7, +142.2 / +161.1 ps
   * - port paths at FF, func: inputs hold, outputs hold
     - south +21.5, +49.4 ps
     - south +21.8, +47.2 ps
     - west +9.2, +113.7; east +27.1, +51.6; AHB +12.6, +15.0; scan +37.6,
       +56.2 ps
     - west +29.0, +77.4; east +20.3, +44.9; AHB +14.8, +34.4; scan +16.3,
       +67.5 ps
   * - ``out_ready`` to the output clock gate's enable: setup at SS, hold
       at FF
     -
     -
     - +102.2, +98.6 ps
     - +116.6, +92.4 ps
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 258.7 / 179.0 / 134.2 ps
     - 304.4 / 219.1 / 169.9 ps
     - 666.6 / 480.9 / 373.3 ps
     - 653.3 / 470.3 / 364.8 ps
   * - ``clk`` arrival at SS, min / max over the registers
     - 242.5 / 272.5 ps
     - 285.6 / 318.0 ps
     - 653.9 / 693.6 ps
     - 640.8 / 671.9 ps
   * - clock skew, slew at the registers' clock pins at TT
     - 30.0 ps, 36.3 ps
     - 32.4 ps, 44.2 ps
     - 39.7 ps, 36.2 ps
     - 32.4 ps, 36.2 ps
   * - threshold mix by routed cell count, RVT / LVT / SLVT
     - 96.5 / 2.6 / 1.0%
     - 97.8 / 1.3 / 0.9%
     - 90.0 / 6.4 / 3.6%
     - 90.4 / 6.0 / 3.6%
   * - cells synthesized, placed; cell area
     - 16,241, 18,986; 3,752.4 um2
     - 16,539, 19,349; 3,790.3 um2
     - 21,029, 42,488; 6,814.3 um2
     - 21,019, 42,206; 6,820.6 um2
   * - macros
     - 6
     - 10
     - 48 (8 x 6)
     - 80 (8 x 10)
   * - die; core; utilization
     - 91.692 x 154.440 um; 89.532 x 152.280 um; 52.6%
     - 92.448 x 155.520 um (14,378 um2); 90.288 x 153.360 um, aspect
       1.699; 52.7% routed
     - 402.732 x 359.100 um; 83.2%
     - 404.784 x 361.260 um (146,232 um2); 83.5%
   * - power at TT, workload: total; macros; standard cells; leakage
     - 42.55; 36.35 (16 stated, 20.35 from the views); 6.20; 0.783 mW
     - 39.53; 33.29 (20 stated, 13.29 from the views); 6.23; 1.30 mW
     - 356.1 mW, the top's own 15.3 mW, its leakage 0.034 mW
     - 332.1 mW (8 x 39.6 mW engines), the top's own 15.3 mW, its leakage
       0.033 mW
   * - static IR drop, VDD / VSS (share 0.75% engine, 1.75% top)
     - 0.37%, worst rail
     - 0.38% / 0.38%
     - 1.11% / 1.30%
     - 0.91% / 1.18%
   * - router violations, DRC beyond a stock block
     - 0, 0 (15,561)
     - 0, 0 (15,843 in 36 of 160 windows)
     - 0, 0 (203,188)
     - 0, 0 (205,704 in 304 of 1,517 windows)
   * - mutants caught, all and control; lines, branches
     - 100%, 85%; 100%, 100%
     - 100%, 85%; 100%, 100%
     - 100%, 100%; 99.4%, 98.7%
     - 100%, 100%; 99.4%, 98.7%
   * - worst engine's actions per 1,000 cycles (at least 1,400)
     - 1,693
     - 1,693
     - 1,693
     - 1,693

The whole derivative cluster places 8 x 19,349 + 42,206 = 196,998 cells and
80 macros. The engine's stated macro power rises from 16 mW (four
``fakeram_256x64`` at 3.0 mW and two ``fakeregfile_128x64`` at 2.0 mW) to 20
mW (eight ``fakeram7_128x64`` and two ``fakeregfile_128x64`` at 2.0 mW each),
while the power that the macros' views add falls from 20.35 to 13.29 mW,
since only the selected macro of a bank is enabled and each action macro's
clock is gated (plan, section The 128-word action-store derivative). The
engine so draws 3.0 mW less than in release 1.1. Release 1.1's macro figure
is its total less its standard cells'. The leakage figure includes the macros'
views; its rise from 0.78 to 1.30 mW was not split between cells and macros.

The engine's registers sit about 46 ps later at SS than in release 1.1 (mean
304.4 against 258.7 ps), with the macros' clocks one gate deeper than in the
base (plan, section The 128-word action-store derivative); the cause of the
shift at the registers was not traced further. The top's registers sit 13 ps earlier than in release 1.1, and
flat timing across both levels holds (below).

Two figures of release 1.2's table are read differently here. The slack
check on the rebuilt base gives ``out_ready`` to the output clock gate's
enable as +102.2 ps at SS; release 1.2's table gives +82.6 ps, which is the
worst ``out_ready`` path into a register (``u_egress.read_pointer[0]``), not
the one to the gate. Release 1.2's table and the README gave 21,022
synthesized cells for the top; sign-off's count for the base top, in
``runs/signoff.csv`` and in this run's synthesis report, is 21,029, and the
README now says so. The crossing row of release 1.2 named the ``clk`` to
``hclk`` direction only; both directions are given here, from the slack
rows of each endpoint's and startpoint's clock.

Hold buffers
------------

``make hold-buffers`` on the derivative's routed levels:

.. list-table::
   :header-rows: 1

   * - Class
     - Engine, 1.1
     - Engine, derivative
     - Top, 1.1
     - Top, derivative
   * - scan link
     - 8
     - 11
     - 523
     - 512
   * - input port
     - 7
     - 38
     - 669
     - 672
   * - register to register
     - 5
     - 0
     - 775
     - 473
   * - output port
     - 0
     - 0
     - 35
     - 68
   * - logic, SRAM pin or scan enable
     - 177
     - 93 (48 on ``fakeram7_128x64`` pins, 30 on ``fakeregfile_128x64``
       pins, 15 on logic)
     - 32
     - 50
   * - total
     - 197
     - 142
     - 2,034
     - 1,775

Both levels are under the targets of 1,000 and 3,300. The engine's count
includes the delay cells of its routed hold stage (three rounds at the
derivative). The top's input-port buffers sit on ``in_data`` (512),
``ahb_hwdata`` (128) and ``in_tag`` (32), as in release 1.1.

Flat timing and the arrival into the engines
--------------------------------------------

Flat timing across both levels (``make signoff-own-checks
LEVEL=sequencer_cluster_ram128``, the top's and the engines' SPEF), SS / TT /
FF:

- registers: setup +44.0 / +349.5 / +505.9 ps, hold +15.3 / +16.1 / +6.0 ps;
- ports: setup +52.1 / +158.5 / +216.6 ps, hold +13.8 / +11.7 / +11.0 ps;
- from the top into the engines: setup +302.8 / +566.8 / +711.3 ps, hold
  +101.3 / +58.6 / +31.7 ps;
- from the engines into the top: setup +124.7 / +438.2 / +604.2 ps, hold
  +50.2 / +32.9 / +22.9 ps.

The earliest arrival into the engines at FF, after the engine's mean register
clock, is 55.3 ps for data (``u_engine_0/load_data[112]``) and 49.3 ps for
scan (``u_engine_3/scan_in[4]``), against the engines' minimum input delays
of 45 and 40 ps. With budgets of 500 ps the same check fails, as it must
(``check-engine-arrival-case``).

Own checks on the routed levels
-------------------------------

All passed in the same make run:

- Scan shift through every chain: 8 chains and 6,674 flops in the engine, 17
  chains and 64,007 flops in the top.
- Four-state runs of the RTL and of both netlists: no unknown control output
  after reset.
- Cells: SLVT 170 of 19,349 (0.9%) and 1,521 of 42,206 (3.6%); spares 2.62%
  and 2.60% of the other cells' area, every flop within 12.3 and 18.0 um of a
  group; every spare flop on a working clock net with its inputs tied.
- Crossing run with AHB resets in each cycle of a transfer: passed.
- Floorplan: engine core 90.3 x 153.4 um (1.699), 52.7% routed, every signal
  pin south, ``clk`` in the middle, 10 macros with pin edges facing the
  centre, 49 clock gates with their test enables driven from ``scan_en``,
  nothing above M6; top channels 11.7 um (all six), keep-out free of cells and
  of signal wires below M5, pin sides as planned, 8 macros facing the centre,
  43 clock gates on ``scan_en``, 17 chains of 3,992 to 3,996 flops, nothing
  above M7.

Hand-off views
--------------

``make handoff-ram128`` wrote into ``build/sequencer_engine_ram128/handoff/``
and ``build/sequencer_cluster_ram128/handoff/`` each level's GDS, abstract
LEF, routed netlist and SPEF, the Liberty view and its parasitics for SS, TT
and FF, and the constraints of the ``func`` and ``shift`` modes. Each
Liberty view was written in a layout session of its own corner; the engine's
clock-to-``unload_valid`` arc reads 517, 354 and 262 ps at the smallest load
at SS, TT and FF. Each mode's constraints were read back in a session of
their own: no unconstrained endpoint in the engine, and in the top the same 8
as with the project's constraints (the AHB inputs that the slave does not
read). What differs from release 1.1 for chip integration is in the
integration notes, section The 128-word action-store derivative.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - base: ``make gds-engine engine-views gds-cluster``
     - 344 s
   * - revision B: eco sources, both levels and the engine's views
     - 214 s
   * - grade: ``make LEVEL=sequencer_cluster_1ghz signoff-build``
     - 395 s
   * - bench, coverage and mutants at the six released configurations
     - 491 to 861 s each, 4,250 s in all
   * - ``make -k signoff-ram128 SIGNOFF_FLAGS=--release`` (derivative builds,
       two sign-off runs, own checks)
     - 4,675 s
   * - ``make handoff-ram128``
     - 83 s
   * - the whole release run, three streams side by side
     - 4,758 s (07:55 to 09:15 UTC)

Not run
-------

- The whole sign-off runs of the base, revision B and the grade, since their
  routed DEFs equal release 1.2's; only bench, coverage and mutants ran
  there, for the extended testbench.
- The project's own checks on those six routed levels, for the same reason.
- Sign-off's drc deck on the windows that its draw left out, at either
  derivative level (36 of the engine's 160 and 304 of the top's 1,517
  windows were drawn).
- A derivative with revision B's changes, which the requirements keep off
  the derivative.
- The drop-in comparison against the base, which applies to the grade only:
  the derivative's outline and pins differ from the base's by design.

Open items
----------

At the derivative, beside the items that stand at every configuration
(README, section Open items):

- The east macro column's x offset to the vertical tracks follows the core's
  width and is not put on the grid by query; the router's violation count
  (0 here) is the check.
- The macro clock gates' test enables are joined to ``scan_en`` by the
  layout, not by the RTL; the floorplan check traces each of them.
- A second mutant draw with another seed left three survivors in the frozen
  RTL (verification notes, section Open items).
- Revision B's changes are not carried, by requirement.
- The engine's clock trunk runs from a root at the ``clk`` pin to a first
  branch point far from the centre of the clock sinks, which puts the
  registers 44 to 46 ps later at SS than in release 1.1 (section Analysis
  after the release).

Analysis after the release
--------------------------

Two questions of the release's review were answered without a change to any
layout, at commit 1bcbd7d (commits f393f65 and 884f899, which landed during
the analysis, change only the respin flow, CI and the cell check).
``make route-engine gds-engine engine-views`` and
``make LEVEL=sequencer_engine_ram128 route-engine gds-engine`` rebuilt both
engines, whose routed DEFs came out as in the release (e8aaa438… and
14dcd526…). The clock tree was read by a script outside the repository, in a
layout session of its own on each ``final.odb`` with its ``final.spef``,
clocks propagated, at SS alone, with late arrivals and derates included.
Leakage came from ``signoff run signoff/NAME.toml --only power --out DIR``
on each engine (after ``make grade-design-ram128``), split by the power
check's per-instance table. Both runs gave the release's totals (42.55 and
39.53 mW).

The registers sit later because the derivative's tree has a longer trunk and
one more level, not because of the macros. Its root buffer stands beside the
``clk`` pin and drives a single buffer 93 um away, 26 um east and 23 um north
of the centre of the clock sinks. That buffer is the first branch point, and
the south band is fed back down from it. The base's root stands 12 um east of
the centre and branches at once. Nothing in the derivative asks for that
trunk. The clock tree settings are the same, the centre of the sinks before
the tree is the same ((46.3, 46.8) and (46.0, 48.0) um, with 2,610 and 2,512
sinks below y = 30 um), and the die is 1.08 um taller. The eight macro gates
and the four register file clock pins were off the clock net while the tree
was built, and joined the parent of their nearest leaf afterwards. The tree
stage's own estimate, taken before they joined, already put the registers at
327 to 335 ps against 279 to 297 ps (``logs/cts.log``). The gates' clock pins
arrive at 269 to 273 ps and the action macros' pins at 346 to 363 ps, after
the registers, so no register waits for them.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Engine, 1.1
     - Engine, derivative
   * - ``clk`` arrival at the registers, min / mean / max
     - 265.0 / 284.1 / 296.0 ps
     - 307.0 / 328.5 / 343.2 ps
   * - arrival at the first branch point's output
     - 91.9 ps (the root)
     - 111.5 ps (the root's only load)
   * - cells from ``clk`` to a register, range and mean
     - 4 to 6, 4.73
     - 6 to 7, 6.46
   * - tree buffers, clock gates
     - 550, 41
     - 569, 49 (8 at macros)

::

  sequencer_engine        1 clkbuf_0_clk BUFx12_ASAP7_75t_R at (58.54, 43.60), 4 pins on its net
  sequencer_engine_ram128 1 clkbuf_0_clk BUFx12_ASAP7_75t_R at (44.06, 5.80), 1 pins on its net
  sequencer_engine_ram128 2 clkbuf_1_0__f_clk BUFx12_ASAP7_75t_R at (72.09, 70.61), 4 pins on its net

The mean moves by 44.4 ps, of which 19.6 ps is spent up to the first branch
point and 24.8 ps below it. Sign-off's figures above give 45.7 ps, from
arrivals about 25 ps lower, which were not reconciled with these. This is a
fault of the tree, a trunk built badly for these sinks, and it stands as an
open item. The engine signs off with it, and flat timing holds.

The leakage rise is the four added macros (+0.516 mW, four times 128.9 uW),
while the standard cells' leakage falls by 0.001 mW. Each of the three macro
views states 128.9 uW for the cell whatever its size, so ``fakeram7_128x64``
leaks as much as ``fakeram_256x64`` with half the bits. These figures are
estimates, since the views are typical only.

.. list-table::
   :header-rows: 1

   * - Leakage at TT, workload
     - Engine, 1.1
     - Engine, derivative
   * - macros
     - 0.773 mW (4 ``fakeram_256x64``, 2 ``fakeregfile_128x64``)
     - 1.289 mW (8 ``fakeram7_128x64``, 2 ``fakeregfile_128x64``)
   * - standard cells
     - 0.010 mW
     - 0.009 mW
   * - total
     - 0.783 mW
     - 1.298 mW

Not checked:

- a tree with its root inside the sinks on the derivative, and the latency
  that it would reach;
- how much of the fall in setup at SS (+68.6 to +53.3 ps) comes from the
  later tree;
- the top's tree;
- leakage at SS and FF, for which the macros have no views.
