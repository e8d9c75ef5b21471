Bench of the routing-header fix of A1 and B1
=============================================

The bench patch (``eco/bench.patch``) adds ``CONTROL.RH_STRICT`` to the
reference model and the run ``+test=routing`` to the bench, from the
interface document alone (sections Pass-through reason codes, paragraph
Routing headers by revision; Registers, ``CONTROL``; Ordering where requests
meet). To stay at twelve runs, ``+test=`` takes several names joined by
``+``, and the lengths and fields runs became the one run
``+test=lengths+fields``; no case was dropped. The walk and registers runs
take their new expected results from the model; the cases that change are in
``eco/changed_cases.txt`` (324 packets of the walk run, its two counter reads
of ``PKT_PASS``, and one ``CONTROL`` read of the registers run).

Trees and runs
--------------

Each tree is a copy of the frozen ``rtl/``, ``tb/`` and ``design.json``, with
the patches applied by ``patch -p1 --fuzz=0``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tree
     - patches
   * - patched
     - ``eco/rtl.patch``, then ``eco/bench.patch``
   * - release 1.1
     - ``eco/bench.patch`` alone, on the frozen RTL
   * - planted fault
     - the patched tree at ``build/a1_src/`` of a copy of the project, then
       ``tests/faults/undo_routing_fix.patch`` at its root

Every entry of the patched ``design.json``'s bench plusargs ran in each tree,
with seed 1 (the random runs add their own ``+seed=``), in the simulator on
4 threads (the design files, then ``tb/models/*.sv`` sorted, then the bench
files) and in a two-state compiled build of the same files, as the sign-off
command builds its bench, outside the repository.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - patched, simulator
     - patched, two-state
     - release 1.1
     - planted fault
   * - ``+test=workload``
     - pass
     - pass
     - pass
     - pass
   * - ``+test=traffic``
     - pass
     - pass
     - pass
     - pass
   * - ``+test=latency``
     - pass
     - pass
     - pass
     - pass
   * - ``+test=lengths+fields``
     - pass
     - pass
     - pass
     - pass
   * - ``+test=walk``
     - pass
     - pass
     - fail
     - fail
   * - ``+test=core_reset``
     - pass
     - pass
     - pass
     - pass
   * - ``+test=bus_reset``
     - pass
     - pass
     - pass
     - pass
   * - ``+test=registers``
     - pass
     - pass
     - fail
     - pass
   * - ``+test=routing``
     - pass
     - pass
     - fail
     - fail
   * - ``+test=random +seed=1`` to ``3``
     - pass
     - pass
     - pass
     - pass

The release 1.1 and planted-fault columns hold in both simulations. The
twelve runs on the patched tree took 5.7 s of wall time together in the
simulator (the routing run 0.55 s) and 5.8 s in the two-state build (the
routing run 0.63 s), whose build took about 60 s. The routing run also passed
on the patched tree with ``+seed=2`` to ``+seed=7``, and failed with the
planted fault at ``+seed=2`` and ``+seed=3``.

On the patched tree the routing run sends 2,035 packets with RH_STRICT at 0,
1 and 0 again, each case five times in a row so that each engine takes it,
then changes RH_STRICT both ways under traffic, and resets the core twice:

.. code-block:: text

   [12272] counters after routing headers with RH_STRICT at 0: in 845 pass 410 empty 0 length 0 error 5 copies 880 skip 5
   [24697] counters after routing headers with RH_STRICT at 1: in 1690 pass 1250 empty 0 length 0 error 10 copies 1725 skip 5
   [27438] routing: 37 packets taken before the write completed (20 walked with the old value), 203 after
   [28098] routing: 28 packets taken before the write completed (15 walked with the old value), 212 after
   [28433] routing: CONTROL read in the first cycle after a core reset: ERROR, 00000000
   [28514] routing: read 5 of CONTROL after the core reset is the first OKAY, 0
   [29579] routing: CONTROL write in the first cycle after a core reset: ERROR, then read OKAY, 00000000
   BENCH PASS

The 203 and 212 packets whose beat 0 was taken after the write's completion
were held to the new value alone; the earlier ones could show any outcome that
the ordering rule allows. The access in the first cycle after each core reset
got ERROR in both simulations, so the OKAY branch of that check (a completed
read must return 0) was met only by the later reads.

Release 1.1 fails the routing run at the read-back of bit 17 and at the
first packet whose routing header of type 0 has Segments Left 0:

.. code-block:: text

   BENCH FAIL at 6424.489 ns, core cycle 8681: read of 0004: expected 00020011, got 00000011
   BENCH FAIL at 6520.489 ns, core cycle 8811: read of 0004: expected 000200a5, got 000000a5
   BENCH FAIL at 6577.675 ns, core cycle 8889: packet 0 (type 0, segments left 0) beat 0: expected port 1 circuit 3 kind 0, got port 165 circuit 6 kind 2

It fails the walk run at ``routing type 2 at the end`` (expected code 5, got
6) and the registers run at ``read of 0004: expected 0002005a, got
0000005a``, as the list of changed cases says.

The planted fault fails the routing and walk runs, and only them:

.. code-block:: text

   BENCH FAIL at 6577.675 ns, core cycle 8889: packet 0 (type 0, segments left 0) beat 0: expected port 1 circuit 3 kind 0, got port 165 circuit 6 kind 2
   BENCH FAIL at 6573.975 ns, core cycle 8884: packet 11 (routing type 2 at the end) beat 0: expected port 165 circuit 5 kind 2, got port 165 circuit 6 kind 2

The sign-off command's checks for A1 that need only the sources were run in
a copy of the project whose ``build/a1_src/`` the make target of the patched
sources had filled (``--only design,bench,faults -j 4``): all twelve runs
pass, and the fault is caught.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 52 s
   PASS  faults       1 of 1 items passed, 54 s
           pass undo_routing_fix: caught by bench:run/test=walk: BENCH FAIL at 6582.855 ns, core cycle 8896: packet 11 (routing type 2 at the end) beat 0: expected port 165 circuit 5 kind 2, got port 165 circuit 6 kind 2
   figures: bench_cycles_per_packet=2 bench_min_cycles_per_packet=2 bench_max_cycles_per_packet=2 rtl_simulation_s=3.644

Three more faults, planted in scratch copies and not kept, also fail
the routing run: RH_STRICT not cleared by a core reset ("first OKAY read of
CONTROL after a core reset (read 5): 00020000, expected 0"), walked routing
headers of other types left out of the seventh-header count ("seventh
header, options, after walked routing headers ... expected ... circuit 4"),
and RH_STRICT ignored by the header engine.

Not checked
-----------

Coverage, mutants and gate simulation were not run with the new bench.
During a change of RH_STRICT, an earlier packet is matched against its
allowed outcomes by the port, circuit and kind of its first copy, which
tells every outcome of the packets sent there apart, but would not tell two
outcomes apart that differ only in their data.
