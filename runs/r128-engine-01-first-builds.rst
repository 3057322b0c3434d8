r128-engine-01 to -04: the derivative's engine from the first build to a clean route
====================================================================================

The derivative's engine was built with the base's flow (``make gds
LEVEL=sequencer_engine_ram128``), its outline sized from synthesis: 3,443.1
um2 of cells after the scan swap and 3,451.0 um2 of macros gave a core of
90.288 x 153.360 um. Each run below took the whole flow from synthesis to the
routed database, in about a minute on 8 threads.

Worst setup path of each class at SS in the flow's view, on the placed engine
with ideal clocks and on the routed engine with its extracted wires, from
``scripts/path_classes.tcl``. Release 1.1's engine, rebuilt byte-identical in
this session, is on the left.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, placed / routed
     - Derivative, placed / routed (r128-engine-04)
   * - pick
     - +82.6 / +80.3 ps
     - +115.8 / +44.0 ps
   * - fetch to the macro enables (gate ``ENA`` or macro input)
     - +371.6 / +394.0 ps
     - +409.2 / +327.0 ps
   * - bank read through the multiplexer
     - +661.8 / +646.9 ps
     - +503.5 / +452.1 ps
   * - bank select register to the slots
     - none
     - +302.3 / +190.4 ps
   * - pointer loop
     - +333.9 / +319.3 ps
     - +310.3 / +272.4 ps
   * - slot's add
     - +41.2 / +62.8 ps
     - +96.4 / +59.2 ps
   * - header-vector outputs
     - +403.9 / +379.1 ps
     - +419.8 / +399.6 ps
   * - input ports (``scan_en``)
     - +111.9 / +99.5 ps
     - +139.5 / +65.1 ps
   * - output ports
     - +120.6 / +104.5 ps
     - +142.0 / +104.3 ps

No class needed a fix at placement. The pick lost 70 ps from placement to
routing against 2 ps in the base, and stays the engine's worst register path;
sign-off's slack check read the engine's worst setup at +53.3 ps (run
r128-engine-05).

r128-engine-01
--------------

Macros abutted in each column, a 3 um cell-free band in front of their pin
edges, and the wrapper's ``ICGx1`` gates on the macro clocks. Setup +52.1 ps at
SS and hold +7.7 ps at FF in the routed flow, and six router violations, all
M4 spacing at the three joints of the west column::

  violation type: Metal Spacing
    srcs: net:_07187_ inst:u_action_store.bank\[0\].u_bank.u_lower_macro
    bbox = (17.7760, 88.5600) - (17.8000, 88.6080) on Layer M4

The first pin of a ``fakeram7_128x64`` lies 0.048 um above its lower edge, so
an abutted macro's pin faces its neighbour's M4 obstruction at 0.048 um. The
gates drove the macros' 25 fF clock pins with 385 ps of slew and 191 ps of
delay at SS. Fixes: a channel between the macros of a column, which the
pin-track rule makes 2.16 um, and the macro gates sized to ``ICGx5`` in the
clock-tree stage.

r128-engine-02
--------------

No router violation. Setup +65.9 ps at SS. Hold at FF -4.8 ps on the write
data of ``u_action_store.bank[2]`` (``wd_in[0]`` of the lower macro), which
needs 50 ps of hold behind the gated clock: the hold repair on the global
routes had met it, the detailed route took it under. Fix: the routed hold
stage of the 1 GHz grade, one delay cell in front of each end under 4 ps, which
gave +0.4 ps.

r128-engine-03
--------------

The first whole sign-off run on r128-engine-02's database failed two checks:

* ir: ``drop/VDD: 0.88371 % (at most 0.75), 6.19 mV at
  clkbuf_macro_slot_0__u_vector_port_u_bank_u_macro (13.176, 56.97)``, and
  0.86% on VSS. Elsewhere the drop stayed under 3.2 mV. By the core grid's
  M5 pitch and offset (5.4 and 0.3 um), the strap at x = 12.18 um lies within
  3 um of the west header-vector bank (its edge at 9.44 um) but not within
  2 um, so with the wider band the rows beside that bank start at 12.44 um
  and first meet a strap at 17.58 um, and the bank's clock buffer stands at
  their end. This was worked out from the settings, not read from the
  database. Fix: the band back to the base's 2 um, since the router had left
  no violation at the pin edges; the drop then fell to 0.38%.
* sdc: ``cell 'fakeram_256x64' not found`` at the two derate lines of the
  engine's constraints, so the derivative's macros kept the 5% derate. Fix:
  the constraints derate every SRAM view found by pattern; the base's engine
  rebuilt byte-identical with the change.

Every other check passed, bench, coverage and mutants included.

r128-engine-04
--------------

The 2 um band. No router violation, setup +44.0 ps at SS, hold -0.9 ps at FF
before the hold stage and -0.4 ps after it. The end that missed was one that
had met by 0.6 ps: both macros of a bank share each write data net, and the
delay cell in front of the lower macro's ``wd_in[37]`` speeded up the upper
macro's. Fix: the hold stage repeats, up to three rounds, until no end is under
its margin. Two rounds placed 14 delay cells and left +4.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup at SS
     - Hold at FF
     - Drop (sign-off)
   * - r128-engine-01
     - 6
     - +52.1 ps
     - +7.7 ps
     - not run
   * - r128-engine-02
     - 0
     - +65.9 ps
     - -4.8 ps, +0.4 ps after the hold stage
     - 0.88% (r128-engine-03)
   * - r128-engine-04
     - 0
     - +44.0 ps
     - +4.0 ps after two rounds
     - 0.38% (r128-engine-05)

The figures are the flow's own at the routed stage; sign-off's are in run
r128-engine-05.
