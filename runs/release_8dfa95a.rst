make signoff at commit 8dfa95a
==============================

``make signoff`` was started on a clean clone of commit 8dfa95a with an empty
build folder at 17:11:36 UTC on this machine (15 cores, 48 GB). Its make graph
then ran the partition to its clock tree and views, and the partition's route
beside the top's synthesis, placement, clock tree and global route, with 10 and 4
threads.

The top's global route stopped the run::

    M4 ... 1 / 0 / 12    Total ... 1 / 2 / 23
    [ERROR GRT-0116] Global routing finished with congestion.

make let the partition's route finish and then stopped, 3 h 24 min 17 s after the
start, with the partition's final database and its routed views written (build s,
``xc_port_s.rst``) and nothing of the top past global route. The largest process
was the partition's detailed route, 32.2 GB. The machine's used memory peaked at
36.3 GB, with the clock trials of ``clock_slvt_trial.rst`` running beside it.

.. list-table::
   :header-rows: 1

   * - step
     - start to end (UTC)
   * - partition synthesis to clock tree and its tree-stage views
     - 17:11 to 18:12
   * - partition global route
     - 18:12 to 18:32
   * - top synthesis, placement and clock tree on the tree-stage views
     - 18:12 to 18:39
   * - top global route (failed)
     - 18:39 to 18:56
   * - partition detailed route
     - 18:32 to 20:23
   * - partition ECO, final stage and views
     - 20:23 to 20:36

Cause of the overflow. All 23 gcells lie at ``u_port1``'s fabric pins, in the gcell
row that is 0.175 um inside the partition and in the row below it. The pins are on
M5, 0.43 um apart, and where two of them share a gcell the router counts one
vertical track for both (``fab_in[86]`` and ``fab_out[86]`` of ``u_port1``; the
same pair of ``u_port0`` falls into two gcells). A plain global route of the same
database without the router's pin access read no overflow, and changing the
layer adjustment (0.25 or 0.15) or the grid origin left 44 gcells in the same
place. Clock nets then went from M4 up. Routed from M5 up, the clock nets left
the fabric pins' row to the signal nets, and a plain global route of a later
tree-stage database of the top read no overflow (``xc_top_trial_s.rst``, commit
b9b07f1), and so did the flow's own global route of trial s4 once its
global-route step set the clock layers again.

The partition's sign-off run was then made by hand from the same clone
(``xc_port_s_signoff.txt``). ``make signoff`` has not yet run to its end within
6 hours on this machine.
