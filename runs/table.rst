Runs
====

Each row is one run of the flow on a committed state. WNS, TNS and hold are
at the slow corner (hold at the fast corner once clocks are built), in ps.
Overflow is global-route overflow, DRC the router's violation count, area the
standard-cell area in um2 (macros and engines excluded). A run that decided
something has its own record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - engine-01
     - ``sequencer_engine``
     - placement, ideal clocks
     - +63.6
     - 0
     - +16.6
     - not routed
     - not routed
     - 3,626
     - engine-01-placement.rst
   * - cluster-01
     - ``sequencer_cluster``
     - placement, ideal clocks
     - -158.8
     - -183,546
     - +19.9
     - not routed
     - not routed
     - 6,000
     - cluster-01-placement.rst
   * - cluster-02
     - ``sequencer_cluster``
     - placement, ideal clocks
     - +109.3
     - 0
     - -72.4
     - not routed
     - not routed
     - 5,689
     - cluster-02-constraints.rst
   * - cluster-03
     - ``sequencer_cluster``
     - clock tree and repair, estimated wires
     - +1.9
     - 0
     - +10.5
     - not routed
     - not routed
     - 6,692
     - cluster-03-clock-tree.rst
   * - cluster-04
     - ``sequencer_cluster``
     - routed, extracted (flow's mode)
     - +64.4
     - 0
     - +12.8
     - 0
     - 0
     - 8,161
     - cluster-04-routed.rst
   * - engine-02
     - ``sequencer_engine``
     - global route; detailed route stopped (DRT-0073)
     - met
     - 0
     - +11.4
     - 0
     - not routed
     - 3,948
     - engine-02-macro-pin-tracks.rst
   * - engine-03
     - ``sequencer_engine``
     - routed, extracted (sign-off timing and layout)
     - +71.9
     - 0
     - +8.4
     - 0
     - 0
     - 3,968
     - engine-03-memory-clocks.rst
   * - engine-04
     - ``sequencer_engine``
     - routed, full sign-off
     - +39.6
     - 0
     - +9.1
     - 0
     - 0
     - 4,003
     - engine-04-signoff.rst
   * - eco-rehearsal
     - ``sequencer_engine``
     - routed base, late changes tried in memory, not built
     - +29.5
     - 0
     - not checked
     - not routed
     - not routed
     - unchanged
     - eco-rehearsal.rst
   * - eco-rehearsal
     - ``sequencer_cluster``
     - routed base, late changes tried in memory, not built
     - +65.7
     - 0
     - not checked
     - not routed
     - not routed
     - unchanged
     - eco-rehearsal.rst
   * - cluster-05
     - ``sequencer_cluster``
     - whole sign-off run
     - +72.6
     - 0
     - +12.6
     - 0
     - 0
     - 8,161
     - cluster-05-signoff.rst
   * - cluster-06
     - ``sequencer_cluster``
     - routed, port buffers restored; sign-off timing checks
     - +109.2
     - 0
     - +11.0
     - 0
     - 0
     - 8,165
     - cluster-05-signoff.rst
   * - engine-05
     - ``sequencer_engine``
     - whole sign-off run
     - +62.3
     - 0
     - +7.9
     - 0
     - 0
     - 3,942
     - engine-05-signoff.rst
   * - engine-06
     - ``sequencer_engine``
     - whole sign-off run, SIGNOFF PASS
     - +62.3
     - 0
     - +7.9
     - 0
     - 0
     - 3,942
     - engine-06-signoff.rst
   * - cluster-07
     - ``sequencer_cluster``
     - rebuilt top, whole sign-off run
     - +43.5
     - 0
     - +11.5
     - 0
     - 0
     - 8,304
     - cluster-07-signoff.rst
   * - cluster-08
     - ``sequencer_cluster``
     - power and drop with the engines at their measured power
     - +43.5
     - 0
     - +11.5
     - 0
     - 0
     - 8,304
     - cluster-08-drop.rst
   * - engine-07
     - ``sequencer_engine``
     - spare flops on working leaves, whole sign-off run, SIGNOFF PASS
     - +53.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,977
     - engine-07-signoff.rst
   * - eco-engine-01
     - ``sequencer_engine``, revision B
     - all-ones compare from spares and metal, whole sign-off run, SIGNOFF PASS
     - +33.8
     - 0
     - +8.3
     - 0
     - 0
     - 3,977
     - eco-engine-01.rst
   * - cluster-09
     - ``sequencer_cluster``
     - chains by clock gate, rebuilt top, whole sign-off run, SIGNOFF PASS
     - +27.0
     - 0
     - +11.3
     - 0
     - 0
     - 7,175
     - cluster-09-signoff.rst
   * - eco-cluster-01
     - ``sequencer_cluster``, revision B
     - sticky flag from spares and metal, whole sign-off run, SIGNOFF PASS
     - +26.7
     - 0
     - +11.3
     - 0
     - 0
     - 7,175
     - eco-cluster-01.rst
   * - engine-08
     - ``sequencer_engine``
     - engine-07's database, bench of f5b7959, whole sign-off run, SIGNOFF PASS
     - +53.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,977
     - function-02-mutants.rst
   * - eco-engine-02
     - ``sequencer_engine``, revision B
     - eco-engine-01's database, bench of f5b7959, whole sign-off run, SIGNOFF PASS
     - +33.8
     - 0
     - +8.3
     - 0
     - 0
     - 3,977
     - function-02-mutants.rst
   * - cluster-10
     - ``sequencer_cluster``
     - cluster-09's database, bench of f5b7959, stopped by hand in DRC
     - +27.0
     - 0
     - +11.3
     - 0
     - not finished
     - 7,175
     - function-02-mutants.rst
   * - eco-cluster-02
     - ``sequencer_cluster``, revision B
     - eco-cluster-01's database, killed when memory ran out
     - not reached
     -
     -
     -
     -
     - 7,175
     - function-02-mutants.rst
   * - engine-09
     - ``sequencer_engine``
     - engine-07's database, bench of 1fd1383, whole sign-off run, SIGNOFF PASS
     - +53.7
     - 0
     - +8.3
     - 0
     - 0
     - 3,977
     - function-02-mutants.rst
   * - eco-engine-03
     - ``sequencer_engine``, revision B
     - eco-engine-01's database, bench of 1fd1383, whole sign-off run, SIGNOFF PASS
     - +33.8
     - 0
     - +8.3
     - 0
     - 0
     - 3,977
     - function-02-mutants.rst
   * - cluster-11
     - ``sequencer_cluster``
     - cluster-09's database, bench of 1fd1383, whole sign-off run, SIGNOFF PASS
     - +27.0
     - 0
     - +11.3
     - 0
     - 0
     - 7,175
     - function-02-mutants.rst
   * - eco-cluster-03
     - ``sequencer_cluster``, revision B
     - eco-cluster-01's database, bench of 1fd1383, whole sign-off run, SIGNOFF PASS
     - +26.7
     - 0
     - +11.3
     - 0
     - 0
     - 7,175
     - function-02-mutants.rst
   * - cluster-12
     - ``sequencer_cluster``
     - repeaters on the clock trunk's branches, 15 ps hold kept on ``out_ready``, rebuilt from synthesis;
       whole sign-off run with the release bars, SIGNOFF PASS
     - +52.6
     - 0
     - +9.4
     - 0
     - 0
     - 7,222
     - cluster-12-clock-trunk.rst
   * - release-1.0
     - all four configurations
     - commit 0240fbc from a clean clone, every level rebuilt; whole sign-off runs with the release bars,
       SIGNOFF PASS at all four; own checks and hand-off of both revisions
     - +53.7 engine, +52.6 cluster (revision B +33.8, +51.1)
     - 0
     - +8.3 engine, +9.4 cluster (the same in revision B)
     - 0
     - 0
     - 3,977 engine, 7,222 cluster
     - release-1.0.rst
   * - hold-01
     - both levels
     - hold buffers taken to their causes, engine outline at factor 1.13; routed both levels and both
       revisions, sign-off's timing, power, drop, placement and routing checks recorded
     - +68.6 engine, +42.3 cluster (revision B +51.2, +40.1)
     - 0
     - +6.4 engine, +7.2 cluster (the same in revision B)
     - 0
     - 0
     - 3,752 engine, 6,814 cluster
     - hold-01.rst
   * - release-1.1
     - all four configurations
     - commit e46326f from a clean clone with a plain build folder, every level rebuilt; whole sign-off
       runs with the release bars, SIGNOFF PASS at all four; own checks and hand-off of both revisions
     - +68.6 engine, +42.3 cluster (revision B +51.2, +40.1)
     - 0
     - +6.4 engine, +7.2 cluster (the same in revision B)
     - 0
     - 0
     - 3,752 engine, 6,814 cluster
     - release-1.1.rst
   * - grade-engine-01
     - ``sequencer_engine_1ghz``
     - routed at 1 GHz in release 1.1's core, stock flow of the base; sign-off slack check
     - +49.3 (sign-off)
     - 0
     - -3.4 (sign-off)
     - 0
     - 0
     - 3,752
     - grade-engine-01.rst
   * - grade-engine-02
     - ``sequencer_engine_1ghz``
     - routed, one delay cell before each routed hold end under 4 ps; whole sign-off run
       (grade-engine-03, with ``--record``) SIGNOFF PASS
     - +49.3
     - 0
     - +1.8
     - 0
     - 0
     - 3,752
     - grade-engine-02.rst
   * - grade-cluster-01
     - ``sequencer_cluster_1ghz``
     - routed in release 1.1's die with pins placed by the edge rules; sign-off slack check
     - -24.4 (``scan_in[5]``)
     -
     - +5.1
     - 0
     - 0
     -
     - grade-cluster-01-footprint.rst
   * - grade-cluster-02
     - ``sequencer_cluster_1ghz``
     - release 1.1's pins from a table, each chain starting beside its pin; flow timing only
     - -39.1 (flow, ``out_ready``)
     -
     -
     - 0
     - 0
     -
     - grade-cluster-02-scan-heads.rst
   * - grade-cluster-03
     - ``sequencer_cluster_1ghz``
     - shallow branch behind the output register's clock gate; sign-off slack check
     - -0.5
     -
     - +0.6
     - 0
     - 0
     -
     - grade-cluster-03-output-gate.rst
   * - grade-cluster-05
     - ``sequencer_cluster_1ghz``
     - 25 ps flow margin on the unregistered inputs (grade-cluster-04, flow only), hops into the
       engines off SLVT; sign-off slack check
     - -5.5
     - -11.3
     - +6.9
     - 0
     - 0
     -
     - grade-cluster-05-engine-hops.rst
   * - grade-cluster-06
     - ``sequencer_cluster_1ghz``
     - hold padding only at the ends that miss, output gate on SLVT; sign-off slack check, own checks
     - +19.2
     - 0
     - +3.0
     - 0
     - 0
     - 6,835
     - grade-cluster-06-hold-padding.rst
   * - grade-cluster-07
     - ``sequencer_cluster_1ghz``
     - pins to the nanometre from release 1.1; sign-off slack check, whole run with ``--record``
     - +18.9
     - 0
     - +2.7
     - 0
     - 0
     - 6,844
     - grade-cluster-07-pin-shapes.rst
   * - release-1.2
     - the 1 GHz grade; the 900 MHz base and revision B rebuilt
     - commit b4a4a63 from a clean clone with a plain build folder; base and revision B DEFs
       byte-identical to release 1.1's; grade sign-off with the release bars, SIGNOFF PASS at both;
       own checks, drop-in check and hand-off of the grade
     - +49.3 engine, +18.9 cluster (grade)
     - 0
     - +1.8 engine, +2.7 cluster (grade)
     - 0
     - 0
     - 3,752 engine, 6,844 cluster (grade)
     - release-1.2.rst
   * - r128-engine-01
     - ``sequencer_engine_ram128``
     - routed; macros abutted, 3 um pin band, ICGx1 macro gates
     - +52.1
     - 0
     - +7.7
     - 0
     - 6
     - not kept
     - r128-engine-01-first-builds.rst
   * - r128-engine-02
     - ``sequencer_engine_ram128``
     - routed; 2.16 um channels, ICGx5 gates, routed hold stage
     - +65.9
     - 0
     - +0.4
     - 0
     - 0
     - not kept
     - r128-engine-01-first-builds.rst
   * - r128-engine-03
     - ``sequencer_engine_ram128``
     - whole sign-off of r128-engine-02; ir 0.88% and sdc derate fail
     - +65.9
     - 0
     - +0.4
     - 0
     - 0
     - not kept
     - r128-engine-01-first-builds.rst
   * - r128-engine-04
     - ``sequencer_engine_ram128``
     - routed; 2 um pin band, hold stage in rounds
     - +44.0
     - 0
     - +4.0
     - 0
     - 0
     - 3,790
     - r128-engine-01-first-builds.rst
   * - r128-engine-05, -06
     - ``sequencer_engine_ram128``
     - whole sign-off of r128-engine-04, without and with the record; SIGNOFF PASS at -06
     - +53.3
     - 0
     - +4.9
     - 0
     - 0
     - 3,790
     - r128-signoff.rst
   * - r128-cluster-01
     - ``sequencer_cluster_ram128``
     - routed
     - -108.8
     - -198.2
     - +6.6
     - 0
     - 0
     - not kept
     - r128-cluster-01-first-builds.rst
   * - r128-cluster-02
     - ``sequencer_cluster_ram128``
     - routed; chain heads beside their pins
     - -1.5
     - -1.5
     - +5.8
     - 0
     - 0
     - not kept
     - r128-cluster-01-first-builds.rst
   * - r128-cluster-03
     - ``sequencer_cluster_ram128``
     - routed; hold padding to need, 25 ps flow margin, routed hold stage
     - +6.1
     - 0
     - -0.5 (flow margin 15 ps)
     - 0
     - 0
     - 6,821
     - r128-cluster-01-first-builds.rst
   * - r128-signoff
     - ``sequencer_cluster_ram128``
     - whole sign-off of r128-cluster-03 with the record; SIGNOFF PASS
     - +21.7
     - 0
     - +4.0
     - 0
     - 0
     - 6,821
     - r128-signoff.rst
   * - release-1.3
     - the 128-word derivative; the base, revision B and the grade rebuilt
     - commit 77d2318 from a clean clone with a plain build folder; six released DEFs byte-identical
       to release 1.2's, their bench, coverage and mutants passed; derivative sign-off with the
       release bars, SIGNOFF PASS at both; own checks and hand-off of the derivative
     - +53.3 engine, +21.7 cluster (derivative)
     - 0
     - +4.9 engine, +4.0 cluster (derivative)
     - 0
     - 0
     - 3,790 engine, 6,821 cluster (derivative)
     - release-1.3.rst
   * - grade-eco-engine-01
     - ``sequencer_engine_1ghz_eco``
     - all-ones compare on the grade's routed engine, 25 gates from spares, tap report before routing;
       whole sign-off with the record, SIGNOFF PASS
     - +49.4
     - 0
     - +1.8
     - 0
     - 0
     - 3,752
     - grade-eco-engine-01.rst
   * - grade-eco-cluster-01
     - ``sequencer_cluster_1ghz_eco``
     - sticky flag on the grade's routed top, 8 gates and 1 flop, read path planned before routing;
       whole sign-off with the record, SIGNOFF PASS
     - +15.2
     - 0
     - +2.7
     - 0
     - 0
     - 6,844
     - grade-eco-cluster-01.rst
   * - release-1.4
     - revision B at the 1 GHz grade; the base, revision B, the grade and the derivative rebuilt
     - commit b94f278 from a clean clone with a plain build folder, hand-off at a39ffe5; eight released
       DEFs byte-identical to release 1.3's; respin sign-off with the release bars, SIGNOFF PASS at
       both; own checks and hand-off of the respin
     - +49.4 engine, +15.2 cluster (respin)
     - 0
     - +1.8 engine, +2.7 cluster (respin)
     - 0
     - 0
     - 3,752 engine, 6,844 cluster (respin)
     - release-1.4.rst
   * - port-eco-01
     - ``sequencer_cluster``, ``sequencer_cluster_1ghz``, ``sequencer_cluster_ram128``
     - routed tops of the mended RTL, port stage, sign-off's slack check (``--only slack``) on the grade and
       the derivative
     - +23.2 grade, +50.9 derivative
     - 0
     - +2.8 grade, +5.1 derivative
     - 0
     - 0
     - 6,792.5 grade, 6,763.3 derivative
     - port-eco-01.rst
   * - release-1.5
     - all ten configurations
     - the mended RTL laid out again in the working checkout, whole sign-off runs with ``--record``
     - +71.4 engine, +53.9 cluster (base)
     - 0
     - +4.7 engine, +6.3 cluster (base)
     - 0
     - 0
     - 3,761.1 engine, 6,821.9 cluster (base)
     - release-1.5.rst
   * - grade-eco-engine-02
     - ``sequencer_engine_1ghz_eco``
     - field bit 0's tap of slot 0 through a spare pair that also takes the copy's quiet loads, 28 gates;
       sign-off's timing group with the record (``--only timing``), own checks of the respin
     - +15.3
     - 0
     - +9.0
     - 0
     - 0
     -
     - grade-eco-engine-02.rst
   * - release-1.6
     - all ten configurations
     - ``make signoff`` from a clean clone at 9e5be7b with the release bars: every level built, ten whole sign-off
       runs, own checks
     - +71.4 engine, +53.9 cluster (base)
     - 0
     - +4.7 engine, +6.3 cluster (base)
     - 0
     - 0
     - 3,761.1 engine, 6,821.9 cluster (base)
     - release-1.6.rst
   * - release-1.7
     - all ten configurations
     - ``make signoff`` from a clean clone at ae77093 with the release bars: every level built, ten whole sign-off
       runs, own checks; bench with the beat-by-beat check of the ``program`` run
     - +71.4 engine, +53.9 cluster (base)
     - 0
     - +4.7 engine, +6.3 cluster (base)
     - 0
     - 0
     - 3,761.1 engine, 6,821.9 cluster (base)
     - release-1.7.rst
