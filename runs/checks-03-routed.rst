checks-03: the project's own checks on both revisions' routed levels
===================================================================

The own checks of ``make signoff`` ran on the routed engine of engine-07 and
the routed top of cluster-12, then on revision B of both, rebuilt on those
bases, from the scripts of commit e2cf275::

  make signoff-own-checks
  make signoff-own-checks-eco

The first runs the scan shift, four-state, flat timing, cell, crossing and
floorplan targets on each level's final netlist, DEF and extracted
parasitics with the clock trees propagated. The second compares each level's
two streams below M1 and runs the scan shift, four-state and flat timing
checks on revision B's netlists. Every check passed, in 363 s and 845 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Base, engine and top
     - Revision B, engine and top
   * - Scan shift
     - 8 chains of 6,670 flops; 17 chains of 63,975 flops
     - 8 chains of 6,670 flops; 17 chains of 63,976 flops (the sticky flag joins
       chain 12)
   * - Four-state, RTL and final netlist
     - no unknown control output 97 and 283 core cycles after reset
     - the same on the netlists
   * - Crossing assertion, ``ahb_reset`` on the RTL
     - pass
     -
   * - Flat timing, SS, setup / hold
     - registers +47.9 / +21.7 ps, ports +62.4 / +11.3 ps
     - registers +27.7 / +21.7 ps, ports +72.9 / +15.3 ps
   * - Flat timing, TT
     - registers +346.4 / +16.4 ps, ports +165.4 / +8.9 ps
     - registers +331.2 / +16.4 ps, ports +165.8 / +9.5 ps
   * - Flat timing, FF
     - registers +504.4 / +9.2 ps, ports +217.6 / +11.5 ps
     - registers +491.2 / +9.2 ps, ports +215.5 / +9.6 ps
   * - SLVT share (at most 28%)
     - 1.9% (423 of 22,056), 3.6% (1,710 of 46,948)
     -
   * - Spare area (at least 2%) and reach (at most 25 um)
     - 2.49%, 12.4 um; 2.46%, 19.0 um
     -
   * - Spare flops on working clock leaves, inputs tied
     - 94 of 94, 176 of 176; tied
     -
   * - Engine: utilization, aspect ratio, pins, clock pin, macros
     - 52.6% of a 14,077 um2 core; 1.700 (91.0 x 154.7 um); every signal pin
       on the south edge on M3 or M5; ``clk`` in the middle; 6 macros with
       their pin edges to the centre
     -
   * - Top: engines, channels, keep-out, pins
     - 8 engines in two rows of 4; six channels of 11.8 um; keep-out at 82.0
       to 107.0 by 164.3 to 199.7 um with no cell and no signal wire below M5;
       ingress west and egress east in the spine, the rest north
     -
   * - Chains and flops
     - every flop on a chain; 8 chains of 833 to 834; 17 chains, the core
       chains of 3,991 to 3,996, each through the four engines of one row
     -
   * - Routing layers
     - none above M6 (196,942 segments); none above M7 (427,179 segments)
     -
   * - Layers changed below M1
     -
     - none at either level (engines included at the top)

The worst flat hold at the top's ports is the ``out_ready`` path to the
egress output register, +8.9 ps at TT. Revision B's flat setup at SS is the
engine's all-ones compare path, +27.7 ps. The floorplan targets are those
that CI checks on the placed levels, here on the routed DEFs.
