cluster-01: first placement of the top on the placed engine's views
===================================================================

State: commit 633dc1b, ``make place-cluster``, with the engine's views written
from its placed database (ideal clocks inside the engine). The top's own logic
is 31,224 cells after placement. Every engine sits on the pin grid, the
keep-out holds no instance, and the worst flop lies 23.6 um from a spare
group.

Setup missed by far::

    setup wns           -158.8 ps
    setup tns           -183546.1 ps
    hold wns            19.9 ps, ideal clocks

Every failing path starts at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_engine_6 (rising edge-triggered flip-flop clocked by clk)
                                -158.8   slack (VIOLATED)

The flow's own constraint mode leaves ``scan_en`` and ``scan_mode`` free, so
that hold repair sees the shift paths, and it timed them against the 1.111 ns
core period. ``scan_en`` fans out to every top flop and to all eight engines
from one pin on the north edge, which cannot meet one core period and never
has to: the mission mode holds it at 0, and the shift mode times it against
the 10 ns shift clock.

Fix: in the flow's mode only, paths from ``scan_en`` and ``scan_mode`` get a
setup multicycle of 9 core periods (10 ns, the shift period that sign-off's
shift mode times them against) and the matching hold multicycle of 8. Sign-off
reads the func and shift modes, which do not contain this exception.

Correction
----------

The diagnosis above was incomplete. Run cluster-02 found that every stage of
this run had read the engine's constraints: ``FLOW_SDC`` was set with ``?=``
and exported, so the outer make, whose level defaults to the engine, handed
the engine's file to the make of the top. The engine's constraints give
``scan_en`` the engine's 667 ps input budget and know no ``hclk``, which
explains both the miss on ``scan_en`` and the 91 unclocked ``hclk`` registers
that the flow checks then reported. The top now sets its own file, and the
Makefile sets ``FLOW_SDC`` for the level it builds. The multicycle on
``scan_en`` in the flow's mode stays, for the reason given above, but the
placement slack of cluster-01 does not measure it.
