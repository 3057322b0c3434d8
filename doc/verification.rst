Verification
============

The cluster is verified at its ports by one self-checking testbench, ``sequencer_cluster_tb``
(``tb/``), against a behavioural reference model (``model/sequencer_reference.sv``). The bench
drives the ingress link, the egress link and the AHB-Lite port, and apart from one assertion on
the register crossing, built in only on request, it never looks inside the design. Every vector
that leaves the cluster is compared, word for word, with the model's result for the vector and
tag that went in. After every run the counters, the thread counts and the status register are
read back and compared with the totals that the model predicts.

Reference model
---------------

The model is a SystemVerilog package. It holds the program image (1,024 action words, as
broadcast to every action store) and runs one program on one vector. It takes the vector, the
tag, the start pointer and the action limit, and returns the output vector, the tag, the number
of actions executed and whether the program ended on the action limit. Field extraction, the
immediate with the bits at and above the width set to one, bits above bit 63 read as one, the
write mask, the compare and the next pointer follow the action word as the specification
defines it. An action limit of 0 is read as 1,024. The model also reports a program that reads
an action word the bench never wrote, which would make the result depend on the random start of
the memories in gate-level runs, and a program whose last action coincides with the limit, which
the bench avoids.

Throughput estimate
-------------------

``model/sequencer_throughput.sv`` is a cycle-level model of one engine, run on its own. It models
16 threads split over the two slots by thread parity, the pick of at most one even and one odd
thread whose action banks differ (round robin, priority alternating on a collision), the
7-cycle pointer loop, the header-vector read port used three cycles after a pick (not by a set)
and the write port six cycles after it (not by a compare), one load and one unload buffer for
each half with 16 words each way on the ports that the slots leave free, the skipped pick when a
gearbox has waited 8 cycles, and credit and grant round trips of 12 cycles plus four beats.
Operations are drawn evenly from the four kinds, and programs run straight through the banks.

It is run with::

    verilator --binary -Wno-fatal --top-module sequencer_throughput -Mdir build/tb/throughput \
        model/sequencer_throughput.sv -o sim && build/tb/throughput/sim

========================  ==========================  ==================================
Actions a packet          Saturated, actions a cycle  One vector every 32 cycles offered
========================  ==========================  ==================================
45                        1.611                       1.406
60                        1.768                       1.771
========================  ==========================  ==================================

A vector every 32 cycles is each engine's share of a link that takes one vector every four
cycles. At 45 actions a packet the engine keeps up with that share, with about 13% in hand, and
at 60 actions it is the engine that limits, at about 1.77 actions a cycle, above the 1.4 that the
specification asks for.

Runs
----

Each run is selected by ``+test=NAME`` and, where it draws random stimulus, ``+seed=N``. The
sign-off tool adds ``+period_ns=X``, which sets the ``clk`` period (1.111 ns by default). ``hclk``
runs at 3.333 ns with an offset of 0.417 ns, so the two clocks drift against each other. Every
run resets both domains first, releases ``hresetn`` on an ``hclk`` edge, and releases ``rst_n``
between ``clk`` edges. Outputs are judged only after the reset has acted, and every action word
that a program can reach is written before the first vector, because gate-level runs start the
memories random. Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of
400 us.

==================================  ====================================================================  ========
Run                                 What it checks                                                        Finding
==================================  ====================================================================  ========
``+test=workload``                  Vectors offered at the full link rate, fields over the whole          R1
                                    vector, all four operations. Phase 1 (about 45 actions a vector)
                                    fails if fewer than one vector every four cycles is taken over
                                    3,000 steady cycles. Phase 2 (about 60 actions) prints
                                    ``FIGURE worst_engine_actions_per_kcycle``, from the per-engine
                                    ACTIONS_ENGINE registers read at the start and end of a
                                    3,000-cycle window, and ``FIGURE cycles``.
``+test=backpressure +seed=1``      Random gaps between ingress beats, random and held ``out_ready``,     R3
``+test=backpressure +seed=2``      valid/ready checkers on both links, every vector against the
                                    model, STATUS read in mid traffic.
``+test=single``                    One vector at a time (16 times, each engine in turn), each of         R2
                                    which must leave exactly 65 + 7 x 10 cycles after its last beat
                                    (the idle latency). Then one vector for each engine that loops
                                    on bank 3 in half 0, and one at a time a vector for each
                                    engine's half 1 whose program stays on bank 1, which must leave
                                    with the same latency. Then eight vectors to an idle cluster
                                    (each engine must run exactly one) and growing bursts. Every
                                    tag must leave exactly once, and ``out_valid`` must never rise
                                    with no vector inside.
``+test=core_reset``                ``rst_n`` alone asserted in mid traffic with the ingress at beats     R5
                                    0 to 3 and the egress at beats 0 to 3, for 8 to 24 cycles, half
                                    of them at the shortest allowed 8. Both links stay quiet
                                    through the reset and its 32-cycle stretch, a vector is offered
                                    and ``out_ready`` is high from the first cycle after it, and AHB
                                    transfers are issued from the first ``hclk`` cycle: ERROR while
                                    the core is held, OKAY after, a refused write has no effect, and
                                    the registers read their reset values. Then 72 program writes
                                    at 623 cut by ``rst_n`` falling 0 to 23 cycles after the
                                    address phase, at three phases of ``hclk`` (below). After OKAY
                                    each of eight vectors, one in every engine, must run the new
                                    word, and after ERROR either word.
``+test=ahb_reset``                 ``hresetn`` alone asserted with traffic running. It is asserted       R4, S3
                                    during reads at seven phases, each 0.37 of an ``hclk`` period into a
                                    cycle, and then at a random time in the first, second or third
                                    ``hclk`` cycle after the address phase of a PROGRAM_DATA_HIGH write
                                    or of a read. These are the cycle in which the crossing registers
                                    load, the one in which the request rises and the one after it. In
                                    the first cycle after ``hresetn`` rises the bench reads another
                                    register, or writes and reads one, and the values must be that
                                    register's. The transfer is held for the reset hold-off. A cut
                                    program write must either have moved PROGRAM_ADDRESS on by one and
                                    set PROGRAM_DATA_HIGH, or have done neither, and the configuration
                                    must be unchanged. The words at 0x100 to 0x10F are then run against
                                    the model. Traffic must keep flowing and match the model.
``+test=program``                   STATUS with a vector loaded but not started (busy, live), with a      R6
                                    finished vector held at egress (busy alone) and empty. The held
                                    vector is then let out one beat at a time, and after each beat
                                    STATUS and VECTORS_OUT are read: busy stays 1 and the count
                                    stays put until the fourth beat has moved. Program
                                    writes issued from 18 cycles before to 15 cycles after a
                                    vector's first accepted beat and its last departing beat, each
                                    followed by a STATUS read. Loops ended by the action limit (37,
                                    1 and 0 for 1,024), LIMIT_EVENTS, limit_seen and its
                                    write-one-to-clear. A program written while threads are live,
                                    then run.
``+test=ahb_rules``                 Register map (reset values, writable bits, read-only registers,       R4
                                    spare bits), ERROR for unmapped addresses and narrow sizes,
                                    transfers to other slaves with their wait states, IDLE with
                                    ``hsel`` high, a program written with INCR bursts holding BUSY
                                    cycles, INCR and WRAP read bursts of 4, 8 and 16 beats against
                                    single reads, bursts cut short by an ERROR.
``+test=priming``                   All 1,024 action words written with contents unique to their          R1, R6
                                    address, 144 distinct vectors loaded with CONTROL enable clear
                                    so that every thread of every engine holds one (every row of
                                    every header-vector bank), then run through 512-action walks of
                                    both halves of the store. A second image is then written into
                                    the lower half alone, and both halves run again.
                                    The upper half must still show the first image, so a lower
                                    write that also lands in an upper macro shows (finding D1).
``+test=egress_order``              Vectors dealt with CONTROL enable clear, one to each engine in        R2
                                    turn, and the thread counts read back to confirm the dispatcher's
                                    round robin. The programs then run with ``out_ready`` held low,
                                    and once it is released the vectors must leave in the arbiter's
                                    round-robin order over the engines that still hold one. Single
                                    vectors between the four rounds move both round robins on.
                                    Then 12,000 cycles of steady back-pressure on a 30-action
                                    program, with a vector offered in every cycle and ``out_ready``
                                    high in one cycle of every four. Every vector must leave within
                                    6,355 cycles of its last beat (below), and all once the ingress
                                    stops.
``+test=limits``                    First the pick-order pass from the reset state (below), in which      R6
                                    thread 0 of slot 0 must leave every engine ahead of thread 1. Then
                                    all 128 threads of the cluster loaded with CONTROL enable clear,
                                    then started together on a 7-action loop ended by the action
                                    limit, at limits 1,024, 682 and 341, so that every bit of every
                                    thread's action count is needed. In the first pass one thread
                                    of each engine ends its program after two actions while the
                                    rest of its slot keeps both header-vector ports busy, and it
                                    must leave within 280 cycles of the enable. Then ten passes of
                                    the pick at a limit of 320, each with all 128 threads loaded
                                    first. In eight, seven threads of each slot loop on one action
                                    bank beside a 4-action program on the same bank or a higher
                                    one, the two slots on different banks, so that every bank is
                                    shared within a slot and every slot meets a higher bank. The
                                    short programs must leave within 572 cycles, and a vector then
                                    loaded into each half while its slot writes every cycle within
                                    812 cycles of its last beat. In the last two, one slot loops
                                    with three threads on bank 0 and five on bank 3 against the
                                    other slot's eight on bank 0, and the first vector of that slot
                                    must leave each engine within 2,831 cycles. Each engine's
                                    action counter then reads over 65,535. Last, ACTION_LIMIT is
                                    lowered from 200 to 50 under one-action loops that have run
                                    about 100 actions, first with one vector and then with one in
                                    each half of every engine. Each must leave after 50 to 200
                                    actions, with exactly one limit event.
==================================  ====================================================================  ========

``+operations=NAME`` added to ``+test=workload`` serves measurements alone and is in no list of
runs. It replaces the random programs by straight programs of 45 and 60 actions of one operation
(``set``, ``add`` or ``compare``) or of compares and adds in turn (``compare_add``), in which a
compare goes on to the next word either way, or keeps them (``reference``). Phase 1 then also
prints each engine's actions per 1,000 cycles and the vectors taken a cycle.

The limit of 280 cycles in ``limits`` is the sum of two actions (14 cycles),
the 16 unload reads at 12 cycles each (192), one grant for each of the eight
engines (32) and 40 cycles for the column pipelines, the request and the
egress buffer.

The bounds of the pick passes follow from the rules of the pick (Ports, links and
registers, section Where requests meet). A short program takes up to 12 actions, with the
compares that choose its bank, and each waits at most 16 cycles for its turn, seven picks of
the other threads on its bank with the other slot winning every other collision. With the 192 cycles of its unload, 16 grants and 40 cycles of
pipeline, that gives 12 x (7 + 16) + 192 + 64 + 40 = 572. A vector loaded beside a slot that
writes every cycle waits at most 15 cycles for each of its 16 writes, 240 more. A slot that
always has a ready thread on a bank that the other slot does not take picks every cycle, so
one of its eight threads finishes within 8 x 320 cycles. Its first vector then leaves after
one more action, its unload, 8 grants and the pipeline, within 2,831 cycles. A slot that
stopped picking where it should, or a round robin that kept a thread or a bank waiting, misses
these bounds by hundreds of cycles.

The pick-order pass checks which bank a slot takes after it loses a collision, a choice that
moves a thread by only a few cycles and so escapes those bounds. It needs the scheduler's reset
state, in which slot 0 wins the first collision and no thread or bank counts as picked last, so
it runs first after the reset that opens the run. Three compares on bits 31:0 of each vector, in
a program at 0x300, send each thread down one of five paths, and the loops end on an action
limit of 20. The 128 vectors are loaded with CONTROL enable clear, so that every engine holds
these sixteen threads.

====  ============================  =================  =================
Path  Action banks                  Threads of slot 0  Threads of slot 1
====  ============================  =================  =================
0     0, 1, 2, then a loop on 3     2                  5, 7
1     0, 1, 2, 2, 1, 3              0, 6, 7            1, 2, 6
2     0, 1, 0, 1, 1, 1              1, 3, 5            none
3     0, 1, 0, then a loop on 3     4                  3
4     0, then a loop on 2           none               0, 4
====  ============================  =================  =================

All sixteen threads become ready in the same cycle when CONTROL enable is set. Stepping the
rule of the pick from that cycle, with the scheduler's timing, in which a pick moves its slot's
round robins one cycle later, slot 0 loses a collision on bank 2 to slot 1 in cycle 39. Bank 1
was picked last, and the slot has threads ready on banks 1 and 3. The rule gives it the first
bank after bank 1 other than bank 2, which is bank 3 and the last action of thread 0, so thread
0 ends in cycle 46 and thread 1 in cycle 48. Thread 0 is unloaded first and its vector leaves
64 cycles ahead in the run. The interface specification gives both the cycle in which the
round robins move and the slot that wins the first collision (Ports, links and registers, section
Where requests meet). A model of the pick written for this pass, which matched engine 0's picks
in the first 57 cycles and is not kept in the repository, puts thread 0 one to six cycles ahead
also with the round robins moved in the cycle of the pick or with slot 1 winning first. The pass
fails when thread 1 of slot 0 leaves any engine first.

Tags are drawn by multiplying a running count by an odd constant, so every
bit of the tag is exercised and no tag repeats within 65,536 vectors.

Lowered action limit
--------------------

Each loop of the lowered-limit pass at the end of ``limits`` adds one to bits 975:960 of the
vector, so the field counts the thread's actions. ACTION_LIMIT is written to 50 about 700 cycles
after the last vector is taken, when every thread has passed 50 actions. The interface leaves
free whether a thread ends under the old or the new limit (Ports, links and registers, section
Where requests meet), so the model accepts any limit from 50 to 200 for these vectors, and
LIMIT_EVENTS must grow by exactly one for each. A count compared with the limit for equality
alone runs on until its 10 bits wrap round to the new limit, after 1,074 actions.

Program write cut by a core reset
---------------------------------

In ``core_reset`` the word at 623 is written first, and then a second word, whose set action
differs only in its immediate, is written with ``rst_n`` falling ``N`` ``clk`` cycles after the
address phase of its PROGRAM_DATA_HIGH transfer, for ``N`` from 0 to 23. ``rst_n`` is held for
8 cycles and the first access after the reset is checked as in the rest of the run. ACTION_LIMIT 1
and START_POINTER 623 are then written and eight vectors sent, and every ACTIONS_ENGINE register
must read 1, so that each engine has run one of them. After OKAY each vector must show the new
word (Ports, links and registers, section Resets at the AHB port). After ERROR the model accepts
either word for each vector, and the sweep must see both responses.

The acknowledge and the core reset reach the front end through synchronizers of equal depth, so
the front end answers OKAY only when one of its ``hclk`` edges samples the acknowledge between
its rise and the reset. Because ``hclk`` is three ``clk`` periods, a sweep of ``N`` on its own
samples the register block at one phase of every three ``clk`` cycles, and an acknowledge that
comes one or two cycles too early could escape it. The sweep is therefore made three times, with
the low phase of ``hclk`` after the request rises stretched by 0, 1 and 2 ``clk`` periods.
The earlier acknowledge (Results) shows how much this matters: at the first phase alone the
sweep finds a single failing write, in which two engines keep the old word, and the case of six
engines appears only at the second.

Steady back-pressure
--------------------

The bound on the time from a vector's last beat to its departure in ``egress_order`` follows from
what a half of an engine holds and from the egress rate. With ``out_ready`` high in one cycle of
every four, the egress takes a vector every 16 cycles. Once an unload buffer's request is
counted, the arbiter's round robin over the engines and the engine's service of its two halves
in request order put at most 15 other vectors ahead of it, so its grant comes within 16 x 16 =
256 cycles. With its 16 reads of at most 12 cycles (192) and 16 cycles of pipeline, one unload of
a half takes at most 464 cycles. A half holds eight threads, a load buffer and an unload buffer,
and a finished thread waits for at most seven unloads of other threads of its half (Ports, links
and registers, section Where requests meet).

==========================================================================  ===============
Part of the wait                                                            Cycles
==========================================================================  ===============
two credits, one for each vector that the ingress buffer holds              2 x 464
a free thread in its half                                                   464
loading                                                                     22
30 actions of at most 7 + 16 cycles, as in the pick passes                  690
the unload in progress when it finishes, then seven other threads           8 x 464
its own unload                                                              464
16 beats of the egress buffer at four cycles each, and the output pipeline  64 + 11
total                                                                       6,355
==========================================================================  ===============

The worst vector of the run waits 2,606 cycles, close to ten unloads of its half at one grant in
16. When each unload buffer took the lowest finished thread of its half, threads 1 to 7 of a half
kept their finished vectors for as long as the ingress stayed busy, and the oldest waited 12,078
cycles.

Checks in every run
-------------------

The AHB checker follows the transfer rules of the Omnibus Interconnect Generator manual, section
Protocol checkers: an address aligned to the size and within the data bus, an address phase held
while ``HREADY`` is low (an ERROR may cancel it), SEQ and BUSY only inside a burst at the address
that the burst continues with, burst type, size and direction constant, INCR bursts inside 1 KB,
fixed-length bursts completed unless an ERROR cancelled them, no burst ending with BUSY, and no
beat after an ERROR. On the slave side it checks the two-cycle ERROR response, zero-wait OKAY for
IDLE, BUSY and unselected transfers, ``ahb_hreadyout`` high while ``hresetn`` is low, and known
values on the response signals.

The valid/ready checkers on both links check that a beat not taken is held with its data and tag,
that the tag is equal on the four beats of a vector, and that no control signal is unknown after
reset.

The priming run follows the Omnibus Interconnect Generator manual, section Inside the test bench.
Because the program broadcast writes the same word into all eight engines, contents unique to a
bank are contents unique to an address. Each program walks from one word to the next through
all four banks, so a word that lands in the wrong bank, row or engine changes the walk and the
vector that leaves.

Crossing assertion
------------------

``tb/crossing_checker.sv`` watches the crossing registers of the AHB front end
(``request_index``, ``request_write`` and ``request_write_data``). It is bound into
``cluster_ahb_front`` only when ``CROSSING_CHECK`` is defined, because sign-off's bench must not
reach inside the design and the netlists of gate-level runs keep no front end to bind to. At
every ``hclk`` edge it compares the registers with their values at the edge before. A change
fails the run through the bench's error count in these cases:

* The request or the acknowledge, as the front end sees it, was high before the edge.
* The request rises at the edge.
* ``hresetn`` was low at the edge, and the front end had not enabled a load of the crossing in
  the cycle before it.

The checker also prints where the first edge of each AHB reset falls, so that ``ahb_reset`` can be
seen to reach the edge that loads the crossing and the edge at which the request would rise.
``make crossing-check`` builds the bench with the assertion and runs ``ahb_reset`` in the
simulator, and CI runs it.

With the assertion built in, all eleven runs pass in Verilator and in the simulator. In
``ahb_reset`` the first edge of the 16 resets timed on a transfer fell six times at the edge that
loads the crossing, five times at the edge at which the request would rise and five times with
the request up, and 4 of the 12 cut program writes were carried out.

It was seen to fail on copies of the RTL whose crossing registers are reset by ``hresetn``
(``ahb_reset`` fails with ``crossing registers changed while hresetn was low``, and
``make check-crossing-cases`` repeats this in CI) or are loaded at
the edge at which the request rises (every run fails). A copy that forces the race of case S3 in
the design review, with the data registers reset and the request taken regardless, also fails the
run's own checks, because PROGRAM_DATA_HIGH reads 0 after the cut write and vectors leave with the
wrong action word.

Results
-------

All runs pass on the RTL in sign-off's bench check in Verilator (``--binary --timing``), at the
default ``clk`` period. The eleven runs take 10.0 s together on one core each, ``priming`` 2.9 s,
``limits`` 2.2 s and ``core_reset`` 1.8 s of that. Earlier benches were also run in the simulator
on the base RTL. With the tests of the lowered limit, the cut program write and the steady
back-pressure, only revision B was run there (see Revision B bench). Each program word write
now waits for the stores, so the runs that load programs take longer than on the RTL of commit
1dd2b49 (``priming`` 104,563 cycles against 95,310, ``workload`` 17,132 against 16,463).

==============================  ===========  ==================================================
Run                             Cycles       Figures
==============================  ===========  ==================================================
``workload``                    17,132       phase 1: 750 vectors in 3,000 cycles, 44.5 actions
                                             a vector; phase 2: 59.5 actions a vector, engines
                                             at 1,691 to 1,711 actions per 1,000 cycles
``backpressure +seed=1``        6,806        519 vectors
``backpressure +seed=2``        6,117        506 vectors
``single``                      10,737       144 vectors
``core_reset``                  61,937       8 resets, 838 vectors; cut program writes end
                                             with ERROR up to 15, 16 and 14 cycles and with
                                             OKAY from 16, 17 and 15 cycles at the three
                                             phases
``ahb_reset``                   11,178       26 AHB resets, 1,818 vectors, 4 of 12 cut program
                                             writes carried out
``program``                     21,129       85 vectors, 14,031 actions
``ahb_rules``                   9,909        371 transfers, 34 ERROR responses
``priming``                     104,563      240 vectors, 115,837 actions
``egress_order``                24,652       970 vectors, the dealt ones in round-robin
                                             order; steady back-pressure: 896 vectors, the
                                             worst out 2,606 cycles after its last beat
``limits``                      71,397       1,937 vectors, 628,644 actions; pick order:
                                             thread 0 of slot 0 out 64 cycles ahead of
                                             thread 1 in every engine; short programs out
                                             after 222 cycles; pick passes: short programs
                                             out after 338 to 357 cycles, loaded vectors
                                             after 551 to 578, the first vector of the
                                             slot on two banks after 2,475; lowered limit:
                                             vectors out after 100 to 108 actions
==============================  ===========  ==================================================

The worst engine runs 1,691 actions per 1,000 cycles, against 1,768 from the throughput
estimate, which assumes evenly drawn operations and no compare skips.

The three newest tests were run on the RTL of commit 1dd2b49, before the action limit, the
unload order and the program-write acknowledge were changed, and each fails its run there:

=================  =========================================================================
Run                First failures on the earlier RTL
=================  =========================================================================
``limits``         ``tag 1f0d word 15: expected 23c178186d1e0032 seen 23c178186d1e0432``,
                   then ``vector 0 left after 1074 actions with ACTION_LIMIT lowered from 200
                   to 50, expected 50 to 200``, for all 17 vectors
``core_reset``     ``tag fe85 word 8: expected 9fb7fc9402b0cf03 seen 9fb7fca802b0cf03
                   (versions 1 to 1)``. Six of the 72 cut writes end with OKAY while 2 to 6
                   engines keep the old word: 10 cycles at every phase, 9 at the second and
                   third, and 8 at the second, where engines 2 to 7 keep it
``egress_order``   ``vector f766 left 12078 cycles after its last beat under steady
                   back-pressure, more than 6355``, for 112 vectors, the worst 12,110
=================  =========================================================================

Runs that fail are listed in ``tb/pending``, which is empty.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic at each level, and the engine's
are drawn in the engine that the bench names. The base runs of commit 12a2d48 left these
survivors, and the bench answers them as follows. Each was also applied by hand to a copy of the
RTL, in every engine and both slots, and run in Verilator.

=====================================================  ==================================================
Surviving mutant                                       Test, and the first failure on the copy
=====================================================  ==================================================
scheduler: a slot's pick not marked valid, so its      ``limits``, pick pass 0: a short program on a
bank round robin never moves (engine)                  higher bank left after 2,853 cycles
scheduler: bank 3 left out of the loser's choice       ``limits``, pick order: thread 1 of slot 0 left
after the round-robin point (engine)                   every engine 64 cycles ahead of thread 0, in
                                                       cycle 2,492 (see below)
scheduler: the thread round robin of one slot and      ``limits``, pick pass 0: a short program on the
bank replaced by a fixed order (cluster, engine 2)     looping threads' bank left after 2,855 cycles
scheduler: the bank round robin restarting at bank 0   ``limits``, pick pass 0: 2,798 cycles
after a pick of bank 2 (cluster, engine 7)
load buffer: no wait count, so the load gearbox        ``limits``, pick pass 0: a vector loaded beside
never makes its slot skip a pick (engine, control)     the loops left 2,402 cycles after its last beat
load buffer of half 1: full one beat early (engine)    ``single``: the first vector through half 1
                                                       left after 134 cycles, expected 135
action counter: no carry out of bits 15:8 (cluster,    ``limits``: the ACTIONS_ENGINE registers, which
engine 1)                                              must read over 65,535, read 2,390
unload gearbox: the head kept when both unload         none (see below)
buffers fill in one cycle (engine, control)
action store: a buffered program write taken           none (see below)
without its valid bit (engine, control)
unload buffer: bit 2 of the wait count inverted        none (see below)
(engine, control)
=====================================================  ==================================================

When a slot loses a collision and bank 3 is its only other candidate after the bank picked last,
the scheduler mutant gives it the lowest other bank instead. The slot still picks, and the bank
round robin reaches bank 3 again within its next picks, so a thread on bank 3 waits a few cycles
more and no bound of the pick passes moves. The mutant survived every run of the engine up to
engine-09 and eco-engine-03, and the pick-order pass now answers it. The draw changed slot 0
alone. The pass fails on a copy with that change and on a copy with the change in both slots,
because slot 0 takes bank 1 in cycle 39 and thread 1 ends first. A copy with the change in slot 1
alone still passes, because slot 1 never meets that case in the pass. With the pass, sign-off's
mutant check catches 30 of 30 and 17 of 20 in the engine, leaving the three survivors below, and
30 of 30 and 20 of 20 at the top (run function-03).

Three survivors have no test that catches them. The head of the
unload gearbox matters only when both unload buffers of an engine fill in the same cycle, and
the interface specification leaves free which of those two vectors is sent first. The action
store's write buffer holds a bank only in the cycle after a program write reached the engine's
pin register, except in the first cycle of a core reset. There the mutant completes a broadcast
word that was in flight, which the specification allows (Ports, links and registers, section
Resets at the AHB port). Inverting bit 2 of the 3-bit wait count maps the count 0, 1, 2, ... 7
onto 4, 1, 6, 3, 0, 5, 2, 7, so the skip still comes after exactly eight cycles of waiting, and
that mutant is equivalent.

With the tests above, sign-off's draws in run release-1.5 caught 30 of 30 and 17 of 20 at every
engine, leaving the three survivors above, with lines and branches at 100%, and 30 of 30 and
20 of 20 at each top, with lines at 99.7% and branches at 99.1%. An engine mutant of the new
unload order, one bit of the index of the chosen thread inverted, failed the steady
back-pressure pass with vectors out after 12,334 cycles. An earlier draw at the cluster on the
mended RTL caught 29 of 30. Its survivor inverts bit 2 of the program write's wait count as it counts down, so the
count runs 7, 2, 5, 0 and the acknowledge comes four cycles early. Applied by hand, it passes
the cut-write sweep at all three phases: the earliest write ending with OKAY moves from 15 to 11
cycles, and every engine still holds the new word after each OKAY. An acknowledge that early is
still late enough for the stores. The specification (Header-vector action sequencer cluster,
section Program broadcast) fixes the acknowledge at the edge at which the last column's stores write the word, so the ``ahb_rules``
run now checks that a program write waits at least ``(PROGRAM_WRITE_CYCLES - 1)`` clk periods
more than a plain write, rounded down to whole hclk cycles (2). With the survivor applied by
hand that run fails::

  ERROR cycle 2498: program write acknowledged after 7 wait states, a plain write after 6, expected 2 more

A copy whose egress buffer counts a departure when a vector's first beat moves at ``out_*``
instead of its fourth (the last-beat constant of the egress buffer set to four, which reads 0 in
its two bits) passes the ten other runs. With ``out_ready`` high its busy falls three cycles
early, inside the three ``clk`` cycles before a STATUS read's address phase over which the bench
accepts a busy of 0, and VECTORS_OUT reaches the same totals. The program run lets a held vector
out one beat at a time, and on that copy it fails with nine errors, three at each of the first
three beats (run function-05)::

  ERROR cycle 1856: STATUS 00000000 with 1 of the held vector's four beats sent, expected busy 1
  ERROR cycle 1883: VECTORS_OUT with 1 of the held vector's four beats sent (0024): read 00000001, expected 00000000

``make check-egress-cases``, one of the failing cases in ``make ci``, applies that change to a copy
of the RTL and requires the failure.

The 128-word derivative
-----------------------

The derivative runs the same testbench on its own design files. The bank
wrapper is also held by a lockstep test (``make bank-lockstep``) against the
model of ``fakeram_256x64``. Every row is first written once in a shuffled
order, and then 20,000 random cycles follow with both halves interleaved and
rows often the other half's partner of the last write. Read data is compared
late in the cycle after each read, when the next access is already on the
inputs, so a select taken straight from the address fails. Each macro's clock
edges must equal its own half's accesses, and the test fails unless each kind
of read (either half, a row whose partner was written, after a read of the
other half, followed by an access to the other half) occurs at least 500
times. It runs in under a second.

A wrapper whose upper macro takes every write fails the lockstep test with
upper-half read mismatches (``make check-bank-lockstep-case``) and the
priming run on the derivative with 33 errors (``make check-priming-case``).
With the priming test as it stood in release 1.2 that wrapper passed, which is
finding D1.

Sign-off's mutants at the derivative's engine drew two mutants in the
wrapper, ``~address[7]`` inverted and stuck at 1, and both were caught (by
``backpressure`` seed 2 and by ``priming``). The engine's survivors are the
three above. Twenty-three mutations of the wrapper applied by hand were run
through the lockstep test, which caught 20. The other three cannot show at
the bank's outputs by design: a macro's chip enable tied high (its clock gate
already stops the macro while it is idle), and the select loaded only on
reads or only on enabled cycles (read data is defined only in the cycle after
a read).

One further draw at the derivative's engine (``--seed 2``) caught 28 of 30
and 19 of 20 and left three survivors in the RTL of release 1.3, which were not
followed up in release 1.3 and stand under Open items.

Revision B bench
----------------

Revision B takes a compare whose extracted field reads all ones, and adds the sticky flag in
``STATUS`` bit 3 (Ports, links and registers, sections Sticky flag and Compare of an all-ones
field). Its bench is the base bench with ``eco/model.patch`` and ``eco/bench.patch`` applied to the
copy that ``make eco-sources`` writes into ``build/eco/src``, together with the two RTL patches.
The base bench in ``tb/`` is unchanged and still runs the base RTL.

The patched model takes a compare when the field equals the immediate or reads all ones. It also
predicts bit 3, as clear, set, or either value. The bench watches every write that the AHB bus
carries. A write to ``PROGRAM_DATA_HIGH`` that ends with OKAY sets the prediction where the run
knows a thread to be live, makes it either value where a vector was inside the cluster at some
time from three ``clk`` cycles before its address phase to its response, and leaves it alone
otherwise. A program write cut by an AHB reset counts as possibly carried out. A write to
``STATUS`` with bit 3 set clears the prediction, and so does the core reset. Every read of
``STATUS`` checks bit 3 against the prediction, and a read settles a prediction of either value.
Every exact ``STATUS`` value that the base runs compare now includes the predicted bit, so those
checks hold in revision B as well. A run knows a thread to be live while a vector is loaded with
CONTROL enable clear, or while long loops run, and knows that none is live while its only vector
has finished and waits at egress with ``out_ready`` low.

The patch adds one run, ``+test=respin``, which only the revision B design files list, and
extends two others.

==================  ===================================================================================
Run                 What the patch checks
==================  ===================================================================================
``respin``          128 vectors loaded with CONTROL enable clear, so that every thread of every
                    engine holds one and both slots run every case, then one program of twelve
                    compares. Each compare is followed by two set actions that write a marker of the
                    path taken into words 13 to 15, which the bench checks for every vector beside
                    the model's comparison. The cases are listed below, all with the immediate
                    0x0F0F_00A5. The sticky flag is then driven through the sequence below, with the
                    whole ``STATUS`` value checked after each step.
``program``         The 24 program writes around a vector's first accepted beat and its last
                    departing beat read the flag and clear it after each write. In the 12 writes made
                    while a finished vector is held at egress, ``STATUS`` must read busy alone before
                    the write and the flag must stay clear (case S1 of the design review). The program
                    written while looping threads run must set the flag, and the final counter check
                    expects it.
``ahb_rules``       Writing all ones to ``STATUS`` reads back zero, the flag included.
==================  ===================================================================================

=======  ===================================  =====================================  ================
Case     Field (width at bit offset)          Header bits                            Expected
=======  ===================================  =====================================  ================
0        12 at bit 8 of word 1                all ones                               taken
1        12 at bit 8 of word 2                one zero, at index mod 12              falls through
2        8 at bit 60 of word 3, past bit 63   bits 63:60 ones                        taken
3        8 at bit 60 of word 4, past bit 63   one of bits 63:60 zero                 falls through
4        32 at bit 63 of word 5               bit 63 one                             taken
5        32 at bit 63 of word 6               bit 63 zero                            falls through
6        32 at bit 16 of word 7               all 32 ones                            taken
7        32 at bit 16 of word 8               one zero, at index mod 32              falls through
8 to 11  32 at bit 16 of words 9 to 12        one zero, at 4 (index / 16) + 0 to 3   falls through
=======  ===================================  =====================================  ================

The index counts the vectors sent, which the dispatcher hands to the engines in turn, so index / 8
is the vector's round at its engine. Cases 0, 2 and 4 read all ones only because the extract fills
the bits above the width or above bit 63 with ones. The zero bits of cases 8 to 11 move every two
rounds, so that an engine's vectors of even rounds, and those of odd rounds, put a zero at each of
the 32 bits. The load gearbox fills the emptier header-vector half first, so successive rounds
tend to alternate between the two slots.

======================================================================  ========
Step of ``respin``                                                      STATUS
======================================================================  ========
cluster empty after the first reset                                     0x0
program write into an empty cluster                                     0x0
a two-action loop ended by an action limit of 5                         0x2
a vector loaded with CONTROL enable clear                               0x7
program write                                                           0xF
writes with bit 3 set to PROGRAM_DATA_LOW and PROGRAM_ADDRESS           0xF
write 0x0 to ``STATUS``                                                 0xF
write 0x8                                                               0x7
program write                                                           0xF
write 0x2                                                               0xD
write 0xFFFF_FFF7                                                       0xD
write 0x8                                                               0x5
CONTROL enable set, ``out_ready`` held low, 400 cycles later            0x1
program write (finished vector held at egress, no thread live)          0x1
CONTROL enable clear, a second vector loaded beside the held one        0x5
program write                                                           0xD
core reset of 8 cycles, then the first accesses after it                0x0
======================================================================  ========

After the core reset 16 more vectors run the compare program, and the counters and ``STATUS`` are
checked as in every run. The set and the clear can't meet in one cycle at the ports, because the
register block serves one access at a time, so the priority of the set is not tested. A vector
waiting in the ingress buffer, the other busy-but-not-live case, is not driven on purpose.

All twelve runs pass on the patched copy in sign-off's bench check (Verilator), run on
``build/eco/design.json``, and in the simulator, in four states (``make eco-simulate
ECO_RUN="+test=respin"`` runs one of them there). Sign-off records 16.3 s of simulation for the
twelve runs, and their wall times add up to 16.6 s on the shared machine. The bench check took
106 s with the build. Coverage of the patched RTL is 99.1% of lines and 98.4% of branches. The
compare change moves the random programs, whose one-bit compares now take every field that reads
one, so phase 1 of ``workload`` runs 42.5 actions a vector instead of 44.5, and the worst engine
in phase 2 runs 1,660 actions per 1,000 cycles.

==============================  ===========  ===========  ===========================================
Run                             Cycles       Run time     Figures
==============================  ===========  ===========  ===========================================
``workload``                    16,461       1.0 s        phase 1: 750 vectors in 3,000 cycles;
                                                          phase 2: 58.0 actions a vector, engines at
                                                          1,660 to 1,696 actions per 1,000 cycles
``backpressure +seed=1``        7,019        0.4 s        591 vectors
``backpressure +seed=2``        6,539        0.4 s        480 vectors
``single``                      10,611       0.6 s        144 vectors
``core_reset``                  10,416       0.8 s        288 vectors
``ahb_reset``                   10,743       0.6 s        1,757 vectors, 3 of 12 cut program writes
                                                          carried out
``program``                     21,584       1.1 s        85 vectors, 2 of the 24 writes around the
                                                          beats set the flag
``ahb_rules``                   9,751        0.7 s        371 transfers, 34 ERROR responses
``priming``                     62,405       5.0 s        176 vectors, 84,744 actions
``egress_order``                10,194       0.5 s        74 vectors
``limits``                      68,785       4.9 s        1,920 vectors, 625,520 actions
``respin``                      6,899        0.5 s        145 vectors, 128 with every case checked
==============================  ===========  ===========  ===========================================

The patched bench was seen to fail on RTL without the changes. On the unpatched RTL sign-off's
bench check fails 8 of the 12 runs. ``respin`` counts 735 errors, starting with every vector of
the compare cases (``compare of a field with all ones (width 12 at bit 72) fell through``, and the
same for cases 2, 4 and 6), and ``program`` fails with ``STATUS 00000005: sticky flag 0, the model
expects 1`` after the program written while threads run. Six other runs fail on the model's
comparison, because their programs meet fields that read all ones. In the simulator, copies with
one change missing or altered give:

===========================================  ==============================================================
RTL copy                                     First failure in ``respin``
===========================================  ==============================================================
compare change missing                       ``compare of a field with all ones ... fell through``
                                             (721 errors; ``program`` and ``workload`` fail too)
sticky flag missing                          ``STATUS 00000007 after a program write with a thread live,
                                             expected 0000000f`` (14 errors; ``program`` fails too)
flag set on busy instead of the live count   ``STATUS 00000009 after a program write with a finished
                                             vector held at egress, expected 00000001``; ``program``
                                             fails on its 12 writes beside a held vector
flag cleared by any write to ``STATUS``      ``STATUS 00000007 after writing zero, expected 0000000f``
flag cleared by bit 3 of other writes        ``STATUS 00000007 after writes with bit 3 set to other
                                             registers, expected 0000000f`` (the mutant that survived
                                             the first mutant run)
AND of only 31 of the 32 field bits          ``compare of a field with one zero bit (width 32 at bit
                                             528) was taken``
===========================================  ==============================================================

Sign-off's mutant check on the patched copy drew one mutant in the changed logic, the clear
condition of the flag inverted (``write_now && request_index == INDEX_STATUS``). It survived the
first run, which caught 26 of 30 (87%) and 20 of 20 in control logic. Such a flag is cleared in
any cycle in which the crossing's write data holds bit 3 outside a write to ``STATUS``. The
``respin`` run then gained the step that writes bit 3 to two other registers with the flag set,
and the second run caught the mutant there, with 27 of 30 (90%, at least 85) and 20 of 20 (at
least 70) in 720 s on four threads. The three survivors are those of the base run, two in the
scheduler's pick and one in an action counter. With the pick, latency and counter tests of the
base bench (commit 1fd1383), run eco-cluster-03 caught all 30 and all 20, and run eco-engine-03
caught 29 of 30 and 17 of 20, with the engine survivors listed under Mutants above. The twelve
runs then take 14.0 s of simulation in sign-off's bench check, and coverage of the patched RTL
is 99.4% of lines and 98.7% of branches.

With the tests of the lowered limit, the cut program write and the steady back-pressure, the
patch was refreshed for the moved lines and changes none of them. The twelve runs then pass in
sign-off's bench check on the patched copy, in 10.5 s of simulation, ``core_reset`` in 62,003
cycles, ``egress_order`` in 24,652 and ``limits`` in 71,331. Those three also pass in the
simulator in four states (``make eco-simulate``), with the same outcomes of the cut program
writes, the same worst wait of 2,606 cycles and vectors that leave after 100 to 108 actions
under the lowered limit.

Open items
----------

The bench's ``hclk`` is three ``clk`` periods to within 2 ps, so, apart from the stretched passes
of the cut-write sweep, every run samples the clock crossings at one alignment of the two clocks,
however far they drift. Sign-off's gate-level runs passed with the tests of the lowered limit, the cut program write and
the steady back-pressure at every level of run release-1.5.

A draw of mutants at the derivative's engine with another seed left three survivors that no
test answers yet: bit 1 of the constant in ``wait_count == 3'd7`` inverted in the load buffer,
the header-vector bank's read enable held high at the macro, and ``return_valid`` held high in
``return_valid && return_word == 4'(w)`` in the unload buffer. Sign-off's own draw does not pick
them, and none was applied by hand or judged equivalent.


Building the bench in Verilator takes about seven minutes, most of it in one generated C++
function that holds the inlined test tasks. Mutant and gate-level runs rebuild the bench, so the
test tasks should be moved behind small service processes, as the AHB master already is.
