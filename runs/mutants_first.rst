Mutants: first run on the passing bench
=======================================

``signoff run signoff/xc_top.toml --only mutants -j 6`` at commit aeb3845, with all
eight testbench runs passing on the RTL. It took 1,339 s.

::

    FAIL  mutants      0 of 2 items passed, 1339 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

Survivors, as the tool prints them (16 of 50; three more of the general draw are
in the tool's mutants.csv):

- ``xc_egress_adapt.sv:634`` constant bit of the client compare feeding ``count_delete``
- ``xc_egress_write.sv:101`` a header flop inverted (``header[13]``)
- ``xc_port_config.sv:172`` ``write_valid`` stuck at 1 in the egress map entry
- ``xc_clock_gate.sv:9`` an ingress map clock gate's test enable stuck at 0
- ``xc_classifier.sv:21`` ordered-set compare stuck at 1
- ``xc_assigner.sv`` client table write address bit, busy map update, reset of the
  busy map, client-order check state, client table clear
- ``xc_egress_adapt.sv:594`` ``head[31]`` stuck at 0; ``:444`` read enable constant;
  ``:563`` forward offset compare; ``:418`` lane delete case
- ``xc_plane.sv:28`` a plane map entry bit inverted
- ``xc_reg_front.sv:35`` held address enable

Diagnosis: the runs check every output cycle against the model, so these
survivors are behaviours the runs never reach: counter reads of deletions per
client, writes of map entries without a later read-back of the active copy,
busy-map state after disconnects that no later connect depends on, ordered sets
of other kinds than local and remote fault, and scan-mode clock gating. Each
needs a better test; none is answered yet. The draw is 22 minutes on six
threads, so mutants are not yet part of CI.
