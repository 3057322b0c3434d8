eco-rehearsal: trial of the two late changes on the first routed bases
======================================================================

The two metal-only changes of the next stepping were tried on the first
routed databases, to find out whether the spare cells designed in can carry
them. No ECO was built and no database was written. ``scripts/eco_rehearsal.tcl``
reads each routed DEF with the kit's LEFs, times it at SS in mode ``func``
with the flow's extracted parasitics, lists the spare groups and the nets
that each change cuts or taps, and then connects the change in memory. The
cost of each change is the difference in slack between the base and the
trial, both with placement-estimated wires, and is subtracted from the
extracted slack of the base::

  LEVEL=sequencer_engine openroad -no_init -threads 4 -exit scripts/eco_rehearsal.tcl
  LEVEL=sequencer_cluster openroad -no_init -threads 4 -exit scripts/eco_rehearsal.tcl

The nets were found by tracing the fan-in cones of the registers named in the
RTL (``extract_field``, ``execute_pointer``, ``limit_seen``, ``read_data``,
the program word clock gate). The engine base is the database of 18:10
(worst setup slack +29.5 ps) and the cluster base the one routed before it
was rebuilt during this trial (+65.7 ps). The rebuilt cluster has other
buffer and gate names, so the taps of the sticky flag must be traced again
on the frozen base, and the script stops with a message where a tap is
missing.

All-ones compare
----------------

Each slot's compare is synthesized into the cell that also decodes the
operation and drives the pointer choice. In slot 0 an OA33 (``_24587_``)
gives the fall-through select from the operation term (``_12512_``, on its
three A pins) and three partial mismatch terms. In slot 1 an AO21
(``_24636_``) gives the inverse select from two partial equality terms and
the operation term (``_15099_``, compare not decoded). The change gates the
operation term with the all-ones detect, so the compare tree and the select
net are not cut at all.

The field registers are SDFHx1, which has only QN. The AND of 32 field bits
is therefore a NOR of 32 QN nets: 8 NOR4 first and 2 NAND4 after them, the
reverse of the count in the specification (Late changes designed in).

.. list-table::
   :header-rows: 1

   * - Slot
     - Gates
     - Net cut
     - Moved loads
     - New logic
   * - 0
     - 11
     - ``_12512_`` (AND2 ``_22058_`` at 27.0, 83.6)
     - ``_24587_`` A1, A2, A3
     - 8 NOR4 on the QN of ``extract_field[31:0]``, 2 NAND4, AO22 (compare and not all ones)
   * - 1
     - 13
     - ``_15099_`` (NAND2 ``_24634_`` at 50.1, 69.3)
     - ``_24636_`` B
     - 8 NOR4, 2 NAND4, INV, AO22, INV (not a compare, or all ones)

An engine needs 24 gates, within the 30 allowed.

.. list-table:: Spare groups beside the slots (um, lower left of each cell)
   :header-rows: 1

   * - Group
     - Centre
     - NOR4
     - NAND4
     - AO22
     - INV
     - NAND2, NOR2, XOR2, SDFH
     - Field registers from the group
   * - ``spare_slot_0``
     - 34.6, 77.9
     - 1 (``_nor4xp75_0`` at 35.2, 77.2)
     - 1 (``_nand4xp75_0`` at 34.2, 78.0)
     - 1 (36.7, 77.8)
     - 2 (36.2 and 36.5, 77.8)
     - 2, 2, 1, 2
     - 8.3 to 16.3
   * - ``spare_slot_1``
     - 59.6, 72.9
     - 1 (``_nor4xp75_0`` at 60.4, 72.9)
     - 1 (``_nand4xp75_0`` at 59.0, 72.9)
     - 1 (61.7, 72.6)
     - 2 (61.2 and 61.4, 72.9)
     - 2, 2, 1, 2
     - 8.9 to 18.5

Each slot is 7 NOR4 and 1 NAND4 short. Every engine group has the same
recipe (``SPARE_GROUP``), with one NOR4 and one NAND4. Within 20 um of
slot 0 lie ``grid_1_3`` (0.8 um), ``grid_0_3`` (7.5 um) and ``grid_2_3``
(18.3 um), and of slot 1 ``grid_2_3`` (8.7 um), ``grid_3_3`` (12.9 um) and
``grid_4_3`` (14.7 um), so borrowing gives at most four NOR4 a slot.

.. list-table:: Slack at SS, ``extract_field`` to ``execute_pointer`` (ps)
   :header-rows: 1

   * - Slot
     - Base, extracted
     - Base, estimated
     - Trial, estimated
     - Cost
     - After, extracted less cost
   * - 0
     - +400.1
     - +389.2
     - +353.7
     - 35.6
     - +364.5
   * - 1
     - +300.8
     - +293.4
     - +266.4
     - 27.0
     - +273.8

The base keeps more than the 150 ps asked for. In the trial the missing cells
were placed at the slot's group, as a corrected group would hold them. The
cost is the load of a NOR4 pin and about 10 to 15 um of wire on each field
register's QN, which slows the compare tree. The new path through the tree
is not the worst one (slot 0, QN 514 ps, NOR4 +58, NAND4 +32, AO22 +68,
OA33 +92, slack +477 ps).

Verdict: does not fit. Before the freeze, the groups beside the slots need
their own recipe of at least 8 NOR4xp75, 2 NAND4xp75, 1 AO22x1 and 2 INVx2
(with a few spare two-input gates), set apart from ``SPARE_GROUP`` in the
engine's spare step. The specification's count must read 8 NOR4 and 2 NAND4
for registers with QN outputs only.

Sticky flag
-----------

The write decode of ``STATUS`` exists only merged with the data bit of
``limit_seen`` (OR4 ``_33334_``), so the flag clear is built from its three
inputs and bit 3 of the write data. The flag is set on a program word write
while the live count is not zero, and a set wins over a clear in the same
cycle, as for ``limit_seen``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Inputs
     - Output
   * - NOR4
     - index bits 3:0 not STATUS (``_14802_``), no write (``net28498``), index bit 4 (``net20599``), write data bit 3 inverted (``net20590``)
     - clear
   * - NOR4
     - no write, index not PROGRAM_DATA_HIGH (``net21345``), live count zero (``net24800``), tie
     - set
   * - NOR2
     - flag QN, clear
     - hold
   * - AO22
     - out of reset (``net28446``) with set, out of reset with hold
     - flag D
   * - NOR4
     - ``_14802_``, ``net20599``, flag QN, tie
     - STATUS read term
   * - INV, NAND2
     - read term, read value bit 3 inverted (``_14884_``)
     - new input of the buffer to ``read_data[3]``, in place of ``_14885_``

That is 7 gates and one flop.

.. list-table:: Nets and cells, first cluster base (um)
   :header-rows: 1

   * - Net or cell
     - Driver or cell
     - At
     - From the status group
   * - ``_14802_``
     - OR2 ``_25198_``
     - 187.1, 197.0
     - 15.8
   * - ``net20599``
     - BUFx3 ``load_slew20686``
     - 186.5, 198.0
     - 15.7
   * - ``net28498``
     - BUFx3 ``load_slew28585``
     - 181.7, 199.1
     - 12.5
   * - ``net21345``
     - BUFx3 ``load_slew21432``
     - 182.0, 199.1
     - 12.8
   * - ``_14692_`` (program word written)
     - NOR2 ``_25088_``
     - 179.5, 198.6
     - 10.7
   * - ``net24800`` (live bit, inverted)
     - BUFx2 ``load_slew24887``
     - 204.4, 188.9
     - 31.5
   * - ``net28446``
     - BUFx5 ``load_slew28533``
     - 179.7, 192.4
     - 7.2
   * - ``_14884_`` (read multiplexer, bit 3)
     - AO32 ``_25280_``
     - 186.4, 195.3
     - 14.4
   * - ``_14885_`` to ``read_data[3]``
     - INV ``_25281_``, then BUFx3 ``load_slew28718`` at 199.6, 196.2
     - 188.6, 196.2
     - 16.9
   * - ``read_data[3]``
     - SDFHx1
     - 200.0, 243.1
     - 59.4
   * - ``spare_status_sdfhx1_0``
     - SDFHx1 on ``clknet_leaf_42_clknet_tap_1`` (24 pins)
     - 169.7, 190.2
     - 3.1

The status group (centre 172.8, 190.3) holds 1 NOR4, 1 NAND4, 2 NAND2,
2 NOR2, 2 INV, 1 AO22, 1 XOR2 and 2 SDFH. The flag needs 3 NOR4, so the
trial took ``spare_cover_29_nor4xp75_0`` (176.0, 198.3, group 9.3 um away)
and ``spare_share_56_nor4xp75_0`` (159.7, 198.3, group 14.5 um away).

The spare flop is already on a clock leaf, the same leaf as
``u_registers.vectors_inside[0]`` and ``[1]``. It joins chain 12 (from
``scan_in[12]``, after the segment of ``u_engine_1`` chain 4) between these
two, the 215th and 216th flops of the top on that chain, 3.8 and 3.5 um
from the group: the QN of ``vectors_inside[0]`` goes to its SI, its QN to
the SI of ``vectors_inside[1]``, and its SE to the scan enable of
``vectors_inside[0]``. Chain 12 then grows by one bit and, since SDFHx1
inverts, every bit after the flag shifts out inverted, so the scan shift
check must expect the new length and polarity.

.. list-table:: Slack at SS (ps), first cluster base
   :header-rows: 1

   * - Endpoint
     - Base, extracted
     - Base, estimated
     - Trial, estimated
     - After, extracted less cost
   * - ``read_data[3]``
     - +160.2
     - +187.4
     - +84.5
     - +57.3
   * - flag D (``clk``)
     - none
     - none
     - +327.8
     - +327.8 (estimated)
   * - ``limit_seen``
     - +331.1
     - +351.6
     - +351.3
     - +330.8
   * - ``program_write``
     - +354.4
     - +320.8
     - +311.2
     - +344.8

The ``read_data[3]`` path is the constrained crossing from ``request_index``
(1 ns maximum delay). In the trial the read NOR4 came from ``share_56``
(27 um west of the multiplexer) and the INV and NAND2 from the status group
(15 to 30 um west of the multiplexer and its buffer). The NAND2 then drove
6.4 fF at a slew of 110 ps, which costs about 103 ps. The trial also tapped
the crossing register's own QN of write data bit 3, 175 um away (slew
599 ps, on the flag's ``hclk`` path with +359.0 ps against its 1 ns), which
the gate table above replaces by ``net20590``, the register block's copy.

Verdict: fits with borrowed cells and a thin margin on the read path. Before
the freeze, the status group needs 3 NOR4 (2 more than the recipe), and an
INV and a NAND2 should be kept free beside the read multiplexer's bit 3
(about 188, 196) so that the read term joins it there. The flop needs no
change.

Not checked
-----------

No ECO was routed, so no figure here is from a routed change. Wire delays of
the trials are placement estimates. Hold, the FF corner and mode ``shift``
were not timed, and equivalence to a patched RTL was not run. The engine
figures rest on the memories' typical views only where a path starts at a
macro, which the paths above do not. The second trial on the cluster (read
gates from ``spare_cover_8`` at 31.9 um, set gate from ``share_56``) ran on
the rebuilt base, whose taps had moved, and gave no figure.
