grade-cluster-06: hold padding only where it misses, and the output gate on SLVT
================================================================================

Two causes were left after grade-cluster-05, both read in its reports.

*Hold padding beyond need on the scan inputs.* The route stage's hold repair
runs on the global routes. Its first passes took the worst hold end from
-39.6 ps to -0.02 ps with 90 delay cells; its last pass then found one end
at -0.02 ps and inserted 269 delay cells, ending at +9.0 ps, because it
also padded ends that already met::

  Found 1 endpoints with hold violations.
      0 |  0 |   0 | ... |  -0.024 |  -0.024 | u_registers.g_actions[1].u_actions.byte_3[5]/SI
  final |  1 | 269 | ... |   8.953 |   0.000 | u_ahb_front.ahb_hreadyout/SI
  Inserted 269 hold buffers.

Every ``scan_in`` path then carried 12 to 30 ps of hold to spare at FF in the
flow's view, which includes its own 30 ps margin on those inputs, and at SS
each picosecond of it costs about two of setup. The grade's route stage now
pads only the ends that miss (``ROUTE_HOLD_OPTIONS``, the router's option
named in tools/). Its passes then put in 19, 16 and 3 delay cells.

*The gate's enable setup.* The output register's clock gate is an ``ICGx1``,
whose enable setup at SS is 57 ps in RVT, 41 ps in LVT and 34 ps in SLVT.
The plan gives the ``out_ready`` cone SLVT, and its buffer and OR had taken
it in repair, but the repair does not size clock gates. The tree script now
gives the listed gate the flavour named in the settings
(``SHALLOW_GATE_FLAVOUR`` = SL) before the tree is built.

Sign-off's slack check (run ``gc06_slack``)::

  PASS  slack        36 of 36 items passed
  figures: period_ns=1 setup_slack_ns=0.019215 hold_slack_ns=0.00295

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-cluster-05
     - grade-cluster-06
   * - setup at SS, sign-off
     - -5.5 ps (4 ends)
     - +19.2 ps
   * - hold at FF, sign-off
     - +6.9 ps
     - +3.0 ps
   * - ``out_ready`` to the gate's enable at SS, sign-off
     - -2.6 ps
     - met (its worst ``out_ready`` end is ``read_pointer``)
   * - delay cells put in by the route stage's hold repair
     - 359
     - 38
   * - hold buffers in the routed top (``make hold-buffers``)
     - not counted
     - 1,753
   * - flow's hold at FF, with its margins, worst
     - +5.8 ps
     - -4.3 ps (``out_ready`` to ``read_pointer``; sign-off +3.0)

With nothing kept in hand, the flow's own view of the routed top reads a few
ps of hold short on ``out_ready`` and two scan inputs, inside the 15 ps and
30 ps margins that its constraints keep on those inputs; sign-off and flat
timing at every corner pass. The project's own checks on this top passed
with one exception: the drop-in comparison found the pins 1 nm off
(grade-cluster-07).
