grade-eco-engine-02: the all-ones taps off the adder's worst path at the grade
=============================================================================

Release 1.5 laid out the 1 GHz grade again from the mended RTL, and the
all-ones compare of revision B was made again on the new routed engine by the
same script. That change took the adder's worst path (slot 0,
``extract_field[0]`` to ``execute_result[31]``) from +20.2 to -5.5 ps in the
flow's extracted timing at SS; sign-off read +0.8 ps on the engine alone, and
the project's flat timing at SS read -5.5 ps inside engine 3, so the flat
timing check failed at revision B at the grade.

The cause
---------

Field bit 0 of slot 0 has one inverted copy (``_21548_``, INVx1), and that
copy starts the adder's worst path: it drives the path's NAND2 (``_21558_``)
and two cells that keep over 370 ps (an AO32 and an OA211 beside it). The
register's QN is on the path as well (slack 20.5 ps at both), so the script's
rule took the copy as the tap. The tap, an input of the NAND4 spare of the grid group below (4.1 um from
the register), took the copy's net from 2.0 to 4.4 fF. The copy's delay grew
from 26.8 to 40.2 ps, the NAND2 after it took 8.3 ps more on the slower edge,
and the register's QN and the first full adder took about 1 ps each; the
path's later cells kept their delays to 0.3 ps.

The nearest spare of any kind lies 2.5 um from the register, in the same
group, so no nearer gate could take the tap. Tapping the register's QN would
load the weaker driver of the same path.

The change
----------

``flow/eco/engine.tcl`` now takes a true copy whose slack does not cover its
tap's cost and 20 ps more (``ECO_TAP_RESERVE``) through a spare pair: a NOR2
with its second input left on the spare tie, which inverts, and an INVx2
after it. The INVx2 gives the tap and takes the copy's loads whose outputs keep
150 ps (``ECO_TAP_SLACK``), so the copy drives one gate input in place of
three. The pair is chosen by the same nearest-spare rule as the other gates.

Of the taps at 900 MHz and at the grade, only bit 0 of slot 0 at the grade falls under the
rule (20.5 ps against 28.7 + 20). At 900 MHz the lowest tap keeps 65.8 ps, and
``make signoff-build-eco`` wrote revision B's engine DEF unchanged (SHA-256
``53662d42…``). The grade's respin then ran with
``make LEVEL=sequencer_cluster_1ghz signoff-build-eco`` on commit aed0607:

- ``spare_grid_1_3_nor2x1_0`` A from the copy, output
  ``eco_slot_0_field_0_inverted``; ``spare_grid_1_3_invx2_0`` after it, output
  ``eco_slot_0_field_0_copy``, which feeds the NAND4 of the tap and the AO32's
  A1 and the OA211's A2.
- 28 gates of the 30 allowed (26 before), counted before routing; 103 nets
  routed again (101 before); no cell added, removed, moved or resized. The
  router and ``drt::check_drc`` reported no violation.
- The routed netlist was proved equal to the patched RTL
  (``equivalence-engine-eco``). The respun top's DEF came out unchanged
  (SHA-256 ``a5c8a038…``), since the engine's outline and pins do not move.

Figures
-------

The flow's timing with the flow's constraints on extracted parasitics, the
base on its own SPEF (``reports/final_timing.rpt``, ``reports/taps_after.rpt``):

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Corner
     - Base (grade)
     - Release 1.5's respin
     - This respin
   * - SS setup
     - +20.2
     - -5.5
     - +9.7
   * - TT setup
     - +143.6
     - +143.4
     - +143.4
   * - FF setup
     - +192.4
     - +192.5
     - +192.5
   * - SS hold
     - +21.4
     - +21.6
     - +21.5
   * - FF hold
     - +7.4
     - +7.4
     - +7.4

The pair costs the path 10.5 ps, against 25.7 ps for the plain tap: the copy's
net is 2.8 fF. Slot 0's ``execute_result[14]`` is next (+19.8 ps). Each slot's
compare path keeps +212.4 ps.

Sign-off's timing group on the respun engine, with its figures written to
``runs/signoff.csv``::

  signoff run signoff/sequencer_engine_1ghz_eco.toml --only timing --record -j 4 --out OUT

  PASS  slack        36 of 36 items passed
  figures: period_ns=1 setup_slack_ns=0.015315 hold_slack_ns=0.009019 timed_endpoints=28532 exceptions=4 excepted_endpoints=0

Setup at SS is +15.3 ps (release 1.5: +0.8 ps), hold at FF +9.0 ps as before.
The project's own checks on revision B at the grade
(``make LEVEL=sequencer_cluster_1ghz signoff-own-checks-eco``) then passed in
the working checkout: flat timing at SS reads +9.7 ps on the registers (engine
0, the same path), +304.3 ps at TT and +462.1 ps at FF, with register hold
+21.8, +10.2 and +3.7 ps; the layer comparison, scan shift, four-state runs,
cell targets and drop-in check passed as well.

Not run here: the whole sign-off of both respun levels, which run release-1.6
made from a clean clone.
