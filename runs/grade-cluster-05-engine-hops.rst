grade-cluster-05: the flow's port reference, and the hops into the engines off SLVT
===================================================================================

Two changes were judged together on this top.

*Setup margin on the unregistered inputs.* The flow's timing took its port
reference 20.3 ps earlier at SS than sign-off (grade-cluster-03), so its
repair stopped short on the ``scan_in`` paths in ``func`` and on
``out_ready``, the inputs that are not registered at the edge. The grade's
flow constraints now keep 25 ps more of the budget on those inputs
(``FLOW_INPUT_SETUP_MARGIN_PS``); the modes' constraints keep the
specification's budgets. A first top with this margin alone
(grade-cluster-04) read -22.5 ps in the flow's view at SS, margin included,
and -5.9 ps of hold at FF in that view. Its sign-off run was lost when the
machine restarted, and it was not run again, since this layout followed it.

*Hops into the engines off SLVT.* Synthesis at 1 ns had put 241 SLVT cells
directly on the nets into the engine pins. An SLVT hop launches earlier at
FF, and the top's earliest arrival at the engines must stay above the 45 ps
and 40 ps that the engines' views take as their minimum input delays. After
the top's repairs and before its detailed route, every SLVT cell in a cone
that ends on an engine input now takes LVT (``ENGINE_HOP_FLAVOUR`` = L,
``flow/cluster/route.tcl``): 514 cells. No SLVT cell drives an engine input
afterwards (2,214 RVT and 522 LVT drivers).

Sign-off's slack check::

  FAIL  slack  35 of 36 items passed
    fail setup/func/SS: -5.5 ps, scan_in[2] to u_registers.acknowledge/SI; 4 of 24293 endpoints miss, by 11.3 ps in all
  figures: setup_slack_ns=-0.005469 hold_slack_ns=0.006861

The four misses were ``scan_in[2]`` (-5.5 ps), ``out_ready`` to the gate's
enable (-2.6 ps), ``scan_in[14]`` (-2.0 ps) and ``scan_in[1]`` (-1.2 ps).
Each ``scan_in`` path carried eight to ten hold buffers (about 100 ps at FF),
and the flow's view read 12 to 30 ps of hold to spare at FF on all sixteen
chains. That surplus is what their setup lacked; run grade-cluster-06 takes
its cause. On ``out_ready`` the gate's clock pin still ran 277 ps ahead of
the port's reference register at SS, and the gate's enable setup (59 ps in
RVT) took the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-cluster-03
     - grade-cluster-05
   * - setup at SS, sign-off
     - -0.5 ps
     - -5.5 ps
   * - hold at FF, sign-off
     - +0.6 ps
     - +6.9 ps
   * - SLVT cells driving engine inputs
     - 241 (counted on an earlier grade top)
     - 0
   * - threshold mix of the top, by count (RVT / LVT / SLVT)
     - not read
     - 88.4% / 8.1% / 3.5%
