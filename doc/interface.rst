==========================
Ports, links and registers
==========================

The cluster (``sequencer_cluster``) exchanges header vectors with the parser
and the traffic manager over two 256-bit valid/ready links, and is
programmed over an AHB-Lite slave port. Inside, each engine
(``sequencer_engine``) is a hardened block whose ports the top drives from
its column stages. The engine's pin timing is fixed, so that the top can be
timed and built against it without the engine's netlist.

The function differs by grade and revision only in the two changes of
revision B. Ports, registers, links and pin budgets are the same in every
configuration.

.. list-table::
   :header-rows: 1

   * - Configuration (engine, cluster)
     - ``clk``
     - Compare of an all-ones field
     - ``STATUS`` bit 3
     - Action-store bank
   * - ``sequencer_engine``, ``sequencer_cluster``
     - 1.111 ns
     - falls through unless equal
     - reads zero
     - one 256-word macro
   * - ``sequencer_engine_eco``, ``sequencer_cluster_eco`` (revision B)
     - 1.111 ns
     - taken
     - sticky flag
     - one 256-word macro
   * - ``sequencer_engine_1ghz``, ``sequencer_cluster_1ghz``
     - 1.000 ns
     - falls through unless equal
     - reads zero
     - one 256-word macro
   * - ``sequencer_engine_1ghz_eco``, ``sequencer_cluster_1ghz_eco`` (revision B at 1 GHz)
     - 1.000 ns
     - taken
     - sticky flag
     - one 256-word macro
   * - ``sequencer_engine_ram128``, ``sequencer_cluster_ram128``
     - 1.111 ns
     - falls through unless equal
     - reads zero
     - two 128-word macros


Cluster ports
=============

Every cluster input is registered at the edge, except ``out_ready``, which
moves the egress output register in the same cycle. Every cluster output
comes from a register. All ``clk`` ports are sampled and launched on the
rising edge of ``clk``, and all ``ahb_*`` ports on the rising edge of
``hclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north, centre
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north, centre
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north, centre
     - AHB-Lite clock, 300 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north, centre
     - AHB-Lite reset, active low, deasserted on an ``hclk`` edge
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - 1 in test, 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - ``clk`` (0 to 15), ``hclk`` (16)
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - ``clk`` (0 to 15), ``hclk`` (16)
     - north
     - scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west, in the spine
     - an ingress beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west, in the spine
     - the cluster takes a beat offered in this cycle
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - west, in the spine
     - beat data
   * - ``in_tag``
     - in
     - 16
     - ``clk``
     - west, in the spine
     - packet tag, equal on all four beats of a vector
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east, in the spine
     - an egress beat is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east, in the spine
     - the traffic manager takes a beat offered in this cycle
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - east, in the spine
     - beat data
   * - ``out_tag``
     - out
     - 16
     - ``clk``
     - east, in the spine
     - packet tag, on every beat
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - north
     - byte offset in the cluster's window
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - transfer size, must be 2 (word)
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - north
     - burst type, ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - north
     - protection, ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - the bus's ready, which ends the previous transfer
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - low for a wait state
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 0 OKAY, 1 ERROR

The budgets outside the cluster are 450 ps each way for ``in_*``, 560 ps
each way for ``out_*`` and 1.5 ns each way for ``ahb_*``.


Engine ports
============

Every engine port is on the south edge in the engine's own frame. Every
input is registered inside the engine next to its pin, and every output is
driven from a register next to its pin. All signal ports are on ``clk``,
rising edge. The top gives each engine ``rst_n`` already synchronized and
stretched.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - 1 in test
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - south
     - chain inputs, connected by the scan stitch
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - south
     - chain outputs, tied low in the RTL
   * - ``load_valid``
     - in
     - 1
     - ``clk``
     - south
     - a load beat in this cycle
   * - ``load_data``
     - in
     - 256
     - ``clk``
     - south
     - beat data
   * - ``load_tag``
     - in
     - 16
     - ``clk``
     - south
     - tag, the same on all four beats of a vector
   * - ``load_credit``
     - out
     - 1
     - ``clk``
     - south
     - one-cycle pulse for each load buffer that becomes free, and one for each buffer after reset
   * - ``unload_request``
     - out
     - 1
     - ``clk``
     - south
     - one-cycle pulse for each vector ready in an unload buffer
   * - ``unload_grant``
     - in
     - 1
     - ``clk``
     - south
     - one-cycle pulse, each sends the oldest requested vector (of two
       vectors whose unload buffers filled in the same cycle, either may go
       first)
   * - ``unload_valid``
     - out
     - 1
     - ``clk``
     - south
     - high on each of the four beats of a granted vector
   * - ``unload_data``
     - out
     - 256
     - ``clk``
     - south
     - beat data
   * - ``unload_tag``
     - out
     - 16
     - ``clk``
     - south
     - tag, on every beat
   * - ``program_write``
     - in
     - 1
     - ``clk``
     - south
     - write ``program_data`` into the action store at ``program_address``
   * - ``program_address``
     - in
     - 10
     - ``clk``
     - south
     - pointer (bank ``[1:0]``, row ``[9:2]``)
   * - ``program_data``
     - in
     - 64
     - ``clk``
     - south
     - action word
   * - ``config_enable``
     - in
     - 1
     - ``clk``
     - south
     - 0 holds loaded threads from starting a program
   * - ``config_start_pointer``
     - in
     - 10
     - ``clk``
     - south
     - first action of every program
   * - ``config_action_limit``
     - in
     - 10
     - ``clk``
     - south
     - most actions in a program, 0 meaning 1,024
   * - ``status_threads_live``
     - out
     - 5
     - ``clk``
     - south
     - threads allocated (loaded, running or waiting to unload)
   * - ``status_actions``
     - out
     - 2
     - ``clk``
     - south
     - actions completed in this cycle (0, 1 or 2)
   * - ``status_limit_event``
     - out
     - 1
     - ``clk``
     - south
     - pulse, a program ended on the action limit

The engine has one parameter, ``THREADS`` (default 16, range 12 to 16),
which the cluster never overrides.

Engine pin timing
-----------------

The top relies on these relations exactly.

* Inputs are sampled into a pin register at edge ``k``. A load beat sampled
  at edge ``k`` is beat ``n`` of its vector, where ``n`` counts consecutive
  ``load_valid`` cycles from 0 to 3. The beats of one vector are always on
  four consecutive cycles.
* A grant sampled at edge ``k`` puts beat 0 of the vector on
  ``unload_valid``, ``unload_data`` and ``unload_tag`` from just after edge
  ``k+1`` until edge ``k+2``, where the top samples it. Beats 1 to 3 follow
  on the next three cycles. The grant's pin register is loaded at ``k`` and
  the output register at ``k+1``.
* ``load_credit`` and ``unload_request`` are registered pulses. A credit
  promises room for one whole vector.
* The top never sends a vector without a counted credit and never grants
  without a counted request.

The engine's constraints give 60% of the ``clk`` period to the top on every
port, in both directions. For hold, the top must not change an engine input
earlier than 45 ps after the engine's registers are clocked (40 ps for
``scan_in``, ``scan_en`` and ``scan_mode``), at every corner. Outputs may
change at the clock edge.


Links
=====

Both links are valid/ready. A beat moves at a rising edge of ``clk`` at
which valid and ready are both high. While valid is high and the beat has
not moved, the sender holds valid, data and tag unchanged. A vector is four
consecutive transferred beats, and idle cycles between its beats are
allowed. Beat ``k`` carries vector bits ``[256k+255:256k]``. The tag is
carried on every beat, and ``in_tag`` must be equal on all four beats of a
vector. Every 16-bit value is a valid tag, and the vector leaves with its
tag unchanged.

``in_ready`` comes from a register and may fall in any cycle. ``out_ready``
may also fall in any cycle. It is not registered at the edge, and it moves
the egress output register in the same cycle, so every beat is offered
until it is taken and is taken once.

Vectors leave in any order, and the tag identifies them. The cluster keeps
up with one vector every four cycles on the reference workload, 45 actions
a packet with the four operations in equal shares (Header-vector action
sequencer cluster, section Throughput). Programs of one operation alone
(sets, adds, compares, or compares and adds) sustain at least one vector in
4.3 cycles at 45 actions; at 60 actions they run above 1,400 actions per
1,000 cycles on every engine (run function-04).

On an idle cluster with ``out_ready`` high, the last beat of a vector that
runs ``n`` actions leaves ``65 + 7n`` cycles after its last beat was taken,
whichever engine runs it. The 65 cycles are made up as follows for an
engine in column ``c``.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 4 + c
     - last beat taken to the first load beat at the engine's pins
   * - 22
     - first load beat to ``load_credit``, with the 16 header-vector writes
   * - 7n + 19
     - ``load_credit`` to ``unload_request``, with the ``n`` actions and the
       16 header-vector reads
   * - 9
     - ``unload_request`` to ``unload_grant`` at the engine's pins
   * - 11 - c
     - ``unload_grant`` to the last beat taken at the egress port

While the core is in reset, ``in_ready`` and ``out_valid`` are low, and
every vector in the cluster is dropped. The parser and the traffic manager
are reset by the same ``rst_n``, so both links restart at beat 0 after it.

``rst_n`` must stay low for at least 8 ``clk`` cycles. The core enters reset
through a two-flop synchronizer and the edge registers, so ``in_ready`` and
``out_valid`` can stay high for up to five cycles after ``rst_n`` falls. A
shorter pulse would let the parser restart and send beats that the cluster
still accepts and then drops. From the sixth rising edge of ``clk`` after
``rst_n`` falls until 32 cycles after it rises, both are low.


AHB-Lite
========

The slave follows the AHB-Lite protocol. A transfer starts when
``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or
SEQ at a rising edge of ``hclk``. IDLE and BUSY get a zero-wait OKAY. Each
beat of a burst is handled as a single transfer, and ``ahb_hburst`` and
``ahb_hprot`` are ignored.

Only word accesses are served. A transfer ends with a two-cycle ERROR
response (``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high) in
these cases:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not zero.
* The offset is not in the register map (0x000 to 0x028 and 0x040 to
  0x07C are mapped).
* The transfer starts while the core is in reset, as the front end sees it,
  or is in flight when the core reset asserts. A write is then not carried
  out.

A write to a read-only register is ignored and ends with OKAY. Reserved
bits read as zero, and writes to them are ignored.

Every served transfer passes from ``hclk`` to ``clk`` and back through
synchronizers, so it has wait states until the register block's
acknowledge returns. Their number depends on the phase of the two clocks
and is not fixed. The testbench's AHB checks follow the Omnibus
Interconnect Generator manual, section Protocol checkers.

Resets at the AHB port
----------------------

* While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
  OKAY.
* After ``hresetn`` rises, a transfer is accepted in the first cycle. A
  served transfer has its data phase held in wait states for at least 8
  ``hclk`` cycles and until the front end sees the acknowledge of any
  earlier transfer low. A refused transfer ends with its two-cycle ERROR at
  once.
* A reset of the AHB domain alone leaves traffic running and the registers
  unchanged. An access that had reached the register block completes
  there.
* A core reset makes every transfer end with ERROR, as listed above. A
  transfer that starts in the first few ``hclk`` cycles after the core
  reset ends may end with ERROR or OKAY, because the front end sees the
  core reset through a synchronizer. A transfer that ends with OKAY has been
  carried out.
* The core reset clears the registers but not the action stores. A program
  write (a write to ``PROGRAM_DATA_HIGH``) ends with OKAY only when every
  engine's action store holds the word. A program word whose broadcast had
  already left the register block when the core reset asserted may have
  reached some action stores, although its transfer ends with ERROR.


Registers
=========

Offsets are in bytes within the cluster's 16-bit window. Every register
returns to its reset value on a core reset, and only then. A reset of the
AHB domain changes no register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x05EC_0001
     - [31:0] identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] enable, driven to every engine's ``config_enable``
   * - 0x008
     - ``START_POINTER``
     - RW
     - 0
     - [9:0] first action of every program
   * - 0x00C
     - ``ACTION_LIMIT``
     - RW
     - 0
     - [9:0] most actions in a program, 0 meaning 1,024
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] busy (RO), [1] limit_seen (W1C, set by every limit event), [2] live (RO), [3] reads zero in the base and is the sticky flag (W1C) in revision B, [31:4] read zero
   * - 0x014
     - ``PROGRAM_ADDRESS``
     - RW
     - 0
     - [9:0] pointer of the next program write, incremented by one after each program write and wrapping from 1,023 to 0
   * - 0x018
     - ``PROGRAM_DATA_LOW``
     - RW
     - 0
     - [31:0] action word bits 31:0
   * - 0x01C
     - ``PROGRAM_DATA_HIGH``
     - write triggers
     - 0
     - [31:0] action word bits 63:32. A write broadcasts ``{PROGRAM_DATA_HIGH, PROGRAM_DATA_LOW}`` to every engine's action store at ``PROGRAM_ADDRESS``. A read returns the last value written.
   * - 0x020
     - ``VECTORS_IN``
     - RO
     - 0
     - [31:0] vectors accepted, counted when the fourth beat moves at ``in_*``, wrapping
   * - 0x024
     - ``VECTORS_OUT``
     - RO
     - 0
     - [31:0] vectors sent, counted when the fourth beat moves at ``out_*``, wrapping
   * - 0x028
     - ``LIMIT_EVENTS``
     - RO
     - 0
     - [31:0] programs ended on the action limit, wrapping
   * - 0x040 + 4e
     - ``ACTIONS_ENGINE_e`` (e = 0 to 7)
     - RO
     - 0
     - [31:0] actions executed by engine e, wrapping
   * - 0x060 + 4e
     - ``THREADS_ENGINE_e`` (e = 0 to 7)
     - RO
     - 0
     - [4:0] engine e's ``status_threads_live``, as it reaches the top

The counters and the thread counts are seen at the top after the column
pipeline, a few cycles after the engine reports them.

Busy and live
-------------

The top keeps two counts, each a register updated at the clock edge at
which its event happens. A read of ``STATUS``, or a program write, in a
given cycle sees the counts as they stand in that cycle.

* The inside count rises by one at the edge at which a vector's first beat
  moves at ``in_*``, and falls by one at the edge at which its fourth beat
  moves at ``out_*``. Busy (``STATUS`` bit 0) is 1 while it is not zero.
* The live count rises by one at dispatch, the edge at which the dispatcher
  sends a vector's first beat into the column pipeline, and falls by one at
  the edge at which an ``unload_request`` pulse reaches the top's counters.
  Live (``STATUS`` bit 2) is 1 while it is not zero.

Busy stays 1 while a finished vector waits in an unload buffer or the
egress buffer, or while a vector waits in the ingress buffer, when live can
be 0. A core reset clears both counts.

Sticky flag (revision B)
------------------------

In revision B, at either clock, ``STATUS`` bit 3 is a sticky flag that
records a program write made while a program could be running. In the base,
the 1 GHz grade without revision B and the 128-word derivative the bit reads
zero and a write to it is ignored, and compares follow the base's rule of
the next section.

* The flag is set by a program write (a write to ``PROGRAM_DATA_HIGH`` that
  ends with OKAY) carried out in a cycle in which the live count, as defined
  above, is not zero.
* It is cleared by a write to ``STATUS`` with bit 3 set. Writing zero to bit 3
  leaves it unchanged.
* A core reset clears it. A reset of the AHB domain alone leaves it
  unchanged.
* Clearing the flag leaves busy, limit_seen and live as they are, and
  clearing limit_seen leaves the flag.

The live count, and not busy, decides the flag. A vector in the ingress
buffer that has not been dispatched, or a finished vector waiting in an
unload buffer or the egress buffer (for instance with ``out_ready`` held
low), keeps busy at 1 but is not counted as live, because no thread can
fetch the word being written.

The register block serves one access at a time, so a program write and a
clear of the flag never fall in the same cycle. A program write cut by an
AHB reset may still be carried out (see Resets at the AHB port), and then
sets the flag by the same rule.


Compare of an all-ones field (revision B)
=========================================

The action word and the field extract are defined in the specification,
section Action word. A compare is taken when its extracted field equals its
immediate, both as 32-bit values with the bits at and above the width set
to one, and otherwise falls through to the pointer plus one.

In revision B, at either clock, a compare is also taken when the extracted
32-bit field reads all ones, whatever the immediate. The parser marks an absent field
with all ones. Because the extract fills the bits at and above the width
and the bits from above bit 63 of the word with ones, the rule covers:

* a field of any width whose bits inside the word are all ones, such as a
  12-bit field reading 0xFFF;
* a field that crosses bit 63 and whose bits up to bit 63 are all ones,
  such as an 8-bit field at bit offset 60 of its word with bits 63:60 all
  ones;
* a field whose only bit inside the word is bit 63, when that bit is one.

A field with one zero bit in the word still falls through unless it
equals the immediate. Mask, add and set are unchanged, and so is a compare
whose field equals its immediate.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two slots want one action bank
     - The pick never picks them together. On a collision between the two
       slots' best candidates, the bank goes to the slot that lost the
       previous collision, so priority alternates, and slot 0 wins the first
       collision after a core reset. The other slot picks its best candidate
       on another bank in the same cycle, if it has a ready thread there.
   * - ready threads of one slot
     - Each slot picks in every cycle in which it has a ready thread on a
       bank that the other slot does not take. The banks are served in
       round-robin order from the bank picked last, and the threads of one
       bank in round-robin order from the thread picked last, so a ready
       thread is passed over by at most seven picks of other threads on its
       bank. A pick moves both round robins at the end of the cycle after
       it, so the bank and thread picked last are those of the slot's latest
       pick made at least two cycles earlier. After a core reset the round
       robins start at bank 0 and thread 0.
   * - a gearbox and a slot want one header-vector port
     - The slot wins. The gearbox waits, and after 8 cycles of waiting it
       makes the slot skip one pick, which frees the port 3 cycles (read) or
       6 cycles (write) later. The 16 reads of an unload therefore take at
       most 192 cycles (12 for each word), even while the slot issues an
       action every cycle.
   * - a program write and a fetch on one action bank
     - The write wins. The engine holds it in its one-word buffer, the pick
       masks that bank for one cycle, and the write completes within two
       cycles of its arrival. Which actions of a running program see the
       old or the new word is free. Every vector dispatched after the
       write's AHB response, and so every vector whose first beat moves
       after that response, sees the new word.
   * - a write to ``CONTROL``, ``START_POINTER`` or ``ACTION_LIMIT`` and
       threads already in an engine
     - Which of those threads start, or end, under the old or the new value
       is free. Every vector whose first beat moves after the write's AHB
       response uses the new value. The action that brings a thread's count
       to the limit or past it ends the program, so a thread whose count is
       already at or past a lowered limit ends at its next action, with one
       limit event.
   * - an AHB access and a core reset
     - The access ends with ERROR, and a write is not carried out (see
       Resets at the AHB port for a program word already broadcast).
   * - grants and egress buffer space
     - A grant is given only when the egress buffer has room for the beats
       in flight plus one vector, so no beat is lost whatever ``out_ready``
       does. The buffer holds 15 beats behind the output register, so with
       ``out_ready`` held low four vectors are granted.
   * - finished threads of one half of an engine
     - The half's unload buffer takes them in round-robin order of their
       numbers within the half (0 to 7), starting after the thread it
       unloaded last, and from thread 0 after a core reset. A finished thread
       is therefore unloaded after at most seven unloads of other threads of
       its half.
   * - two engines finish in the same cycle
     - Both requests are counted. Each grant goes to the first engine after
       the one granted last, counting upwards from it and wrapping from 7 to
       0, that has a counted request. Vectors leave in the order of their
       grants, so their order depends on when each request is counted.
       After a core reset it counts from engine 0.
   * - a vector and several engines with load credits
     - The dispatcher gives the vector to the first engine after the one
       served last, counting upwards from it and wrapping from 7 to 0, that
       holds a counted credit. After a core reset it counts from engine 0.
   * - two vectors for one engine
     - The dispatcher counts the engine's credits and may have at most two
       vectors outstanding at it, one for each load buffer.
   * - a W1C write to ``STATUS`` bit 1 and a limit event in the same cycle
     - The set wins, and bit 1 reads 1 afterwards.
   * - limit events of several engines in the same cycle
     - ``LIMIT_EVENTS`` counts each of them.
   * - a program write in the same cycle as a first beat
     - Busy and live are as defined above. A first beat that moves at the
       edge ending the write's cycle is not yet counted by either, and that
       vector sees the new word.
   * - a read of a counter in the cycle it counts
     - The value before or after the count is returned. Which one is free.
   * - a program write and a load beat at one engine in the same cycle
     - Both are taken. They use separate ports and separate fields of the
       column stage.
   * - a program write and a dispatch or a counted unload request in the
       same cycle (revision B)
     - The sticky flag follows the live count as it stands in the write's
       cycle. A vector dispatched at the edge that ends that cycle does not
       set the flag, and a thread whose unload request is counted at that
       edge still does.
