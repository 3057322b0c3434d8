grade-cluster-03: a shallow branch behind the output register's clock gate
==========================================================================

``out_ready`` enables the clock gate of the 272-bit egress output register
(``u_egress.u_output_gate``, enable ``!out_valid | out_ready``) in the cycle
that it arrives. The gate checks the enable at its own clock pin, and with
its registers four buffers deep behind it that pin ran 331 ps ahead of the
registers' mean arrival at SS. Of the 1,000 ps, 560 ps are outside and 30 ps
uncertainty, so the input buffer, the OR and the wire had to fit in what the
gate's lead and setup left, and the flow read -39.1 ps (grade-cluster-02).

The tree script now gives a listed gate a shallow branch of its own
(``SHALLOW_GATES`` in the grade's settings, ``flow/cluster/cts.tcl``): a driver
beside the gate and one leaf buffer for each group of about 24 of its
registers, 12 leaves in all. The delay buffers that bring the branch level
with the other groups then stand ahead of the gate, and the enable gains
that time. Sign-off's slack check on the rebuilt top::

  setup/func/SS: -0.5 ps, scan_in[12] to u_column_1.east_collect_data[223]/SI
                 -0.2 ps, scan_in[3]
  out_ready to u_egress.read_pointer: +7.0 ps
  hold: +0.6 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - grade-cluster-02
     - grade-cluster-03
   * - gate's clock pin ahead of the registers' mean
     - 331 ps (flow)
     - 277 ps (sign-off, grade-cluster-05)
   * - ``out_ready`` to the enable or the egress state
     - -39.1 ps (flow)
     - met; +7.0 ps on ``read_pointer`` (sign-off)
   * - worst ``scan_in`` in ``func``
     - not judged in sign-off
     - -0.5 ps (sign-off)

The lead fell by 54 ps, less than the branch's design aimed at: the leaf
nets are handed to the tree builder, which puts two levels of its own under
each leaf buffer, so the branch is again four buffers deep. A branch without
those levels was not tried; the gate's flavour (grade-cluster-06) closed the
rest.

The flow's own timing of this top read the port paths quite differently
from sign-off: its reference register for the port budgets was another
register near the mean, clocked 20.3 ps earlier at SS than sign-off's, so it
passed ``scan_in`` paths that sign-off failed and failed output paths that
sign-off passed (``scan_out[9]`` -44.5 ps in the flow, met in sign-off).
Sign-off is the referee for the ports, and run grade-cluster-05 gives the
flow margin on the inputs that are not registered at the edge.
