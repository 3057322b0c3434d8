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
``+test=single``                    One vector at a time (16 times, each engine in turn), eight           R2
                                    vectors to an idle cluster (each engine must run exactly one),
                                    then growing bursts. Every tag must leave exactly once, and
                                    ``out_valid`` must never rise with no vector inside.
``+test=core_reset``                ``rst_n`` alone asserted in mid traffic with the ingress at beats     R5
                                    0 to 3 and the egress at beats 0 to 3, for 8 to 24 cycles, half
                                    of them at the shortest allowed 8. Both links stay quiet
                                    through the reset and its 32-cycle stretch, a vector is offered
                                    and ``out_ready`` is high from the first cycle after it, and AHB
                                    transfers are issued from the first ``hclk`` cycle: ERROR while
                                    the core is held, OKAY after, a refused write has no effect, and
                                    the registers read their reset values.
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
                                    finished vector held at egress (busy alone) and empty. Program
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
                                    both halves of the store.
``+test=egress_order``              Vectors dealt with CONTROL enable clear, one to each engine in        R2
                                    turn, and the thread counts read back to confirm the dispatcher's
                                    round robin. The programs then run with ``out_ready`` held low,
                                    and once it is released the vectors must leave in the arbiter's
                                    round-robin order over the engines that still hold one. Single
                                    vectors between the four rounds move both round robins on.
``+test=limits``                    All 128 threads of the cluster loaded with CONTROL enable clear,      R6
                                    then started together on a 7-action loop ended by the action
                                    limit, at limits 1,024, 682 and 341, so that every bit of every
                                    thread's action count is needed. In the first pass one thread
                                    of each engine ends its program after two actions while the
                                    rest of its slot keeps both header-vector ports busy, and it
                                    must leave within 280 cycles of the enable.
==================================  ====================================================================  ========

The limit of 280 cycles in ``limits`` is the sum of two actions (14 cycles),
the 16 unload reads at 12 cycles each (192), one grant for each of the eight
engines (32) and 40 cycles for the column pipelines, the request and the
egress buffer.

Tags are drawn by multiplying a running count by an odd constant, so every
bit of the tag is exercised and no tag repeats within 65,536 vectors.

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

All runs pass on the RTL in the simulator and in Verilator (``--binary --timing``), at the
default ``clk`` period. The eleven runs take about 11 s together in Verilator, as sign-off's bench
check measures them on a shared machine, and ``ahb_reset`` takes under 1 s of that.

==============================  ===========  ==================================================
Run                             Cycles       Figures
==============================  ===========  ==================================================
``workload``                    16,463       phase 1: 750 vectors in 3,000 cycles, 44.5 actions
                                             a vector; phase 2: 59.5 actions a vector, engines
                                             at 1,693 to 1,703 actions per 1,000 cycles
``backpressure +seed=1``        6,731        618 vectors
``backpressure +seed=2``        6,539        480 vectors
``single``                      6,689        128 vectors
``core_reset``                  10,398       8 resets, 259 vectors after the last
``ahb_reset``                   10,749       26 AHB resets, 1,757 vectors, 4 of 12 cut program
                                             writes carried out
``program``                     20,952       85 vectors, 14,031 actions
``ahb_rules``                   9,775        371 transfers, 34 ERROR responses
``priming``                     62,405       176 vectors, 84,744 actions
``egress_order``                10,194       74 vectors, all 48 dealt ones in round-robin order
``limits``                      22,946       384 vectors, 253,840 actions, short programs out
                                             after 216 cycles
==============================  ===========  ==================================================

The worst engine runs 1,693 actions per 1,000 cycles, against 1,768 from the throughput
estimate, which assumes evenly drawn operations and no compare skips.

Runs that fail are listed in ``tb/pending``, which is empty.

Open items
----------

Building the bench in Verilator takes about seven minutes, most of it in one generated C++
function that holds the inlined test tasks. Mutant and gate-level runs rebuild the bench, so the
test tasks should be moved behind small service processes, as the AHB master already is.
