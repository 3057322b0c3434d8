cluster-02: the top placed under its own constraints
=====================================================

``make checks-cluster`` failed on the placed top with 91 unclocked register
pins, all in the ``hclk`` domain, and 891 unconstrained endpoints::

  Warning: There are 91 unclocked register/latch pins.
    u_ahb_front.ahb_hrdata[0]$_DFF_P_/CLK
    ...
    u_sync_core_reset.stage_two$_DFF_P_/CLK
  fault: constraint check: unconstrained or unclocked endpoints, or loops

Cause
-----

Every stage log of the top read ``constraints/sequencer_engine/flow.sdc``. The
Makefile sets ``FLOW_SDC`` with ``?=`` and exports it, so the outer make of
``make checks-cluster`` (whose level is the engine) passed the engine's file to
the inner make of the cluster, where ``?=`` kept it. The engine's constraints
create ``clk`` alone, so no register of the AHB front end had a clock, and
``scan_en`` was timed against the engine's budgets. The -158.8 ps of
cluster-01 came from the same file.

The clock gates in the front end were not the cause. Their test enable is on
``scan_en``, which the flow's mode leaves free, so ``hclk`` passes them. Only
the shift mode holds ``scan_en`` at 1, and sign-off times the gated registers
there itself.

With the top's own constraints two endpoints stayed unconstrained, the first
stages of the reset synchronizers (``u_sync_reset.stage_one/D`` and
``u_sync_ahb_reset.stage_one/D``). ``rst_n`` and ``hresetn`` had their
``set_max_delay -ignore_clock_latency`` bound but no input delay, so no path
started at them.

Fix
---

The cluster's settings set ``FLOW_SDC`` to the cluster's file with ``:=``. Each
reset input got a zero input delay on one clock (``rst_n`` on ``clk``,
``hresetn`` on ``hclk``), and kept its 1 ns bound and its hold false path. The
early sign-off run on the placed DEF then passed ``sdc``, ``constrained`` and
``exceptions`` after the scan ports got a budget for the func mode in
``signoff/sequencer_cluster.toml`` (60% of their clock's period, as their
input delays state)::

  PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed

.. list-table::
   :header-rows: 1

   * - Figure, placed top at SS, ideal clocks
     - Engine's constraints
     - Top's constraints
   * - Unclocked register pins
     - 91
     - 0
   * - Unconstrained endpoints
     - 891
     - 0
   * - Setup WNS
     - -158.8 ps
     - +109.3 ps
   * - Hold WNS
     - +19.9 ps
     - -72.4 ps (AHB inputs, 100 ps of hold uncertainty)
   * - Top cells after placement
     - 31,224
     - 29,429

The engine's constraints have no asynchronous input (its ``rst_n`` arrives
synchronized and has a budget), so they need no such change.
