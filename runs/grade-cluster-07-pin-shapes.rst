grade-cluster-07: release 1.1's pins to the nanometre
=====================================================

The drop-in comparison of grade-cluster-06 with the base's top from the same
build failed on the pins alone::

  FAIL pin shapes: pin ahb_haddr[0]: base M7 RECT -0.016 -0.034 0.016 0.035, grade M7 RECT -0.016 -0.035 0.016 0.035
  ...
  cluster drop-in: 10 passed, 2 failed, 933 differences

The pin table gave each pin's centre and size. The north M7 pins are 69 nm
tall, so their centres fall on half a nanometre, and placing a pin by its
centre rounded it by 1 nm. All pins also came out FIXED, where release 1.1
has 681 PLACED pins and four FIXED clock and reset pins. The table now gives
each pin's corners and placement status, and global placement creates the
shapes as they are (commit 73ca44f). The comparison then passes::

  engine drop-in: 8 passed, 0 failed, 0 differences
  cluster drop-in: 12 passed, 0 failed, 0 differences

The top was rebuilt from global placement. Sign-off's slack check (run
``gc07_slack``)::

  PASS  slack        36 of 36 items passed
  figures: period_ns=1 setup_slack_ns=0.018902 hold_slack_ns=0.002662

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-cluster-06
     - grade-cluster-07
   * - setup at SS / hold at FF, sign-off
     - +19.2 / +3.0 ps
     - +18.9 / +2.7 ps
   * - worst ``scan_in`` in ``func`` at SS
     - +19.2 ps
     - +18.9 ps (``scan_in[10]``)
   * - ``out_ready`` at SS: gate's enable / egress state
     - met
     - +62.7 / +33.0 ps
   * - ``out_ready`` hold at FF: enable / egress state
     - met
     - +76.0 / +22.6 ps
   * - gate's clock ahead of the port's reference register at SS, OCV included
     - 277 ps (grade-cluster-05)
     - 248 ps
   * - hold buffers in the routed top
     - 1,753
     - 1,836
   * - threshold mix by count (RVT / LVT / SLVT)
     - 88.6 / 8.1 / 3.3%
     - 88.7 / 7.9 / 3.4%
   * - flow's timing, SS setup (25 ps margin on the unregistered inputs) / FF hold
     - -5.6 / -4.3 ps
     - -5.1 / +1.8 ps

The whole sign-off run on this top (``signoff run -j 8
signoff/sequencer_cluster_1ghz.toml --record``, beside other work, 31
minutes) passed::

  PASS  mutants      2 of 2 items passed, 1227 s
  PASS  drc          3 of 3 items passed, 1849 s
  SIGNOFF PASS sequencer_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with 394.8 mW at TT on the workload (the top's own cells 17.2 mW, the eight
engines at 47.2 mW each), a drop of 1.44% on VSS and 1.23% on VDD, and
1,695 actions per 1,000 cycles on the worst engine. Its figures are the
``sequencer_cluster_1ghz`` rows of runs/signoff.csv. This is the grade's top
for release 1.2.
