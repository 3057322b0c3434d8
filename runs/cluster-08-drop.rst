cluster-08: the top's drop with the engines at their measured power
===================================================================

Run cluster-07 took each engine at the flow's estimate of 37.1 mW, because
the engine had no passing run of its own then. Engine-06 measured 42.86 mW on
the workload at TT, so the configuration now takes 42.9 mW an engine (commit
1ee1e4d), and the power and drop checks ran again on the routed top of
cluster-07::

  signoff run -j 8 signoff/sequencer_cluster.toml --only power,ir --out build/lead/cluster_ir
  PASS  power        4 of 4 items passed, 484 s
  PASS  ir           2 of 2 items passed, 876 s

==========================  ====================  ====================
Figure                      cluster-07            cluster-08
==========================  ====================  ====================
power at TT                 313.5 mW              359.9 mW
drop on VDD                 0.85% (5.95 mV)       0.98% (6.88 mV)
drop on VSS                 1.06% (7.41 mV)       1.22% (8.57 mV)
==========================  ====================  ====================

The drop stays under the cluster's 1.75% share with the bumps fed at 720
points a rail on the M9 straps under their pads. Added to the engine's own 0.39%
(engine-06), the worst rail drops 1.61% of the supply against the 2.5% that
the two levels share. The engines' power is the stated figure, not one drawn
cell by cell, so both figures are estimates.
