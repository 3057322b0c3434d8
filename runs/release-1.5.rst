release-1.5: the mended RTL laid out again in every configuration
=================================================================

Release 1.5 is commit 9003f57. It carries three mends of the RTL into every
configuration: a thread already past a lowered ``ACTION_LIMIT`` ends its
program at once (commit 150f0a3), each unload buffer takes the finished
threads of its half in round robin from the one unloaded last (commit
f5332df), and a program write is acknowledged only once every action store
holds the word (commit 7667215). The tests that find each fault are in the
project's bench (commits 348b1cf and 2ce3d0e, verification plan, section
Mutants), and the rules that now hold are in the interface specification.

The base, revision B, the 1 GHz grade, revision B at the grade and the
128-word derivative were laid out again from synthesis, and revision B's two
changes were made again on the new base and grade with the same scripts and
patches. Each of the ten levels then passed a whole sign-off run.

How it was run
--------------

The runs were made in the working checkout on 2026-12-23 from 05:55 to
11:38 UTC, with ``build/`` a link to a folder under ``/var/cache``, and not in
a clean clone. Each level was built with ``make signoff-build`` and ``make
signoff-build-eco`` (the grade and the derivative with ``LEVEL=`` their top),
and each configuration's whole sign-off ran as ``signoff run --record -j N
--out build/signoff/NAME signoff/NAME.toml`` with N = 3 for an engine and 4 to 10
for a top, up to five runs side by side on 15 cores. Each top's run started
after its engine's run had passed and the top's configuration had taken the
engine's power from it (``scripts/engine_power.py``). The runs were made
without the release bars, since ``--release`` compares the figures with a
record that these runs wrote; no ``--release`` run was made.

The layout changes that the runs needed
---------------------------------------

The first layouts of the mended RTL did not close, and each cause was
mended in the flow before the runs below (the commits name the reports):

- The engines' cores, sized by the utilization rule, came out one site wider
  (the base and the grade) or one row taller (the derivative). Both now keep
  their released cores, release 1.1's for the base and the grade and release
  1.3's for the derivative (commit a6152b5). On the taller derivative engine
  the router had left 65 shorts and spacing faults along the north row's pin
  edge, which sat on another phase of the M6 tracks.
- A scripted stage on each routed top (``port_eco``, run port-eco-01) takes
  surplus hold buffers off port paths that miss setup, pads input paths under
  12 ps of hold at FF, and pads the engine pins that it is given: the grade
  names ``u_engine_2/scan_in[5]``, which flat timing put 3.6 ps earlier than
  the engines' views assume (commits d90be92, 695c0fe and 9e7625d). Spare
  groups keep 8 um for later moves (commit 695c0fe).
- The base top starts each scan chain on the flop nearest its pin and reads
  release 1.1's pin table, as the grade does (commits 0b16d49 and 69cc17d).
  Placed afresh, 958 pin places and shapes differed from release 1.1's.
- The base engine runs the routed hold stage with a margin of 1 ps, which put
  one delay cell before the write data pin that sign-off had read at -1.9 ps
  of hold at FF (commit fa7806b).

No ECO script or patch of revision B went out of use: ``eco/`` and
``flow/eco/`` made both respins again at both clocks, and every stage under
``flow/`` runs in some configuration's build.

Routed layouts
--------------

SHA-256 of each level's ``final.def`` in the runs:

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of ``final.def``
   * - ``sequencer_engine``
     - ffe9ce46b13ae447cf290266a7cd2b7d84c010ac3924ace30024fa92808cd732
   * - ``sequencer_cluster``
     - 9a53272c98393235c3eba1b9b6e63a0096344d11383112b6392b0a93409d3486
   * - ``sequencer_engine_eco``
     - 53662d425b9a92720bb5d287352d05a08b4f279d903744c9f39e46b9edd41cf2
   * - ``sequencer_cluster_eco``
     - bb4178e97c1e41c68177798c0665518d687173dfb65f20028ee1e998e069598a
   * - ``sequencer_engine_1ghz``
     - 78b18d26e098b0196685ab176f5fa864507794b92aa8f3c5dbce1397150dab73
   * - ``sequencer_cluster_1ghz``
     - 24437dd7a4d2ec8586abf5d83ef49b43d2cdb4fdd3477a1b91c8b8bfc3ffba63
   * - ``sequencer_engine_1ghz_eco``
     - 07163da57658c393007477b0ad59af5480761faf4f909e233c521e334a4d4ab6
   * - ``sequencer_cluster_1ghz_eco``
     - a5c8a0380889a083f21c6bb2d9c7a1fd22ddf9fbd670045137bad977faf8b0bb
   * - ``sequencer_engine_ram128``
     - 0b7b214611f4833ea371418f0790295e80ce68aa495e9c44348c6b8f98277bf6
   * - ``sequencer_cluster_ram128``
     - da9721b13e5fe5fb2f8806085ed6a08e6e6ed27fa69560809999108df8fb2845

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Longest check
   * - ``sequencer_engine``
     - SIGNOFF PASS
     - 28 passed; not applicable: antenna, faults, frozen, levels, rebuilt, record
     - mutants, 3,974 s
   * - ``sequencer_cluster``
     - SIGNOFF PASS
     - 29 passed; not applicable: antenna, faults, frozen, rebuilt, record
     - drc, 5,660 s
   * - ``sequencer_engine_eco``
     - SIGNOFF PASS
     - 29 passed; not applicable: antenna, faults, levels, rebuilt, record
     - mutants, 3,776 s
   * - ``sequencer_cluster_eco``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, faults, rebuilt, record
     - drc, 5,844 s
   * - ``sequencer_engine_1ghz``
     - SIGNOFF PASS
     - 28 passed; not applicable: antenna, faults, frozen, levels, rebuilt, record
     - mutants, 3,834 s
   * - ``sequencer_cluster_1ghz``
     - SIGNOFF PASS
     - 29 passed; not applicable: antenna, faults, frozen, rebuilt, record
     - drc, 8,255 s
   * - ``sequencer_engine_1ghz_eco``
     - SIGNOFF PASS
     - 29 passed; not applicable: antenna, faults, levels, rebuilt, record
     - mutants, 3,962 s
   * - ``sequencer_cluster_1ghz_eco``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, faults, rebuilt, record
     - drc, 3,241 s
   * - ``sequencer_engine_ram128``
     - SIGNOFF PASS
     - 28 passed; not applicable: antenna, faults, frozen, levels, rebuilt, record
     - mutants, 3,909 s
   * - ``sequencer_cluster_ram128``
     - SIGNOFF PASS
     - 29 passed; not applicable: antenna, faults, frozen, rebuilt, record
     - drc, 8,022 s

The longest check's figure is its end, in seconds from the run's start, so
it is about the run's length. Each top's levels check read its engine's run
above. The engines' runs gave the power that the tops' configurations take:
42.5 mW for the base and revision B, 47.1 mW for the grade and its respin,
39.4 mW for the derivative.

Figures
-------

Sign-off's figures, timing at SS and FF with 5% OCV, power at TT on the
workload and drop on the worst rail (both estimates, on the macros' stated
power and typical-only views):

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
     - +0.8 / +9.0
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

Revision B made again
---------------------

Both respins started from the new routed bases and used the same patches and
scripts as before. At 900 MHz the engine's change took 25 gates (13 and 12)
from slot and grid spares and rerouted 100 nets; the top's took 8 gates and
the spare flop, which joins chain 11, and changed 22 nets. At the grade the
engine's took 26 gates and rerouted 101 nets, and the top's the same 8 gates
and flop with 22 nets. Each respin was proved equal to the patched RTL by the
project's equivalence job, the tops with the engines as boxes, and
sign-off's frozen check found no cell added, removed, moved or resized. The
flow reads the compare path at +333.7 and +309.4 ps (slots 0 and 1) at
900 MHz, against the 150 ps that the change must leave.

At the grade the all-ones taps cost the adder's worst path 25.7 ps in the
flow (slot 0, ``execute_result[31]``, +20.2 ps before and -5.5 ps after),
where the tap report's summed costs predicted 83.2 ps. The tap of field bit 0
is a copy of the register that itself drives that path. Sign-off reads the
respun engine at +0.8 ps, and flat timing at SS reads -5.5 ps inside engine 3,
so the project's flat timing check fails on revision B at the grade.

Own checks on the routed levels
-------------------------------

``make signoff-own-checks`` and ``make signoff-own-checks-eco`` (with
``LEVEL=`` the grade's top for the grade and its respin, and ``make
LEVEL=sequencer_cluster_ram128 signoff-own-checks`` for the derivative)
ran on the final layouts:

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
   * - four-state outputs after reset, both levels and netlists
     - pass
     - pass
     - pass
     - pass
     - pass
   * - flat timing at SS: worst register setup (ps)
     - +65.8
     - +37.6
     - +20.2
     - -5.5 (fails)
     - +71.3
   * - flat timing at FF: worst hold; earliest engine data and scan inputs (ps)
     - +4.8; 59.9, 60.5
     - +4.8; 59.9, 60.5
     - +3.7; 46.3, 48.4
     - +3.7; 46.2, 48.3
     - +6.2; 61.8, 58.6
   * - SLVT share, engine and top
     - 1.4%, 3.8%
     - 1.4%, 3.8%
     - 0.8%, 3.0%
     - 0.8%, 3.0%
     - 0.9%, 3.5%
   * - spares: share; farthest flop (um), engine and top
     - 2.64%, 2.60%; 12.5, 13.9
     - 2.64%, 2.60%; 12.5, 13.9
     - 2.60%, 2.65%; 12.2, 13.9
     - 2.60%, 2.64%; 12.2, 13.9
     - 2.61%, 2.63%; 12.4, 14.2
   * - floorplan checks, engine and top
     - 10 and 13 passed
     -
     - 10 and 13 passed
     -
     - 10 and 13 passed
   * - drop-in comparison with the base
     -
     -
     - engine 9 and top 13 items passed, no difference
     - engine 9 and top 13 items passed, no difference
     -

The floorplan checks hold the engine at 52.7% of its core (52.8% for the
derivative, 53.0% at the grade) and at 1.70:1, every engine pin on the south
edge, the top's six channels at 12.0 um or less, the keep-out clear of cells
and of signal wires below M5, and every flop on a chain. The base's
hold-buffer count is 127 in the engine (10.0 um2) and 2,134 in the top
(172.2 um2), against release 1.1's own targets of 1,000 and 3,300. In the
same runs the flat timing check failed, as it must, with budgets of 500 ps.

Hand-off views
--------------

``make handoff``, ``handoff-eco``, ``handoff-1ghz``, ``handoff-ram128`` and
``handoff-1ghz-eco`` wrote every level's views into ``build/<level>/handoff``.
Each mode's constraints, written by the timer from the routed level, were read
back with the netlist alone and timed the level the same, and each respun
top's abstract equals its base's byte for byte.

Not run
-------

- No run applied the release bars (``--release``), and none ran in a clean
  clone; the routed DEFs above are those of the working checkout's build.
- Sign-off's drc draws 36 of the engine's 160 windows and 296 of the top's
  1,476 at a run; no other draw (``--seed``) and no ``make drc-windows`` run
  was made for these layouts.
- The first whole runs of the base top and of the top of revision B at the
  grade were stopped by the machine's memory limit, and further runs of the
  respun tops were stopped by hand to give the others memory; each was run
  again in full, and only the finished runs above count.

Open items
----------

- The top's clock network reaches 73.0 ps of slew at SS at a driver of
  tap 3 (base) and 72.2 ps at a register's clock pin (derivative); the plan's
  limit is 60 ps at TT, where they are 53.9 and 48.4 ps.
- The grade's arrival into the engines clears their minimum input delay by
  1.3 ps at FF (``program_data[26]`` of engine 2), after the delay cell
  before ``scan_in[5]`` of engine 2.
- Revision B at the grade: flat timing at SS misses by 5.5 ps inside
  engine 3, above.
- When a respin's build rebuilds its routed base first, make passes the
  respin's folder settings down to the base's stages, which then write their
  logs and reports into the respin's folder. The databases are not affected.
  Making those settings private to the respin's targets also kept them from
  the respin's own recipes, and the engine respin's equivalence job then read
  the base's synthesis hints and found no answer, so that change was not
  kept.
- Three control mutants survive at every engine (92, 101 and 103 of the
  draw), the three of the verification plan's section Mutants.
- Power, drop and the SRAM paths remain estimates.
