grade-engine-01: the engine at 1 GHz in release 1.1's outline
=============================================================

The grade's engine was built with the base's flow and scripts, with
``clk`` at 1.000 ns in the constraints and release 1.1's core (89.532 x
152.280 um) fixed in the floorplan (``make gds LEVEL=sequencer_engine_1ghz``).
Synthesis at the shorter period gave 16,185 cells, 2.9% of them SLVT, against
1.0% SLVT in release 1.1: synthesis and repair took SLVT only on the cones
that missed, and sized the rest.

Worst setup path of each class at SS, read on the placed engine with ideal
clocks (the flow's view) and in sign-off's slack check on the routed engine.
Release 1.1's sign-off figures are from a slack run on its rebuilt engine,
whose routed DEF is byte-identical to the released one.

.. list-table::
   :header-rows: 1

   * - Class (worst endpoint)
     - Release 1.1, placed / sign-off
     - Expected at 1 GHz
     - Grade, placed / sign-off
   * - pick (``u_scheduler.pick_thread``)
     - +82.6 / +93.6 ps
     - -17.5 ps
     - +59.8 / +49.3 ps
   * - pointer loop (``execute_pointer``)
     - +333.9 / +332.2 ps
     - +221.1 ps
     - +230.9 / +240.3 ps
   * - slot's add (``extract_field`` to ``execute_result``)
     - +41.2 / +68.6 ps
     - -42.5 ps
     - +51.1 / +74.4 ps
   * - SRAM outputs (``rdata_out`` to ``extract_field``)
     - +403.9 / +415.7 ps
     - +304.6 ps
     - +304.0 / +310.9 ps
   * - input ports at 60% of the period
     - +193.3 ps (sign-off)
     - +149 ps
     - +151.8 ps (sign-off)
   * - output ports at 60% of the period
     - +139.1 ps (sign-off)
     - +95 ps
     - +141.6 ps (sign-off)

The add and the pick, which would have missed by 42.5 and 17.5 ps with
release 1.1's cells, close in synthesis and repair at the grade's period.
Along the worst routed pick and add paths most cells are LVT or SLVT, while
the worst pointer-loop and SRAM-output paths are RVT throughout, and the
whole engine stays at 3.4% SLVT after routing (658 of 19,098 cells, by the
project's cell check). The routed flow read +41.4 ps of setup at SS.

Hold was the one miss. The routed flow read -1.8 ps at FF, and sign-off's
slack check -3.4 ps, both on a write input of an action-store macro
(``u_action_store.bank[1]`` ``wd_in[17]``), which needs 50 ps of hold behind
the macro's later clock. The hold repair had ended on the global routes
with that end just met, and the detailed route shortened its wire. Run
grade-engine-02 repairs it on the routed wires.
