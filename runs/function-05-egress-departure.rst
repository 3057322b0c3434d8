Function-05: a departure counted at the first beat
==================================================

The interface specification counts a vector out, and lowers the inside
count that gives busy, at the edge at which its fourth beat moves at
``out_*`` (section Busy and live, and register ``VECTORS_OUT``). A copy of
the RTL whose egress buffer takes its last beat as beat 0 (the constant
``BEATS - 0`` in place of ``BEATS - 1``, four, which reads 0 in two bits)
counts every departure three beats early. The change is kept as a failing
case in ``tests/cases``.

The simulator ran the eleven runs of the bench, in four states and one
process each, on the RTL and on that copy, with the bench of commit 9c0fd8b
and with the bench of commit ae77093:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Copy with the early departure
   * - 9c0fd8b
     - 11 of 11 pass; ``program`` in 21,129 cycles
     - 11 of 11 pass
   * - ae77093
     - 11 of 11 pass; ``program`` in 21,456 cycles
     - 10 of 11 pass; ``program`` fails with 9 errors

In ``ae77093`` the program run lets its finished vector, held at egress,
out one beat at a time. It lifts the sink's hold for one ``clk`` cycle,
checks that exactly one beat moved, and reads ``STATUS`` and ``VECTORS_OUT``.
On the copy each of the first three beats gives three errors, the first::

  ERROR cycle 1856: STATUS busy clear while a vector was inside from 2039158 to 2062496
  ERROR cycle 1856: STATUS 00000000 with 1 of the held vector's four beats sent, expected busy 1
  ERROR cycle 1883: VECTORS_OUT with 1 of the held vector's four beats sent (0024): read 00000001, expected 00000000

The other runs do not catch the change. With ``out_ready`` high the early
count is three cycles ahead, and a STATUS read accepts a busy of 0 if the
bench's own count was 0 at any time from three ``clk`` cycles before the
read's address phase. The totals that the runs read at their ends are the
same.

Revision B's bench is the same file with its patch, refreshed for the moved
lines. Its ``program`` and ``respin`` runs pass in the simulator on the
patched sources (``make eco-simulate``).

``make check-egress-cases`` applies the change to a copy of the RTL, runs
``program`` and passes only if the run fails with the ``VECTORS_OUT`` error
above. It is one of ``check-cases`` and so runs in ``make ci``.

Sign-off's function checks in ``make ci`` on a clean clone of ae77093, with
an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - Check
     - Engine
     - Cluster
   * - bench, all runs
     - pass, 322 s
     - pass, 288 s
   * - lines and branches covered (at least 90%)
     - 100%, 100%
     - 99.7%, 99.1%
   * - mutants caught, all modules and control (at least 85%, 70%)
     - 30 of 30, 17 of 20
     - 30 of 30, 20 of 20

The engine's three survivors are the ones that the verification plan lists
with their reasons. Sign-off's draw at the cluster took two mutants in the
egress buffer, both caught, and neither in the last-beat constant.
