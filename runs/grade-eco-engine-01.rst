grade-eco-engine-01: the all-ones compare on the 1 GHz grade's engine
=====================================================================

Change 1 of revision B was built on the grade's routed engine
(``build/sequencer_engine_1ghz/final.odb``, routed DEF SHA-256
``ca615eb1…``, as released in release 1.2) by ``flow/eco/engine.tcl``, from
spare cells and metal only, on commit 884f899 with its tap report's endpoint
filter amended::

  make eco-sources-1ghz LEVEL=sequencer_engine_1ghz
  make eco-engine gds-engine-eco engine-eco-views synth-engine-eco equivalence-engine-eco LEVEL=sequencer_engine_1ghz

The script finds the logic by function, as at 900 MHz (run eco-engine-01),
but the grade's synthesis built both slots' selects differently. Each pointer
multiplexer is an OAI22 that reads the select and its inverse. In slot 0 the
select is made by an AO21 whose B input is the compare decode (a NAND2 of the
two operation registers' QN), as in slot 1 at 900 MHz. In slot 1 it is an
AND3 of the mismatch and the two operation registers' QN, with no decode gate
of its own. The script now follows both polarities of the select back to one
gate, and in the AND3 takes the first operation register's QN as the decode,
so that the new term there is "compare and not all ones".

The taps before routing
-----------------------

The 150 ps tap rule stands (review row H1). A bit is tapped on its QN where
every cell that the QN drives keeps 150 ps at its outputs, and otherwise on an
existing inverter of it, at most 16 in a slot (row H2). The script's report
(``reports/taps.rpt``) lists every tap with its net's slack, and the bits
that have no true copy (row H3):

.. list-table::
   :header-rows: 1

   * - Slot
     - True copies
     - Bits on QN
     - Bits without a true copy
     - Gates
   * - 0
     - 16
     - 16 (5 to 7, 13 to 17, 21 to 24, 28 to 31)
     - 28, 31
     - 13
   * - 1
     - 16
     - 16 (3, 5 to 9, 12, 16, 22 to 25, 28 to 31)
     - 12, 22, 28, 31
     - 12

The change takes 25 gates of the 30 allowed, counted before routing. Every
bit without a true copy is on its QN and counted in the sums below.

The report also sums, for each adder endpoint (``execute_result`` D), the
cost of every tap whose net reaches it, from the costs measured at 900 MHz in
run eco-engine-01 (``ECO_TAP_COST``: bit 0 28.7 ps, bit 1 17 ps, bits 2 to 7
6.9 ps, bits 8 to 15 0.2 ps and bits 16 to 31 2.4 ps each). The worst
endpoints, before routing and after, at SS with the flow's constraints:

.. list-table:: Adder endpoints (ps)
   :header-rows: 1

   * - Endpoint
     - Taps reaching it
     - Summed cost
     - Before
     - Predicted
     - After routing
   * - slot 1, ``execute_result[31]``
     - 19
     - 57.0
     - +68.6
     - +11.6
     - +64.5
   * - slot 0, ``execute_result[31]``
     - 17
     - 52.2
     - +77.7
     - +25.5
     - +76.0
   * - slot 1, ``execute_result[30]``
     - 18
     - 54.6
     - +102.6
     - +48.0
     - +98.6
   * - slot 0, ``execute_result[30]``
     - 16
     - 49.8
     - +115.8
     - +66.0
     - +114.2

The summed costs are pessimistic by far: the worst endpoint lost 4.1 ps
against 57 ps predicted. At 900 MHz the same script predicted -26.3 ps for
slot 0's ``execute_result[31]`` (+62.8 ps before), which routed to +44.6 ps.
The table's group figures come from the first 900 MHz attempt, in which every
bit's QN took about 4 fF to a far group. Most of the bits that feed the
adder's critical end now take a true copy or a nearby group. The prediction
is kept as the bound it was meant to be, and every endpoint kept its sign.

The compare paths
-----------------

Each slot's compare path (``extract_field`` to ``execute_pointer``) kept the
base's 150 ps reserve before the change. The expected slack after it was
taken as the base's less what the same tree took from the same slot at
900 MHz (``ECO_COMPARE_COST``, 32.6 and 81.2 ps). At the grade the slots'
select gates are swapped against 900 MHz, so the larger cost fell in slot 0.
After the change each keeps the flow's own setup margin (row H5):

.. list-table:: Compare path slack at SS (ps)
   :header-rows: 1

   * - Slot
     - Before
     - Expected
     - After routing
   * - 0
     - +245.1
     - +212.5
     - +175.1
   * - 1
     - +234.9
     - +153.7
     - +194.8

Routing and timing
------------------

The 100 nets whose pins changed were routed again: the tapped nets, the
decode nets, the spare groups' tie nets and the 25 new nets. The router ended
with no violation, and ``drt::check_drc`` and ``check_wiring`` find nothing.
Timing with the flow's constraints on extracted parasitics (the base on its
own SPEF), and hold read at FF, where the flow's constraints leave
``scan_en`` free and so time the shift paths too:

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Corner
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - SS
     - +41.4
     - +41.4
     - +3.9
     - +3.9
   * - TT
     - +134.9
     - +134.9
     - +9.7
     - +9.7
   * - FF
     - +180.8
     - +180.8
     - +1.3
     - +1.3

The worst setup path stays the pick (``pick_thread[0]`` to
``pick_thread[13]``). No hold repair was needed, so no gate went to it. This
one routed attempt decided the change; sign-off's figures are in run
release-1.4.

The routed netlist was proved equal to the patched RTL with scan outputs
removed (``equivalence-engine-eco``).

Sign-off run
------------

The respun engine was then signed off whole, and its figures written to
``runs/signoff.csv`` under ``sequencer_engine_1ghz_eco``::

  signoff run -j 8 signoff/sequencer_engine_1ghz_eco.toml --record --out build/signoff/sequencer_engine_1ghz_eco

  PASS  frozen       7 of 7 items passed, 220 s
  PASS  rtl          7 of 7 items passed, 506 s
  PASS  mutants      2 of 2 items passed, 1234 s
  PASS  ir           2 of 2 items passed, 1576 s
  SIGNOFF PASS sequencer_engine_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (release 1.2)
     - Respin
   * - setup at SS, ``func``
     - +49.3 ps
     - +49.4 ps
   * - hold at FF, ``func`` and ``shift``
     - +1.8 ps
     - +1.8 ps
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 101
   * - power at TT on the workload
     - 47.13 mW
     - 47.10 mW
   * - static drop
     - 0.41%
     - 0.41% (0.75% share)
   * - worst engine, actions per 1,000 cycles
     - 1,695
     - 1,661

An earlier run of the same configuration on the same layout passed the same
29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row
for it yet. The engine's power for the top's sign-off is written from this
run by ``scripts/engine_power.py`` (47.2 mW). The throughput falls because
the workload's random compares now take more branches, as at 900 MHz.
