make signoff at commit 1ebe81b
==============================

``make signoff`` was started on a clean clone of commit 1ebe81b with an empty
build folder at 13:34:35 UTC, under ``/usr/bin/time -v``, with the machine's used
memory sampled every 20 s. It is the first release run of the port margins
(bb353ad), the buffered trunk drop and the entry lockups on the register tree
(4809add), and the hold cells kept in the routed threshold-voltage ECO
(fd8e0f4). We call its partition build w and its top run w.

.. list-table::
   :header-rows: 1

   * - step
     - start to end (UTC)
   * - partition synthesis, placement, clock tree and its tree-stage views
     - 13:34 to 14:24
   * - partition global route (0 overflow)
     - 14:24 to 14:49
   * - partition detailed route (10 threads, 0 violations, 29.1 GB)
     - 14:49 to 16:33
   * - partition routed ECO (520 threshold-voltage swaps), final stage and views
     - 16:33 to 16:50
   * - partition sign-off run (``-j 4``)
     - 16:50 to 17:39
   * - top synthesis, placement and clock tree on the tree-stage views
     - 14:24 to 14:54
   * - top global route (0 overflow)
     - 14:54 to 15:19
   * - top detailed route (10 threads, 0 violations, 17.7 GB)
     - 16:33 to 17:45
   * - top routed ECO (11 swaps) and final stage on the routed views
     - 17:45 to 17:56
   * - fault-deletion ECO of the partition
     - 17:45 to 18:06, ended by the kernel's memory killer at 17.5 GB
   * - top sign-off run (``-j 4``) and the project's checks
     - from 17:56

The ECO stage of this commit routes in the patch session on the base's own
wires, the form whose first pass needs about 27 GB (``runs/xc_port_t_eco.rst``).
The kernel ended it at 17.5 GB beside the top's sign-off run and the project's
checks, so this run makes no ECO revision and ``make signoff`` fails. The stage
has since gone back to a scratch route in rounds (``runs/xc_port_t2_eco_route.rst``).

Build w
-------

``signoff run signoff/xc_port.toml -j 4`` (``runs/xc_port_w_signoff.txt``)
passes 27 checks and leaves slack and record open::

    OPEN  slack        35 of 36 items passed, 990 s
            fail setup/func/SS: -0.015659 ns (at least 0), u_egress_adapt/operand[415]$_DFF_P_/QN to u_egress_adapt/operand[121]$_DFF_P_/D; 15 of 14001 endpoints miss, by 0.09355 ns in all

The port paths of builds t and u (``tx_ready``, ``cfg_addr[7]``) pass. The miss is
inside ``u_egress_adapt``, from one operand register through a 23-load net that
spans 30 by 30 um. Before the routed ECO the flow's extracted timing read
-65.1 ps on 198 endpoints, while global route had ended at -20.5 ps against a
20 ps margin. The ECO's 520 swaps took it to -15.7 ps on 14 endpoints, and
sign-off reads the same figure. Hold is +11.7 ps at worst (FF), IR drop 0.875%,
the clock latency 266.8 ps with 54.9 ps of skew (sign-off's figures), mutants
96.7% and 95%, power 109.1 mW.

Run w
-----

The flow's final report on the routed views read setup -49.12 ps at
``tx4_data[105]``. The top's sign-off run had not ended when this was recorded
(``runs/xc_top_w_signoff.txt``):

- electrical passes every item but one: the pending row for the trunk's slew
  matches nothing, so the buffered drop of 4809add has cleared it and the row is
  removed;
- slack misses in func mode by -23.4 ps from the entry lockup
  ``scan_lockup_0_455`` into ``u_port3/scan_in[0]`` (7 endpoints), and at the
  outputs by -46.5 ps on 187 of 853 (``u_port4`` to ``tx4_data[105]``).

The project's checks on build w and run w, as far as they had run (``make
checks`` of the release run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-xc_port``, ``check-scan-xc_top``
     - PASS, every chain of both levels
   * - ``check-reset-x``
     - PASS
   * - ``check-figures``
     - PASS: across the hierarchy 542.6 ps to the latest sink (earliest
       461.8 ps) and 80.7 ps of skew, each partition in place 58.5 ps; the
       check of this commit does not yet measure the partition clock pins
   * - ``check-flat-timing``
     - func at SS: setup -54.6 ps from the entry lockup ``scan_lockup_0_455``
       into ``u_port3/u_config/address[1]`` (SI), -37.8 ps off the scan inputs
       at ``tx4_data[105]``; hold +10.1 ps; FF and shift mode had not ended

The check-figures script of 5243eae, run by hand on the same databases with
their SPEF (partition and top parts), reads the partition's insertion at
305.1 ps (earliest 239.7 ps) with 65.4 ps of skew, utilization 53.6%, SLVT
14.1% of the partition's cells and 13.3% of the hierarchy's, and the partition
clock pins at 261.3 to 280.5 ps, 19.1 ps apart, with the middle column latest.
That misses the specification's 250 ps and 10 ps. At global route the same pins
had read 163.2 to 180.1 ps (with derates), so the routed trunk is about 100 ps
slower than its estimate. Routed and extracted, at SS without derates, the path
to ``u_port1/clk`` takes 271 ps, 175 ps in its seven BUFx16f stages and 97 ps in
wires. The longest wire delay, 24.7 ps with 85 ps of slew, is from
``clock_trunk_centre`` to ``clock_branch_1_1``, which carries the middle column's
equalizing run, and the middle column arrives latest. Why global route
estimated the wires so much lower has not been read. (Later read: the session
that took the global-route figures gave the trunk no wire at all; see the record
"xc_top: partition clock pins, routed against estimated".)

Port buffers
------------

The output misses are the top's own port buffers. ``buffer_ports`` takes the
smallest buffer in the library, which became HB3xp67 once the HB delay cells were
freed for hold repair (e863dda), and repair resized few of them. On run w's
global route the output buffer of ``tx3_data[38]`` took 92.3 ps at SS with 82 ps
of slew, and the partition's 573 HB3xp67 port buffers took 76.9 ps on average
(140.9 ps at worst). Both levels now name BUFx4 for their port buffers
(``BUFFER_PORTS_ARGS``). Trial pb1 ran each level from the synthesis of build w and run w through
global route with that setting only, the top on build w's tree-stage views; the
figures are OpenSTA at SS on global-route parasitics with the func constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - run w
     - trial pb1
   * - top worst setup
     - -47.6 ps (``tx3_data[38]``)
     - +13.6 ps (``tx5_data[37]``)
   * - top worst hold at SS
     - -2.1 ps
     - -10.5 ps (assigner scan inputs)
   * - top partition clock pins
     - 163.2 to 180.1 ps
     - 144.3 to 150.4 ps

On the partition the flow's own repair at global route tells the difference
(figures against its 20 ps margins; OpenSTA at SS in the same session as above):

.. list-table::
   :header-rows: 1

   * - figure
     - build w
     - trial pb1
   * - repair at global route, worst setup and its TNS
     - -20.5 ps, -148.7 ps
     - -9.8 ps, -20.0 ps
   * - the flow's slack report after global route
     - -35.5 ps
     - -10.1 ps
   * - OpenSTA worst setup at SS
     - +9.2 ps
     - +17.0 ps
   * - hold repair at global route
     - +3.8 ps
     - -9.6 ps (``u_config/write_field[1]``)

The hold repair ends short of its margin on a configuration input, whose
constraints carry 30 ps of hold margin in the flow only. The changes are
2f8a354 (top) and 575268f (partition).

Entry lockups into partition scan inputs
----------------------------------------

The func-mode miss into ``u_port3/scan_in[0]`` is a shift path. The lockup latch
opens on the falling edge, and a partition reads ``scan_in`` only with
``scan_en`` at 1, as its own equiv proves. The top's func constraints now cut its
setup check, as they already cut the paths out of the partitions' ``scan_out``
(becc813), and the early sign-off of the CI-placed top passes sdc, constrained
and exceptions with it. The flow's repair had spent its worst slack on this path
(-72.2 ps at global route).

What was not run
----------------

- No ECO revision, so neither ECO sign-off run, and no ``make views``, which
  waits for the ECO revision.
- The top's sign-off run and the project's checks had not ended when this was
  recorded.
- Neither change above has been routed.
