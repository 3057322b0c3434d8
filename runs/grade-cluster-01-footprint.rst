grade-cluster-01: the first grade top, and its footprint
========================================================

The first top of the 1 GHz grade was built on the grade's engine with the
base's scripts, release 1.1's die, column pitch and north row fixed in the
floorplan (``FIXED_OUTLINE``), and its pins placed by the base's edge rules.
Sign-off's slack check on it missed setup on one path alone::

  fail setup/func/SS: scan_in[5] to u_column_0.load_data[139]/SI, -24.4 ps

The chain's first flop stood 320 um from its north pin, since the chains
were stitched by position from the engines' scan ports outwards, and the
wire and its repeaters took what the 600 ps budget outside left. Hold at FF
read +5.1 ps. ``out_ready`` met by +16 ps, but only because the pin placer
had put it elsewhere on the east edge.

The comparison with the base's views then failed the footprint: 660 of the
685 signal pins stood elsewhere and 306 had other shapes, although die,
engines, keep-out and bumps agreed. The pin placer's result depends on the
netlist that it places against, so the same rules gave another pin field.

Fix: the grade takes the pins from a table (``flow/cluster/pins_release_1.1.tsv``,
written by ``scripts/pin_table.py`` from release 1.1's routed top), with
their layers, shapes and placement status, and global placement creates each
pin from it. The first version of the table gave centres and sizes, which
rounded the M7 pins of odd height by 1 nm; run grade-cluster-07 takes the
corners instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-cluster-01
     - with the pin table (grade-cluster-07)
   * - pins elsewhere than release 1.1 / other shapes
     - 660 / 306
     - 0 / 0
   * - worst ``scan_in`` in ``func`` at SS (sign-off)
     - -24.4 ps (``scan_in[5]``)
     - see grade-cluster-02 and later
