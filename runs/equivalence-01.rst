equivalence-01: the top's netlists proved against the RTL
=========================================================

The project's equivalence job had only proved the engine. At the top it
failed for three reasons: it elaborated the engines from their RTL instead
of taking them as the boxes that synthesis keeps, it named ``clk`` alone, and
the edit that takes ``scan_out`` off a copy of the netlist missed the port
when it stood last in a port list of several lines. Commit 121a652 lets the
job take boxes (``SYNTH_BLACKBOXES``), every clock (``CLOCK_PORTS``) and box
inputs to tie low (``TIED_BOX_INPUTS``), and rewrites the port list whole.
Commit bab2d22 runs it on the top's synthesized, placed and routed netlists
(``make equivalence-cluster``, ``equivalence-placed-cluster``,
``equivalence-final-cluster``), adds the placed proof and a failing case to
CI, and proves the routed top ahead of its sign-off run in ``make signoff``.

The runs below called the job's script by hand on the signed-off databases
of cluster-09 and engine-07, outside make, because sign-off runs were
reading the build folder at the time.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time, threads
   * - top, synthesized
     - equivalent, 8 boxes
     - 21 s, 4
   * - top, placed with its chains
     - equivalent, 8 boxes
     - 53 s, 2
   * - top, routed
     - equivalent, 8 boxes
     - 56 s, 4
   * - engine, routed
     - equivalent
     - 21 s, 2
   * - top, placed, buffer on ``out_valid`` made an inverter
     - not equivalent at ``out_valid``
     - 24 s, 2

Two runs on the way failed, as they had to. With the old edit the routed top
was refused, because ``scan_out`` stayed in the module's port list with no
direction once its declaration had become a wire. With the port
list mended but the engines' chain inputs left as routed, the checker found a
difference at ``u_engine_0.scan_in[6]``: the chains run through the engines,
whose ``scan_in`` the RTL ties low. The copy of the netlist now ties those
pins low too. That is sound only because the engine reads none of them while
``scan_en`` is 0, which the engine's own proof, made with ``scan_en`` held at
0 against RTL that never reads ``scan_in``, establishes.

The checker takes the boxes at their pins and, with two clocks named, does
not look for glitches on clocks and resets or check the crossings between
``clk`` and ``hclk``. Sign-off's crossing and equivalence checks cover
those.
