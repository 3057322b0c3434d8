grade-eco-cluster-01: the sticky flag on the 1 GHz grade's top
==============================================================

Change 2 of revision B was built on the grade's routed top
(``build/sequencer_cluster_1ghz/final.odb``, routed DEF SHA-256
``9b7e351c…``, as released in release 1.2) by ``flow/eco/cluster.tcl``, from
spare cells and metal only, timed on the respun engine's views (run
grade-eco-engine-01), on commit 884f899::

  make gds-cluster-eco synth-cluster-eco equivalence-cluster-eco cluster-eco-views LEVEL=sequencer_cluster_1ghz

The script is revision B's at 900 MHz (run eco-cluster-01). It finds the
write decode, the live count and the program word write by their logic
function, and takes the spare flop of the status group on an existing leaf
of ``clk``. The flop joins chain 13 between ``u_registers.vectors_inside[2]``
and ``u_registers.u_vectors_in.byte_0[0]``, 0.9 um from it, on the same leaf,
and the chain grows from 658 to 659 of the top's flops.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Spare cell
     - Role
     - Place (um)
   * - ``spare_status_sdfhx1_1``
     - the flag
     - 170.1, 188.6
   * - ``spare_status_nor4xp75_0``
     - clear: a write of ``STATUS`` with bit 3 set
     - 173.5, 188.9
   * - ``spare_status_nor2x1_1``
     - live count not zero, out of reset
     - 173.0, 188.9
   * - ``spare_status_nor2x1_0``
     - hold the flag unless cleared
     - 172.1, 188.6
   * - ``spare_status_ao22x1_0``
     - next state: set by a program word write, else hold
     - 176.4, 188.6
   * - ``spare_status_nor4xp75_1``
     - read term: a read of ``STATUS`` with the flag set
     - 173.9, 188.3
   * - ``spare_status_invx2_0``, ``spare_read_invx2_0``
     - the read term carried to the read group
     - 175.8, 188.6 and 197.2, 243.7
   * - ``spare_read_ao22x1_0``
     - the OR into the D of ``read_data[3]``
     - 198.3, 243.1

That is 8 gates and the flop, of the 30 allowed, and 22 nets whose pins
changed. No cell was added, removed, moved or resized.

The read of the flag
--------------------

``read_data[3]`` is loaded from ``request_index`` of the AHB front end, a
crossing from ``hclk`` bounded to 0.9 ns at the grade. Two estimates
disagreed (review row H6). The 900 MHz record's +151.0 ps, less the 100 ps by
which the bound shrinks, gave about +50 ps. Row V1 of the grade's review
gave a miss of 43 to 54 ps. Both were taken from 900 MHz tops. The +151.0 ps
came from release 1.0's top (eco-cluster-01), whose read path then kept
+234.1 ps, while release 1.1's rebuilt top keeps +156.7 ps before the change
and +33.3 ps after it with the same script (flow constraints, SS), which at a
0.9 ns bound would be a miss of about 67 ps. The grade's top was synthesized
and repaired at 1 GHz, and its read logic is about 100 ps faster: it keeps
+158.9 ps at the 0.9 ns bound before the change.

A planning run (``reports/../plan/read_path.rpt``) made the edits with the
chosen spares in mission mode's constraints and read the path on placement
estimates before any routing. The planning run stops before routing, since
estimated parasitics in the same session changed the incremental global
route of revision B at 900 MHz. The script stops when the path is expected
short, so the OR stays in the read group beside the read multiplexer and
the register, where it was placed::

  u_registers.read_data[3]$_DFF_P_/D setup at slow: base 158.9 ps extracted, 168.1 ps placed;
    with the spares 105.1 ps placed, so 95.8 ps expected after routing

After routing the path keeps +88.7 ps at SS, 7 ps under the estimate::

  load_slew19938/Y (BUFx3_ASAP7_75t_R)        9.5 fF   60.4   707.5
  spare_read_ao22x1_0/Y (AO22x1_ASAP7_75t_R)   1.4 fF   65.7   773.2
  u_registers.read_data[3]$_DFF_P_/D                      0.3   773.5
                       900.0  max_delay, -37.8 library setup time
                                                         88.7   slack (MET)

Timing
------

The flow's figures are on extracted parasitics, the base on its own SPEF.
The flow's constraints keep 25 ps of extra setup on the scan inputs and
``out_ready`` at the grade, so its worst setup at SS reads -5.1 ps on the
base, where sign-off reads +18.9 ps (run release-1.2).

.. list-table:: Slack at the ends that the change touches (ps), base and change
   :header-rows: 1

   * - End
     - SS
     - TT
     - FF
   * - ``read_data[3]`` D, setup
     - +158.9, +88.7
     - +406.3, +360.6
     - +540.9, +508.7
   * - ``read_data[3]`` D, hold
     - +201.9, +161.6
     - +135.2, +103.4
     - +97.1, +72.7
   * - flag D, setup
     - none, +283.2
     - none, +489.0
     - none, +601.1
   * - flag D, hold
     - none, +149.7
     - none, +96.2
     - none, +63.7
   * - flag SI, hold
     - none, +65.0
     - none, +39.3
     - none, +22.2
   * - ``byte_0[0]`` SI (next on the chain), hold
     - +65.0, +80.3
     - +39.4, +49.8
     - +22.3, +30.1
   * - whole top, setup
     - -5.1, -5.0
     - +94.2, +93.8
     - +148.6, +148.3
   * - whole top, hold
     - +27.5, +27.5
     - +13.0, +13.0
     - +1.8, +1.8

The flag's worst setup path at SS is its next state (+283.2 ps); the other
paths of the flag keep more than 280 ps at SS. Hold at FF is unchanged at
+1.8 ps, so no repair was needed. The router ended with no violation and
``drt::check_drc`` finds nothing. This one routed attempt decided the
change; sign-off's figures in both modes are in run release-1.4.

Sign-off run
------------

The respun top was then signed off whole on the respun engine's views and
run, and its figures written to ``runs/signoff.csv`` under
``sequencer_cluster_1ghz_eco``::

  signoff run -j 8 signoff/sequencer_cluster_1ghz_eco.toml --record --out build/signoff/sequencer_cluster_1ghz_eco

  PASS  crossings    10 of 10 items passed, 199 s
  PASS  frozen       7 of 7 items passed, 458 s
  PASS  slack        36 of 36 items passed, 717 s
  PASS  ir           2 of 2 items passed, 1359 s
  SIGNOFF PASS sequencer_cluster_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (release 1.2)
     - Respin
   * - setup at SS, ``func``, worst (a scan input in mission mode)
     - +18.9 ps
     - +15.2 ps (``scan_in[10]``)
   * - ``read_data[3]`` D, setup at SS against 0.9 ns
     -
     - +105.9 ps
   * - setup at SS, ``shift``
     - +134.7 ps
     - +105.9 ps (the same ``read_data[3]`` path)
   * - hold at FF, ``func`` and ``shift``
     - +2.7, +6.1 ps
     - +2.7, +6.1 ps
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 22
   * - power at TT on the workload, engines at 47.2 mW
     - 394.8 mW
     - 394.8 mW
   * - static drop, VSS and VDD
     - 1.44%, 1.23%
     - 1.44%, 1.23% (1.75% share)
   * - worst engine, actions per 1,000 cycles
     - 1,695
     - 1,661

The worst setup path is the grade's (``scan_in[10]`` to
``u_column_1.east_collect_data[236]`` SI), 3.7 ps shorter of slack. A
``--only slack`` run of the grade's configuration on the grade's routed top
in the same session gave +18.9 ps on that path, as released. Sign-off's port
reference register moved from ``u_column_3.program_data[1]`` (695.0 ps at SS)
to ``u_egress.g_entry[4].stored_data[41]`` (697.8 ps) once the flag's flop
joined the clocked registers, which starts ``scan_in`` 2.8 ps later. The
other 0.8 ps lie along the path from the pin, and were not traced.

Sign-off reads the flag's read path 17 ps better than the flow (+105.9 against
+88.7 ps), and in ``shift`` the same crossing is the worst setup path, since
the crossing bound does not follow the shift clock. Mutants were all caught
(100% of all and of control mutants), with 99.4% of lines and 98.7% of
branches covered.
