d0_correlation_02: D0's routed timing against sign-off, with the core reset report
=================================================================================

``make timing-correlation-d0`` timed D0's layout of run d0_route_06 as
sign-off does (OpenROAD's extraction with sign-off's rules, inputs taken one
at a time, each corner and mode in a session of its own) and compared the
worst 100 ends of each list with the tables of D0's sign-off of the same
layout (run signoff_d0_02).

.. list-table:: Flow against sign-off on D0's layout of run d0_route_06 (ps)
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
     - 15.40
     - 15.51
     - 1.06
     - 0.13
     - 1
     - 0
   * - func
     - hold at FF
     - 5.18
     - 5.08
     - 0.26
     - 0.04
     - 0
     - 0
   * - shift
     - hold at FF
     - 5.18
     - 5.08
     - 1.22
     - 0.09
     - 3
     - 0
   * - shift
     - setup at SS
     - 5,170.44
     - 5,173.81
     - 3.49
     - 3.10
     - 100
     - 0

The egress outputs, which the router's timer read up to 22.9 ps apart on
the layout of run d0_route_05, are no longer among the worst 100 setup ends
at SS. Four ends are over 1 ps in the lists that the check holds:

.. code-block:: text

   PENDING  g_engine[0].u_header_engine.address[111]$_DFF_P_/SI (shift, hold at FF): -1.22 ps, a port path
   PENDING  u_ingress.pin_data[359]$_DFFE_PP_/D (shift, hold at FF): -1.15 ps, a port path
   PENDING  u_ingress.pin_data[405]$_DFFE_PP_/D (shift, hold at FF): -1.12 ps, a port path
   PENDING  u_sid_lookup.g_way[2].u_sram.u_macro/addr_in[5] (func, setup at SS): -1.06 ps, listed

The three port paths are the router's reading of I/O delays, as before. The
fourth is a register-to-SRAM path, the first such end over 1 ps: the flow
reads it 1.06 ps more pessimistic than sign-off. Its cause was not traced.
It stands as ``timing_correlation_d0_ends`` in ``signoff/pending``, and the
check now fails on an end over the limit that no row names, and on a row
that names no end over it (bad case
``tests/cases/bad_correlation_ends_pending``). The shift-mode setup ends,
which the check does not hold, are 3.1 to 3.5 ps apart at over 5.1 ns of
slack.
