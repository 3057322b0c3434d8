cluster-09: chains by clock gate, spares for the growth, and the top signs off
==============================================================================

Three misses of the project's own checks (checks-01) came from the top's
layout, and a fourth weakness from its scan chains: hold repair put 18,888
buffers into the routed top of cluster-07, most of them on scan links in the
egress and ingress buffers. The top was rebuilt three times from synthesis
on the engine of engine-07, each build in about five minutes (cts 42 s,
route 52 s, stream 146 s), with these changes:

- The chains take the flip-flops behind one clock gate together (commit
  0a99e1a). A segment that was ordered by position alone stepped between
  the branches of different gates at nearly every link, and each such link
  met the branches' skew and the 5% derate in shift.
- The spare groups allow for a growth of 1.55 (1.50 was measured in
  cluster-07), and the spare flops leave the clock before the tree is built
  and then join the nearest leaf below a register tap that clocks working
  flip-flops (commit 8ba49bb). In the first build, with the spares still on
  the registers' taps, two remote groups got leaves of their own (4 spare
  flops off working leaves).
- The flow's constraints keep 30 ps more hold on the scan inputs, which flat
  timing had read 23 ps worse than the top's own timing (commit 14fc876).

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers, tree / routes
     - Top cells, cell area
     - Flow setup SS, hold SS / FF
   * - cluster-07
     - 11,320 / 7,568
     - 59,828, 8,304 um2
     - +54.2 ps, +15.6 / +11.8 ps
   * - first, chains by gate
     - 3,912 / 3,791
     - 48,158, 7,310 um2
     - +40.2 ps, +2.7 / +5.4 ps
   * - second, spares on register leaves
     - 4,008 / 3,720
     - 48,188, not recorded
     - +47.7 ps, +28.6 / +9.5 ps
   * - third, on the engine of engine-07
     - 3,983 / 2,309
     - 46,818, 7,175 um2
     - +44.5 ps, +33.3 / +7.9 ps

The flow's hold at SS includes the 30 ps kept on the scan inputs. The spares
are 89 groups, 2.47% of the routed cell area, with all 176 spare flops on
working leaves. The router ended with no violation, and global routing left
161 edges over their adjusted capacity, all with free tracks.

Whole sign-off run
------------------

The run started from commit 12a2d48, after the engine's own run (engine-07)
had said PASS on its GDS, and recorded its figures::

  signoff run -j 8 signoff/sequencer_cluster.toml --record --out build/signoff/sequencer_cluster

It took 85 minutes beside other work, 80 of them in ``drc``, and ended::

  PASS  drc          3 of 3 items passed, 4820 s
          note: the deck ran on 304 of the die's 1517 windows; --seed draws others
          note: 212064 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sequencer_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first whole run that says SIGNOFF PASS. ``levels`` read
engine-07's report on the same engine GDS. The static drop read each rail at
the 720 feed points of ``power.sources``, now in a file of their own, and
each engine at the 42.6 mW of engine-07.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-07
     - cluster-09
   * - Setup, func, SS / TT / FF
     - +43.5 / +147.5 / +202.1 ps
     - +27.0 / +138.8 / +194.9 ps
   * - Hold, func, SS / TT / FF
     - +14.9 / +22.7 / +11.5 ps
     - +40.8 / +23.9 / +11.3 ps
   * - Setup, shift, SS
     - +175.0 ps
     - +136.7 ps
   * - Clock latency (clk, SS), skew, port skew, clock slew
     - 663.9, 57.5, 34.0, 29.6 ps
     - 682.4, 57.5, 29.3, 30.1 ps
   * - Placed cells, cell area, utilization
     - 59,828, 8,304 um2, 84.5%
     - 46,818, 7,175 um2, 83.7%
   * - Signal wire
     - 591,094 um
     - 602,793 um
   * - Power at TT, workload, with the engines
     - 313.5 mW (engines at 37.1 mW)
     - 357.3 mW (engines at 42.6 mW)
   * - Static drop, VDD / VSS (limit 1.75%)
     - 0.98% / 1.22% (cluster-08)
     - 0.98% / 1.22%
   * - DRC beyond stock, stock markers
     - 0, 210,459
     - 0, 212,064
   * - Mutants caught, all and control
     - 90%, 100%
     - 90%, 100%
   * - Lines and branches covered
     - 99.1%, 98.4%
     - 99.1%, 98.4%

The worst setup path at SS runs from a scan input, which mission mode holds
idle, to the first top flop of its chain (``scan_in[7]`` to
``u_column_1.load_data[119]``): ordered by gate, a chain's first flop no
longer sits nearest its pin. The worst hold path at FF is a scan link inside
one egress entry. The three surviving mutants are the same as in
function-01: two in the engine's scheduler and one in a counter's byte
carry. The power and the drop rest on the stated macro power and the
memories' typical-only views, and the slack through the engines on their
Liberty views, so they are estimates; flat timing across both levels is in
checks-02.
