xc_top: why sign-off's RTL comparison fails (diagnosis)
======================================================

Sign-off's ``rtl`` check on the top (runs h and k) reports 1,290 of 10,047 registers
as not proved: 13 that differ and 1,277 without a partner. Read against the RTL and
the synthesized top (``1_2_yosys.v`` of run h), every point comes from the names
that synthesis gives registers, not from a difference in function.

- The slang frontend turns an unpacked array written in a ``for`` loop into a Yosys
  memory; its write ports are merged into wide ports, and ``memory_map`` makes one
  register per wide word, named after the first element. So
  ``client_last_port[16w+j][b]`` becomes ``client_last_port[w][3j+b]`` and
  ``g_column[c].entry_value[s][b]`` becomes ``entry_value[0][4s+b]`` (likewise
  ``select_block``, ``input_block``, ``output_block``, ``client_last_slot``).
  Where the two names coincide they can mean different bits: the netlist flop
  ``client_last_port[1][0]`` holds client 16, which is why the check reports it as
  different. A Verilator run of the RTL assigner beside its netlist module through
  two connects (clients 1 and 16) showed 0 output mismatches, with the client-16
  values in the netlist's ``client_last_port[1]`` flops; a random run of 400 commits
  (1,985 conflict cycles, 387 refused commits, all 32 clients compared) showed 0
  mismatches of outputs, ``check_conflict`` and the client registers under the
  corrected pairing.
- Synthesis merges registers that the RTL replicates on purpose (the round timer's
  ``fab_round``, ``fab_swap`` and ``port_reset_n`` per partition, the planes'
  ``plane_start`` and ``plane_swap``), so everything they feed in planes 1 and 2
  (``active_map``, ``entry``) has no partner. ``(* keep *)`` on the round timer did
  not stop the merge.
- Registers that only load a constant and have no reset (``egress_write_offset[7:6]``
  and others) are tied off.

With a table from each netlist flop to the RTL bit it holds, Yosys ``equiv_make``,
``equiv_simple -undef`` and ``equiv_induct -undef`` proved all 2,756 points of plane 0
and of plane 1. The assigner's proof by the same table did not finish: ``equiv_induct`` needed more
than 11 GB, and its one-step proof failed on every clock-gated register it tried
while a plain register proved, which points at the model of the gated flops used
for the proof rather than at the netlist; that is not settled. Plane 2 and the top
module itself were not proved. The remedy lies in synthesis: keep these arrays as registers with their
names (no memory inference for them, or flops renamed before ``dfflibmap``, as
``signoff help logic`` suggests) and keep the replicated registers apart; it needs
the top synthesized and built again.
