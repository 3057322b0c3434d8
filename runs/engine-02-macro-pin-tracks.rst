engine-02: macro pins off the routing tracks
============================================

The first detailed route of the engine (``make route-engine``) stopped at once.
The router found no access point on any signal pin of the six memories::

  [ERROR DRT-0073] No access point for slot\[0\].u_vector_port.u_bank.u_macro/rdata_out[0]
  (fakeregfile_128x64). 960 pins have none ... 960 pins of blocks lie on no track of
  their layer

Cause
-----

Every memory pin is an M4 rectangle 24 nm tall on the macro's pin edge, at a
multiple of 48 nm from the macro origin (``addr_in[0]`` at 38.160 um). The M4
tracks run at a pitch of 48 nm from an offset of 12 nm, so a pin lies on a track
only when the macro origin is a multiple of 48 nm. The floorplan snapped each
macro to the 270 nm rows alone, which put the west and east columns at
y = 113.67, 71.55 and 37.80 um, all off the M4 grid.

Fix
---

The floorplan now moves each macro down row by row until its first signal pin
lies on a track of its layer. Rows and M4 tracks meet every 2.16 um, so each
macro moves by at most 1.9 um. The columns now stand at y = 112.32, 69.12 and
34.56 um (``build/sequencer_engine/logs/floorplan.log``).

Global route had already passed before the detailed route, with no overflow and
hold at +3.9 ps before repair and +11.4 ps after it (estimated wires, fast
corner). Setup was met at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Memory pins without access
     - 960
     - 0
   * - Detailed route
     - stopped (DRT-0073)
     - 0 violations after 5 iterations
   * - Macro origins (y, um)
     - 113.67, 71.55, 37.80
     - 112.32, 69.12, 34.56
