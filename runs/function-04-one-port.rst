Function-04: link rate of straight programs of one operation
=============================================================

The interface specification states that the cluster keeps up with one vector
every four cycles at 45 actions a packet, and the plan asks 1.4 actions a
cycle of each engine. Both figures are measured on the reference workload of
the ``workload`` run, whose random programs draw the four operations evenly
and skip words on data-dependent compares. An earlier measurement of programs
made of one operation gave 0.235 to 0.243 vectors a cycle at 45 actions (one
vector in 4.1 to 4.3 cycles, 1.32 to 1.36 actions a cycle an engine) and over
1.4 actions a cycle on every engine at 60 actions. This run repeats it on the
RTL with the changed action limit, unload order and program-write
acknowledge.

The ``workload`` run takes ``+operations=NAME`` for this, an option that no
sign-off run lists. It replaces the two random programs by straight programs
of 45 and 60 actions, in which a compare goes on to the next word whether it
is taken or not, and phase 1 prints each engine's rate. ``reference`` keeps
the random programs. A set uses only the write port of a header-vector bank
and a compare only its read port, while an add reads and writes its field.
Only ``set`` and ``compare`` are therefore programs of one port, and ``add``
and ``compare_add`` use both ports.

The measurement was made with commit 348b1cf, from the bench that sign-off built
in its bench check (OUT is the folder given to --out), one run for each program
(seed 1, 1.111 ns)::

  signoff run signoff/sequencer_cluster.toml --only bench,coverage,mutants -j 4 --out OUT
  OUT/bench/obj/bench +verilator+seed+1 +test=workload +operations=set +period_ns=1.111

Phase 1 offers a vector in every cycle and counts over 3,000 cycles after
1,200 cycles of warm-up. Phase 2 runs 60 actions with every engine saturated.
Rates are actions per 1,000 cycles, lowest to highest engine.

============  =========================  ===============  =====================  =====================
Programs      Phase 1, vectors a cycle   Cycles a vector  Phase 1, each engine   Phase 2, each engine
============  =========================  ===============  =====================  =====================
reference     0.2497 (749 in 3,000)      4.01             1,385 to 1,400         1,692 to 1,711
set           0.2417 (725)               4.14             1,356 to 1,368         1,513 to 1,528
add           0.2417 (725)               4.14             1,359 to 1,360         1,500 to 1,523
compare       0.2373 (712)               4.21             1,323 to 1,326         1,494 to 1,495
compare_add   0.2373 (712)               4.21             1,329 to 1,331         1,477 to 1,491
============  =========================  ===============  =====================  =====================

The same bench, built by sign-off's bench check in a checkout of commit
1dd2b49 from before the three changes, gives nearly the same figures, so the
changes cost no rate:

============  ==========================  ==========================  ==========================
Programs      Phase 1, vectors, 1dd2b49   Phase 1, each engine        Phase 2, each engine
============  ==========================  ==========================  ==========================
reference     749                         1,385 to 1,400              1,696 to 1,713
set           725                         1,355 to 1,368              1,513 to 1,528
add           725                         1,358 to 1,360              1,501 to 1,523
compare       712                         1,323 to 1,326              1,494 to 1,495
compare_add   713                         1,330 to 1,333              1,482 to 1,493
============  ==========================  ==========================  ==========================

Every straight program falls short of the link rate at 45 actions, and the
phase-1 check of the run fails for each of them, for example::

  workload phase 1: 725 vectors taken in 3000 cycles, 45.0 actions a vector
  ERROR cycle 10566: phase 1 took 725 vectors in 3000 cycles, less than one every four cycles

At 60 actions every engine stays above 1,400 actions per 1,000 cycles with
each program. The sets and the adds reach the same 725 vectors, although only
the adds read the bank, so the header-vector ports alone do not explain the
shortfall. Its cause was not traced in this run.

The stated figures still hold on the reference workload, in sign-off's bench
check of the same commit: the ``workload`` run takes 750 vectors in 3,000
cycles at 44.5 actions a vector, its worst engine runs 1,691 actions per 1,000
cycles at 59.5 actions a vector, and ``single`` sees every one of its 24
single vectors leave exactly 65 + 7 x 10 cycles after its last beat.

Not checked: other seeds and ``clk`` periods, the simulator in four states,
netlists and revision B. The interface specification and the plan state the
rate for the reference workload only, so the shortfall of straight programs is
recorded here and is not listed as a miss of the design.
