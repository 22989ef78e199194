xc_port: fault-deletion ECO on build t2, routed in the patch session
====================================================================

The ECO stage now routes the changed nets in the same OpenROAD session that
applies the patch, on the base's own database, instead of in a scratch session
read from the DEF with every other net as a special net. The base is build t2 of
the partition (``6_final.odb`` with its SDC, netlist and SPEF), copied into the
ECO's own build folder. Build t2 passed every sign-off check but setup (-2.1 ps
on one ``tx_ready`` path). The SRAM has a typical view only, so every timing
figure through it is an estimate.

The patch and its sizing are those of the ECO record of build s. On build t2 the
patch planner found the same three changed classifier outputs and kept each old
cone behind an OR::

    points compared: 1651, changed: 15
    copies of changed nets: 2; points still changed: 3
    patch: 52 cells added (12 nets reused), 0 removed, 0 pins moved, 5 drivers kept behind an OR

The sizing repair on placement parasitics started at -138.8 ps
(``u_egress_adapt/operand[337]``) and ended at -3.1 ps, with 23 cells resized and
9 buffers added::

    [INFO FLW-0985] ECO: cells added 61, removed 0, moved 0; pins moved 5

The route of the stage
----------------------

``flow/eco_fault.tcl`` now follows the kit's notes for an ECO round:

- read the base, remove the fillers, ``global_route -start_incremental``;
- apply the patch, place the new cells with every other cell locked, size them;
- ``odb::dbWire_destroy`` on every net whose pins changed or moved, and on the
  nets that an earlier try listed, then ``global_route -end_incremental``;
- ``detailed_route`` with eight passes at most, then fill and ``global_connect``.

Two points were needed beyond those notes.

- The base keeps the guides of its own global route, and the detailed router
  routes every net that has guides from scratch. On gcd it assigned tracks to all
  of the design's wires. Every held net now loses its guides, and the router
  then routes only the nets without wires and takes the others as they are.
- The router reads the double spacing of a held clock net's non-default rule
  against the cells' own pins and cannot mend it on a held wire. On gcd,
  ``clknet_0_clk`` kept four M1 spacing violations from the second pass on, and
  without a pass limit the router grew them to 53 by the 64th pass. The rule is
  taken off the held nets for the route and put back after it. With it off, the
  same route ended clean in its second pass. A try on gcd that keeps the rule,
  with no try after it, fails::

      [INFO FLW-0993] ECO: detailed route violations 4
      [ERROR FLW-0991] ECO: 4 violations after the detailed route, and no further try

A try whose route stops on DRT-1231, or ends with violations, lists the held nets
concerned in ``eco_fault_retry.txt`` and fails. The next try starts again from the
base and takes their wires away too. The Makefile runs four tries at most, and the
stage fails when the last one does not end clean or when a try lists no new net.
The stage counts as rerouted unchanged nets those listed by earlier tries and the
held nets whose shapes the router changed, and lists the latter in
``5_eco_fault_held_rerouted.txt``.

On gcd with the three-cell test patch the stage ends clean in its first try,
no held wire changes, the clock nets get their rule back with the same shapes, and
``drt::check_drc`` reads the base's five markers and no other::

    [INFO FLW-0986] ECO: nets rerouted 5, 0 of them listed by earlier tries; nets held 428
    [INFO FLW-0993] ECO: detailed route violations 0
    [INFO FLW-0994] ECO: unchanged nets rerouted 0 (0 listed by earlier tries, 0 held wires changed by the router)

Tries on build t2
-----------------

The first try on build t2 stopped on one untouched net, a 53-pin scan enable
net::

    [ERROR DRT-1231] Pin u_egress_adapt/next_more\[194\]$_DFFE_PP_/SE does not have access point
    [ERROR FLW-0992] ECO: detailed route stopped: DRT-1231, 1 nets listed for the next try

The second try routed it too. Its first pass needed as much memory as a whole
route, and the kernel ended it (OOM score 1000) as the release run's detailed
route grew beside it. It stood at 576 violations at 30% and 905 at 60%. The
router did not get to write its report, so their kind is not known. 266 held
nets of the partition carry a non-default rule, which the stage now takes off
for the route.

For a third try, held nets with no metal within 1 um of a rerouted net's guides
were made special nets for the route (66,426 of 84,493), their wires detached and
drawn as special wires, and the ordinary ones had their rule taken off. Memory grew
just as fast, and we ended the try ourselves as the machine ran out. It stood at
876 violations at 30% of the first pass, so the clock rule does not explain the
violations of the second try either. That step is out of the stage again. With
special held nets the router had also crashed on gcd while it wrote the pins'
access points back (``odb::dbITerm::setAccessPoint``), which clearing them
beforehand avoided.

.. list-table::
   :header-rows: 1

   * - try
     - held nets (ordinary)
     - before the first pass
     - first pass at 10%
     - at 20%
     - later
     - end
   * - 1
     - 84,493 (all)
     - 4.3 GB
     - 12.9 GB, 0 violations
     - 22.6 GB, 0 violations
     -
     - DRT-1231 after 20%
   * - 2
     - 84,492 (all)
     - 4.3 GB
     - 13.0 GB, 0 violations
     - 22.8 GB, 0 violations
     - 26.3 GB, 905 violations
     - OOM killer
   * - 3
     - 84,493 (18,067)
     - 6.1 GB
     - 12.7 GB, 0 violations
     - 21.7 GB, 0 violations
     - 23.8 GB and 876 violations at 30%
     - ended by hand at 4 GB free

A last run of the whole stage (commit 670a300, every held net ordinary and the
clock rules off) started at 11:05 UTC with 28 GB free. Its first try met the same
DRT-1231 at the scan enable pin at the start of the first pass, and the kernel
ended it at 14.8 GB as the top's route of the release run grew beside it.

The route of the partition therefore needs about 27 GB at four threads, about as
much as the release run's detailed route of the whole partition (27.9 GB seen
beside it).

Why drt::check_drc reads markers on the base
--------------------------------------------

``drt::check_drc`` finds markers on untouched nets where sign-off's routing check
passes the base. We checked where they come from:

.. list-table::
   :header-rows: 1

   * - database
     - markers
   * - gcd, straight from the detailed route (``5_2_route.odb``)
     - 5
   * - gcd, after fill and the final stage (``6_final.odb``)
     - 5
   * - gcd, final, fillers removed
     - 5
   * - gcd, final, fillers and tap cells removed
     - 5
   * - gcd, final, read from LEF and DEF
     - 5
   * - build t2, 20 um square at (100, 0) um, ``5_2_route.odb``
     - 20
   * - build t2, the same square, ``6_final.odb``
     - 20, the same ones

The markers are in the router's own result before fill, and fillers, tap cells and
the DEF round trip do not change them. Eighteen of the twenty on build t2 name one
net only (end-of-line keep-out, spacing and minimum width between shapes of that
net), for example ``net124`` of gcd, an 18 nm M3 wire between a VIA23 and a VIA34
whose enclosures stand 8 nm apart. The router ended both routes with 0 violations,
and routing gcd again in session with these nets held, it reported none of them.
``drt::check_drc`` is therefore stricter than the router's own check of its
finished wires, and its counts are only compared with the same check on the base.
On gcd, the stage's result reads the base's five markers and no other.

What failed and what was not run
--------------------------------

- The stage has not ended on build t2. Its route needs about 27 GB, which the
  machine had free only while no other route ran, so sign-off has not judged
  the routing, drc or slack of this ECO.
- The kind of the 576 to 905 violations that the partition's first pass counted
  is not known, since no try got to write the router's report. If they lie on
  held wires, the retry lists their nets and the next try routes them again.
- The count of unchanged nets rerouted was taken on gcd only (0 with the
  three-cell patch). On build t2 the second try rerouted one unchanged net, the
  scan enable net that the first try listed, and no try got far enough to count
  the held wires that the router changed.
