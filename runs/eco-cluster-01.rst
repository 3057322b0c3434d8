eco-cluster-01: the sticky flag on the routed top
=================================================

Change 2 of revision B was built on the signed-off top
(``build/sequencer_cluster/final.odb``) by ``flow/eco/cluster.tcl``, from spare
cells and metal only::

  make eco-cluster synth-cluster-eco gds-cluster-eco

  eco: chain scan_in[12] to scan_out[12], 656 top flops before and 657 after
  eco: 8 gates and 1 flop from spare cells, 22 nets changed
  slow     setup wns    44.1 ps tns       0.0 ps, hold wns    33.2 ps tns       0.0 ps
  typical  setup wns   154.4 ps tns       0.0 ps, hold wns    16.8 ps tns       0.0 ps
  fast     setup wns   208.9 ps tns       0.0 ps, hold wns     7.8 ps tns       0.0 ps

The results are in ``build/sequencer_cluster_eco/``. The script takes 35 to
40 seconds. ``make synth-cluster-eco`` synthesizes the copy of the RTL that
``make eco-sources`` patches with ``eco/sticky_flag.patch`` into ``1_synth.v``
(21,007 cells, 15 fewer than the base's synthesis, with 10,616 flops, one
more). ``make gds-cluster-eco`` streams the top with the respin's engine
(``build/sequencer_engine_eco/final.gds``) in about four minutes, and fails when that
file is missing.

Taps
----

The script finds every tap by its function. It evaluates the nets that lie
up to ten gates downstream of a set of registers named in the RTL, as truth
tables over those registers, and takes the net nearest the status group that
carries each term in the polarity needed. The decode terms are functions of
``request_index``, ``request_write`` and bit 3 of ``request_write_data`` in the
front end, the request and AHB reset synchronizers, ``access_done``,
``acknowledge`` and ``u_reset.core_reset_n``. The live term is a function of
``live_count``. The program word write is the enable of the clock gate
``u_registers.u_program_word_gate``, checked against the decode.

.. list-table:: Taps on the base (distances from the status group centre at 170.6, 191.0 um)
   :header-rows: 1

   * - Term
     - Net
     - Driver
     - Distance
   * - no write now
     - ``net21505``
     - BUFx4f ``load_slew21539``
     - 32.1 um
   * - index bits 3 to 0 not STATUS
     - ``_14833_``
     - OR2 ``_25214_``
     - 18.5 um
   * - index bit 4
     - ``net13016``
     - BUFx2 ``load_slew13050``
     - 13.5 um
   * - write data bit 3, inverted
     - ``net13009``
     - BUFx3 ``load_slew13043``
     - 32.0 um
   * - program word write
     - ``_14720_``
     - NOR2 ``_25101_``
     - at the clock gate
   * - live count zero
     - ``net18824``
     - BUFx2 ``load_slew18858``
     - 21.6 um
   * - core in reset
     - ``net18986``
     - BUFx2 ``load_slew19020``
     - 3.9 um
   * - core out of reset
     - ``net21449``
     - BUFx5 ``load_slew21483``
     - 1.5 um
   * - read value bit 3
     - ``net21797``
     - BUFx3 ``load_slew21831``, the D of ``read_data[3]`` in the base
     - used at the read group

Gates
-----

The flag is stored true in ``spare_status_sdfhx1_1``, so its QN is the
inverted flag. Reset, set and clear are built in gates as the RTL orders them:
the reset wins, then the set.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Inputs
     - Output net
   * - ``spare_status_nor4xp75_0``
     - no write now, index bits 3 to 0 not STATUS, index bit 4, write data bit 3 inverted
     - ``eco_sticky_clear``
   * - ``spare_status_nor2x1_1``
     - live count zero, core in reset
     - ``eco_sticky_live_running``
   * - ``spare_status_nor2x1_0``
     - flag QN, ``eco_sticky_clear``
     - ``eco_sticky_hold``
   * - ``spare_status_ao22x1_0``
     - program word write with ``live_running``, out of reset with ``hold``
     - ``eco_sticky_next``, to the flag's D
   * - ``spare_status_nor4xp75_1``
     - index bits 3 to 0 not STATUS, index bit 4, flag QN (D stays on the tie)
     - ``eco_sticky_read_term``
   * - ``spare_status_invx2_0``
     - ``read_term``
     - ``eco_sticky_read_term_n``
   * - ``spare_read_invx2_0``
     - ``read_term_n``
     - ``eco_sticky_read_term_far``
   * - ``spare_read_ao22x1_0``
     - read value bit 3 (A1, A2), ``read_term_far`` (B1, B2)
     - ``eco_sticky_read_bit``, to the D of ``read_data[3]``

That is 8 gates and one flop, of the 30 allowed. The status group gave six
gates and the flop, and the read group beside ``read_data`` gave the last
inverter and the OR of the read path. No grid group was needed. The read term
is made in the status group, where its decode inputs are, and the two
inverters carry it to the read group, 66 um away. No cell was added, removed,
moved or resized. The script stops before routing when the count passes
``ECO_GATE_LIMIT`` (30), which was seen with the limit set to 5.

Scan
----

The flag's clock pin was already on ``clknet_leaf_45_clknet_tap_1``. The
script takes the nearest flop on that leaf whose scan input comes straight
from another flop of the leaf, and splits that link. The QN of
``u_registers.vectors_inside[3]`` now drives the flag's SI, and the flag's QN
the SI of ``u_registers.vectors_inside[4]``. The flag's SE joins
``net4360``, the scan enable of ``vectors_inside[4]``.

Chain 12 runs from ``scan_in[12]`` through chain 4 of ``u_engine_1``,
``u_engine_3``, ``u_engine_5`` and ``u_engine_7``. It grows from 656 to 657
flops of the top, or from 3,988 to 3,989 with the engines' flops, and since
SDFHx1 inverts, its output changes from true to inverted data. The project's
scan shift check on the routed netlist, with the base engine netlist::

  make scan-shift-cluster CLUSTER_NETLIST=$PWD/build/sequencer_cluster_eco/final.v \
    ENGINE_NETLIST=$PWD/build/sequencer_engine/final.v CHECKS_DIR=$PWD/build/eco_cluster_work/checks

  chain 12: 3989 flops, data inverted, 4067 bits compared
  chains hold 63976 flops of 63975
  SCAN FAIL: 1 faults

Every one of the 17 chains shifted its pattern with the length and polarity
that the trace expects, and the check failed on its total only, because
``scripts/scan_shift.py`` left every flop named ``spare_*`` out of the count,
a used one too. The check now counts a spare flop whose output is read
(commit 90f9d0f). With the respin's engine netlist, the same check then
gives::

  make scan-shift-cluster CLUSTER_NETLIST=$PWD/build/sequencer_cluster_eco/final.v \
    ENGINE_NETLIST=$PWD/build/sequencer_engine_eco/final.v CHECKS_DIR=$PWD/build/checks/eco

  63976 scan flops at this level and below, 63976 on traced chains
  SCAN PASS: 17 chains, 63976 flops

Routing
-------

The 22 nets whose pins changed were routed again: the 9 new nets, the 9
tapped nets, the scan link ``_10478_``, the scan enable ``net4360`` and the
tie nets of the two groups. The router's count went 1, 1, 1, 1, 0 (one M6
spacing fault), and ``drt::check_drc`` finds nothing. A comparison of the two
DEF files finds all 765,556 components, fill included, in the same places
and orientations, the special nets unchanged, and no other net's wiring
changed. Sign-off's frozen check agrees (see Whole sign-off run).

Timing
------

The base was timed on its own SPEF, the change on the SPEF of the script's
extraction, in each mode with its own constraints. The read path of
``read_data[3]`` is the crossing from ``request_index``, bounded to 1 ns, so
it reads the same in both modes. These figures take the base engine's views;
the whole sign-off run below took the respin's.

.. list-table:: Slack in mode ``func`` (ps), base and change
   :header-rows: 1

   * - Endpoint
     - SS
     - TT
     - FF
   * - ``read_data[3]`` D, setup
     - +234.1, +151.0
     - +491.5, +437.4
     - +631.7, +593.1
   * - ``read_data[3]`` D, hold
     - +177.6, +196.6
     - +118.6, +124.9
     - +81.1, +83.0
   * - flag D, setup
     - none, +447.1
     - none, +626.5
     - none, +727.1
   * - flag D, hold
     - none, +152.3
     - none, +98.3
     - none, +66.7
   * - ``vectors_inside[4]`` SI, hold
     - +61.6, +84.1
     - +37.2, +51.8
     - +21.8, +32.9
   * - whole top, setup
     - +44.5, +44.1
     - +154.7, +154.4
     - +209.2, +208.9
   * - whole top, hold
     - +33.3, +33.2
     - +16.9, +16.8
     - +7.9, +7.8

.. list-table:: Slack in mode ``shift`` (ps), base and change
   :header-rows: 1

   * - Endpoint
     - SS
     - TT
     - FF
   * - flag SI, setup
     - none, +9,846.8
     - none, +9,887.6
     - none, +9,912.5
   * - flag SI, hold
     - none, +63.3
     - none, +38.3
     - none, +22.6
   * - ``vectors_inside[4]`` SI, setup
     - +9,848.7, +9,816.4
     - +9,888.8, +9,869.1
     - +9,913.2, +9,899.9
   * - ``vectors_inside[4]`` SI, hold
     - +61.6, +84.1
     - +37.2, +51.8
     - +21.8, +32.9
   * - whole top, setup
     - +122.1, +121.7
     - +415.0, +414.7
     - +576.2, +576.1
   * - whole top, hold
     - +33.3, +33.2
     - +16.9, +16.8
     - +7.9, +7.8

Nothing misses. The read path loses 84 ps at SS, all in the OR that now
stands between the read multiplexer's buffer and the register::

  load_slew21831/Y (BUFx3_ASAP7_75t_R)       11.7 fF   59.7   721.6
  spare_read_ao22x1_0/Y (AO22x1_ASAP7_75t_R)  2.9 fF   84.3   805.9
  u_registers.read_data[3]$_DFF_P_/D                     1.0   806.9
                                                        151.0   slack (MET)

The flag's worst setup path is the clear from the write data register, also a
crossing bounded to 1 ns. From the flag's own QN the worst setup path ends at
``read_data[3]`` (+646.7 ps at SS) and the worst hold path at the next scan
input. The whole top moves by less than half a picosecond, from the extra pin
and wire on the tapped nets. The script's own report
(``reports/eco_paths.rpt``) gives the same slack with the flow's constraints.

Equivalence
-----------

``tools/equivalence.sh`` does not take the top yet. It builds the engines
from their RTL instead of leaving them as boxes, it cannot take ``scan_out``
off a port list where that port comes last (as in the routed netlist), it
leaves the engines' scan inputs on the chains where the RTL ties them low, and
its job names one clock and no reset. The runs below were therefore made by
hand in ``build/eco_cluster_work/``, on the wrapper's own inputs and job
with these changes:

- the engine is a box in the reference
- a copy of the netlist has ``scan_out`` as a wire and the engines' ``scan_in`` held at 0
- both clocks are named, and both resets are held low for 8 cycles
- ``scan_en`` and ``scan_mode`` are held at 0
- a register without a reset may take its value once the reset is seen

.. list-table::
   :header-rows: 1

   * - Golden
     - Checked
     - Result
   * - patched RTL (``build/eco/src``)
     - ``1_synth.v`` of the change
     - equal, 2 minutes
   * - ``1_synth.v`` of the change
     - routed ``final.v`` of the change
     - equal, 2 minutes
   * - base RTL
     - routed ``final.v`` of the base
     - equal, under a minute
   * - ``1_synth.v`` of the base
     - routed ``final.v`` of the change
     - not equal in 4 minutes: ``ahb_hrdata[3]`` differs, and the suspects named are the flag and its read gates
   * - base RTL
     - ``1_synth.v`` of the change
     - no answer in 15 minutes
   * - base RTL
     - routed ``final.v`` of the change
     - no answer in 13 minutes
   * - patched RTL
     - routed ``final.v`` of the change
     - no answer in 25 minutes, in four runs with different guides and settings

The first two rows prove the routed change equal to the patched RTL in two
steps, and the fourth fails on the bad input with the difference where the
change is. The direct comparisons with the RTL got no answer. In each of them
the checker found no relation between the registers, while with the same job
and the base's own synthesis as its guide it proves the base in under a
minute (third row). The guide pairs gates by the names of one synthesis, and
the routed change keeps the names of the base's synthesis while its own
synthesis names them anew, so no guide fits both ends.

Whole sign-off run
------------------

The respin's top was signed off whole from commit f81686b, on the respin's
engine views and GDS and its passing run (eco-engine-01), with its figures
recorded under ``sequencer_cluster_eco``::

  signoff run -j 8 signoff/sequencer_cluster_eco.toml --record --out build/signoff/sequencer_cluster_eco

  PASS  frozen       7 of 7 items passed, 465 s
  PASS  equiv        6 of 6 items passed, 296 s
  PASS  rtl          6 of 6 items passed, 526 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS sequencer_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's own ``equiv`` (against the patched RTL's synthesis) and ``rtl``
(against the patched RTL) proved the routed netlist directly, which the
project's wrapper could not do at the top. ``frozen`` found no cell added,
removed, moved or resized and counted 22 nets rerouted. The bench's twelve
runs, gate-level simulation (24 runs), coverage (99.1% of lines, 98.4% of
branches), mutants (90% of all, 100% of control mutants caught), crossings,
timing in both modes at SS, TT and FF (setup +26.7 ps at SS, hold +11.3 ps at
FF, with the respin's engine views), clocks, power (357.3 mW with the engines
at 42.6 mW), static drop (0.98% on VDD, 1.22% on VSS), DRC (0 beyond a stock
block's on 304 windows) and LVS passed. The run ran while the script was run
again on the same base; the DEF and the synthesized netlist that it wrote
equal those the run read, and the stream differs only in its time stamps.

The layer comparison of the respin's stream with the base's, engines
included, finds no change below M1::

  make layer-compare TOP_CELL=sequencer_cluster REVISED_GDS=build/sequencer_cluster_eco/final.gds

  53 layers compared in 307 s
  metal layers changed: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing, 65/0 V6 drawing, 70/0 M7 drawing
  layers below M1 changed: none
  PASS

The project's flat timing across both levels of revision B (both respin
netlists, each engine's SPEF by path, clocks propagated) passes at every
corner: at SS registers +27.7 / +21.7 ps and ports +46.1 / +53.5 ps (setup /
hold), across the boundary at least +138.5 ps setup and +26.1 ps hold (FF);
at FF the worst register hold is +7.8 ps. The four-state runs of both respin
netlists show no unknown control output after reset::

  make flat-timing four-state-netlists CHECKS_DIR=$PWD/build/checks/eco \
    ENGINE_NETLIST=... CLUSTER_NETLIST=... ENGINE_SPEF=... CLUSTER_SPEF=... FLAT_CLOCKS=propagated

Not checked
-----------

The project's equivalence wrapper (``tools/equivalence.sh``) still cannot take
the top: it builds the engines from RTL, cannot remove ``scan_out`` when it is
the last port, and names one clock and no reset. Sign-off's checks stand in
for it here. The power and drop rest on the stated macro power
and the memories' typical-only views, so they are estimates.
