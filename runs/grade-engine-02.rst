grade-engine-02: hold on the routed memory inputs
=================================================

Run grade-engine-01 left the grade's engine 1.8 ps short of hold at FF in
the flow's extracted view and 3.4 ps short in sign-off, on a write input of
an action-store macro. Its routes are the detailed router's, so the repair
has to act on the routed database.

Hold repair run again on the extracted wires was tried first and rejected:
each pass inserted 358 to 415 buffers, because each buffer it added changed
the extraction of the nets beside it, which it then buffered in turn.

The engine's flow now has a routed stage ``hold_eco`` between the route and
the final stage (``flow/engine/hold_eco.tcl``, in the grade's settings
only). It extracts the routed wires, inserts one delay cell
(``HB1xp67``) in front of each endpoint whose hold at FF is under 4 ps, the
gap between the flow's extraction and sign-off's measured here, routes only
those nets again and extracts once more::

  routed, extracted (ps)
    fast     setup wns   180.8 tns       0.0, hold wns    -1.8 tns      -1.8
  hold repaired, routed again, extracted (ps)
    fast     setup wns   180.8 tns       0.0, hold wns     1.3 tns       0.0

Eight delay cells went in, all on macro write and address inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-engine-01
     - grade-engine-02
   * - Setup at SS, flow / sign-off
     - +41.4 / +49.3 ps
     - +41.4 / +49.3 ps
   * - Hold at FF, flow / sign-off
     - -1.8 / -3.4 ps
     - +1.3 / +1.8 ps
   * - Hold buffers (``make hold-buffers``)
     - 117
     - 125

The whole sign-off run on this engine (grade-engine-03, ``signoff run -j 6
signoff/sequencer_engine_1ghz.toml --record``) passed::

  SIGNOFF PASS sequencer_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +49.3 ps at SS, hold +1.8 ps at FF, 47.13 mW at TT on the
workload (macros 40.31 mW, leakage 0.79 mW), IR drop 0.41% and 1,695 actions
per 1,000 cycles on the worst engine. Its figures are the
``sequencer_engine_1ghz`` rows of runs/signoff.csv, and the top's
configuration takes 47.2 mW for each engine from it.
