eco-engine-01: the all-ones compare on the routed engine
========================================================

Change 1 of revision B was built on the signed-off engine
(``build/sequencer_engine/final.odb``) by ``flow/eco/engine.tcl``, from spare
cells and metal only::

  make eco-engine gds-engine-eco engine-eco-views equivalence-engine-eco

The results are in ``build/sequencer_engine_eco/``. The patched RTL is the copy
that ``make eco-sources`` writes to ``build/eco/src/`` with
``eco/all_ones_compare.patch``, and ``make synth-engine-eco`` synthesizes it into
``1_synth.v``.

Where the change goes
---------------------

The script finds the logic by function. The ten multiplexers in front of
``execute_pointer`` share one select net, which is traced back through its
inverters to the gate that makes it. Of that gate's inputs, the one decoded
from the two ``extract_operation`` registers alone is the compare decode.

.. list-table::
   :header-rows: 1

   * - Slot
     - Select gate
     - Compare decode
     - Pins moved
     - New term on them
   * - 0
     - OA33 ``_24587_`` (fall-through select)
     - AND2 ``_22058_``, net ``_12512_``
     - A1, A2, A3
     - compare and not all ones
   * - 1
     - AO21 ``_24636_`` (inverse select)
     - NAND2 ``_24634_``, net ``_15099_``
     - B
     - not a compare, or all ones

Nothing else is cut. The compare tree, the select nets and the other loads of
the decode nets are unchanged.

First attempt and its failure
-----------------------------

The first version built the rehearsal's tree in the slot groups: 8 NOR4 on
the QN nets of ``extract_field``, 2 NAND4, and the gates at the select, 24
gates. It routed clean, but setup at SS fell from +43.5 to -42.9 ps, with four
endpoints failing::

  Startpoint: slot[0].u_slot.extract_field[1]$_DFF_P_
  Endpoint: slot[0].u_slot.execute_result[31]$_DFF_P_
       3    6.0  103.2  131.1  403.2 ^ slot[0].u_slot.extract_field[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                               -42.9   slack (VIOLATED)

The slot groups lie 13 to 25 um from the field registers, so each QN net
gained about 4 fF (1.3 to 6.0 fF on bit 1). Most QN nets also feed the adder,
and the slower slews travel down its carry chain. Runs that left some bits
off the tree showed where the time went: bits 0 to 7 cost 55 ps, bits 16 to 31
cost 37 ps and bits 8 to 15 about 1 ps. Bit 1, where the worst path starts,
cost 17 ps alone.

The fix takes each field bit where the added load slows no critical path. A
bit is taken on its QN when every cell that the QN drives keeps 150 ps of setup
slack at its outputs (``ECO_TAP_SLACK``). Otherwise it is taken on an inverter
of that QN whose loads keep that slack, which is the case for the compare and
mask inverters. The most critical of the remaining bits (1 and 11 in slot 0,
1 to 3 in slot 1) also move to an inverter, since a register's QN is the
weakest driver on the net, until 16 bits in a slot are taken as true copies. Every gate takes
the nearest free spare of its kind from the slot's own group or the grid
groups, the most critical group first. A slot then needs five NAND4 and its
group holds three, so the grid groups beside the slots supply most of the
first level.

Gates
-----

QN ``n`` is the QN net of ``extract_field[n]``, and copy ``n`` the output of an
existing inverter on it (the true bit).

.. list-table::
   :header-rows: 1

   * - Slot
     - Spare cell
     - Inputs
     - Output net
   * - 0
     - ``spare_grid_1_3_nor4xp75_0``
     - QN 0, 5, 3, 7
     - ``eco_slot_0_ones_1``
   * - 0
     - ``spare_grid_0_4_nor4xp75_0``
     - QN 10, 8, 30, 31
     - ``eco_slot_0_ones_2``
   * - 0
     - ``spare_grid_1_4_nor4xp75_0``
     - QN 13, 27, 28, 15
     - ``eco_slot_0_ones_3``
   * - 0
     - ``spare_slot_0_nor4xp75_0``
     - QN 14, 16, 17, 6
     - ``eco_slot_0_ones_4``
   * - 0
     - ``spare_grid_1_3_nand4xp75_0``
     - copy 1, 2, 4, 9
     - ``eco_slot_0_not_ones_5``
   * - 0
     - ``spare_grid_0_4_nand4xp75_0``
     - copy 11, 12, 29, 18
     - ``eco_slot_0_not_ones_6``
   * - 0
     - ``spare_grid_1_4_nand4xp75_0``
     - copy 19, 20, 21, 24
     - ``eco_slot_0_not_ones_7``
   * - 0
     - ``spare_slot_0_nand4xp75_0``
     - copy 22, 23, 25, 26
     - ``eco_slot_0_not_ones_8``
   * - 0
     - ``spare_slot_0_nor4xp75_2``
     - ``not_ones_5`` to ``not_ones_8``
     - ``eco_slot_0_ones_9``
   * - 0
     - ``spare_slot_0_nand4xp75_1``
     - ``ones_1``, ``ones_2``, ``ones_3`` (twice)
     - ``eco_slot_0_not_ones_10``
   * - 0
     - ``spare_slot_0_nand2x1_1``
     - ``ones_4``, ``ones_9``
     - ``eco_slot_0_not_ones_11``
   * - 0
     - ``spare_grid_1_4_ao22x1_0``
     - ``_12512_`` with ``not_ones_10``, ``_12512_`` with ``not_ones_11``
     - ``eco_slot_0_compare_not_ones``, to ``_24587_`` A1 to A3
   * - 1
     - ``spare_grid_2_3_nor4xp75_0``
     - QN 11, 8, 10, 12
     - ``eco_slot_1_ones_1``
   * - 1
     - ``spare_grid_2_4_nor4xp75_0``
     - QN 4, 17, 5, 16
     - ``eco_slot_1_ones_2``
   * - 1
     - ``spare_slot_1_nor4xp75_0``
     - QN 13, 15, 14, 7
     - ``eco_slot_1_ones_3``
   * - 1
     - ``spare_grid_2_2_nor4xp75_0``
     - QN 6, 31, 28, 30
     - ``eco_slot_1_ones_4``
   * - 1
     - ``spare_grid_2_3_nand4xp75_0``
     - copy 1, 0, 3, 2
     - ``eco_slot_1_not_ones_5``
   * - 1
     - ``spare_grid_2_4_nand4xp75_0``
     - copy 18, 19, 20, 21
     - ``eco_slot_1_not_ones_6``
   * - 1
     - ``spare_grid_2_2_nand4xp75_0``
     - copy 26, 25, 24, 27
     - ``eco_slot_1_not_ones_7``
   * - 1
     - ``spare_grid_3_3_nand4xp75_0``
     - copy 22, 23, 29, 9
     - ``eco_slot_1_not_ones_8``
   * - 1
     - ``spare_grid_3_3_nor4xp75_0``
     - ``not_ones_5`` to ``not_ones_8``
     - ``eco_slot_1_ones_9``
   * - 1
     - ``spare_slot_1_nand4xp75_0``
     - ``ones_1``, ``ones_2``, ``ones_3`` (twice)
     - ``eco_slot_1_not_ones_10``
   * - 1
     - ``spare_grid_3_2_nand2x1_0``
     - ``ones_4``, ``ones_9``
     - ``eco_slot_1_not_ones_11``
   * - 1
     - ``spare_grid_2_3_nor2x1_1``
     - ``not_ones_10``, ``not_ones_11``
     - ``eco_slot_1_field_ones``
   * - 1
     - ``spare_grid_2_3_ao22x1_0``
     - ``_15099_`` (A1, A2), ``field_ones`` (B1, B2)
     - ``eco_slot_1_not_compare_or_ones``, to ``_24636_`` B

The change takes 25 gates (12 in slot 0, 13 in slot 1) of the 30 allowed. No
pin of a used spare is left on its tie net: a NAND with a short group repeats
an input, because a tied pin would hold its output high. No cell was added,
removed, moved or resized, and the fill is untouched. The script stops before
routing when the count passes ``ECO_GATE_LIMIT``, and at its end when a compare
path keeps less than ``LATE_CHANGE_SLACK``. Both stops were seen, with the limit
at 20 gates and with 300 ps (slot 1 at +266.3 ps).

Routing
-------

The 101 nets whose pins changed were routed again: the 64 tapped nets, the
two decode nets, the tie nets of the ten groups used, and the 25 new nets.
Global routing added 1,891 um of wire. The router's count went 12, 2, 0, and
``drt::check_drc`` and ``check_wiring`` find nothing. Sign-off's frozen check
with the respin's configuration passed all seven kept items (ports, clock tree,
placement, base layers, pins, pin order, outline) with no cell added, removed,
resized or moved, and counted 102 nets rerouted::

  signoff run signoff/sequencer_engine_eco.toml --only frozen,equiv,rtl

Timing
------

The flow's figures are from the script, on extracted parasitics (the base on
its signed-off SPEF). The sign-off figures are from mode ``func`` of the base's
sign-off run and of a run of the respin's configuration::

  signoff run signoff/sequencer_engine_eco.toml --only slack,electrical,routing,placement

.. list-table:: Slack (ps)
   :header-rows: 1

   * - Figure
     - Flow, base
     - Flow, after
     - Sign-off, base
     - Sign-off, after
   * - Compare path, slot 0, SS (``extract_field`` to ``execute_pointer``)
     - +419.5
     - +386.9
     - not reported
     - not reported
   * - Compare path, slot 1, SS
     - +347.5
     - +266.3
     - not reported
     - not reported
   * - Setup, SS
     - +43.5
     - +27.7
     - +53.7
     - +33.8
   * - Setup, TT
     - +158.4
     - +158.1
     - +254.1
     - +254.4
   * - Setup, FF
     - +225.9
     - +225.7
     - +295.6
     - +295.8
   * - Hold, SS
     - +21.7
     - +21.7
     - +21.8
     - +21.8
   * - Hold, TT
     - +16.4
     - +16.4
     - +16.2
     - +16.2
   * - Hold, FF
     - +9.2
     - +9.2
     - +8.3
     - +8.3

Both compare paths keep well over the 150 ps that the base was built to
leave. The worst setup path is now the adder from ``extract_field[0]``, down
from +56.4 ps in the flow. That bit has no inverter copy, so its QN gains a
NOR4 pin and 1.2 fF of wire to ``spare_grid_1_3``, the nearest group. The
sign-off run passed slack, electrical, routing and placement, with the same
path worst and 1,182 um more wire than the base.

Equivalence
-----------

The routed netlist ``final.v`` was proved equal to the patched RTL with
``tools/equivalence.sh``, scan outputs removed and ``scan_en`` held at 0 (13
seconds). Sign-off's ``equiv`` check (against ``1_synth.v``) and ``rtl`` check
(against the patched RTL) passed too. The latter rests 2 of 20,885 compare
points (``status_threads_live_pin[1]`` and ``u_load_gearbox.half_one_freer``,
outside the change) on 64 random runs. The same netlist against the unpatched
RTL fails, as it must::

  RTL_FILES="<rtl/ of designs/sequencer_engine.json>" CHECKED_NETLIST=build/sequencer_engine_eco/final.v \
    REMOVED_PORTS=scan_out WORK_DIR=build/eco_engine_work/equivalence_unpatched tools/equivalence.sh

The job exits 1, not equivalent, with its first difference at the action
store's macro pin ``u_action_store.bank[0].u_bank.u_macro.addr_in[6]``.

Whole sign-off run
------------------

The respin's engine was then signed off whole from commit 1064214, with its
figures recorded in ``runs/signoff.csv`` under ``sequencer_engine_eco``::

  signoff run -j 4 signoff/sequencer_engine_eco.toml --record --out build/signoff/sequencer_engine_eco

  PASS  frozen       7 of 7 items passed, 244 s
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS sequencer_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed: the bench's twelve runs on the patched sources (with the
new ``respin`` run), gate-level simulation, coverage (100% of lines and
branches), mutants (90% of all and 80% of control mutants caught), frozen
(no cell added, removed, moved or resized, 102 nets rerouted), equivalence,
timing in both modes at SS, TT and FF (setup +33.8 ps at SS, hold +8.3 ps at
FF), clocks (skew 32.9 ps, slew 50.7 ps), power (42.6 mW), static drop (0.39%),
DRC (0 beyond a stock block's, 15,296 stock markers) and LVS. The worst
engine's throughput on the workload is 1,660 actions per 1,000 cycles,
against 1,693 in the base, because the random compares of the workload now
take more skips.

The project's layer comparison of the two streams found no change below M1::

  make layer-compare TOP_CELL=sequencer_engine REVISED_GDS=build/sequencer_engine_eco/final.gds

  36 layers compared in 79 s
  metal layers changed: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing
  layers below M1 changed: none
  PASS

The project's scan shift check passed on the respin's netlist (8 chains of
6,670 flops, ``make scan-shift-engine`` with ``ENGINE_NETLIST`` set to it).

Not checked
-----------

Paths that touch the memories rest on their typical
views, and the power and drop on the stated macro power, so they are
estimates.
