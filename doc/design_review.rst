=============
Design review
=============

Before design work, the specification was reviewed against the customer's
targets by readers who had no part in writing it. Each finding was
shown with a concrete failing case, and the specification was changed as
the table states. Rows R1 to R8 come from that review. Rows S1 to S4 come
from a second reading of the changed specification, which worked the same
kind of cases through the late changes and the resets. Rows T1 to T7 come
from a third reading, of the specification as changed for release 1.1 (the
engine's input hold budgets, its outline, the top's clock trim and the chain
order), which worked the boundary's hold and setup cases at FF and SS. Rows G1 to
G5 come from the review of the plan for the 1 GHz grade, and rows V1 to V6
from a reading of the plan as changed for it, by a reader given only the
requirements and that plan, who worked its boundary cases at SS and FF. Rows
D1 to D4 come from the review of the plan for the 128-word action-store
derivative, which looked for faults between its parts (budgets, limits and
mode changes), and rows W1 to W6 from a reading of the plan's section on the
derivative as written for release 1.3, by a reader given only the
requirements and the plan. Rows H1 to H6 come from the review of the plan
for revision B at the 1 GHz grade, against the grade's limits and the
released respin scripts and records.

Every row names the testbench run (``+test=NAME``) or the layout check that
covers it, and its latest result. Bench results are from sign-off's bench
check at commit 12a2d48 (run cluster-09), where every run passed. Layout
results name their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - Case
     - Finding and failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R1
     - With one vector buffer in each gearbox an engine can't turn a vector
       round in 32 cycles. At 0.7 actions per bank per cycle a
       header-vector port is free on about half the cycles, so the 16 words
       of a vector take 30 to 35 cycles, and the credit or grant round trip
       through the spine adds 9 to 12. An engine then sustains 1.1 to 1.3
       actions per cycle, and the cluster takes a vector every 4.6 cycles
       instead of 4. No mix of operations helps, because every operation
       but a set reads and every operation but a compare writes.
     - serious
     - Each gearbox has one buffer for each header-vector bank. Each bank
       then has 64 cycles for its vector, and one vector's port work
       overlaps the other's round trip. The extra 2,100 or so flip-flops
       per engine are in the planned cell count behind the outline, and the
       reference model includes the gearboxes and round trips.
     - ``+test=workload``. At 45 actions a packet the cluster must take a
       vector every four cycles, and the saturated phase prints the worst
       engine's actions per 1,000 cycles (at least 1,400). Passes: 750 vectors
       in 3,000 cycles, and 1,693 actions per 1,000 cycles on the worst engine.
   * - R2
     - Unload requests and load credits signalled as levels go stale in
       the spine. An engine in column 1 that is granted at cycle 0 still
       shows its request at the arbiter until cycle 11, so the grants at
       cycles 4 and 8 send the same vector again. A level credit lets the
       dispatcher overrun the engine's load buffer in the same way.
     - serious
     - Requests and credits are one-cycle pulses, counted for each engine
       at the arbiter and at the dispatcher. Every beat carries
       ``unload_valid``, and the egress buffer counts its space on it.
     - ``+test=single``, with one packet at a time in each engine
       column, checking that every tag leaves exactly once and nothing is
       lost. Passes.
   * - R3
     - A registered ``out_ready`` sends every beat twice. The traffic
       manager takes beat 0 at edge k, the cluster learns of it at k+1 and
       presents beat 1 only then, so beat 0 is taken again at k+1.
     - moderate
     - ``out_ready`` moves the egress output register in the same cycle. It
       is the one cluster input not registered at the edge, and its 560 ps
       budget leaves 433 ps inside for the input buffer and the enable
       fan-out.
     - ``+test=backpressure``, with random ``out_ready``, a valid/ready
       checker and comparison against the reference model. Passes at two
       seeds.
   * - R4
     - A two-flop synchronizer on ``hresetn`` keeps the AHB front end in
       reset for two cycles after the bus has left reset, so a write in the
       first cycle after reset ends with OKAY and is lost. After a reset of
       the AHB domain alone during a transfer, the old transfer's
       acknowledge completes the first new one, and a read returns the
       wrong register.
     - serious
     - ``hresetn`` resets the front end directly as an ``hclk`` input, with
       ``ahb_hreadyout`` high while it is low. The acknowledge synchronizer
       is not cleared by ``hresetn``, and after reset the front end holds a
       new transfer until it has seen the acknowledge low. Only the core
       gets a synchronized copy of ``hresetn``.
     - ``+test=ahb_reset``, with a write and a read in the first cycle
       after ``hresetn`` rises, and a reset during a read followed at once
       by a read of another register. Passes.
   * - R5
     - A core reset in mid-vector misframes both links, which carry no
       first-beat mark. Beats 2 and 3 of a vector that the parser holds
       through the reset become beats 0 and 1 of the next vector after it.
     - serious
     - The parser's and the traffic manager's link state are reset by the
       same ``rst_n``. The specification and the integration notes state
       it, and the testbench's link models restart at beat 0 with it.
     - ``+test=core_reset``, with a core reset alone in mid-traffic at each
       beat position on both links, followed by traffic checked against the
       model. Passes.
   * - R6
     - A sticky flag that reads an any-thread-live bit several cycles old
       is wrong around the edges of traffic. A program write carried out
       one cycle after a thread goes live is missed, and one carried out
       just after the last thread is freed is flagged.
     - moderate
     - The status counts are kept at the top and are exact in the cycle in
       which a program write is carried out. Program writes and load beats
       share the column stages, so their order holds in every engine. S1
       later moved the flag from busy to the live count.
     - ``+test=program``, with program writes in the cycles around
       a vector's first accepted beat and its last departing beat, checking
       busy and live. Passes.
   * - R7
     - The cluster's 1.75% share of the static drop fails if each bump is
       modelled as one source point. Scaled from a recorded ASAP7 grid
       (2.7% at 1.6 W/mm2 and a 50 um bump pitch), one point per bump gives
       2.7% x (2.0 / 1.6) x (40 / 50)^2 = 2.2% at 2 W/mm2 and 40 um.
     - moderate
     - Each bump is modelled as several source points on the M9 straps
       under its 16 um pad, which brings the estimate to about 1%.
     - Sign-off ir on the cluster with the stated sources, in the first
       full pass. Passes: at 357.3 mW and TT, with the bumps as 720 points a rail
       on the M9 straps under their pads, the drop is 0.98% on VDD and 1.22%
       on VSS (runs cluster-09 and cluster-12).
   * - R8
     - Sized at 53% on the scan netlist, the engine ends at 55 to 60% once
       routed, because the clock tree, repair and about five hold buffers
       on each of the 584 macro inputs add 8 to 24% of cell area.
     - moderate
     - 53% is defined on the routed engine (standard cells with clock and
       repair buffers, taps and macros, over the core). The first outline
       is sized from synthesis area times 1.2, about 88 x 149.5 um at the
       planned size, and re-derived from the first synthesis and the first
       routed engine. The die follows at about 388 x 349 um from the cores
       alone, or about 396 x 353 um with the engines' 1.08 um margins.
     - The project's utilization check on the routed engine, and the
       die-area goal set at RTL freeze. The routed engine stands at 52.6%
       (run engine-07), and its die area of 14,612 um2 is held under the
       specification's limit of 14,700 um2 from the freeze on. The routed
       cluster is 408.078 x 363.960 um (148,524 um2, limit 149,500 um2, run
       cluster-12).
   * - S1
     - A sticky flag built on busy is set when no thread is live. Busy
       stays 1 while a finished vector waits in the unload or egress
       buffer with ``out_ready`` low, or while a vector is still in the
       ingress buffer, so a program write in that window is flagged
       although no running program can see it.
     - moderate
     - The top keeps a live count, incremented at dispatch and decremented
       by each unload request that reaches it, shown as ``STATUS`` bit 2.
       The late change's flag reads this bit instead of busy.
     - ``+test=program`` (STATUS with a vector loaded but not started, and
       with a finished vector held at egress by ``out_ready``, checking busy
       and live). Passes.
   * - S2
     - After a short AHB reset, an old acknowledge can still complete a
       new transfer. The old pulse is still inside the synchronizer when
       the front end first sees the acknowledge low, and it arrives high
       after the new request has risen.
     - serious
     - After ``hresetn`` rises, the front end waits 8 ``hclk`` cycles and
       then also needs the acknowledge low before it serves a new
       transfer.
     - ``+test=ahb_reset`` (a short reset during a transfer, then an access
       in the first cycle after it, at seven phases). Passes.
   * - S3
     - ``hresetn`` may fall asynchronously in the setup window of the edge
       that starts a program write. The request flip-flop then captures 1
       while the address or data flip-flops capture their reset value, and
       the register block writes a wrong word at a wrong address.
     - serious
     - The crossing's address, data and direction registers have no
       reset. They are loaded at least one ``hclk`` cycle before the
       request rises and held until the acknowledge falls, so a request
       that survives the reset always carries a complete transfer.
     - Sign-off crossings (the scheme of the handshake), the crossing
       assertion ``crossing_checker`` in the testbench, and
       ``+test=ahb_reset``. The assertion fails a run if the crossing
       registers change while the request or the acknowledge is high, at
       the edge at which the request rises, or while ``hresetn`` is low.
       The run asserts ``hresetn`` at a random time in the cycle in which
       the crossing registers load and in the cycle in which the request
       rises, during program writes and reads, and checks the program
       registers and the written words against the model. The race itself
       can't be reproduced in RTL simulation. The run passes, and the
       assertion holds in all eleven runs (Verification, section Crossing
       assertion). Sign-off crossings passed on the cluster in runs
       cluster-07 and cluster-09.
   * - S4
     - A short core reset lets old beats, credits and AHB requests into
       the restarted logic. Column 3 sees the reset two cycles after the
       top, so a credit or beat sent in those cycles reaches logic that has
       already left reset, and a request that crossed before the reset is
       served after it.
     - serious
     - The synchronized core reset is stretched to 32 ``clk`` cycles, and
       the stretched signal drives the top, the engines and the front end's
       view of the core reset.
     - ``+test=core_reset`` (resets at ``rst_n`` in mid-traffic at every
       beat position and during AHB transfers), half of them at the shortest
       allowed length. A one-cycle reset was tried and failed: the cluster
       takes up to five cycles to enter reset, so the parser, reset at
       once, restarts while the cluster still accepts beats that it then
       drops. The interface specification now requires ``rst_n`` low for at
       least 8 cycles, and the run uses 8 to 24.
   * - T1
     - The engine's input budgets rest on arrivals that flat timing
       measured on release 1.0. The top's clock trim and the new outline
       move the top's registers against the engine pins, so a column whose
       engine pins were early in 1.0 can now deliver data earlier than the
       budget that the engine was signed off with.
     - moderate
     - The earliest arrivals were measured again on the layouts of release
       1.1, against the register that sign-off takes as the engine's
       reference: 48.9 ps for the scan inputs, 50.0 ps for ``load_data``
       and 53.3 ps for ``program_data`` at FF. The data and control budget
       was lowered from 50 to 45 ps, which leaves the top 5 ps on data and
       9 ps on scan.
     - Run release-1.1 (section Engine input budgets), and flat timing at
       every corner in each build, which times the top's registers into the
       engines' registers with both layouts.
   * - T2
     - The reference edge of the engine's port delays is not stated. Counted
       from the edge at the engine's clock pin, the minimum delay would ask
       the engine for its insertion delay of hold on every input again, and
       the setup budget would leave the engine its insertion delay more than
       its share.
     - moderate
     - The constraints count every port delay from the clock at the engine's
       reference register, the one nearest the mean arrival at its
       registers, as sign-off's port rule takes it. The plan and the
       interface specification now say so.
     - Sign-off's clocks and sdc checks on the engine in every whole run
       (ports against registers near their mean arrival, budgets no easier
       than configured).
   * - T3
     - The plan does not say on which side the 8 ps of hold uncertainty at
       the boundary falls. If both the engine's views and the top's
       constraints carry it, the scan pins need 48 ps against 47.6 ps.
     - minor
     - The budgets are judged by flat timing, which applies the top's
       uncertainty once to each path from a top register into an engine
       register. The views only steer the top's repair.
     - Flat timing in run release-1.1: top to engine hold at FF is positive.
   * - T4
     - The outline leaves no margin under 53%: at a growth of 1.13 the
       formula itself gives 52.97%, and taps are counted in utilization but
       left out of the formula.
     - minor
     - The factor 1.13 is measured on routed engines, taps included, and the
       utilization check accepts 53% with 3 points either way. The routed
       engine stands at 52.6 to 52.9%.
     - The floorplan check on the routed engine in run release-1.1.
   * - T5
     - The east macros follow the core's east edge, so their pin edges move
       against the M5 tracks with the core's width, in steps of 0.006 um a
       site, and repeat every 0.432 um. The failing width of factor 1.12 has
       the same phase as factor 1.14 would.
     - moderate
     - None in this release: the outline stays at factor 1.13, whose layout
       routed clean in every build. A change of the outline has to be routed
       before it is taken, and the open items say so.
     - Run hold-01 (242 violations at factor 1.12, none at 1.13), and the
       detailed route's own count in each build.
   * - T6
     - The die coordinates of the plan are still those of release 1.0 (die,
       keep-out), which a floorplan check could be held to.
     - minor
     - The plan now gives the 1.1 die, pitch, channels and keep-out. The
       floorplan check reads the keep-out and the channels from the
       database, not from the plan.
     - The floorplan check in run release-1.1.
   * - T7
     - The trim can leave a group up to 0.6 of a buffer late of its aim,
       with no bound, and a late engine-pin group eats the scan budget's
       margin.
     - minor
     - The trim reports every group's residual, which lay between -9.6 ps
       and +10.0 ps at SS in release 1.1 (28 of 45 groups beyond 3 ps). What
       is left is hold that repair and sign-off see at every corner.
     - Sign-off's slack check at SS, TT and FF and flat timing in run
       release-1.1.
   * - G1
     - Nothing held the drop-in. The first grade limits kept the 900 MHz
       area ceilings, which release 1.0's larger outlines also pass, and the
       flow sized the engine core from synthesis area, so a grade netlist
       some 7% larger would give a larger engine and die that still pass.
     - serious
     - The grade's floorplans take release 1.1's engine core, the top's die,
       column pitch, north row and pin table as fixed numbers. The limits
       hold both dies to release 1.1's width and height. A script of the
       project compares the grade's engine abstract and the top's die, pins,
       engine placement, keep-out and bumps with the base's.
     - Sign-off's die goals at both grade levels and ``make dropin-check``
       in run release-1.2 (no difference); the same check found 660 moved
       pins on grade-cluster-01 and 1 nm pin shapes on grade-cluster-06.
   * - G2
     - The ``out_ready`` fix aimed at logic that the RTL does not
       have. ``out_ready`` drives the enable of the output register's clock
       gate and about ten state flops, and the enable is checked against the
       gate's own clock pin, which runs ahead of the registers' mean arrival,
       so the path misses by about 29 ps at 1 GHz.
     - serious
     - The gate gets a shallow branch of its own and SLVT, and the input
       buffer and the OR take SLVT. Its hold keeps the flow's extra 15 ps.
     - Sign-off's slack check in runs grade-cluster-03 to -07 and
       release-1.2: the enable at +62.7 ps at SS and +76.0 ps of hold at FF,
       the egress state at +33.0 ps and +22.6 ps.
   * - G3
     - Power and drop could not be measured at 1 GHz: the bench took its
       period from a design file that said 1.111 ns, and the top's
       configuration fixed each engine at 42.6 mW.
     - serious
     - make writes the grade's design files with only ``clk``'s period and
       target changed, so the locked bench runs at 1 GHz. The top's
       configuration takes each engine's power from the engine's own grade
       run, and make fails if it differs from that run's report.
     - Sign-off's power and IR checks at both grade levels in runs
       grade-engine-03 and release-1.2 (engine 47.13 mW, drop 0.41%).
   * - G4
     - The cluster's deficit was stated from the wrong path: release 1.1's
       worst top path is ``scan_in`` in ``func`` (-2.1 ps at 1 GHz), and the
       worst register path lands at -48.3 ps.
     - moderate
     - The plan lists the deficits path by path, and each chain of the top
       starts on a flop beside its pin.
     - Runs grade-engine-01 and grade-cluster-01 to -07, each class with its
       slack before and after; flat timing in run release-1.2 (worst
       register path at SS +41.3 ps, inside an engine).
   * - G5
     - SLVT at the column stages would break the engine's input hold budget:
       an SLVT flop launches 9 to 12 ps sooner at FF and would bring
       ``load_data`` under the engine's 45 ps minimum input delay.
     - moderate
     - The hops into the engines keep off SLVT: after the top's repairs
       every SLVT cell in a cone that ends on an engine input takes LVT. The
       engine's minimum input delays are measured again by flat timing at
       FF on every build.
     - Run grade-cluster-05 (no SLVT driver of an engine input) and flat
       timing at FF in run release-1.2: earliest arrival 46.6 ps (data) and
       46.1 ps (scan) after the engine's mean register clock, against 45 and
       40 ps. The check fails on budgets above the arrival
       (``make check-engine-arrival-case``).
   * - V1
     - The grade keeps the base's function, so it takes an all-ones compare
       as a mismatch where revision B's base takes the branch, and its
       status bit 3 always reads 0. If the grade were to carry revision B,
       the flag path would miss the 0.9 ns crossing bound by about 43 to
       54 ps.
     - serious
     - The grade carries the base's function, as released in 1.2. Release
       1.4 adds revision B at the grade as a metal-only respin of its routed
       levels (``sequencer_engine_1ghz_eco``, ``sequencer_cluster_1ghz_eco``).
       The flag's read path was read before routing there (row H6), and
       the interface specification states the function of each grade and
       revision.
     - Run grade-eco-cluster-01: the read of ``read_data[3]`` keeps
       +88.7 ps at SS against the 0.9 ns bound after the change, since the
       grade's own read logic is about 100 ps faster than the 900 MHz top's
       from which the miss was estimated. Sign-off's crossing and slack
       checks at the respun top in run release-1.4.
   * - V2
     - The SLVT swap on the hops comes after hold repair, so any pad that
       repair put on a hop while it was SLVT stays in, and a hop short by
       more than about 14 ps at FF cannot be padded within its 28 ps of
       setup.
     - moderate
     - The order stays in this release and is listed in the plan. The
       routed top is judged by its count of hold buffers on hops and by
       flat timing at FF.
     - Run release-1.2: no hold buffer whose chain ends on an engine pin,
       earliest arrival 46.6 ps (data) at FF against 45 ps, and
       top-to-engine setup at SS +269.8 ps in flat timing.
   * - V3
     - The ``scan_in`` budget outside shrinks with the period (60%, 600 ps)
       though the chip's scan drivers do not get faster. At 667 ps the
       path would miss by about 69 ps.
     - moderate
     - None in the design: the 60% is the specification's limit and the
       grade is timed to it. The integration notes give the chip 600 ps for
       ``scan_in`` in ``func`` at the grade.
     - Sign-off's slack check in run release-1.2: worst ``scan_in`` in
       ``func`` at SS +18.9 ps.
   * - V4
     - The fixed footprint leaves no room for cell growth at 1 GHz: at
       52.97% each 1% of cell growth costs 0.28 points of utilization.
     - moderate
     - Synthesis and repair at 1 GHz change threshold flavour, which keeps
       the footprint, more than they upsize. The routed engine's cell area
       is release 1.1's (3,752 um2) and the plan states that the drop-in
       governs if a grade needs more.
     - The floorplan check on the grade's routed engine in run release-1.2:
       52.6% of the core, within 50 to 56%.
   * - V5
     - The plan's ``out_ready`` row subtracted a flop's setup and scan
       multiplexer and left out the gate's clock lead, the largest term.
     - minor
     - The row now gives 380 ps less the gate's enable setup and the lead
       of its clock on the reference register, and the plan gives the
       measured figures in the release record.
     - Run grade-cluster-07: lead 248 ps at SS with OCV, enable setup
       34.7 ps, pin to enable 64.9 ps, slack +62.7 ps.
   * - V6
     - The macro power was given three ways (stated, from the views, and
       the engine's whole power), and the plan did not say which check takes
       which.
     - minor
     - The plan now says: the limits state the scaled figures, sign-off's
       power analysis adds them to the views' figures (40.3 mW per engine),
       and the top's drop check takes each engine at 47.2 mW.
     - Sign-off's power and IR checks in runs grade-engine-03 and
       release-1.2.
   * - D1
     - The testbench cannot see a lower-half write that also lands in the
       upper macro. With the upper macro's enable missing its row-bit term,
       a broadcast write to pointer 5 also writes pointer 517. Priming
       writes all 1,024 words in ascending order, so the right upper word
       overwrites the stray copy before either half runs, and every run
       passes.
     - serious
     - Priming writes a second image into the lower half after the upper
       half has run, and runs the upper half again and then the lower. A
       lockstep test holds the derivative's wrapper against the 256-word
       model over all 256 rows with both halves interleaved. The base,
       revision B and the 1 GHz grade run the same testbench.
     - ``make check-priming-case`` and ``make check-bank-lockstep-case``
       fail on a wrapper whose upper macro takes every write; the committed
       priming test passed it. Sign-off's bench and mutants at both
       derivative levels in run r128-signoff.
   * - D2
     - Power and drop were stated from the stated macro power alone. The
       views charge clock power on every edge, and with 12 macro clock pins
       ungated the engine would draw about 57 mW and the cluster about
       471 mW, and the cluster's drop would reach about 1.72% against its
       1.75% share.
     - moderate
     - Each action macro's clock comes through the clock-gate wrapper,
       opened by its enable. The drop was read on the first routed top and
       the straps were left as the base's; the gate's enable path was read
       at SS.
     - Run r128-signoff: 39.53 mW per engine, 332.1 mW for the cluster,
       drop 0.38% in the engine and 1.18% in the cluster. Enable path at SS
       +327.0 ps in the routed engine (run r128-engine-05).
   * - D3
     - A select register that loads on reads only cannot be verified, since
       the slots take bank data only in the cycle after a read, so a mutant
       of its load condition survives every run.
     - moderate
     - Row bit 7 is registered on every edge. The plan says that a bank's
       read data is defined only in the cycle after a read.
     - Sign-off's mutants at the derivative's engine in run r128-engine-06:
       both mutants drawn in the wrapper caught, no survivor there.
   * - D4
     - A second file defining ``action_store_bank`` under ``rtl/`` breaks
       the base, whose file lists are rebuilt from every file there.
     - moderate
     - The derivative's wrapper lies in a folder of its own that only the
       derivative's design files name, made from the locked ones by
       substitution.
     - Release run release-1.3: the routed DEFs of the base, revision B and
       the 1 GHz grade, built from a clean clone, are byte-identical to
       release 1.2's, and their bench, coverage and mutant checks passed.
   * - W1
     - The placement rule as written ("the first row, counting down from the
       one above it, that puts its first pin on an M4 track") takes
       abutment, since a 21.6 um macro is 80 rows and 450 M4 tracks, and
       brings back the spacing faults of run r128-engine-01.
     - moderate
     - The plan states the rule as the flow runs it: at least one M4 pitch
       below the macro above, then down to the first row on the tracks.
     - Run r128-engine-04: macros 2.16 um apart, no router violation.
   * - W2
     - The column sum (127.44 um) and the band at the pin edge (24.84 um)
       do not add up to the core's 153.36 um.
     - minor
     - The plan adds the 1.08 um that the track rule leaves above the top
       macro.
     - Floorplan log of run r128-engine-04: top macro at y = 131.76 to
       153.36 um in a core ending at 154.44 um.
   * - W3
     - The engine's power parts (33.29 + 6.23 + 1.30 mW) add to 40.82 mW,
       not the 39.53 mW stated.
     - minor
     - Leakage is part of the macro and cell figures. The plan and the run
       record now say so.
     - Sign-off's power check in run r128-engine-06: 15.99 mW internal,
       2.24 mW switching and 1.30 mW leakage in the cells and views, plus
       the 20 mW stated, 39.53 mW.
   * - W4
     - The rule for the macro gates named the parent of the nearest leaf
       without saying that the leaf is ungated. Hung behind a gearbox
       gate, a macro's clock would also take that gate's enable and lose
       fetches.
     - moderate
     - None in the flow: the leaves it takes are those whose path from the
       clock port holds buffers alone. The plan now says so.
     - The clock-tree stage's log names each macro gate's parent, a net of
       the ungated tree; sign-off's equivalence and bench at both
       derivative levels in runs r128-engine-06 and r128-signoff.
   * - W5
     - The track rule aligns rows only. The east column's pin edge moves
       against the vertical M3 and M5 tracks as the core's width changes,
       which in release 1.1 left 242 router violations.
     - minor
     - None in the flow. The plan states the offsets (M3 0.011 um as in
       release 1.1, M5 0.044 um against 0.008 um) and that the route's own
       count is the check. Listed as open.
     - Run r128-engine-04: no router violation.
   * - W6
     - The plan did not say whether the new macro's view is derated or that
       the figures on it are estimates.
     - minor
     - The plan now states its typical-only view, the 10% derate at every
       corner and that its timing, power and drop figures are estimates.
     - Sign-off's sdc check in run r128-engine-06: every macro derated at
       least 10% each way.
   * - H1
     - The planned 1 GHz tap rule judged each tap alone, but tap costs add
       up along the adder's carry chain. At 900 MHz bit 1 alone cost 17 ps
       and all taps 86.4 ps, so a threshold of the single-tap cost plus a
       margin admits every bit and the adder ends near -35 ps. The grade's
       worst engine path is also the pick, not the adder.
     - serious
     - The 150 ps tap rule stands. Before routing, the respin's script
       reports each tap's net slack, the summed cost of the taps that reach
       each adder endpoint, from the costs measured at 900 MHz, and each
       endpoint's predicted slack.
     - The tap report in run grade-eco-engine-01: worst endpoint +68.6 ps
       before, +11.6 ps predicted, +64.5 ps after routing. Setup at SS in
       sign-off at run release-1.4.
   * - H2
     - More than 16 true copies in a slot break the 30-gate budget, and the
       spare groups hold no buffer or delay cell for a hold repair.
     - serious
     - At most 16 true copies a slot (``ECO_TRUE_COPIES``), the rest on
       their QN. A hold repair is a longer route or a spare gate wired as a
       buffer, and counts toward the 30 gates of the whole engine change.
       The count is reported before routing.
     - Run grade-eco-engine-01: 16 copies in each slot, 25 gates (13 and
       12), no hold repair. Sign-off's frozen check and the layer comparison
       (no cell added) at run release-1.4.
   * - H3
     - A spare inverter as the fallback for a bit without a true copy adds
       the same load to the same net, plus a gate.
     - moderate
     - Such a bit is tapped on its QN and counted in H1's sum. The tap
       report lists the bits without a true copy from the grade's netlist.
     - Run grade-eco-engine-01: bits 28 and 31 in slot 0 and bits 12, 22,
       28 and 31 in slot 1, each on its QN.
   * - H4
     - The cell check required every input of a spare flop to be tied, so it
       failed on the sticky flag's flop, whose inputs are driven. It had
       not been run on revision B.
     - moderate
     - A spare flop whose output is read counts as a working flop. A case
       with a used spare flop must pass, and one with an unused spare flop
       left untied must fail.
     - ``make check-cell-cases`` (7 cases). The cell check passes on both
       levels of revision B at 900 MHz and at 1 GHz, where the previous
       check failed on ``spare_status_sdfhx1_1`` (run release-1.4).
   * - H5
     - The engine respin stopped when a compare path kept less than 150 ps
       after the change, though 150 ps is the base's reserve for the change
       and not a floor after it.
     - moderate
     - After the change a compare path keeps the flow's own setup margin.
       The expected slack of each slot is stated before routing.
     - Run grade-eco-engine-01: slot 0 +245.1 ps before, +212.5 ps
       expected, +175.1 ps after; slot 1 +234.9, +153.7 and +194.8 ps.
   * - H6
     - The flag's read path had two estimates: about +50 ps from the
       900 MHz record at a 0.9 ns bound, and a miss of 43 to 54 ps in row
       V1.
     - moderate
     - The path is read on the grade's routed top with the chosen spares
       before routing, in a planning run, and the script stops if it is
       expected short. The OR comes from the spare group beside the read
       multiplexer and the register.
     - Run grade-eco-cluster-01: +158.9 ps before, +95.8 ps expected,
       +88.7 ps after routing at SS; the crossing check and setup at SS in
       sign-off at run release-1.4.
