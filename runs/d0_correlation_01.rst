d0_correlation_01: D0's routed timing against sign-off
======================================================

D0's routing and repair stages time the routed layout as sign-off does
(run c0_correlation_01): OpenROAD extracts the routed DEF with sign-off's
rules, model and cut resistances, the router's timer reads the SPEF with
inputs taken one at a time, and each corner and mode is checked in a
session of its own. ``make timing-correlation-d0`` times D0's release layout
(run d0_route_05) that way and compares every endpoint with the tables of
D0's sign-off (``timing/{func,shift}/{SS,FF}/sta.tsv``), on the worst 100
ends of each list by sign-off's slack.

.. list-table:: Flow against sign-off on D0's release layout (ps)
   :header-rows: 1
   :widths: 10 16 12 12 14 14 12 10

   * - mode
     - check
     - sign-off worst
     - flow worst
     - largest difference
     - mean difference
     - over 1 ps
     - absent
   * - func
     - setup at SS
     - 20.02
     - 19.74
     - 22.88
     - 0.75
     - 3
     - 0
   * - func
     - hold at FF
     - 4.33
     - 4.16
     - 1.01
     - 0.25
     - 4
     - 0
   * - shift
     - hold at FF
     - 4.08
     - 4.13
     - 0.24
     - 0.06
     - 0
     - 0
   * - shift
     - setup at SS
     - 5,154.53
     - 5,155.91
     - 44.85
     - 14.22
     - 62
     - 0

Split by the kind of path, the register-to-register ends agree and the port
paths do not:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - list
     - register ends, largest
     - port paths (ends at an output, or from an input)
     - port paths, largest
   * - func setup at SS
     - 97, 0.34 ps
     - 3
     - 22.88 ps (``out_data[18]``)
   * - func hold at FF
     - 77, 0.16 ps
     - 23
     - 1.01 ps (``in_data[374]`` to ``pin_data[374]``)
   * - shift hold at FF
     - 80, 0.16 ps
     - 20
     - 0.24 ps
   * - shift setup at SS
     - 0
     - 100
     - 44.85 ps, at 5.15 ns of slack

The worst ends read as sign-off reads them: setup +19.74 ps at SS against
sign-off's +20.02, hold +4.16 and +4.13 ps at FF against +4.33 and +4.08.
The repair margins were set on that reading (run d0_route_05).

The port paths stay apart because of the router's timer, as on C0. For an
output delay counted from a reference register, it takes the required time
from another register's early arrival, so the egress outputs read up to
22.9 ps worse than at sign-off (pessimistic, so no miss is hidden). For an
input delay it picks the reference register a little differently, 1.01 ps
on four ingress pin registers at FF, optimistic by that much. D0's hold at
those ends is 8.9 ps or more at sign-off. The check holds the register ends
to 1 ps and lets the port paths stand as the open item
``timing_correlation_d0_ports`` of ``signoff/pending``. Without that row the
same tables fail, which the target shows.

.. code-block:: text

   PENDING  out_data[18] (func, setup at SS): -22.88 ps, a port path (...)
   PENDING  u_ingress.pin_data[374]$_DFFE_PP_/D (func, hold at FF): +1.01 ps, a port path (...)

Not done: the port-path reading was not corrected. Timing the ports in
OpenROAD itself, as sign-off does, would make the check agree by
construction but leave the router's repairs on their own reading.
