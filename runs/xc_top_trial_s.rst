xc_top: trials s, s2 and s3 on the release run's placement
==========================================================

The release run's top (commit 8dfa95a) stopped at global route
(``release_8dfa95a.rst``). Its placed database, on the views of build s's clock
tree, was taken through the tree step and global route again with the flow of
later commits, four threads each. The partition views are LVT and written from
its tree-stage database, and the SRAM has a typical view only, so every figure is
an estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - flow
     - partition pins at SS (FLW-0957)
     - balance (FLW-0953)
     - global route
   * - release
     - LVT clock cells, register tree on the port net
     - 354.1 to 355.9 ps
     - partitions 652.1, registers 647.7 ps
     - 23 overflowed gcells at ``u_port1``'s fabric pins; stopped
   * - s
     - SLVT clock cells, going on with congestion
     - 309.1 to 310.6 ps
     - 607.4, 611.8 ps
     - 23 gcells; setup -60.4 ps after repair on 7 endpoints, hold met, 852
       hold buffers
   * - s2
     - register tree on the trunk's spine buffer
     - 257.6 to 266.5 ps
     - 559.8, 568.3 ps
     - 193 gcells on ``clock_trunk_0_net``
   * - s3
     - register tree on the buffer under the pin
     - 277.3 to 278.8 ps
     - 562.8, 557.0 ps (6 stages of 26.7 ps)
     - 193 gcells on ``clock_trunk_0_net``, M5 over ``u_port1``

Trial s. The worst setup path runs from ``rst_n`` into the reset synchronizer
(a ``set_max_delay`` path). Its capture clock shows the cause::

    2   68.68  274.73  264.94  264.94 ^ clk (in)
               671.36    0.00  264.94 ^ clock_balance_1/A (BUFx4_ASAP7_75t_SL)

The tree builder had hung the top's register tree on the port net, and with the
balance chain in the middle of the spine the port drove 155 um of wire over
``u_port1`` with no buffer. s2 and s3 take the register tree off the port net.

The drop. From the buffer under the pin to the trunk's buffer in the middle of the
spine, the clock runs 155 um over ``u_port1``, whose view blocks M1 to M6 and
leaves M7 free. The global router did not use M7 for it. On trial s its guides
are on M4 and M5 only (24 and 8 guides), around the partition, so the 309 ps at
the pins include that detour. On s2 and s3 it took M5 straight over the
partition, through 193 gcells with no capacity.

Clock layers. A plain global route of s3's tree-stage database, with the router's
pin access and clock nets restricted to M5 to M7 in place of M4 to M7, read::

    M5   1882946   77732   4.13%   0 / 0 / 0
    M7   1197180     258   0.02%   0 / 0 / 0
    Total ...                       0 / 0 / 0

so neither the fabric pins' 23 gcells nor the drop's 193 remained. The top's
clock nets are now routed from M5 up (commit b9b07f1), and the flow's global
route no longer goes on with congestion. The flow's floorplan stage stores the
routing layers in the database, so trial s4, started from the release run's
placement, still routed clock nets from M4 and overflowed as s3 did (193 gcells).
The top's global-route step now sets the clock layers again
(``flow/xc_top/pre_global_route.tcl``). Trial s4's global route run again with it
read::

    M5   1882946   67456   3.58%   0 / 0 / 0
    M7   1197180     280   0.02%   0 / 0 / 0
    Total ...                       0 / 0 / 0

Its repair after global route had not ended when this was recorded.
