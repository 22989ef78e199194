xc_port: the loop's slot information one edge ahead
===================================================

The partition's worst path on every build of the frozen RTL (f03140e) started at
the output FIFO's ``issue_allowed`` flop. Its inverter and buffer tree reached the
loop at about 220 ps, where the permission chose between ``info_one`` and
``info_two``; the chosen client then indexed the client state and the slot tables
into ``pending``. The flow's placement report of the third build::

    Startpoint: u_egress_adapt/u_output_fifo/issue_allowed$_DFF_P_
    Endpoint: u_egress_adapt/pending[100]$_SDFF_PN0_
     2   18.28   63.13   56.61   56.61 ^ .../issue_allowed$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     ...
                                919.30   data arrival time
                                -57.89   slack (VIOLATED)

Among the 1,260 failing endpoints of that placement (``find_timing_paths``, one
path an endpoint), the ones at -25 ps or worse came from ``issue_allowed`` (into
``pending``, ``count_overflow``, ``operand`` and ``info_one``), from the operand
registers (into the saturating counters and the next operand) and from the
timer's ``fabric_cycle`` (into ``carried``).

Change
------

The FIFO gives out ``issue_next``, the value its permission flop takes at the next
edge. The loop registers ``info_after``, the slot information of transfer + 1 +
``issue`` + ``issue_next``, picked from three full lookups, so the pending update
starts from a register (commit 020ee42). A second trial added two more changes to
the same RTL: the round flags registered from the timer's next cycle, and the
saturating counters' adders split so that the late step adds to the two low bits
only. A miter of the old and new counter functions in Yosys ``sat -prove`` held,
and failed on a deliberately wrong copy.

Both trials were built from synthesis to placement repair on eight threads, in
build folders of their own, with the flow of commit 0e43a6f.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (third build)
     - ``info_after`` (p)
     - ``info_after``, round flags, counters (q)
   * - synthesized cells
     - 68,164
     - 69,078
     - 69,543
   * - WNS at the start of placement repair
     - -258.7 ps
     - -186.8 ps
     - -241.6 ps
   * - setup WNS at SS after placement repair
     - -57.9 ps
     - -4.7 ps
     - -38.4 ps
   * - setup TNS at SS
     - -32.0 ns
     - -0.05 ns
     - -6.26 ns
   * - cells after repair
     - 72,928
     - 73,860
     - 74,440
   * - SLVT share
     - 3.8%
     - 3.7%
     - 5.5%

Setup figures are the flow's ``report_place.tcl`` at SS with ideal clocks and
placement parasitics. Trial q's worst path ran from ``threshold_now`` through the
LIMIT band of the client state into ``pending``, a path neither extra change
touches, so the gap between p and q was not traced to either change. Trial p is
taken and the two extra changes are not.

Trial p's RTL passes the top's bench (14 items, 8.571 blocks per cycle), and its
placed partition is taken on to the clock tree and routing.
