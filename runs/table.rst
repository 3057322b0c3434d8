Runs
====

Each row is one run of the flow on a committed state. WNS, TNS and hold are
at the slow corner (hold at the fast corner once clocks are built), in ps.
Overflow is global-route overflow, DRC the router's violation count, area the
standard-cell area in um2 (macros and engines excluded). A run that decided
something has its own record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - engine-01
     - ``sequencer_engine``
     - placement, ideal clocks
     - +63.6
     - 0
     - +16.6
     - not routed
     - not routed
     - 3,626
     - engine-01-placement.rst
   * - cluster-01
     - ``sequencer_cluster``
     - placement, ideal clocks
     - -158.8
     - -183,546
     - +19.9
     - not routed
     - not routed
     - 6,000
     - cluster-01-placement.rst
