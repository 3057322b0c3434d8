=================
Integration notes
=================

The header-vector action sequencer cluster (``sequencer_cluster``) is a hard
block of 402.732 x 359.100 um in ASAP7, placed four times on the chip. It
takes header vectors from the parser on its west edge, returns them to the
traffic manager on its east edge, and is programmed over AHB-Lite from its
north edge. Its eight engines (``sequencer_engine``) are hardened inside it and
need no work at chip level. Ports, pin timing and registers are specified
in the interface specification.


Changes from release 1.0
========================

Release 1.1 took most of the hold buffers out of both levels, so each engine
shrank to 91.692 x 154.440 um and the cluster with it. For chip integration:

- The block is 402.732 x 359.100 um, 5.346 um narrower and 4.860 um lower
  than in release 1.0 (408.078 x 363.960 um).
- Every port keeps its edge, layer and clock, but the pins move: the spine
  lies 2.43 um lower and the central channel about 2.7 um further west, and
  the pins are placed again along them. Take their positions from the 1.1
  LEF.
- The timing views are new. The clock insertion delays of the table below
  are lower, by about 25 ps at SS and 15 ps at FF at the mean of the top's
  registers, and their spread is smaller.
- The port budgets, the modes and the hand-off files and their names are
  unchanged.

Pins by edge
============

The link pins lie on the west and east edges within the 50 um spine between
the two rows of engines (y from 154.4 to 204.7 um in the cluster's frame,
origin at its south-west corner). The AHB, clock, reset and scan pins
lie on the north edge above the central channel, between columns 1 and 2.
The measured outline and pin positions are those of the hand-off LEF. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Clock
     - Budget outside the cluster
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[255:0]``, ``in_tag[15:0]``
     - 274
     - M4, M6
     - ``clk``
     - 450 ps each way
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[255:0]``, ``out_tag[15:0]``
     - 274
     - M4, M6
     - ``clk``
     - 560 ps each way
   * - north
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - 97
     - M5, M7
     - ``hclk``
     - 1.5 ns each way
   * - north, middle
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 4
     - M5
     -
     -
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
     - M5, M7
     -
     - 3 ns each way in shift mode

The budgets are the share of the ``clk`` period (1.111 ns) or the ``hclk``
period (3.333 ns) left to the logic outside the cluster, counted from the
mean clock arrival at the cluster's port registers. Every input is
registered at the edge except ``out_ready``, which moves the egress output
register in the same cycle, so the traffic manager should drive
``out_ready`` from a register. Every output comes from a register.

The cluster routes signals on M1 to M7 and uses M8 and M9 for power, so
chip-level signals must not cross it.

Keep-out
--------

A region of 25 x 35 um in the spine, centred vertically in it and ending
2 um east of the channel between columns 0 and 1 (x from 80.676 to
105.678 um and y from 161.865 to 197.235 um), is kept free of cells and of
the cluster's routing on M1 to M4, for the process monitor and droop
detector that power management reads. The
cluster routes on M5 to M7 over it.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Integration provides
   * - ``clk``
     - 1.111 ns (900 MHz) in functional use, 10 ns in scan shift. The
       constraints allow 30 ps of uncertainty for setup and 8 ps for hold.
   * - ``hclk``
     - 3.333 ns (300 MHz) in functional use, 10 ns in scan shift,
       asynchronous to ``clk``, with 100 ps of uncertainty. It may stop
       between transfers, and traffic does not need it.
   * - ``rst_n``
     - Active low and asynchronous at the pin, held low for at least 8
       cycles of ``clk``, because the cluster takes up to five cycles to
       enter reset. The parser and the traffic manager must be reset by the
       same ``rst_n``.
   * - ``hresetn``
     - Active low, deasserted on an ``hclk`` edge as AHB-Lite requires. It
       may assert at any time.

``rst_n`` is synchronized inside and then held for 32 more ``clk`` cycles,
so the cluster leaves reset about 34 ``clk`` cycles after ``rst_n`` rises,
with ``in_ready`` and ``out_valid`` low until then. A core reset drops
every vector in the cluster, and both links restart at beat 0, which is
correct only if the parser and the traffic manager restart with it. A core
reset clears the registers but not the action stores. The program therefore
survives it, except that a program word whose write ended with ERROR must
be written again.

A reset of the AHB domain alone leaves traffic running. After ``hresetn``
rises, the first served transfer is held in wait states for at least 8
``hclk`` cycles.


Clock balancing
---------------

Both trees start at their pins, so the chip balances the cluster by the
insertion delay from ``clk`` and ``hclk`` to the registers. The table gives
it at each corner without on-chip derate, as the timing views hold it, for
the latest edge at each register (min, mean and max over the registers, ps).
The engines' registers count as their clock pins plus the engine view's own
insertion delay. The spread is the largest difference between two registers
of one clock, which is the skew that chip-level timing of the ports sees.
The figures come from ``make clock-corners-cluster`` on the routed top of
release 1.5, which writes the early edge as well.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, top registers
     - ``clk``, engines' registers
     - ``clk`` spread
     - ``hclk`` registers
     - ``hclk`` spread
   * - SS
     - 670.8, 683.0, 702.1
     - 683.0, 684.0, 685.4
     - 31.3
     - 279.9, 282.5, 285.9
     - 6.0
   * - TT
     - 480.1, 490.4, 507.0
     - 494.2, 495.0, 496.4
     - 26.9
     - 196.0, 198.4, 202.8
     - 6.8
   * - FF
     - 368.3, 379.3, 394.2
     - 386.6, 387.4, 388.7
     - 26.0
     - 147.6, 149.8, 154.7
     - 7.1

Every input of both clock networks, buffers and clock gates included, stays
within 60 ps of slew at TT (53.9 ps at worst, a driver of tap 3).
The port budgets of the interface specification count from the mean clock
arrival at the cluster's port registers.

AHB address window
==================

The cluster decodes ``ahb_haddr[15:0]`` as a byte offset, so the fabric
gives it a window of 64 KB and decodes the upper address bits into
``ahb_hsel``. The registers lie at offsets 0x000 to 0x028 and 0x040 to
0x07C. Every other offset in the window, any access that is not a whole
aligned word, and any access while the core is in reset ends with an ERROR
response. Every served transfer has wait states, whose number depends on
the phase of the two clocks.


Scan
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``clk`` and ``hclk``
   * - ``func``
     - 0
     - 0
     - 1.111 ns and 3.333 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns each

Every flip-flop is a scan flip-flop, and every clock gate is opened by
``scan_en`` in shift. ``scan_in[15:0]`` and ``scan_out[15:0]`` are 16 chains
on ``clk``. Chains 0 to 7 run through engine chains 0 to 7 of the north
row's four engines, chains 8 to 15 through those of the south row, and each
also holds a share of the top's own flip-flops. ``scan_in[16]`` and
``scan_out[16]`` are one chain on ``hclk`` through the AHB front end. The
chain lengths are in the scan run of each level (run table in runs/).


Hand-off views
==============

``make handoff`` builds the views of both levels from a clean checkout into
``build/<level>/handoff/``, where ``<level>`` is ``sequencer_engine`` or
``sequencer_cluster``. The metal-only respin (revision B) keeps the outline,
the pins and every layer below M1 of both levels, and ``make handoff-eco``
writes its views into ``build/<level>_eco/handoff/``. ``make layer-compare``
gives the comparison of each level's two streams, which must show no change
below M1.

The abstracts and timing views are written from the routed level, each corner
in a session of its own, with extracted parasitics, propagated clocks, no
on-chip derate and constraints without ``set_driving_cell``. The top's views
are written with the engine views of the same corner and revision. Revision
B's top abstract is written as well and compared with the base's
(``reports/abstract_compare.rpt`` in its build folder). It equals the base's
byte for byte. Revision B's top timing views have the same arcs as the
base's. The sticky flag changes only paths inside the top, so no arc moves by
more than 0.8 ps (the hold check of ``scan_in[3]`` at SS, on the top of run
cluster-12).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Base, written by
     - Revision B, written by
   * - ``<level>.gds``
     - the routed layout, with the engines' layouts merged at the cluster
     - ``handoff``
     - ``handoff-eco``
   * - ``<level>.v``
     - the routed Verilog netlist, scan chains stitched, without the
       physical-only cells
     - ``handoff``
     - ``handoff-eco``
   * - ``<level>.spef``
     - parasitics of the routed level (ASAP7 has one set of RC rules, so one
       file serves every corner)
     - ``handoff``
     - ``handoff-eco``
   * - ``constraints/<level>.func.sdc``
     - constraints of the functional mode
     - ``handoff``
     - ``handoff-eco``
   * - ``constraints/<level>.shift.sdc``
     - constraints of the scan shift mode
     - ``handoff``
     - ``handoff-eco``
   * - ``sequencer_engine.lef``
     - the engine's abstract: outline, pins and routing obstructions on M1
       to M6
     - ``engine-views``
     - ``engine-eco-views``
   * - ``sequencer_engine_SS.lib``, ``sequencer_engine_TT.lib``,
       ``sequencer_engine_FF.lib``
     - the engine's timing views for the slow (SS, 0.63 V, 100 C), typical
       (TT) and fast (FF, 0.77 V, 0 C) corners
     - ``engine-views``
     - ``engine-eco-views``
   * - ``sequencer_engine_SS.spef``, ``sequencer_engine_TT.spef``,
       ``sequencer_engine_FF.spef``
     - the parasitics that each of the engine's timing views was written
       from
     - ``engine-views``
     - ``engine-eco-views``
   * - ``sequencer_cluster.lef``
     - the top's abstract: outline, pins, every layer obstructed over the
       whole die, and the power pins on M9
     - ``cluster-views``
     - ``cluster-eco-views``
   * - ``sequencer_cluster_SS.lib``, ``sequencer_cluster_TT.lib``,
       ``sequencer_cluster_FF.lib``
     - the top's timing views for the same three corners
     - ``cluster-views``
     - ``cluster-eco-views``
   * - ``sequencer_cluster_SS.spef``, ``sequencer_cluster_TT.spef``,
       ``sequencer_cluster_FF.spef``
     - the parasitics that each of the top's timing views was written from
     - ``cluster-views``
     - ``cluster-eco-views``

``handoff`` and ``handoff-eco`` run the views targets of their revision
first, so either builds its whole folder. The release run of release 1.0
(commit 0240fbc, run release-1.0) wrote both folders from a clean clone.

The Liberty views of the SRAM macros inside the engines are typical only
and are derated by 10% at every corner, so the timing of paths through the
macros in these views is an estimate.

Constraints
-----------

``<level>.func.sdc`` constrains the functional mode and
``<level>.shift.sdc`` the scan shift mode, as given in the Scan section. The
timer writes each from the routed level after reading the project's
constraints of that mode, so every value is resolved and neither file
sources another. Clocks are propagated. Each input and output delay counts
from the clock pin of one register (``-reference_pin``), the register nearest
the mean clock arrival at all three corners together, so the files are read
with the level's netlist. Sign-off reads each corner alone and takes the
register nearest that corner's mean. With sign-off's parasitics and
libraries, the slack of a port path under these files differs from sign-off's
by at most 4.1 ps (the engine's port hold at SS).

The build reads each file back in a new session with only the netlist, the
libraries and the parasitics. It fails unless the unconstrained endpoints,
the findings of the constraint check and the setup and hold slack at every
corner are those of the project's constraints.


Power
=====

The cluster's supplies are VDD and VSS. Inside, the engines have M1 and M2
rails with M5 and M6 straps, M7 straps over the engines join their M6 pins,
and M8 and M9 form a mesh over the whole cluster. The power pins are the
M9 straps. The IR sign-off assumes VDD and VSS bumps each on a 40 um pitch
over the whole cluster, with 16 um pads, each modelled as several source
points on the M9 straps under its pad. A chip bump map that differs from
this needs a new IR run of the cluster.

The static drop limit of 2.5% per rail, measured from the bumps, is divided
into 0.75% inside each engine and 1.75% in the cluster's own grid, because the
two drops add. Drop in the package and the bumps themselves is outside
this budget. On the workload run at TT, each engine draws 42.5 mW and the
whole cluster 355.2 mW, of which the top's own cells draw 15.2 mW, and the
worst static drop is 1.29% of the supply on VSS and 1.11% on VDD (run
release-1.5).
The macros' share rests on their stated power and typical-only views, so
these figures are estimates.


The 1 GHz grade
===============

Release 1.2 adds a second speed grade of the cluster for a faster part of
the chip, with ``clk`` at 1.000 ns. It is built from the same RTL as
the 900 MHz base and drops into the same place in the chip floorplan. Its
configurations are ``sequencer_engine_1ghz`` and ``sequencer_cluster_1ghz``,
and ``make handoff-1ghz`` writes its views into
``build/sequencer_engine_1ghz/handoff/`` and
``build/sequencer_cluster_1ghz/handoff/``, with the same file names as the
base's (section Hand-off views).

.. image:: images/cluster_1ghz_routed.png
   :width: 400
   :alt: routed 1 GHz cluster, the same die, engines, channels and keep-out as the base

``make picture-1ghz`` writes this picture of the grade's routed top from its
layout, drawn as the base's in the README.

What is equal
-------------

The footprint is release 1.1's: the cluster's die (402.732 x 359.100 um),
every signal pin with its name, layer, shape and position, the engines'
places and orientations, the channels, the monitor keep-out, the power grid
with its M9 power pins, and the bump plan that the IR sign-off assumes. The
engine's outline and pins are release 1.1's as well. ``make dropin-check``
compares the grade's engine abstract and top layout with the base's from the
same build and fails on any difference; the release run found none. The
port names, directions, clocks, modes, port budgets in absolute terms (west
450 ps, east 560 ps, AHB 1.5 ns), the register map and the hand-off file
names are the base's.

What differs
------------

- ``clk`` runs at 1.000 ns with 30 ps of setup and 8 ps of hold
  uncertainty, and every ``clk``/``hclk`` crossing is bounded at 0.9 ns.
- ``scan_in`` in ``func`` keeps the specification's 60% of the period,
  which is 600 ps at the grade against 667 ps at 900 MHz. The chip's scan
  drivers must meet it.
- The timing views are new: every arc of both levels, and the clock
  insertion of the table below.
- Power at TT on the workload: 47.0 mW per engine (42.5 mW at 900 MHz) and
  393.7 mW for the whole cluster (355.2 mW), of which the top's own
  cells draw 16.9 mW (15.2 mW). The worst static drop is 1.43% of the
  supply on VSS and 1.23% on VDD (1.29% and 1.11%), under the same
  bump plan.
- Threshold mix by cell count: the engine has 0.8% SLVT (1.4% at 900 MHz)
  and the top 3.0% (3.8%).
- Function: the grade has the base's function, without revision B's
  changes. A compare on an all-ones field falls through to the next action
  as in release 1.1, and ``STATUS`` bit 3 always reads 0. A chip that mixes
  grades must allow for that difference.

Clock insertion of the grade's routed top, from ``make
clock-corners-cluster LEVEL=sequencer_cluster_1ghz``, latest edge, min, mean
and max over the registers, ps, as in section Clock balancing:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, top registers
     - ``clk``, engines' registers
     - ``clk`` spread
     - ``hclk`` registers
     - ``hclk`` spread
   * - SS
     - 661.1, 678.5, 694.2
     - 683.6, 686.6, 688.8
     - 33.2
     - 309.0, 310.8, 313.3
     - 4.2
   * - TT
     - 475.8, 487.6, 500.4
     - 490.1, 493.0, 495.2
     - 24.7
     - 216.5, 218.7, 220.1
     - 3.7
   * - FF
     - 367.3, 377.4, 389.0
     - 382.5, 385.2, 387.2
     - 21.7
     - 163.1, 165.4, 167.1
     - 4.0

Every input of both clock networks stays within 60 ps of slew at TT
(48.7 ps at worst, the clock buffer of column 0).


Revision B at the 1 GHz grade
=============================

Release 1.4 adds revision B's two changes to the 1 GHz grade, as a
metal-only respin of the grade's routed engine and top. Its configurations
are ``sequencer_engine_1ghz_eco`` and ``sequencer_cluster_1ghz_eco``, and
``make handoff-1ghz-eco`` writes its views into
``build/sequencer_engine_1ghz_eco/handoff/`` and
``build/sequencer_cluster_1ghz_eco/handoff/``, with the same file names as
the base's. Everything below M1 is the grade's, in every engine too, so the
footprint, pins, power grid and bump plan are release 1.1's and the drop-in
comparison holds.

What differs from the grade:

- Function: a compare whose extracted field reads all ones is taken, and
  ``STATUS`` bit 3 is the sticky flag, as in revision B at 900 MHz.
- Nets: in each engine, the 64 tapped field nets (QN or an existing
  inverter of it), the two compare decode nets at the pointer select, the
  tie nets of the spare groups used and 28 new nets, two of which take the
  quiet loads of field bit 0's copy in slot 0; in the top, the
  write decode, live count, program word write, reset and read data nets
  that the flag taps, the link of chain 13 that it joins, and 8 new nets.
  Runs grade-eco-engine-01, grade-eco-engine-02 and grade-eco-cluster-01
  list them.
- Spare cells: 28 gates in each engine (15 in slot 0, 13 in slot 1), from
  the slot and grid groups; in the top, one spare flop and 7 gates of the
  status group and 2 gates of the read group.
- Scan: chain 13 of the top is one flop longer (the flag). The chain order
  and lengths of the other chains, and the engines' chains, are the
  grade's.
- Views: the engine's abstract is the grade's byte for byte. The timing
  views of both levels are written anew from the respun layouts, each corner
  in a session of its own, as the grade's. The change lies inside the
  engine's pointer loop and inside the top, and its arcs were not compared
  with the grade's one by one.


The 128-word action-store derivative
====================================

Release 1.3 adds a derivative of the cluster for another chip of the family,
in which every action-store bank is built from two ``fakeram7_128x64``
macros in place of one ``fakeram_256x64``. Its configurations are
``sequencer_engine_ram128`` and ``sequencer_cluster_ram128``, and ``make
handoff-ram128`` writes its views into ``build/sequencer_engine_ram128/handoff/``
and ``build/sequencer_cluster_ram128/handoff/``, with the same file names as
the base's (section Hand-off views).

.. image:: images/cluster_ram128_routed.png
   :width: 400
   :alt: routed derivative cluster, eight engines with ten macros each along the spine

What is equal
-------------

The function, ports, clocks, modes and register map are the 900 MHz base's,
and so are the port budgets (west 450 ps, east 560 ps, AHB 1.5 ns, the
engines' 60% of the period), the clock periods and uncertainties, the
floorplan rules (two rows of four engines along the spine, channels of at
most 12 um, the keep-out below the channel between columns 0 and 1), the pin
sides and layers, the power grid and the bump pitch. Every signal pin of both levels
keeps its name, layer, side and order.

The derivative does not carry revision B's changes. A compare on an
all-ones field falls through to the next action as in release 1.1, and
``STATUS`` bit 3 always reads 0.

What differs
------------

- The outline. The engine is 92.448 x 155.520 um (release 1.1: 91.692 x
  154.440 um) and the cluster's die 404.784 x 361.260 um (402.732 x
  359.100 um), both release 1.3's, which the derivative's synthesis gave at
  53% routed utilization and 1.7:1 and which now stay fixed. The engines' column pitch on the placement
  grid leaves channels of 11.7 um (12.0 um).
- Pin positions. The same pin rules spread the pins over the longer edges,
  so every pin moves. On the engine's south edge ``clk`` stands at x =
  46.224 um (45.828 um), and the cluster's pins follow its larger die.
- Macros. Each engine holds 8 ``fakeram7_128x64`` and 2
  ``fakeregfile_128x64``, the cluster 80 macros (48). Each action macro is
  clocked through a clock gate of its own.
- Power at TT on the workload: 39.3 mW per engine (42.5 mW) and 330.2 mW
  for the whole cluster (355.2 mW), of which the top's own cells draw
  15.0 mW. The worst static drop is 1.17% on VSS and 0.90% on VDD
  (1.29% and 1.11%), under the same bump pitch. These rest on the macros' stated power
  and typical-only views and are estimates.
- The timing views are new: every arc of both levels, and the clock
  insertion below.

Clock insertion of the derivative's routed top, from ``make
clock-corners-cluster LEVEL=sequencer_cluster_ram128``, latest edge, min,
mean and max over the registers, ps, as in section Clock balancing:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, top registers
     - ``clk``, engines' registers
     - ``clk`` spread
     - ``hclk`` registers
     - ``hclk`` spread
   * - SS
     - 646.0, 657.9, 672.2
     - 665.4, 668.6, 671.8
     - 26.2
     - 332.7, 337.9, 349.0
     - 16.2
   * - TT
     - 463.5, 472.7, 483.9
     - 480.7, 483.0, 484.8
     - 21.4
     - 233.8, 237.0, 244.6
     - 10.8
   * - FF
     - 356.1, 365.8, 375.4
     - 374.4, 376.2, 377.5
     - 21.4
     - 175.1, 178.7, 184.4
     - 9.4

Every input of both clock networks stays within 60 ps of slew at TT
(48.4 ps at worst, a driver of tap 3).
