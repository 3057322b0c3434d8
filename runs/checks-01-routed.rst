checks-01: the project's own checks on the routed levels
========================================================

The scan shift, four-state, flat timing and cell target checks ran on the
routed engine of engine-05 and the routed top of cluster-07, with each level's
final netlist, DEF and extracted parasitics and the clock trees propagated::

  make -k scan-shift four-state flat-timing cell-targets \
    ENGINE_NETLIST=build/sequencer_engine/final.v CLUSTER_NETLIST=build/sequencer_cluster/final.v \
    ENGINE_DEF=build/sequencer_engine/final.def CLUSTER_DEF=build/sequencer_cluster/final.def \
    ENGINE_SPEF=build/sequencer_engine/final.spef CLUSTER_SPEF=build/sequencer_cluster/final.spef \
    FLAT_CLOCKS=propagated

(with absolute paths). It took three minutes. Until now these checks had run
only on the placed levels in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
     - Figure
   * - Scan shift
     - engine
     - pass
     - 8 chains, 6,670 flops (833 or 834 a chain)
   * - Scan shift
     - top
     - pass
     - 17 chains, 63,975 flops (3,987 to 3,996 on each ``clk`` chain, 91 on the ``hclk`` chain)
   * - Four-state, RTL and final netlist
     - engine
     - pass
     - no unknown control output, 97 cycles after reset
   * - Four-state, RTL and final netlist
     - top
     - pass
     - no unknown control output, 283 core cycles after reset
   * - Flat timing, SS
     - both
     - fail
     - hold -7.9 ps (TNS -13.1 ps), ``scan_in[4]`` to ``u_column_0.load_data[131]``
   * - Flat timing, TT
     - both
     - pass
     - setup +172.1 ps, hold +10.6 ps
   * - Flat timing, FF
     - both
     - pass
     - setup +222.8 ps, hold +9.2 ps
   * - SLVT share
     - engine, top
     - pass
     - 0.8%, 2.8% (at most 28%)
   * - Spare area
     - engine
     - fail
     - 77.2 um2 over 3,865.0 um2, 1.997% (at least 2%)
   * - Spare area
     - top
     - fail
     - 134.1 um2 over 8,169.7 um2, 1.64% (at least 2%)
   * - Spare reach
     - engine, top
     - pass
     - farthest flop 14.0 um, 18.8 um (at most 25 um)
   * - Spare flops on working clock leaves
     - engine
     - fail
     - 28 of 74 spare flops on leaves of their own
   * - Spare flops on working clock leaves
     - top
     - pass
     - 136 spare flops
   * - Spare flop inputs tied
     - engine, top
     - pass
     -

Flat timing
-----------

Every path across the engine boundary meets setup and hold at all three
corners. At SS the worst boundary paths are::

  top to engine  setup    345.4 ps  u_column_3.load_valid -> u_engine_7/load_valid_pin
  top to engine  hold     165.7 ps  u_column_1.program_data[53] -> u_engine_2/program_data_pin[53]
  engine to top  setup    140.3 ps  u_engine_1/unload_valid_pin -> u_column_0.east_collect_tag[14]
  engine to top  hold      62.2 ps  u_engine_0/unload_data_pin[90] -> u_column_0.east_collect_data[90]
  overall        setup     51.6 ps, tns 0.0 ps  u_engine_6/u_thread_table.half[0].thread[0].present.ready -> u_engine_6/u_scheduler.pick_thread[4]
  overall        hold      -7.9 ps, tns -13.1 ps  scan_in[4] -> u_column_0.load_data[131]/SI

The failing path starts at a scan input, which is idle in mission mode, and
lies wholly in the top. The top's sign-off timing of the same layout, with the
engines as timing views, gives it +14.9 ps of hold at SS. The difference is
the reference of the port budget.
The constraints place the outside clock edge at the mean clock arrival of
the registers. In the flat view that mean includes the 53,360 registers inside
the engines, which arrive earlier than the top's own, so the reference pin
becomes an engine register (``u_engine_2/...vector_word[2].stored[31]/CLK`` at
587.6 ps, early) while the capturing register's clock arrives at 711.1 ps::

  587.6   u_engine_2/u_unload_gearbox.half[0].u_buffer.vector_word[2].stored[31]$_DFF_P_/CLK
    0.0   input external delay
  720.7   data arrival time
  728.6   data required time (clock 711.1, uncertainty 8.0, hold 9.6)
   -7.9   slack (VIOLATED)

Two fixes are possible: the flat check can place the port budgets at the mean
arrival of the top's own registers, as the top's constraints do when the
engine is a timing view, or the top's hold repair can keep a larger margin on
the scan inputs. Neither was made here, because the first changes a check
and the second changes the layout that sign-off has just judged.

Cell targets
------------

Both levels size their spare groups on the placed cell area, and the cell
area grows after placement. The engine takes no growth into account, so its
share falls from 2.2% when placed to 1.997% when routed (3,488.7 um2 of cells
when the groups were made, 3,865.0 um2 routed). The top allows for growth of
1.2 (``SPARE_AREA_GROWTH``), but its cells grew by 1.50, from 5,463.7 um2 when
the groups were made to 8,169.7 um2 routed, mostly through the 8,164 hold
buffers that the routing stage inserted. The top needs 29.3 um2 more spares
(16 groups of the common recipe of 1.91 um2), or a growth allowance of about
1.6, and the engine a growth allowance of about 1.15.

The engine's clock tree stage put the spare flops of 14 grid groups, in the
rows nearest the north and south edges, on 11 leaf buffers that drive nothing
else (``clkbuf_leaf_38_clk`` drives only ``spare_grid_0_1_sdfhx1_0`` and
``_1``). The specification asks for spare flops on existing leaves. Both levels
leave the spare flops free for the tree builder, and at the top every one of
them happened to land on a leaf with working flops. A step after the tree that
moves each spare flop's clock pin to the nearest leaf with working flops, and
removes the emptied buffers, would hold at both levels.

Both fixes change the layout of a level, and with it the sign-off runs that
this record goes with, so they were left for the next rebuild.
