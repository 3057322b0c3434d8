release-1.4: revision B at the 1 GHz grade, and the released levels rebuilt
==========================================================================

Release 1.4 is commit a39ffe5. It adds revision B's two changes, the
all-ones compare in both slots of every engine and the sticky flag in
``STATUS`` bit 3, to the 1 GHz grade, as a metal-only respin of the grade's
routed engine and top (``sequencer_engine_1ghz_eco``,
``sequencer_cluster_1ghz_eco``). The 900 MHz base, revision B, the grade and
the 128-word derivative stay as released.

The release run cloned the repository at commit b94f278 into a new folder
beside the working checkout, made ``build/`` a plain, empty folder there, wrote the
patched sources (``make eco-sources eco-sources-1ghz``) and then ran three
streams side by side on 15 cores, on 2026-12-22 from 18:27 to 20:09 UTC:

1. ``make gds-engine engine-views gds-cluster``, then ``make eco-sources
   gds-engine-eco engine-eco-views gds-cluster-eco``, then ``make
   signoff-own-checks-eco`` (revision B at 900 MHz: layer comparison, scan
   shift, four-state netlists, flat timing and the cell check);
2. ``make LEVEL=sequencer_cluster_1ghz signoff-build``, then ``make
   signoff-1ghz-eco SIGNOFF_FLAGS=--release`` (both respins with their
   equivalence proofs, the engine's whole sign-off, the check that the top's
   configuration takes the engine's power from that run, the top's whole
   sign-off, and the project's own checks on the respun levels), then ``make
   handoff-1ghz-eco``;
3. ``make LEVEL=sequencer_cluster_ram128 signoff-build`` (the derivative to
   GDS).

Every command ended with status 0 but the last of stream 2. ``make
handoff-1ghz-eco`` stopped at once, because the respun top's views compare
its abstract with the grade top's, which nothing had written. Commit a39ffe5
makes the respun top's views build the base level's views first, and changes
nothing else under ``flow/``, ``signoff/``, ``constraints/``, ``scripts/``,
``tools/`` or the sources (``git diff --stat b94f278 a39ffe5``). The same
clone, checked out at a39ffe5, then ran ``make handoff-1ghz-eco`` from 20:20
to 20:23 UTC, which wrote the grade top's views and the respin's, and left
every routed DEF as it was.

The released levels
-------------------

The routed DEFs of the base, revision B, the grade and the derivative came out
byte for byte as release 1.3's (SHA-256 in run release-1.3):

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of ``final.def``, release 1.3 and release 1.4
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
   * - ``sequencer_engine_ram128``
     - 14dcd526824842eb03e96c2449796265a71b5f9f6e7ee6729e6d00e8440eb622
   * - ``sequencer_cluster_ram128``
     - f2ef51954d9850c6f89445d9bd039cd7b2f9185876a48012f80a6337af85ad40

No DEF differs, so the whole sign-off runs of these eight configurations were
not run again, and their verdicts stand: release 1.1's for the base and
revision B, release 1.2's for the grade and release 1.3's for the derivative.
The testbench and ``eco/bench.patch`` are release 1.3's, so their bench,
coverage and mutant checks were not run again either. The respin's script
changes (the tap report, both polarities of the select, the top's planning
run and the name of the flag's register) leave revision B at 900 MHz routed
as before.

The cell check, which now counts a used spare flop as a working flop (review
row H4), passed on both levels of revision B at 900 MHz in stream 1, where the
check of release 1.3 fails on ``spare_status_sdfhx1_1``. The rest of stream
1's own checks passed as in release 1.1: no layer below M1 changed at either
level, scan shift through 8 chains of 6,670 flops and 17 chains of 63,976, no
unknown control output in either netlist, and flat timing at SS, TT and FF.

Revision B at the 1 GHz grade
-----------------------------

Both respins routed as in runs grade-eco-engine-01 and grade-eco-cluster-01
(routed DEF SHA-256 ``2e4add989815001f3862912e91b9d5c8c4ac5b48b3df38f12a9486b0bf818463``
for the engine and ``573c44163885a3756a42c48436695ce31f4f51f10419cc65a71a802a4d11391f``
for the top, the same as in those runs), and both levels were proved equal to
the patched RTL by the project's equivalence job, the top's with the engines
as boxes and the flag's flop under its register's name. The top's job against
the unpatched RTL found no answer (exit 2), so it does not pass.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Run time
   * - ``sequencer_engine_1ghz_eco``
     - SIGNOFF PASS with ``--release``: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
     - longest check 1,232 s
   * - ``sequencer_cluster_1ghz_eco``
     - SIGNOFF PASS with ``--release``: 31 passed; not applicable: antenna,
       rebuilt, faults
     - longest check 3,483 s

The engine's power check passed against the top's configuration (``PASS
engine power: 47.2 mW``). The project's own checks on the respun levels
passed: no layer below M1 changed at either level, the engines inside the top
included; scan shift through 8 chains of 6,670 flops and through 17 chains of
63,976 flops, the flag's flop among them; no unknown control output in either
netlist; the cell check (the flag's flop counted as a working flop); and the
drop-in comparison with release 1.1's footprint (9 and 13 items, no
difference). The respun top's abstract equals the grade's byte for byte.

The respin against the grade
----------------------------

The grade's figures are sign-off's in run release-1.2, except the read of
``read_data[3]`` at sign-off, which is from a ``--only slack`` run of the
grade's configuration on its rebuilt top (run grade-eco-cluster-01). The
compare paths and the flow's read of ``read_data[3]`` are the respin
script's, at SS on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, grade
     - Engine, respin
     - Top, grade
     - Top, respin
   * - setup, ``func``, SS / TT / FF (ps)
     - +49.3 / +214.5 / +257.6
     - +49.4 / +214.9 / +257.7
     - +18.9 / +112.3 / +165.5
     - +15.2 / +112.1 / +165.4
   * - hold, ``func``, SS / TT / FF (ps)
     - +7.3 / +12.0 / +1.8
     - +7.3 / +11.6 / +1.8
     - +29.6 / +16.5 / +2.7
     - +29.6 / +16.5 / +2.7
   * - setup, ``shift``, SS / TT / FF (ps)
     - +3,741.6 / +3,814.5 / +3,857.6
     - +3,741.7 / +3,814.9 / +3,857.7
     - +134.7 / +382.7 / +521.3
     - +105.9 / +371.3 / +516.3
   * - hold, ``shift``, SS / TT / FF (ps)
     - as in ``func``
     - as in ``func``
     - +29.6 / +16.5 / +6.1
     - +29.6 / +16.5 / +6.1
   * - compare path, slot 0 / slot 1 (flow, ps)
     - +245.1 / +234.9
     - +175.1 / +194.8
     -
     -
   * - ``read_data[3]`` D against 0.9 ns: flow, sign-off (ps)
     -
     -
     - +158.9, +172.7
     - +88.7, +105.9
   * - gates and spare cells used
     -
     - 25 gates (13 and 12) from 8 slot and 17 grid spares
     -
     - 8 gates and 1 flop from 9 spares of the status and read groups
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 101
     -
     - 0, 0, 0, 0; 22
   * - power at TT on the workload; leakage
     - 47.13 mW; 0.793 mW
     - 47.10 mW; 0.793 mW
     - 394.8 mW; the top's own 0.034 mW
     - 394.8 mW; the top's own 0.034 mW
   * - static drop, worst rail (share)
     - 0.41% (0.75%)
     - 0.41% (0.75%)
     - 1.44% VSS, 1.23% VDD (1.75%)
     - 1.44% VSS, 1.23% VDD (1.75%)
   * - worst engine, actions per 1,000 cycles
     - 1,695
     - 1,661
     - 1,695
     - 1,661
   * - mutants caught, all and control; lines and branches
     - 100%, 85%; 100%, 100%
     - 100%, 85%; 100%, 100%
     - 100%, 100%; 99.4%, 98.7%
     - 100%, 100%; 99.4%, 98.7%

The top's worst setup path is the grade's (``scan_in[10]`` in ``func``),
3.7 ps shorter because sign-off's port reference register moved with the
flag's flop (run grade-eco-cluster-01). In ``shift`` the worst setup path is
now the read of the flag, a crossing whose 0.9 ns bound does not follow the
shift clock. Flat timing across both respun levels at SS, TT and FF, in the release run's
own checks, gave the grade's figures within 0.2 ps: register paths setup +41.3 / +310.8 / +461.3
ps and hold +24.1 / +16.5 / +3.3 ps, and the earliest arrival into the
engines at FF 46.6 ps for data and 46.0 ps for scan, after the engines' mean
register clock, against their 45 and 40 ps minimum input delays.

The hand-off views of both respun levels are in
``build/sequencer_engine_1ghz_eco/handoff/`` and
``build/sequencer_cluster_1ghz_eco/handoff/``: GDS, LEF, Liberty and SPEF for
SS, TT and FF, each corner written in a session of its own, the netlist, the
SPEF, and the constraints of ``func`` and ``shift``, each read back with the
netlist alone to the same figures.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stream and step
     - Ended (UTC)
   * - patched sources
     - 18:27
   * - 1: base to GDS; revision B to GDS; revision B's own checks
     - 18:36; 18:41; 18:49
   * - 2: grade to GDS; respins, their sign-off and own checks; hand-off
     - 18:37; 20:09; 20:09 (stopped), again 20:23
   * - 3: derivative to GDS
     - 18:37

Not run
-------

- The whole sign-off of the base, revision B, the grade and the derivative,
  whose routed DEFs did not change.
- Bench, coverage and mutant checks at those eight configurations, since the
  testbench and its patch are release 1.3's.
- A picture of the respun top: it differs from the grade's only in metal,
  and the grade's picture stands.
- The hand-off views of the other configurations, which did not change.
