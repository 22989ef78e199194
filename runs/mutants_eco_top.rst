Mutants: ECO top, fault term of plane 2
=======================================

The ECO top's draw (``signoff/xc_top_eco.toml``), recorded with 315dd22, caught 25 of 30
mutants against the 85% bar. The survivor that the ECO itself brought in was the fault term
of ``u_port5``'s plane-2 classifier, with the D1 and D2 compare stuck at 0. No run sent a
fault ordered set through plane 2 of egress 5. A one-slot client takes middle slot 28 or
more only when slots 0 to 27 are busy at its ingress or its egress port, and no run built
that state for any egress port other than 2.

The run ``fault_plane2`` (3877fde) builds it for every egress port with connections that
carry no client, places a one-slot client on plane 2, and then disconnects them. The client
sends a fault ordered set in every fourth round and blocks one field away from one in the
others, with every egress line 3% slow. The ECO revision must delete and count no overflow,
the base revision must overflow and delete nothing. The specification lists the clients
and the steering order.

``signoff run signoff/xc_top_eco.toml --only mutants -j 3`` at 3877fde::

    FAIL  mutants      2 of 3 items passed, 1569 s
            fail pending/*: nothing fails under the pending row xc_top_eco:mutants: remove the row

    10,all,caught,test=fault_plane2_eco,"...rtl/xc_classifier.sv:32: 'block[25:10] == 16'h0000'
    stuck at 0 in 'ordered_set && block[37:34] == 4'h0 && block[25:10] == 16'h0000', in the
    logic of u_port5.u_egress_write.g_plane[2].u_classifier.fault"

Both bars pass, and the only failing item is the pending row, which is now removed.

.. list-table::
   :header-rows: 1

   * - draw
     - tests
     - all
     - control
     - survivors
   * - before
     - 315dd22, 11 runs
     - 83.3 % (25 of 30)
     - 90 % (18 of 20)
     - plane-2 fault term of ``u_port5`` and four others
   * - after
     - 3877fde, 12 runs
     - 86.7 % (26 of 30, 1 proved equivalent)
     - 90 % (18 of 20)
     - 4 and 2 in control, below

Survivors of the run at 3877fde:

- ``xc_egress_adapt.sv:198``, ``dp == 0`` stuck at 0 in the forwarded operand, ``u_port2``
- ``xc_clock_gate.sv:9``, test enable of an ingress map clock gate stuck at 0, ``u_port0``
- ``xc_assigner.sv:642``, bit 14 of the commit count stuck at 0
- ``xc_egress_adapt.sv:348``, the class write bypass condition inverted, ``u_port5``
- ``xc_reg_front.sv:35`` (control), held address loaded while a request is open
- ``xc_assigner.sv:544`` (control), last ingress slot of a client updated outside the order
  check

Also run on the RTL and vectors of 3877fde, every one passing:

- ``tests/gen_cases.py --check`` over all runs: the committed vectors of ``fault_plane2``
  and ``fault_plane2_eco`` are the generator's own.
- ``make eco-bench-base`` (``fault_sets`` and ``fault_plane2`` on the base RTL) and
  ``make eco-bench``.
- ``--only bench,coverage`` of both ECO configurations: the partition's 100% of lines
  (936) and 99.64% of branches (280 of 281), the top's 100% of lines (1,451) and 99.59%
  of branches (482 of 484).

The base RTL on the vectors of ``fault_plane2_eco`` fails with 2,466 errors. The first, at
cycle 20,820, is a local fault ordered set sent where the ECO model deleted it, so the run
tells the revisions apart.

Not reached: planes 0 and 1 of egress 0, 1, 4 and 5, and plane 1 of egress 2, still see
no fault ordered set in any run. This draw holds no mutant of those classifiers.
