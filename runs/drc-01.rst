drc-01: further draws of sign-off's drc windows on both levels
===============================================================

Sign-off's drc check runs the deck on a draw of the die's 10 um windows: 36
of the engine's 160 and 304 of the top's 1,517. Each further draw is a run
of that check alone with its own seed, on the layouts that the whole runs
judged (the engine's GDS of engine-07, the top's of cluster-12)::

  signoff run -j 6 signoff/sequencer_engine.toml --only drc --seed N --out ...
  signoff run -j 6 signoff/sequencer_cluster.toml --only drc --seed 1 --out ...

The windows of all draws are told apart by the extent and the shape count of
their clipped layout (``scripts/release_figures.py windows``), which gives
the union that the draws covered.

Engine
------

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not drawn before
     - Markers beyond a stock block's
     - Stock markers, rules
     - Time
   * - default (engine-09)
     - 36
     - 36
     - 0
     - 15,278 in 12 rules
     - 2,318 s
   * - seed 1
     - 36
     - 25
     - 0
     - 14,003 in 11
     - 514 s
   * - seed 2
     - 36
     - 10
     - 0
     - 15,149 in 11
     - 458 s
   * - seed 3
     - 36
     - 9
     - 0
     - 15,901 in 11
     - 611 s
   * - seed 4
     - 36
     - 4
     - 0
     - 14,836 in 11
     - 607 s
   * - seed 5
     - 36
     - 5
     - 0
     - 15,440 in 11
     - 682 s
   * - seed 6
     - 36
     - 3
     - 0
     - 15,232 in 12
     - 777 s
   * - seed 7
     - 36
     - 2
     - 0
     - 14,333 in 12
     - 840 s
   * - seed 8
     - 36
     - 1
     - 0
     - 15,115 in 11
     - 825 s
   * - seed 9
     - 36
     - 1
     - 0
     - 13,945 in 12
     - 604 s
   * - seed 10
     - 36
     - 3
     - 0
     - 14,833 in 11
     - 816 s
   * - seed 11
     - 36
     - 0
     - 0
     - 15,737 in 11
     - 1,311 s

Twelve draws covered 99 of the engine's 160 windows (61.9%), short of the
90% that the release asked for, and no marker beyond a stock block's was
found in any of them. The draws do not spread over the whole die: the last
six added 10 windows between them and the last none. Mapped by the extent of
their layout, the drawn windows lie mostly in the area of the standard cells,
away from the SRAM macros, which are black boxes with no layout of their
own. How sign-off chooses its windows was not examined. More seeds would not
reach 90%, so this stays open.

Top
---

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not drawn before
     - Markers beyond a stock block's
     - Stock markers, rules
     - Time
   * - default (cluster-12)
     - 304
     - 304
     - 0
     - 212,654 in 14 rules
     - 6,748 s
   * - seed 1
     - 304
     - 135
     - 0
     - 213,580 in 14
     - 6,313 s

The two draws covered at least 439 of the top's 1,517 windows (28.9%). Two
windows of the second draw had the same extent and shape count and could not
be told apart from each other, so they count once. Neither draw found a
marker beyond a stock block's. Each draw of the top takes close to two hours
on six cores beside other runs.
