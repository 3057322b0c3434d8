engine-01: first placement of the engine
========================================

State: commit 633dc1b, ``make place-engine``. Synthesis at the slow corner gave
16,241 cells (6,670 flops, 41 clock gates) and 6 macros at ``THREADS`` = 16,
the top of the allowed range, so the engine is about a third below the planned
24,000 cells. The outline follows from the routed-area rule:
(3,407.6 um2 after the scan swap x 1.2 + 3,370.8 um2 of macros) / 0.53 =
14,075 um2, a core of 90.99 x 154.71 um.

Placement met the trial target with ideal clocks and placement wires::

    setup wns 63.6 ps, tns 0.0 ps (slow corner, ideal clocks, placement wires)
    hold wns 16.6 ps, tns 0.0 ps (ideal clocks)
    late-change path slack 345.5 ps (to keep 150 ps)
    utilization 50.1% (cells, taps, spares and macros over the core)
    cells 17668, flops 6670, SLVT 1.9% (limit 28%)

The three worst groups of endpoints:

==========  ==========================================================  ==============================================
Slack (ps)  Path                                                        Cause
==========  ==========================================================  ==============================================
+63.6       ``extract_field`` to ``execute_result`` in each slot         the 32-bit add, mapped as a ripple of full adders
+92.4       thread-table ready bits to ``u_scheduler.pick_thread``       the one-cycle pick, 22 levels of AND/OR
+99.6       ``execute_write`` to the header-vector bank's ``wdata_in``   write-data select and its buffers
==========  ==========================================================  ==============================================

The adder is the first path to watch once the clock tree adds skew. Nothing was
changed after this run. Clock tree, routing and hold at the fast corner were
not run.
