xc_port: hold cells, fanout limit and routed resistance (trial r1)
==================================================================

Build s left two classes that the flow's repair did not see coming: 17 to 20 pins
over the 320 ps slew limit, all on one net, and 54.7% utilization against the 54%
target, of which 8,678 hold buffers took 634 um2. Trial r1 took the placement of
the release run of 829ff3a and ran the tree and global route with the changes of
e863dda, beside the release run's own stages on the same placement.

Slew on build s
---------------

Every failing pin hangs on ``u_egress_adapt/net14432``, driven by a BUFx24 repair
buffer (``place14433``) with 59 loads over a 22 x 43 um box::

    u_egress_adapt/place14433/Y   slew 23.2 ps   (sign-off SPEF, SS)
    u_egress_adapt/_92402_/A2     slew 340.7 ps  (limit 320 ps)

The same pin reads 62 ps with placement estimates. The net was routed with 163 um
of wire and 375 vias (185 of them VIA23), 10.6 kOhm in all. A least-squares fit of
each routed signal net's extracted resistance on build s (80,280 nets) against its
wire per layer and its vias gives the platform's own layer values back (M2 29.8,
M3 31.3, M4 18.0, M5 19.0, M6 11.9 ohm/um) with 17.2 ohm a cut, and the vias carry
54% of all routed resistance, about 12 a net. The estimates count few of these vias,
so a wide net with many loads is the one that they misjudge most. A first try that
folded the vias into the layers' resistance (1.5 to 1.6 times on M2 to M4) was
stopped at the tree stage: its setup estimate read -452 ps, against -52.6 ps
extracted on build s, because a long net on M5 and M6 does not carry a short net's
vias. The fix kept is a fanout limit of 40 loads in the flow's constraints, so that
repair splits such nets before they are routed.

Hold buffers on build s
-----------------------

Of the 8,678 hold buffers (8,591 of them BUFx2), 4,207 drive a scan input directly
and 3,286 drive another hold buffer: most of them pad scan shift paths. The
platform's ``*xp*`` pattern also bars the HB delay cells, and at FF HB4xp67 gives
34 to 41 ps against 13 to 19 ps for BUFx2, with 1.4 times its width. The flow now
lists the barred ``xp`` cells by name and leaves HB1xp67 to HB4xp67 to repair.
Synthesis keeps the platform's pattern.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, same placement
     - release run (829ff3a)
     - trial r1 (e863dda)
   * - tree stage: hold buffers
     - 7,672 BUFx2 (561 um2)
     - 4,802 HB4xp67 (490 um2)
   * - tree stage: fanout repair
     - none
     - 254 nets, 405 buffers
   * - tree stage: utilization
     - 54.09%
     - 53.88%
   * - global route: overflow
     - 0
     - 0
   * - global route: slew repairs
     - 44 nets
     - 126 nets
   * - global route: setup WNS after repair (20 ps margin)
     - -11.1 ps
     - -17.3 ps
   * - global route: hold buffers added
     - 339
     - 161
   * - global route: utilization
     - 54.42%
     - 54.31%

The fanout repair takes BUFx2 for the split nets, and some of them then need slew
repair at global route, which is why the trial has three times the slew repairs and
gives back most of the area that the HB cells saved. The setup figure is the
flow's own, with its margin, and its worst path in both runs is the ``tx_ready``
input into ``u_egress_adapt/info_after``. Neither database was routed, so the
routed slew and the final utilization of these settings are not yet measured.
