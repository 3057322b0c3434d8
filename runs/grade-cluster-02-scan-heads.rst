grade-cluster-02: each chain starts beside its pin
==================================================

With release 1.1's pins back in place, ``scan_in`` in ``func`` (600 ps of
the period outside, 282 ps inside) and ``out_ready`` were the top's misses.
This run takes the first.

The stitching now starts each of the 16 core chains on a flop of its own,
the free flop nearest the chain's north pin (``SCAN_HEAD_FLOPS`` = 1 in the
grade's settings, ``flow/cluster/scan_stitch.tcl``). The rest of the chain is
stitched as before. A first try took any flop, and heads behind a clock gate
or in a synchronizer then sat on late or odd clock branches: their hold
against the port needed delay cells that cost the path its setup again. The
head is now taken only among flops on an ungated leaf and outside the
``u_sync_*`` synchronizers.

The flow's timing at SS after routing put ``out_ready`` first::

  out_ready -> u_egress.u_output_gate.u_cell/ENA   -39.1 ps

The enable of the output register's clock gate is checked at the gate's own
clock pin, which stood 331 ps ahead of the registers' mean arrival at SS,
because the gate's 272 registers were four buffers deep behind it. Run
grade-cluster-03 takes that cause.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - grade-cluster-01
     - grade-cluster-02
   * - first flop of a chain from its pin
     - up to 320 um (``scan_in[5]``)
     - 116 to 187 um (the spine's north edge lies about 155 um below the
       north pins; figures of grade-cluster-07's stitch)
   * - worst ``scan_in`` in ``func``
     - -24.4 ps (sign-off)
     - no longer the worst path in the flow's timing
   * - ``out_ready`` to the gate's enable, flow
     - met, with its pin elsewhere
     - -39.1 ps

Sign-off's slack check was not run on this layout; the next one was judged
there.
