=======================================
Header-vector action sequencer cluster
=======================================

The cluster runs short action programs on packet header vectors. A 1,024-bit
vector arrives from the parser as four 256-bit beats, is handed to one of
eight identical engines, is rewritten there by a linked program of 64-bit
action words, and leaves as four beats for the traffic manager. The 16-bit
packet tag travels with the vector. Vectors may leave in any order, and the
tag identifies them.

The design is built in ASAP7 for a 900 MHz core clock, in two levels. The
engine (``sequencer_engine``) is hardened once and placed eight times. The
cluster (``sequencer_cluster``) holds the dispatcher, the egress arbiter, the
program broadcast path, the AHB-Lite register slave and the eight engines.
Ports, pin timing and registers are specified in the interface
specification, and this document refers to them by name.

.. list-table:: Levels and sizes
   :header-rows: 1

   * - Level
     - Cells, planned
     - Cells, ceiling
     - Cells, synthesized
     - Macros
   * - ``sequencer_engine``
     - 24,000
     - 48,000
     - 16,241 (run engine-01)
     - 4 ``fakeram_256x64``, 2 ``fakeregfile_128x64``
   * - ``sequencer_cluster``
     - 14,000 of its own
     - 28,000 of its own
     - 21,027 (run cluster-04)
     - 8 engines

The planned total is 8 x 24,000 + 14,000 = 206,000 placed cells and
8 x 6 = 48 SRAM macros.

The first synthesis corrected the engine's size. With ``THREADS`` at 16, the
top of its range, the engine synthesizes to 16,241 cells, about a third below
the planned 24,000, which was an estimate made before any synthesis. No function was cut and nothing was added to
reach the plan. Clock tree, hold repair on the macro inputs and the port
buffers take the routed engine to 18,986 placed cells, and the routed top
has 42,488 cells of its own, so the routed cluster holds 8 x 18,986 + 42,488
= 194,376 placed cells and 48 SRAM macros, against the estimate of about
206,000 and 48 (run hold-01). Up to release 1.0 the hold buffers made it
223,396: 3,241 in each engine and 6,692 in the top, which release 1.1 took
to their causes.


Action programs
===============

Vector layout
-------------

A vector is kept as 16 words of 64 bits. Vector bit ``b`` lies in word
``b / 64`` at bit ``b % 64``. Beat ``k`` (0 to 3) carries vector bits
``[256k+255:256k]``, which are words ``4k`` to ``4k+3``, with word ``4k`` in
beat bits ``[63:0]``.

Action word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - operation (0 compare, 1 mask, 2 add, 3 set)
   * - 61:52
     - next pointer
   * - 51
     - last action of the program
   * - 50:41
     - field offset in the vector, in bits (word is ``offset[9:6]``, bit is ``offset[5:0]``)
   * - 40:36
     - field width minus one (width 1 to 32)
   * - 35:32
     - reserved, written as zero and ignored
   * - 31:0
     - immediate

To read a field, the engine shifts the selected word right by ``offset[5:0]``.
Bits shifted in from above bit 63 read as ones, and every bit of the 32-bit
result at and above the field width is set to one. The immediate also has
the bits at and above the width set to one. A field that crosses bit 63 of
its word therefore reads its missing bits as ones, and only its bits inside
the word are written back.

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
     - Next pointer
   * - compare
     - nothing is written
     - next pointer when the two 32-bit values are equal (taken), else pointer + 1, wrapping at 10 bits
   * - mask
     - field AND immediate
     - next pointer
   * - add
     - field + immediate, modulo 2^width
     - next pointer
   * - set
     - immediate (the vector is not read)
     - next pointer

Because both operands carry ones above the width, a compare is a plain
32-bit equality. An add carries into those bits, and the write mask drops
them. The write mask also drops bits beyond bit 63 of the word.

A program starts at the start pointer (``START_POINTER``) and ends after an
action with bit 51 set, or when the thread has executed the action limit
(``ACTION_LIMIT``, where 0 means 1,024), counting the action that reaches
it. The action count of a thread is 10 bits wide. A program that ends on the
limit leaves the cluster as it stands at that point, with its tag, and counts
one limit event (``LIMIT_EVENTS`` and ``STATUS`` bit 1). An action with bit 51
set that also reaches the limit ends the program normally and counts no limit
event.


Engine
======

Threads and the action store
----------------------------

An engine holds ``THREADS`` packet threads. A thread owns one vector and a
10-bit pointer into the action store, which is four 256x64 banks (1,024
words). Pointer bits ``[1:0]`` select the bank and bits ``[9:2]`` the row, so
consecutive actions fall in consecutive banks.

``THREADS`` is a parameter of the engine with a default of 16, and the
cluster never overrides it. Its usable range is 12 to 16. At 16 the threads
fill both header-vector banks (2 x 128 rows of 16 words each). At 12 the
engine still has the ten threads in flight that the throughput needs (see
below) and one thread in each half for a vector being loaded or unloaded.
Threads are the parameter that moves the engine's size most.

Header-vector banks and slots
-----------------------------

Thread ``t`` keeps its vector in header-vector bank ``t[0]``, rows
``{t[3:1], word[3:0]}``. Slot 0 executes the even threads on bank 0, and
slot 1 the odd threads on bank 1. The header-vector bank of a thread is
known when it is picked, and the two slots never meet on a header-vector
port. Each bank is a 128x64 register file with one read port and one write
port with a bit mask.

Pointer loop
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - pick
     - at most one even and one odd ready thread, whose action banks differ
   * - 1
     - fetch
     - pointer row to the chosen action bank, through a 2-to-4 address crossbar
   * - 2
     - action
     - bank output steered to its slot and registered
   * - 3
     - decode
     - header-vector read address, immediate with the bits above the width set to one
   * - 4
     - extract
     - field shifted to bit 0, bits above its width set to one
   * - 5
     - execute
     - 32-bit ALU, compare result, next pointer
   * - 6
     - write
     - result and mask shifted back, masked header-vector write, pointer table update
   * - 7
     - pick
     - the same thread can be picked again

The next fetch of a thread depends on its own action word and on a header
field read after it, so a thread is picked at most once every 7 cycles. A
thread is not ready while it has an action in the loop, so a header-vector
read never meets its own earlier write.

Two-slot pick
-------------

The pick must finish in one cycle. For each slot and each action bank, a
round-robin candidate is found among the slot's ready threads whose next
action lies in that bank. A pair of candidates on differing banks is then
chosen. When the best candidates of both slots want the same bank, the slot
that lost the previous collision is given the bank, so priority alternates
between the slots, and the other slot takes its best candidate on another
bank. A program write held in an engine's one-word write
buffer masks its bank for one pick.

Gearboxes
---------

The load gearbox and the unload gearbox each have one 1,024-bit vector
buffer for each header-vector bank, four buffers in all.

The load gearbox takes the four beats of a vector, which arrive on four
consecutive cycles, into a free buffer. It chooses the half with more free
threads, and half 0 on a tie. The buffer waits for a free thread of its
half, writes the 16 words into that half's bank, and is then freed. The
thread becomes ready at the start pointer with an action count of zero, and
starts only while ``config_enable`` is 1. Every buffer that becomes free
sends one ``load_credit`` pulse, and after reset each buffer sends one.

The unload gearbox reads the 16 words of a finished thread into its half's
free unload buffer, frees the thread and sends one ``unload_request`` pulse.
Each ``unload_grant`` sends the oldest requested vector as four beats.

A gearbox uses a header-vector port only in a cycle that the slot leaves
free. The read port is free when the decode stage holds no action or a set,
and the write port is free when the write stage holds no action or a
compare. A gearbox that has waited 8 cycles for a port makes its slot skip
one pick, which frees that port 3 cycles (read) or 6 cycles (write) later.

Credits and requests are one-cycle pulses, counted for each engine by the
dispatcher and the arbiter, so a signal in flight along the spine is never
read twice.

Wide registers with an enable (the gearbox buffers above all) are clocked
through the project's clock-gate wrapper, whose test enable is ``scan_en``.


Throughput
==========

The rates below are stated for the reference workload: programs of 45
actions a packet in which the four operations (compare, mask, add and set)
come in equal shares.

A thread is picked at most once in 7 cycles, so 1.4 actions per cycle need
1.4 x 7 = 9.8, that is ten threads with actions in flight. Ten threads give
10 / 7 = 1.43 actions per cycle. The peak of two actions a cycle would need
14. Sixteen threads leave room for threads that are being loaded, waiting
to be unloaded or waiting for the pick.

At 45 actions a packet and 1.4 actions per cycle, an engine finishes a
vector every 45 / 1.4 = 32 cycles. Eight engines then take
8 / 32 = one vector every 4 cycles, which is the full rate of the 256-bit
ingress link (four beats a vector).

Each half of an engine turns a vector round every 64 cycles, because the
two halves work side by side. In that time its bank must take 16 writes and
give 16 reads through ports that the slot leaves free. At 0.7 actions per
slot per cycle and an even mix of operations, the read port is busy on
0.7 x 3/4 = 0.53 of the cycles (every operation but a set reads) and so is
the write port (every operation but a compare writes). About 0.47 of the
cycles are free, so 16 words need about 34 cycles. The second buffer of
each gearbox lets the port work of one vector overlap the credit or grant
round trip of the other through the spine. The reference model estimates the
sustained rate with gearboxes and round trips included, and the workload
run of the testbench measures it (run table in runs/).


Cluster top
===========

Ingress and dispatcher
----------------------

The ingress inputs are registered at the west edge. A buffer of two vectors
follows, whose fill level drives ``in_ready`` from a register. An engine
takes the beats of a vector on four consecutive cycles while the link may
leave gaps, so the dispatcher starts a vector only when all four of its
beats are in the buffer. It gives each vector to an engine that holds a
counted load credit, in round-robin order, and sends the four beats down
the spine. Each engine's credit count is at most two, one for each load
buffer.

Column stages
-------------

Each engine column has one register stage in the spine, which serves both
its north and south engines, for load beats, program writes and
configuration. Column ``c`` is reached ``c + 1`` cycles after the
dispatcher, and the stages form one pipeline from west to east. Load
credits, unload requests and status come back on the same pipeline. Program
writes and load beats travel in the same pipeline, so a vector dispatched
after a write meets the new word in every engine.

Egress arbiter and collection chain
-----------------------------------

The arbiter at the east end grants one counted unload request at a time, in
round-robin order over the engines, and at most one grant every four cycles.
Grants travel west with a delay for each column that makes the
grant-to-data round trip equal for every engine, so a grant every four
cycles never makes two vectors meet. The collection path is a chain of one
register stage per column. Each stage selects its column's granted engine
or the stage to its west, so only one 256-bit bus runs past the keep-out.

Egress buffer
-------------

Every beat in the collection chain carries ``unload_valid``, and the egress
buffer counts its space on these valid beats. It holds the beats in flight
plus one vector, and the arbiter grants only when the buffer has room for
the beats already in flight plus the four beats of one more vector. Because
of this, ``out_ready`` can fall in any cycle without loss. The output
register moves on ``out_ready`` in the same cycle. A registered ready would
present each beat twice.

Program broadcast
-----------------

A write to ``PROGRAM_DATA_HIGH`` makes the register block send the word
``{PROGRAM_DATA_HIGH, PROGRAM_DATA_LOW}`` at ``PROGRAM_ADDRESS`` to all eight
action stores at once. It enters the column pipeline at the dispatcher's
output stage, beside the load beats, and reaches column ``c`` in the same
cycle as a beat dispatched with it. ``PROGRAM_ADDRESS`` then increments. An
engine keeps the word in its one-word write buffer and writes it within two
cycles of its arrival, so the top needs no back-pressure.

The register block acknowledges the write at the edge at which the last
column's stores write the word, ``PROGRAM_WRITE_CYCLES`` (8) ``clk`` edges
after its broadcast register takes it: the spine register, four column
stages, the engine's pin register, its write buffer and the store's write.
Other accesses are acknowledged a cycle after the access. A core reset
before that edge clears the count, so the write is never acknowledged and
its transfer ends with ERROR. The column stages and the engines' pin
registers and write buffers are cleared by the core reset as it follows the
word down the columns, so an acknowledge given earlier could report a word
that some stores never received.

AHB-Lite front end and register block
-------------------------------------

The front end runs on ``hclk``. It takes each transfer and passes it to the
register block on ``clk`` with a four-phase request and acknowledge, each
through a two-flop synchronizer. ``ahb_hreadyout`` stays low until the
acknowledge returns. The crossing's address, data and direction registers
have no reset. They are loaded at least one ``hclk`` cycle before the
request rises and held until the acknowledge falls.

The registers live in the core domain, so everything the engines set or
read is synchronous to ``clk``. The status register keeps two counts. Busy
counts vectors from the cycle a first beat is accepted at ``in_*`` until
the cycle their last beat leaves at ``out_*``. Live counts vectors from
dispatch until the unload request of their engine reaches the top, and it
is exact in the cycle in which the register block carries out a program
write. The register map is in the interface specification.


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
     - Logic
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 30 ps and 8 ps
     - engines, dispatcher, column stages, arbiter, register block
   * - ``hclk``
     - 3.333 ns (300 MHz)
     - 10 ns
     - 100 ps and 100 ps
     - AHB-Lite front end

The clocks are asynchronous to each other. Every path between them goes
through a two-flop synchronizer or is held stable by the handshake, and is
bounded by a maximum delay of 1 ns, less than one ``clk`` period.

Both resets are active low and used as synchronous resets, because ASAP7's
scan flip-flops have no asynchronous reset. The flip-flops of a synchronizer
that carries a reset have no reset of their own.

``rst_n`` is asynchronous at its pin and is synchronized by two flip-flops on
``clk``. The synchronized signal is then stretched, so that the core reset
is asserted while it is low and for 32 ``clk`` cycles after it rises. The
stretched reset drives the top's logic and the engines, which receive it
through their column stage, and a third synchronizer gives the front end
its view of it. The stretch covers the two cycles by which column 3 sees
the reset later than the top, and lets every beat, credit and request of
the old traffic drain before any logic leaves reset.

``hresetn`` is deasserted on an ``hclk`` edge, as AHB-Lite requires, so it
resets the front end directly as an ``hclk`` input. ``ahb_hreadyout`` is
high while it is low. A second synchronizer gives the core its view of
``hresetn``, and the register block starts no new access while that view is
low.

Reset of the core alone
-----------------------

``in_ready`` and ``out_valid`` are low, every vector in the cluster is
dropped, the counters clear and every register returns to its reset value.
The action stores keep their contents. The parser and the traffic manager
are reset by the same ``rst_n``, so both links restart at beat 0. An AHB
transfer that starts while the front end's view of the core reset is
asserted, or is in flight when it asserts, ends with an ERROR response. The
front end itself is not reset.

Reset of the AHB domain alone
-----------------------------

Traffic keeps running and the registers keep their values. The register
block completes any access in progress and drops its acknowledge when the
request falls. The acknowledge synchronizer into the front end is not
cleared by ``hresetn``. After ``hresetn`` rises, the front end holds any new
served transfer in wait states for 8 ``hclk`` cycles and until it sees the
acknowledge low, so an acknowledge left from the old transfer can never
complete a new one.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.111 ns, ``hclk`` 3.333 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns, under the same SDC names


Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Per engine
     - Size (um)
     - Ports
     - Power for IR drop
   * - action store
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - one read-write port
     - 3 mW
   * - header vectors
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - one read, one write with bit mask
     - 2 mW

Every macro stands behind a wrapper (``action_store_bank`` and
``header_vector_bank``). The kit's model of the register file has the wrong
ports, so the project has its own behavioural models of both macros. Both
Liberty views are typical only, so timing derates them by 10% at every
corner. Clock to output is 218 ps, or 240 ps derated, and setup is 50 ps,
or 55 ps derated. Every figure that rests on these views (macro timing,
macro power and the IR drop that follows) is an estimate.


Floorplan
=========

Engine outline
--------------

The engine's core is a rectangle of 1.7:1, taller than wide, sized so that
standard cells (clock and repair buffers included, fill and decap excluded),
taps and macros fill 53% of it in the routed engine. Cell area grows by
about an eighth from the scan netlist to routing (clock tree, repair, port
buffers and hold repair on the macro inputs), so the outline is sized from
the synthesized area times 1.13::

    core area = (1.13 x synthesized cell area + macro area) / 0.53
    width     = sqrt(core area / 1.7)
    height    = 1.7 x width

The macro area is 4 x 16.72 x 42.00 + 2 x 8.36 x 33.60 = 3,371 um2. At the
planned 24,000 cells of about 0.125 um2 (3,000 um2 after scan, 3,600 um2
routed) the core is (3,600 + 3,371) / 0.53 = 13,150 um2, or about 88 x 149.5
um. Taps and end caps are under 1% of the core and are left out of the first
outline. The outline is recomputed with the same formula from the first
synthesis and checked on the first routed engine by the utilization check.
The first synthesis gave 3,407.6 um2 after the scan swap. Up to release 1.0
the factor was 1.2, which gave a core of 14,075 um2 (90.99 x 154.71 um, run
engine-01) that the routed engine filled to 52.6%. Release 1.1 took the hold
buffers to their causes (run hold-01), and the routed cells then stood at
1.12 to 1.13 times the scan netlist, so the core is (1.13 x 3,407.6 +
3,370.8) / 0.53 = 13,625 um2, or 89.53 x 152.28 um. The core is rounded to
whole sites and rows of 0.27 um. The engine's block outline adds a margin of
1.08 um (four rows) on every side of the core and has no ring, so it is
91.69 x 154.44 um. This core is now fixed (``CORE_SIZE``), so that an RTL
change that moves the formula's result by a site or a row moves neither the
engine's pins nor the top; the utilization check holds the routed engine
within 50 to 56% of it (52.7% in run release-1.5).

The east column's pins face west, so their distance from the vertical
routing tracks moves with the core's width. A core 0.22 um narrower (factor
1.12) put the header-vector bank's pin edge where the router could not reach
its pins clear of the macro's own supply stripes on M4 (242 violations left,
run hold-01). The utilization check on every routed engine and the detailed
route's own count catch such a case.

Engine placement
----------------

The spine-facing edge is the south edge in the engine's own frame and
carries every signal pin, on M3 and M5. The macros stand in two columns
along the west and east edges, their pin edges facing the centre (the west
column flipped). From the pin edge north come the header-vector bank and
the two action-store banks of each column. The gearboxes fill the band at
the pin edge and the space between the header-vector banks. The scheduler
and both slots sit in the centre column between the macro pin edges.

.. image:: images/engine_routed.png
   :width: 300
   :alt: routed engine, with the SRAM macros in two columns and the signal pins along the south edge

``make picture`` writes this picture of the routed engine in its own frame.
Its cells are blue, the macros green and the signal pins white.

Engine pin field
----------------

The engine has 673 pins, with ``clk`` on M5 at the middle of the edge. The
load and program pins and the scan pins of chains 0 to 3 (357 pins) lie
west of it. The configuration, status, reset, scan control and unload pins
and the scan pins of chains 4 to 7 (315 pins) lie east of it. Load beats
come from the dispatcher in the west and vectors leave for the arbiter in
the east, so this order keeps both buses short. The two rows see the same
order, since the south row is mirrored only about the x axis. On about
42 um of each half, pins alternate between M3 and M5, so each layer holds a
pin about every 0.23 um, at least four tracks apart on M3 (0.036 um pitch)
and on M5 (0.048 um pitch).

Die
---

Two rows of four engines lie along an east-west spine, the north row in R0
facing south and the south row flipped (MX) facing north. Engine ``e`` is
in column ``e / 2`` (0 west to 3 east), in the north row for even ``e``.
The engines' outer edges lie on the die edge, because the cluster has no
pins, ring or cells beyond them. Its pins are in the spine and the central
channel, and power comes from above. The margins are therefore the engines'
own 1.08 um on each side of their cores.

With ``W`` and ``H`` the engine's block outline, the column pitch ``p`` is
``W + 12`` rounded down to a multiple of 0.432 um, the smallest step that
keeps the engines' M3 (0.036 um) and M5 (0.048 um) pins on the top's tracks
(0.432 = 12 x 0.036 = 9 x 0.048)::

    width  = 3 p + W
    height = 2 H + 50, the north row rounded up to whole rows

From the cores alone (88 x 149.5 um, 12 um channels, no margins) these sums
give 388 x 349 um. With the engines' margins, ``W`` = 90.16 um, ``H`` =
151.66 um and ``p`` = 101.952 um, so the die would be about 396 x 353 um
and each channel 11.8 um. The die follows any change of the engine outline by the
same sums. Up to release 1.0 the engine measured 93.15 x 156.87 um with its
margins, the column pitch was 104.976 um, the channels 11.826 um and the die
408.078 x 363.960 um (run cluster-01). From release 1.1 the engine measures
91.692 x 154.440 um, so the column pitch is 103.680 um, the channels
11.988 um and the die 402.732 x 359.100 um (144,621 um2), with the keep-out
at x 80.676 to 105.678 um and y 161.865 to 197.235 um (run hold-01).

.. list-table:: Coordinates (origin at the south-west corner, figures in um at the planned size)
   :header-rows: 1

   * - Object
     - x
     - y
   * - column ``c`` engines
     - ``c p`` to ``c p + W``
     - south row 0 to ``H`` (151.7), north row ``H + 50`` (201.7) to the top
   * - channels
     - ``c p + W`` to ``(c + 1) p``, c = 0 to 2
     - whole height
   * - spine
     - whole width
     - ``H`` to ``H + 50`` (151.7 to 201.7)
   * - keep-out
     - ``p - 23`` to ``p + 2`` (79.0 to 104.0)
     - centred in the spine, 35 tall (159.2 to 194.2)

Channels are at most 12 um, the most that the floorplan allows. The central
channel carries the north pin field and the clock trunk, and the others are
kept at the same width so that the columns repeat at one pitch.

Spine
-----

The spine holds, west to east, the ingress registers and dispatcher, the
column stages (each under its column's clock pins), the register block and
the AHB front end under the central channel, and the egress arbiter and
buffer. Its height is the keep-out's 35 um plus a band of 7.5 um above and
below it, in which cells and routing on M1 to M4 pass the keep-out.

About 670 signals pass the keep-out. They are the load beats, program word
and configuration bound for columns 1 to 3 (about 375), the collection chain
from column 0 (273), and the credits, requests, grants and status that cross
between column 0 and the rest. The horizontal tracks at that point are M2
and M4 in the two bands (15 um / 0.036 um = 416 and 15 um / 0.048 um = 312)
and M6 over the whole spine (50 um / 0.064 um = 781), about 1,500 in all.
The demand is about 45% of them before the power straps.

Keep-out
--------

The keep-out for the process monitor and droop detector is 25 um east-west
by 35 um north-south, centred vertically in the spine below the channel
between columns 0 and 1, ending 2 um east of that channel (x from about 79
to 104 um at the planned size, 77 to 102 um from the cores alone). It is
a hard placement blockage and a routing blockage on M1 to M4. Only M5 and
above cross it. The column 0 stage lies west of it, and the unload pins of
column 0 nearest to it reach that stage through the 7.5 um bands.

Pin fields of the cluster
-------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place
   * - west
     - ``in_*``
     - 274
     - M4 and M6
     - within the spine
   * - east
     - ``out_*``
     - 274
     - M4 and M6
     - within the spine
   * - north
     - ``ahb_*``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_*``
     - 137
     - M5 and M7
     - above the central channel, clock pins in the middle

Each field keeps 1 um clear at its ends. On the west and east edges, 137
pins on each layer at 0.192 um (four M4 tracks, three M6 tracks) take about
26 um of the 48 um left in the spine. On the north edge, the 11.8 um channel
leaves 9.8 um, and pins on every second track give 9.8 / 0.096 = 102 places
on M5 and 9.8 / 0.128 = 76 on M7, 178 in all for 137 pins.

Layers
------

The engine routes on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. Over the engines the top has M7 alone.


Power grid and IR drop
======================

The engine has M1 and M2 rails, M5 straps running north-south and M6
straps running east-west. The M6 straps are the engine's power pins. In the
cluster, M7 straps cross the engines and join their M6 pins, the spine and
channels have their own rails and straps joined to M7, and M8 and M9 form a
mesh fed from a bump array on M9. VDD and VSS bumps are each on a 40 um
pitch, with pads of 16 um.

The static drop limit of 2.5% per rail is divided between the levels, since
their drops add. The engine's own grid takes 0.75% and the cluster's grid
1.75%, measured from the bumps.

For sign-off each bump is modelled as several source points on the M9
straps under its 16 um pad. One point per bump overstates the drop by about
a factor of two, because all of the bump's current then enters the mesh
through one via stack. At the planning estimate of 30 mW per engine and
250 mW for the whole cluster, the power density was 250 mW / (0.396 mm x
0.353 mm) = 1.8 W/mm2 at the typical corner. Scaled from a recorded ASAP7 grid (2.7% at
1.6 W/mm2 with one point on each bump of a 50 um pitch), one point per bump
would give 2.7% x (2.0 / 1.6) x (40 / 50)^2 = 2.2%, above the cluster's
share. Several points per pad bring the estimate to about 1%. The workload
run measures 42.6 mW per engine (run engine-09) and 357.3 mW for the whole
cluster (run cluster-12) at TT, or 357.3 mW / (0.408 mm x 0.364 mm) =
2.4 W/mm2, and the drop with several points per pad is at most 1.22% of the
supply (VSS, run cluster-12). Release 1.1 has the smaller die of the next
section and fewer cells. Its figures are in the release record.
The macros' part, which sign-off adds from the stated figures and the
macros' typical views, is 36.3 mW of the 42.6 mW per engine at 900 MHz
(6.3 mW are standard cells), and 40.3 mW at 1 GHz (run grade-engine-03). It
rests on typical-only views and stays an estimate.


Timing budget
=============

All figures are for the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

A flop-to-flop stage has 1,111 ps less 30 ps of uncertainty, 90 ps of scan
flip-flop clock to output, 40 ps of setup, 18 ps of scan multiplexer and
30 ps of derate on the clock paths, which leaves about 900 ps for logic and
wire, less 5% derate on the data path. A stage launched from an SRAM starts
with 240 ps of derated clock to output instead of 90 ps, which leaves about
750 ps. The action and extract stages of the pointer loop are of this kind.

Every engine port is registered next to its pin, and the engine's
constraints give 60% of the period (667 ps) to the top. The remaining
444 ps covers the path from the pin to its register inside the engine.

Hold at the engine's inputs is budgeted from what the top guarantees. Every
input is driven by a register of the top (a column stage, the dispatcher or
a scan segment), and the top clocks the engine pins ahead of its own
registers by the engine's insertion delay, so that registers on both sides
share one edge. Like every port delay of the engine, the budget counts from
the clock at the engine's reference register, the register nearest the mean
clock arrival at its registers, as sign-off takes it for port budgets. Flat
timing of release 1.0 at FF measured the top's earliest arrival at the
engine pins at 61.2 ps after that register for data and control inputs
(``load_tag``) and 47.6 ps for the scan inputs. On the layouts of release
1.1, after the top's clock trim and with the smaller engine, it measured
50.0 ps for data (``load_data``) and 48.9 ps for scan. The engine's
constraints take 45 ps for data and control inputs and 40 ps for the scan
inputs (``scan_in``, ``scan_en``, ``scan_mode``) as their minimum input
delays, which leaves the top 5 ps and 9 ps. The engine's timing views then
ask for hold at its pins, the top's repair meets it there, and flat timing
of every build times each path from a top register into an engine register
with both layouts and the uncertainty applied once. With a minimum input
delay of 0, as up to release 1.0, the engine repaired hold against data that
cannot arrive that early, with 1,054 hold buffers on its inputs. Outputs
keep a minimum delay of 0.

Hold repair aims at zero slack in both levels. The flow's own constraints add
2 ps to the hold uncertainty of each clock, because sign-off read hold at FF
up to 1.7 ps below the routed estimate on which repair had ended (release
1.0). The constraints of the two modes keep the specification's 8 ps. Hold
repair alone may use the kit's delay cells (HB1xp67 to HB4xp67), one of which
takes the place of two to four buffers. The top's flow constraints keep 30 ps
more hold on its scan inputs and 15 ps on ``out_ready``, the gaps between the
flow's view and flat timing or sign-off that runs checks-01 and cluster-12
measured.

.. list-table:: Cluster ports
   :header-rows: 1

   * - Path
     - Budget outside
     - Left inside (period less budget, uncertainty, clock to output or setup and scan mux, clock derate)
   * - ``in_*`` pin to edge register
     - 450 ps
     - 543 ps
   * - ``in_ready`` register to pin
     - 450 ps
     - 511 ps
   * - ``out_ready`` pin to output register enable
     - 560 ps
     - 433 ps
   * - ``out_*`` register to pin
     - 560 ps
     - 401 ps
   * - ``ahb_*`` pin to register
     - 1.5 ns
     - 1,645 ps
   * - ``ahb_*`` register to pin
     - 1.5 ns
     - 1,613 ps

``out_ready`` is the one cluster input that is not registered at the edge.
Its 433 ps cover the input buffer and the enable fan-out to the 273 bits of
the output register.


Clock distribution
==================

``clk`` enters at the north edge above the central channel and runs down a
trunk in that channel to the middle of the spine. From there it is balanced
east and west to the four columns, and in each column to the column stage
and to the clock pins of the north and south engines, which lie at the
middle of their pin edges (x = ``c p + W / 2``), 25 um above and below the
spine's centre line. The west branch point falls over the keep-out, so its
buffer is placed in the band north of the keep-out. Each branch from the
centre to a half has a repeater halfway along it. Without them the 105 um
of wire gave the half buffers' inputs 77.5 ps of slew at TT, and every input
of the clock network is held to the registers' 60 ps at TT. The top's tree
allows for each engine's own insertion delay, taken from the engine's
timing view.

Below the taps, each group of the tree (the registers of a tap, those
behind one clock gate, or a column's engine pins with the engine's
insertion delay) is brought to the latest group that needs no delay, at SS,
by delay buffers ahead of it. A group that a first guess of the buffer's
delay has taken more than 0.6 of a buffer past that aim gives its last
buffer back. The rest is trimmed by sizing a group's last delay buffer, or by
adding one more of another size, to within 3 ps where the sizes allow.
Before the trim the groups stood up to 50 ps apart at SS, and the registers
of different groups then needed hold buffers between them (run hold-01).
``hclk`` has a small tree of its own from the north pins to the front end
under the central channel.


Threshold voltages
==================

SLVT cells are at most 28% of the cells at each level. They are reserved
for the pick, the pointer loop and the paths out of the macros.


Test
====

Every flip-flop is a scan flip-flop, and every clock gate has its test
enable on ``scan_en``. The engine has 8 chains. The cluster has 16 chains on
``clk`` and one on ``hclk``. Chain ``i`` (0 to 7) joins engine chain ``i`` of
the four engines in the north row, chain ``8 + i`` joins engine chain ``i``
of the south row, and each takes a share of the top's ``clk`` flip-flops.
Chain 16 holds the front end's ``hclk`` flip-flops. No chain ends on the
first stage of a synchronizer.

Within its share, a chain takes the flip-flops behind one clock gate
together. A link between the branches of two gates meets their skew and the
5% derate on the unshared part in shift, and needs hold buffers. Ordered by
position alone, the top's chains needed 18,888 hold buffers (run
cluster-07); ordered gate by gate, 6,292 (run cluster-09).

The chains are stitched by position before the tree is built. Once it
stands, each run of a chain between two other chain elements (a port or an
engine's scan pins) keeps its flip-flops, and its first and last flip-flop,
which lie beside those elements. The flip-flops between them are put in
order of their clocks: those behind one clock gate together, and within them
those of one leaf together, each group where its members stood on average.
A link inside a leaf sees no skew. In the engine, whose chains follow
position stripes blind to its 41 clock gates, the links between gates fell
from 3,696 to 116 (run hold-01).


Spare cells
===========

Spare groups of scan flip-flops, 2- and 4-input NAND and NOR, inverters,
multiplexers and XOR make 2% of the cell area at each level. They are
placed so that every flip-flop is within 25 um of a group. Spare
flip-flops sit on existing clock leaves with their inputs tied.

The groups are made after the first placement, so their number allows for
the growth of the cell area from there to the routed layout: 1.2 in the
engine, where the cells grew by 1.11 (run engine-06), and 1.55 in the top,
where they grew by 1.50 (run cluster-07) and by 1.31 once the chains
followed the clock gates (run cluster-09). The spare flip-flops leave the
clock before the tree is built and then join the nearest leaf that clocks
working flip-flops, behind no clock gate. In the engine each leaf that takes
spares is one buffer size stronger, which keeps the clock slew at those
flip-flops under 60 ps at TT.

In the engine, a grid of 3 x 5 groups at pitches of 29.3 um and 29.9 um
puts every point within sqrt(14.7^2 + 15.0^2) = 21 um of a group. A group
that falls on a macro moves to the nearest free rows, and the distance rule
is checked on the placed engine. At the
planned 3,000 um2 of cells, 2% is 60 um2, or about 4 um2 a group. In
addition, a group is placed beside the execute stage of each slot, with at
least 8 NAND4, 2 NOR4 and 3 two-input gates for the all-ones compare below.

In the cluster, groups are placed in two rows in the spine, 12.5 um from its
edges and 40 um apart, so every flip-flop is within sqrt(20^2 + 12.5^2) =
23.6 um of one. Groups that fall in the keep-out move to its nearest edge,
where the band flip-flops still lie within 25 um. A group with a spare
flip-flop stands beside the status register.


Late changes designed in
========================

The metal-only respin carries two changes, each built from spare cells and
metal with at most 30 gates. Any new flip-flop joins an existing scan
chain.

All-ones compare
----------------

A compare whose extracted field is all ones (the parser's mark for an
absent field) is taken instead of falling through. In each slot an AND of
the 32 extracted bits is combined with the operation and ORed into the
compare result. The extracted-field registers are scan flip-flops with only
an inverted output, so the AND is 8 NOR4 and 2 NAND4 on the inverted bits,
then one AO22 on the compare's select input: 11 to 13 gates a slot and 24 an
engine (run eco-rehearsal). The spare groups beside the two slots hold
10 NOR4, 3 NAND4, 2 AO22 and 3 inverters for it. The change lies inside the pointer loop of both
slots. It adds about four gate levels and the wires to the spare group, so
the base keeps at least 150 ps of slack on the path from the extracted
field through the compare to the next pointer.

Sticky flag
-----------

``STATUS`` bit 3, a spare bit that reads zero in the base, becomes a sticky
flag. It is set by a program write carried out while the top's live count is
non-zero (``STATUS`` bit 2), and cleared by writing one to it. It uses a
spare flip-flop beside the status register and about six gates, reusing the
status register's write decode and the live bit. The live count, not busy,
is read because busy stays set while no thread is live (a finished vector
waiting in an unload or egress buffer, or one still in the ingress buffer).

Both changes were tried on the first routed bases (run eco-rehearsal). The
compare costs 27 to 36 ps of the 273 to 400 ps of slack on its path. The
flag needs 7 gates and the spare flip-flop, which joins chain 12, and costs
about 103 ps of the 160 ps on ``read_data[3]``. Neither fitted the spare
groups as first placed, so the groups beside the slots were enlarged before
the freeze. The status group still holds one NOR4 of the three that the flag
needs, and borrows two from groups 9 and 15 um away.

Both changes were then built on the signed-off bases as revision B, each a
script on the routed database that reconnects spare cells and reroutes the
changed nets only. The compare takes 25 gates in an engine (run
eco-engine-01). With every field bit tapped on its register's output and
wired to the slot's group, the extra load slowed the adder's carry chain and
setup missed by 42.9 ps at SS, so each bit is taken where the load slows no
critical path, on its register or on an existing inverter of it, and the
first level of the AND comes from the grid groups beside the slots. The
flag takes 8 gates and the spare flip-flop, which joins chain 12 (run
eco-cluster-01). Both levels of revision B pass a whole sign-off run with no
cell added, removed, moved or resized, and their streams show no change
below M1.

RTL freeze
==========

The RTL is that of commit 7667215, the last change to ``rtl/``. An RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit, and a new layout run or ECO of every configuration built
from it; coverage is part of continuous integration.


The 1 GHz grade
===============

A second speed grade runs ``clk`` at 1.000 ns for a faster part of the same
chip. Its configurations are ``sequencer_engine_1ghz`` and
``sequencer_cluster_1ghz``. It is built from the base's RTL, with the same
testbench, the same flow scripts and the same constraint files as the
900 MHz base, so it has the base's function. Revision B's two changes stay on
the base. ``hclk``, the shift mode and every other limit are the base's; the
grade's limits are ``clk`` at 1.000 ns with 30 ps of setup and 8 ps of hold
uncertainty, every ``clk``/``hclk`` crossing bounded at 0.9 ns, and the
macros' stated power scaled with the clock to 3.333 mW per
``fakeram_256x64`` and 2.222 mW per ``fakeregfile_128x64``.

Build
-----

A level's name with the suffix ``_1ghz`` selects the grade: ``make gds
LEVEL=sequencer_engine_1ghz`` builds into a folder of its own from the same
sources. The grade's settings give the period (``CORE_PERIOD_PS`` = 1000)
and the crossing bound (``CROSSING_BOUND_PS`` = 900) to the constraints,
which derive from them the engine's port budget (60% of the period, 600 ps),
the scan enables' multicycle in the flow's view (10 ns / 1 ns = 10 cycles
for setup, 9 for hold) and the four crossing bounds. No constraint file is
copied. make writes the grade's design files from the locked ones, with
only ``clk``'s period and target changed to 1.000 ns, so the locked bench
runs as it is and its workload runs at 1 GHz for power. The grade's
cluster places the grade's engine views, and its configuration takes each
engine's power from the engine's own 1 GHz sign-off report, rounded up to
0.1 mW.

Footprint
---------

The grade is a drop-in for the chip floorplan. Its floorplans take release
1.1's numbers as given and do not size anything from synthesis:

* the engine's core, 89.532 x 152.280 um, with its 1.08 um margins a block
  of 91.692 x 154.440 um, and its pins as the engine's pin rules place them
  on that outline;
* the cluster's die, 402.732 x 359.100 um, its column pitch of 103.680 um
  and its north row at y = 204.660 um, from which the engines' places, the
  channels, the keep-out, the grid and the bumps follow as released;
* the cluster's 685 signal pins, from a table written from release 1.1's
  routed cluster, with their layers and shapes.

A first grade cluster whose pins the flow placed by its own rules moved 660
of them (run grade-cluster-01). A script of the project compares the grade's
engine abstract (outline, pin names, positions and layers) and the cluster's
die, pins, engine placement, keep-out and bumps with the base's views from
the same run, and fails on any difference.

Stage budgets
-------------

At SS with 5% OCV a flop-to-flop stage has 1,000 ps less 30 ps of
uncertainty, 90 ps of clock to output, 40 ps of setup, 18 ps of scan
multiplexer and 30 ps of derate on the clock paths, which leaves about
790 ps for logic and wire (900 ps at 900 MHz), less 5% derate on the data
path. A stage launched from an SRAM starts with 240 ps of derated clock to
output and leaves about 640 ps (750 ps). Every path loses the 111.1 ps of
the period, or the share of it that its budget scales with. Release 1.1's
reports at SS then give these deficits:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 900 MHz
     - Expected at 1 GHz
   * - engine, the slot's add (``extract_field`` to ``execute_result``)
     - +68.6 ps
     - -42.5 ps
   * - top, worst register to register (flat timing)
     - +62.8 ps
     - -48.3 ps
   * - ``out_ready`` to the enable of the egress output register's clock gate
     - +82.6 ps
     - -28.5 ps
   * - ``scan_in`` in ``func``, held to 60% of the period, to the first
       flop of its chain
     - +42.3 ps
     - -2.1 ps

West ports (+105 and +215 ps), east outputs (+74 ps), the engine's ports at
600 ps (+149 and +95 ps) and the AHB paths still meet.

Port budgets
------------

The neighbours' delays do not shrink with the period: the parser's and the
traffic manager's clock to output and wire stay 450 ps at the west edge and
560 ps at the east edge, and AHB keeps 1.5 ns on ``hclk``. What is left
inside the cluster shrinks by the whole 111 ps:

.. list-table:: Cluster ports at 1 GHz
   :header-rows: 1

   * - Path
     - Budget outside
     - Left inside at 1 GHz (at 900 MHz)
   * - ``in_*`` pin to edge register
     - 450 ps
     - 432 ps (543 ps)
   * - ``in_ready`` register to pin
     - 450 ps
     - 400 ps (511 ps)
   * - ``out_ready`` pin to the output register's clock-gate enable
     - 560 ps
     - 380 ps less the gate's enable setup and the lead of the gate's
       clock on the reference register (491 ps less the same)
   * - ``out_*`` register to pin
     - 560 ps
     - 290 ps (401 ps)
   * - ``scan_in[0..15]`` in ``func`` to the first flop of the chain
     - 600 ps (60% of the period)
     - 282 ps (326 ps)
   * - ``ahb_*`` pin to register and register to pin
     - 1.5 ns
     - 1,645 ps and 1,613 ps, as at 900 MHz

Every budget counts from the register nearest the mean clock arrival, so
each port path also pays the 5% derate on the unshared part of the tree
between that register and the one at the far end: at the top's insertion
of about 700 ps at SS this is some 70 ps on the port paths, as at 900 MHz,
but now of a much smaller remainder.

The ``scan_in`` budget is the specification's 60% of the period, so the
chip's scan drivers get 600 ps in ``func`` at the grade against 667 ps at
900 MHz, although their clock to output and wire do not shrink. The
integration notes state this difference. In ``func`` the chains carry no
data (``scan_en`` is 0), so the budget bounds only the timing of the
multiplexer path.

Engine partition
----------------

The engine keeps 60% of the period for the top, 600 ps, and 400 ps from each
pin to its register inside (444 ps at 900 MHz). Every engine port is
registered next to its pin, so both sides meet with room: release 1.1's
ports, measured against 667 ps at 900 MHz (+193 ps inputs, +139 ps
outputs), give +149 ps and +95 ps at 600 ps and 1 GHz. The engine's
minimum input delays stay 45 ps for data and control inputs and 40 ps for
the scan inputs. They hold only while the top's earliest arrival at the
engine pins, counted from the engine's mean register clock, stays above
them at FF, so flat timing measures that arrival again on the grade's
layouts for every build. Release 1.1 left 5 ps (data) and 9 ps (scan) to
spare. On the grade's layouts the arrival is 46.6 ps for data and 46.1 ps
for scan (run release-1.2), so the data inputs keep 1.6 ps, and the engine's
minimum input delays stay as they are.

``out_ready``
-------------

``out_ready`` drives no data enable of the 272-bit output register. It
drives the enable of that register's clock gate (``!out_valid |
out_ready``) and about ten flops of the egress state, and the enable is
checked against the gate's own clock pin. That pin runs ahead of the
registers' mean arrival by the depth of the gated branch, which at 272
registers was four buffers, 331 ps at SS (run grade-cluster-02). The cone is
therefore treated at its cause:

* the gated branch is kept shallow: a driver beside the gate and one leaf
  buffer for each group of about 24 of its registers, so that the delay
  buffers that bring the branch level with the others stand ahead of the
  gate and give the enable their time;
* the gate, the input buffer and the OR that forms the enable take SLVT;
  the gate's enable setup at SS is 34 ps in SLVT against 57 ps in RVT;
* the input buffer and the OR lie between the east pin and the gate, where
  the timing-driven placement keeps them;
* its hold keeps the flow's extra 15 ps.

The enable therefore has 1,000 ps less 560 ps outside, 30 ps of
uncertainty and 30 ps of clock derate, 380 ps, from which the gate's lead
on the reference register and its enable setup are taken before the
buffer, the OR and the wire. With the four-buffer branch the lead alone
was 331 ps and the path missed. The measured lead, setup and hold of the
path on the grade's layouts are in its release record.

Threshold plan
--------------

The main lever is the threshold mix, under the specification's ceiling of
28% SLVT cells at each level. Synthesis and repair choose between a larger
drive and a faster flavour cell by cell, on the cones whose slack needs it,
and no level is swapped wholesale. The candidates are the pick and its bank
check, the pointer loop, the slots' add and compare, the paths out of the
macros, the top's worst register paths and the ``out_ready`` cone. At 1 GHz
the pick and the slot's add take LVT and SLVT along their worst paths,
while the pointer loop (+227 ps) and the paths out of the macros (+295 ps)
keep RVT (run grade-engine-01). In the top the ``out_ready`` cone, the scan
input buffers and the cones that repair found short take SLVT, 3.4% of its
cells. The spine hops into the engines stay
off SLVT: after the top's repairs and before its detailed route, every SLVT
cell in a cone that ends on an engine input is taken back to LVT. Those hops
meet setup by about 28 ps at 1 GHz, and an SLVT launch there would bring the
earliest arrival at the engine pins at FF below the engine's minimum input
delays, after which hold repair would put delay cells back on the hop. The
first grade top had 241 SLVT cells driving engine inputs, and the swap takes
514 cells in those cones back to LVT (run grade-cluster-05).

Leakage rises with the SLVT share and is reported at TT beside the total
power.

Clock tree against the shorter period
-------------------------------------

The tree's insertion does not shrink with the period: the top's trunk,
spine and taps reach the registers at about 700 ps at SS, and every path
between unshared branches pays 5% of that on each side. The groups stay
trimmed to within 3 ps of the latest group that needs no delay, as at
900 MHz. Useful skew is used only where both ends of a path are in one
level and the path was read in the routed tree. Two things change at
1 GHz: the output register's clock gate gets its shallow branch
(``out_ready`` above), and each scan chain of the top starts on a flop of its
own nearest its north pin, chosen among flops behind no clock gate and
outside the synchronizers, so that ``scan_in`` in ``func`` is not lost to
the wire from the pin to a flop 320 um away (run grade-cluster-01).

Hold repair
-----------

Hold at FF on the scan inputs and on ``out_ready`` costs setup at SS on
the same paths, since every delay cell that pads hold at FF is almost twice
as slow at SS. The grade's hold repair on the global routes pads only the
ends that miss, so that no end carries hold slack that its setup needs.
The engine's memories' write inputs get their last few picoseconds of hold
on the routed wires, one delay cell before each end that misses by less
than the repair's 4 ps margin (run grade-engine-02).

The spine hops are taken off SLVT after the top's hold repair, so a pad that
repair put on a hop while it was still SLVT stays in. The routed grade top
carries no hold buffer whose chain ends on an engine pin, and flat timing
at FF on every build gives the earliest arrival at the engine pins against
the engines' minimum input delays (46.6 ps for data against 45 ps, run
release-1.2). Keeping SLVT off those cones from
synthesis on would avoid the order, and is not done in this release.

Power and drop
--------------

The workload is counted per cycle, so the limit stays 1,400 actions per
1,000 cycles, 1.4 G actions per second per engine at 1 GHz. The drop shares
stay 0.75% in the engine and 1.75% in the cluster, which at about 47 mW per
engine is estimated at 0.41% and 1.44%.

The grade's limits state the macros' power as 3.333 mW per
``fakeram_256x64`` and 2.222 mW per ``fakeregfile_128x64`` (17.8 mW per
engine), the 900 MHz figures scaled with the clock. Sign-off's power
analysis of the engine adds these to what the macros' typical views give on
the workload, and reports 40.3 mW of macro power per engine at 1 GHz (36.3 mW
at 900 MHz). The top's drop check takes each engine at its whole power from
the engine's own sign-off run, 47.2 mW.

The engine's cells are the same RTL at a shorter period in the same core.
Synthesis and repair at 1 GHz keep the cell area at release 1.1's (3,752
um2 routed), because they change threshold flavour, which shares the
footprint, more than they upsize, and the engine fills 52.6% of its core.
The floorplan check holds it between 50% and 56%; a grade that needed more
could not keep the footprint, and the drop-in would govern.


The 128-word action-store derivative
====================================

A derivative of the cluster for another chip of the family builds every
action-store bank from two ``fakeram7_128x64`` macros (16.72 x 21.60 um, 128
words of 64 bits, one read-write port, 138 signal pins on M4 along its 21.6 um
edge) in place of one ``fakeram_256x64``. Its configurations are
``sequencer_engine_ram128`` and ``sequencer_cluster_ram128``. The function,
ports, clocks, modes, budgets and every target are the 900 MHz base's, so
revision B's changes are not carried. The derivative's limits differ from the
base's in the stated macro power (2.0 mW for each ``fakeram7_128x64``) and in
the die-area ceilings (15,000 um2 for the engine and 152,500 um2 for the
cluster). Its outline follows from the new macros. The base, revision B and
the 1 GHz grade build the same layouts as before.

Banks
-----

Only the bank wrapper ``action_store_bank`` changes. The derivative's wrapper
keeps the base wrapper's module name and ports, so every module above it is
the base's RTL. It lies in a folder of its own that only the derivative's
design files name, because the base's file lists are rebuilt from every file
under ``rtl/``. make writes the derivative's design files from the locked
ones, with that file and the macro list substituted (``make
grade-design-ram128``), and a level's name with the suffix ``_ram128``
selects the derivative in the flow.

.. list-table::
   :header-rows: 1

   * - Row address bits
     - Use
   * - 7 (pointer bit 9; program address bit 9 for a broadcast write)
     - selects the macro: 0 the lower, 1 the upper
   * - 6:0
     - address within the macro

Only the selected macro has its chip enable asserted. Row bit 7 is registered
on every edge and steers a 2:1 multiplexer on the two macros' outputs, so the
bank keeps the base's one-cycle read and the pointer loop keeps its 7 cycles.
A bank's read data is defined only in the cycle after a read of that bank. The
slots take it only then (``fetched_bank``), and in every other cycle it may
show either macro's last read. The simulation model of ``fakeram7_128x64``
(``model/fakeram7_128x64.v``) has the read and write behaviour of the model of
``fakeram_256x64``.

Macro clock gating
------------------

The macros' timing views charge clock power on every edge, whether or not the
macro is enabled. Each action macro's clock therefore comes through the
project's clock-gate wrapper, opened by that macro's enable, and in the shift
mode by ``scan_en``. The wrapper has no scan port, so the RTL ties the gate's
test enable low and the scan-swap stage joins it to ``scan_en``, as it does
for every clock gate whose test enable is not on ``scan_en``. Equivalence and
the RTL check compare with ``scan_en`` at 0, where the two agree.

The gate's enable is the fetch stage's bank enable and half select. It is
checked at the gate's clock pin, which runs ahead of the macro's by the gate's
delay. At SS the path has 327.0 ps of slack in the routed engine's flow
view (run r128-engine-05). The clock-tree stage takes each gate off the
clock net before the tree is built, connects it to the parent of the nearest
leaf buffer whose path from the clock port holds buffers alone, as a
header-vector bank's clock buffer is, so that no other gate lies ahead of a
macro's, places it beside the
macro's clock pin and sizes it to ``ICGx5``: the wrapper's ``ICGx1`` gave the
macro's 25 fF clock pin 385 ps of slew at SS (run r128-engine-01).

Power and drop
--------------

The stated macro power is 8 x 2.0 + 2 x 2.0 = 20 mW per engine, against 16 mW
in the base. Sign-off adds the views' own power, which in release 1.1 was about
19.4 mW per engine from 8 macro clock pins at 1.345 pJ an edge. Ungated, the
12 macro clock pins of a derivative engine would add about 29 mW, for about
57 mW per engine, 471 mW for the cluster and a cluster drop of about 1.72%
against its 1.75% share (the drop has followed power, 1.30% at 356 mW). Each
half of a bank is accessed on less than a fifth of the cycles, so with the
gates the estimate was 41 mW per engine and 345 mW for the cluster.

Sign-off measured 39.53 mW per engine on the workload at TT (run
r128-engine-06): 33.29 mW in the macros (20 mW stated and 13.29 mW from the
views) and 6.23 mW in the standard cells (3.54 mW sequential, 1.26 mW
combinational, 1.43 mW clock), against 42.55 mW in release 1.1. Leakage,
1.30 mW, is part of these figures, not added to them. The cluster draws 332.1 mW (run r128-signoff), of which the
top's own cells take 15.3 mW, against 356.1 mW. The drop shares stay 0.75% in
the engine and 1.75% in the cluster. The engine's drop is 0.38% and the
cluster's 0.91% on VDD and 1.18% on VSS, against 1.30% in release 1.1, so the
cluster's M8 and M9 straps keep the base's widths. The flow's own estimate on
the first routed top, with each engine at 37.1 mW, was 1.04% (run
r128-cluster-01).

Outline and floorplan
---------------------

The outline is derived from synthesis as for the base, at 53% routed
utilization and 1.7:1. The derivative's engine synthesizes to 2,956.6 um2 of
cells, 3,443.1 um2 after the scan swap, and its macros take 8 x 361.2 + 2 x
280.9 = 3,451.0 um2. With the base's growth of 1.13 from scan netlist to
routing, (3,443.1 x 1.13 + 3,451.0) / 0.53 = 13,852 um2 gives a core of
90.288 x 153.360 um on the placement grid and a die of 92.448 x 155.520 um
(14,378 um2), which is now fixed as the base's is. The cluster's die follows
from the base's rules at 404.784 x 361.260 um (146,232 um2). The north row's
height above the M6 tracks follows the engine's height: a row taller, the
router left 65 faults along the north row's pin edge.

The two macro columns stay on the west and east edges with their pin edges
facing the centre. From the pin edge north each column holds the header-vector
bank and then the two action-store banks, each bank's lower macro below its
upper, so that a bank's multiplexer sits in front of the joint between its two
pin edges. Banks 0 and 1 take the west column and banks 2 and 3 the east. Each
macro is placed at least 0.048 um (one M4 pitch) below the one above it, and
then on the first row down that puts its first pin on an M4 track, found by
query of the macro's pin and the track grid, so that a change of outline
does not move the pins off the M4 tracks. The row pitch (0.270 um) and the M4
pitch (0.048 um) meet every 2.160 um, and a 128-word macro is 21.6 um tall,
so two such macros stand 2.16 um apart. Abutted macros left the first pin of
the upper macro 0.048 um from the M4 obstruction of the lower one, and the
router could not clear the spacing faults there (run r128-engine-01). No
signal crosses a column, since every pin is on the centre-facing edge.

Across the width, the west column's pin edge stands at a fixed place, while
the east column's follows the core's right edge, so its offset from the
vertical M3 and M5 tracks changes with the core's width, as in the base. The
flow does not move that column onto a chosen offset. The derivative's core is
0.756 um wider than release 1.1's, which keeps the M3 offset (0.011 um) and
changes the M5 offset from 0.008 to 0.044 um. Its engine routed with no
violation, and the route's own count is the check, as for the base.

The band in front of the pin edges stays 2 um free of cells, as in the base.
Between the two macros of a bank about 136 nets run north-south in front of
the pin edges (the shared write data, address and write enable, and the read
data into the multiplexer). They route on M3 and M5 over the logic as well as
over the band, and the routed engine has no router violation. A 3 um band was
tried first: it moved the rows away from the core grid's M5 strap next to the
header-vector bank, and the engine's drop rose to 0.88% at that bank's clock
buffer (run r128-engine-03).

The column is 33.6 + 0.96 + 4 x 21.6 + 3 x 2.16 = 127.44 um of macros and
channels, and the track rule leaves 1.08 um above the top macro, so under the
core's 153.36 um it leaves 24.84 um at the pin edge for the gearboxes,
against 31.32 um in the base.

Budgets
-------

No timing budget changes. The Liberty view of ``fakeram7_128x64`` is typical
only, like the others, with a clock to output of 218 ps, setup and hold of
50 ps and a clock pin of 25 fF, as for ``fakeram_256x64``. The constraints
derate it by 10% at every corner, and every timing, power and drop figure
that rests on it is an estimate. The read multiplexer adds a cell to the bank
read, which kept 452.1 ps of slack at SS in the routed engine (run
r128-engine-05), and the macros' clocks stand one gate deeper than in the
base, behind which their write
inputs need 50 ps of hold. The routed hold stage repairs those at FF after the
detailed route, in up to three rounds, because both macros of a bank share
each write data net and a delay cell in front of one of them speeds up the
other (run r128-engine-04).

Revision B at the 1 GHz grade
=============================

The 1 GHz grade takes revision B's two changes as a metal-only respin of its
own routed engine and top, built as revision B was on the 900 MHz base. Its
configurations are ``sequencer_engine_1ghz_eco`` and
``sequencer_cluster_1ghz_eco``. They start from the grade's routed DEFs (SHA-256
``ca615eb1…`` and ``9b7e351c…``), include the grade's locked limits, and hold
the metal-only goals: no cell is added, removed, moved or resized. The
patched RTL and the testbench are revision B's, and the design files differ
from revision B's only in the ``clk`` period (``make eco-sources-1ghz``). The
top's respin is timed on the respun engine's views, and the top's sign-off
takes each engine's power from the respun engine's own run.

Each change is at most 30 gates at its level, counted before routing, and
hold repairs count toward it. The spare groups hold no buffer or delay cell,
so a hold repair in metal is a longer route or a spare gate wired as a
buffer.

All-ones compare
----------------

A field bit is tapped on its QN where every cell that the QN drives keeps
150 ps of setup slack at its outputs (``ECO_TAP_SLACK``), and otherwise on an
existing inverter of it, a true copy. At most 16 true copies are taken in a
slot (``ECO_TRUE_COPIES``), because a seventeenth adds a NAND4 and its
collecting gate and 17 copies in a slot already give 29 gates. A bit that has
no true copy is tapped on its QN. A true copy whose slack does not cover its
tap's cost and 20 ps more (``ECO_TAP_RESERVE``) is tapped through a spare
pair next to it, a NOR2 with one input on the tie and an INVx2, which also
takes the copy's loads that keep 150 ps, so that the copy drives one gate
input in their place (two gates; at the grade, field bit 0 of slot 0, run
grade-eco-engine-02).

Tap costs add up along the adder's carry chain, so a rule that judges each
tap alone is not enough. Before routing, the script reports every tap with
its net's slack, the summed cost of the taps that reach each adder endpoint
and that endpoint's predicted slack. The costs are those measured on revision
B at 900 MHz (``ECO_TAP_COST``): bit 0 alone 28.7 ps, bit 1 alone 17 ps, and
the rest of bits 0 to 7, 8 to 15 and 16 to 31 their groups' 55, 1 and 37 ps
shared evenly. These group figures come from a first attempt whose taps each
took about 4 fF, so the sum is a bound.

Each slot's compare path kept the base's 150 ps reserve before the change
(``LATE_CHANGE_SLACK``). The reserve is spent by the change, so after it the
path keeps the flow's own setup margin. The expected slack of each slot is the
base's less what the same tree cost at 900 MHz (``ECO_COMPARE_COST``, 32.6 and
81.2 ps), stated before routing. Hold at FF is read after every routed
attempt, in the flow's constraints, which leave ``scan_en`` free and so time
both modes.

Sticky flag
-----------

The flag is a spare flop of the status group, on the clock leaf of the
nearest working flop that another flop of the same leaf feeds, and joins that
chain between them. Its set, clear and read take about eight gates of the
status and read groups, as at 900 MHz. The read of ``STATUS`` bit 3
(``read_data[3]``) is a crossing from ``hclk`` bounded to 0.9 ns at the grade.
A planning run makes the edits with the chosen spares in mission mode's
constraints, reads that path on placement estimates, and takes the change in
slack from the extracted base. It stops before routing, because estimated
parasitics in the routing session steer the incremental global route, and the
routed run follows only when the path is expected to keep its bound. The OR
into ``read_data[3]`` comes from the spare group beside the read multiplexer
and the register. The flag's other paths are read at SS after routing.

A used spare flop is a working flop from then on: it is on a scan chain, and
its data and scan inputs are driven. The cell check counts it so, and still
fails on an unused spare flop left untied.
