hold-01: hold buffers taken to their causes
===========================================

Release 1.0 carried 3,241 hold buffers in each engine (247.6 um2, 6.2% of
its cell area) and 6,692 in the top (566.7 um2, 7.8%). ``make hold-buffers``
(``scripts/hold_buffers.py``) follows each buffer whose instance name starts
with ``hold`` along its chain of buffers to the endpoints, and back through
the logic to the launch points, and counts it by class. A buffer whose chain
reaches several endpoints counts once, under the first class of the table
that one of them belongs to. On the routed layouts of release 1.0 it gives:

.. list-table::
   :header-rows: 1

   * - Class
     - Engine, 1.0
     - Top, 1.0
   * - scan link, QN to the next flop's SI
     - 1,987
     - 1,162
   * - input port to its register
     - 1,054 (``load_data`` 907, ``program_data`` 102, ``load_tag`` 27,
       ``program_address`` 16, ``rst_n`` 2)
     - 2,165 (``in_data`` 1,808, ``ahb_hwdata`` 259, ``in_tag`` 98)
   * - register to register, into D
     - 18
     - 2,654 (``u_dispatcher.spine_load_data`` 958, ``u_egress`` entries'
       ``stored_data`` 376, the columns' ``east_collect_data`` 827,
       ``u_dispatcher.spine_program_data`` 209)
   * - ahead of an output port
     - 0
     - 631
   * - into logic, an SRAM pin or a scan enable
     - 182
     - 80
   * - total
     - 3,241
     - 6,692

The script fails on a DEF that it can't read in full.
``make check-hold-buffers-cases`` adds one hold buffer to the placed engine
and damages copies of that DEF in seven ways (a cut NETS section, a dropped
net, a line cut short, a hold buffer on an inverter, and missing sections);
the good copy must count one scan link and each damaged one must fail.

Causes and fixes
----------------

Each step below was judged on the routed layout of the flow, on the commits
of this job before release 1.1. The counts are of the buffers that hold
repair inserted at the tree and at the routes.

*Scan links.* The engine stitched its chains by position stripes, blind to
its 41 clock gates. In its routed layout of release 1.0 the links between
leaves took 1,957 hold buffers, 1,888 of them between gates, and the 2,053
links inside a leaf took none. Of its 6,662 links, 3,696 joined flops behind
different gates. The chains are now put in order once the tree stands
(``flow/common/scan_order.tcl``, sourced in both levels' tree stage). Each run
of a chain between two other chain elements keeps its flops and its ends,
and takes the flops of one gate together and, within them, those of one
leaf. A first version moved the runs' ends as well: a run of the top then
began at a flop far from its scan port, and the path from ``scan_in[6]``
through slew buffers missed setup at SS by 19.3 ps in the flow. The first
and last flop of each run now stay where stitching put them, beside the
ports and the engines' scan pins. The engine's links between gates fell
from 3,696 to 122 and those
inside a leaf rose from 2,148 to 5,822. The top had already taken each gate
together at placement (cluster-09): its links inside a leaf rose from 6,164
to 8,497, and the 476 between gates remain. The script checks that each run
traces back as ordered and reaches the same chain ends, and removes the
buffers that the new links left driving nothing.

*Engine inputs.* The engine's inputs had a minimum input delay of 0 at the
mean clock arrival, so repair held every input register against data that
cannot arrive that early. Flat timing of release 1.0 at FF read the top's
earliest arrival at the engine pins at 61.2 ps after the engine's reference
register for data and control (``load_tag``), 61.7 ps for ``load_data`` and
47.6 ps for ``scan_in``. The engine's constraints now take 50 ps for the data
and control inputs and 40 ps for the scan inputs. The plan derives the
figures and the interface specification states them, and the engine's
sign-off configuration holds its SDC to them (``input_ns``).

*Margins.* Repair kept 10 ps of hold at the tree and at the routes. With the
margin at 0 or above, the layout tool's repair also pads endpoints that meet
hold narrowly: with 3 ps at the routes, it found 68 engine endpoints under
the margin and inserted 519 buffers, ending at +10.1 ps. The margin is now
just under zero at both stages, so that only misses are repaired, and the
flow constraints add 2 ps to each clock's hold uncertainty instead: sign-off
had read hold at FF 1.7 ps below the routed estimate on which repair ended
in release 1.0. The constraints of the sign-off modes are unchanged.

*Top clock groups.* The top brings each group of its tree (a tap's
registers, a clock gate's registers, a column's engine pins) to one
insertion with delay buffers. The aim stayed fixed from before the buffers
went in and groups were only ever delayed, so the groups stood up to 50 ps
apart at SS (registers 67.5 ps apart in all), and the egress entries, the
dispatcher's spine registers and the collection chain needed hold buffers
between groups. Each group now takes whole buffers by the floor of its
shortfall, gives back its last one when a first guess of the unit took it
more than 0.6 of a buffer past the aim, which is the latest group that
carries no delay buffer, and is trimmed to within 3 ps where a size of its
last buffer, or one more of another size, allows. The groups' means now
stand within 10 ps of the aim at SS, and the registers within 38.5 ps at SS
and 30.7 ps at FF, most of that inside groups.

*Delay cells.* The rest is real hold: the top's west inputs under the
specification's budget of 0 at the mean arrival, with 5% derate on some
390 ps of insertion that the reference register and the capture register
do not share, the AHB inputs under 100 ps of uncertainty, the macros' pins,
and the links between gates. The kit's delay cells (HB1xp67 to HB4xp67) are
now open to hold repair alone, and one of them takes the place of two to
four buffers.

.. list-table:: Engine
   :header-rows: 1

   * - Step
     - Hold buffers, tree / routes
     - Flow setup SS, hold FF (ps)
   * - release 1.0
     - 2,278 / 963 (3,241)
     - +43.5, +9.2
   * - chains by leaf, budget 40 ps, margins 0 and 3 ps
     - 44 / 489 (533)
     - +46.5, +10.9
   * - budgets 50 and 40 ps, core factor 1.13
     - 146 / 331 (477)
     - +46.9, +8.7
   * - margin 3 ps at both stages
     - 197 / 528 (725)
     - +46.3, +8.9
   * - margins just under zero, 2 ps in the flow's hold uncertainty
     - 164 / 204 (368)
     - +67.9, +5.2
   * - delay cells for hold
     - 91 / 37 (128)
     - +64.3, +2.4
   * - data budget 45 ps, design rules repaired after hold, runs keep their
       ends
     - 69 / 147 (216, 197 left in the layout)
     - +62.8, +4.2

.. list-table:: Top
   :header-rows: 1

   * - Step
     - Hold buffers, tree / routes
     - Registers' insertion spread, SS / FF (ps)
   * - release 1.0
     - 3,708 / 2,989 (6,692)
     - 67.5 / 43.6
   * - chains by leaf, margins 0 and 3 ps
     - 3,650 / 3,079 (6,729)
     - 67.5 / 43.6
   * - groups: whole buffers by the floor, overshoot given back
     - 3,097 / 2,285 (5,382)
     - 34.3 / 28.3
   * - aim from the groups without delay, trim
     - 3,190 / 2,158 (5,348)
     - 36.5 / 32.3
   * - margin 3 ps at both stages
     - 3,167 / 2,239 (5,406)
     -
   * - margins just under zero, 2 ps in the flow's hold uncertainty
     - 3,515 / 530 (4,045)
     -
   * - delay cells for hold
     - 1,581 / 343 (1,924)
     - 22.3 / 24.2
   * - design rules repaired after hold, runs keep their ends, on the
       engine of the last row above
     - 1,723 / 311 (2,034)
     - 38.5 / 30.7

The flow's hold at FF is read with the extra 2 ps of uncertainty in the last
three engine rows. The top's spread after the trim is mostly inside groups:
the trim left the groups' means within 10 ps of the aim.

On the layouts of the last rows, which release 1.1 rebuilt, the classes are:

.. list-table::
   :header-rows: 1

   * - Class
     - Engine, 1.1
     - Top, 1.1
   * - scan link
     - 8
     - 523
   * - input port
     - 7 (``load_data``)
     - 669 (``in_data`` 513, ``ahb_hwdata`` 124, ``in_tag`` 32)
   * - register to register
     - 5
     - 775 (``stored_data`` 266, ``spine_load_data`` 245, ingress beats 78,
       ``spine_program_data`` 74)
   * - output port
     - 0
     - 35
   * - logic, SRAM pin or scan enable
     - 177 (SRAM pins 117)
     - 32
   * - total, area
     - 197, 13.9 um2
     - 2,034, 151.8 um2

A first try at a core factor of 1.12 (core 89.32 um wide) routed with 242
violations left on M4 at the east header-vector bank's pin edge, where the
access to its pins met the macro's own supply stripes (``Lef58EolKeepOut``
and shorts, ``route_drc.rpt``). The factor stays at 1.13, whose layout routed
clean in every build of this job.

Not checked here: sign-off on the layouts of the intermediate steps. The
release run (release-1.1) is the sign-off of the last rows.
