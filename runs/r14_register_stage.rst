r14: register stage, frozen outline and clock balancing on global routes
=========================================================================

The first measuring build of release 1.1. ``make signoff`` in a fresh clone at commit 11c7482,
from an empty build folder, with THREADS 4 and ROUTE_THREADS 7. The commit holds every change of
the release 1.1 job as it then stood: the occupancy record's register stage, the mapper's local
write request and the coded-bit shift ahead of the take (07ac6fd), the frozen outline (e48b24d),
and r13's tree moves and long-net spacing with the clock balancing at global routing (11c7482).
The build stopped three times at the global route stage, and each stop was fixed and the stage
rerun from the clock tree database, which make found up to date or rebuilt when its scripts
changed (commits 7fce064 and 0de1fb6). The build was stopped in its fourth global route, once the
release candidate had dropped the spacing rule (run r15 and r16 continue without it).

Placement and clock tree
------------------------

=========================================  ==============  ==============
Figure, slow corner                        r12             r14
=========================================  ==============  ==============
Flip-flops after synthesis                 8,701           8,725
Utilization at the floorplan               52.99%          53.08%
Placement, setup WNS, no margin            +0.186 ns       +0.164 ns
Placement, setup WNS, 0.3 ns margin        -0.114 ns       -0.136 ns
Clock tree, repaired, no margin            +0.084 ns       +0.314 ns
Clock tree, repaired, 0.3 ns margin        -0.216 ns       +0.014 ns
core_clk skew at the clock tree stage      0.382 ns        0.266 ns
cfg_clk mean against core_clk's            +0.021 ns       +0.030 ns
Cells after the clock tree stage           51,591          52,090
=========================================  ==============  ==============

The clock tree stage now reaches its 0.3 ns margin. Its worst endpoints after repair are
u_dci_encoder.job_nid[*] and u_dmrs_gen.product1[13], at +0.01 ns with the margin, and none is the
occupancy update. cfg_clk's
chain was sized up after its ten buffers and lands 0.030 ns after core_clk's mean (r13: 0.087 ns).

Placement does not reach its margin. The occupancy family is gone from its report, and repair now
stops on two others:

* ``u_dci_encoder.cur_f`` to ``check_span[*]`` (-0.14 ns with the margin). cur_f selects the
  subframe's configuration for the span check and fans out through four buffers before a nor3_1
  that drives eight loads with a 1.2 ns slew.
* ``u_dmrs_gen.f_q`` to ``product1[13]`` (-0.10 ns). The snapshot half selects n_ID, whose shifted
  value is added into the 14-bit product of the c_init multiplication in the same cycle.

An earlier placement of the same flow with only the first two RTL changes ended at -0.030 ns with
the margin, on ``map_dci_done`` to ``u_symbol_source.bit_buf[*]``, the path that the third change
shortens. The clock tree stage repairs both remaining families to its margin, so the RTL was left
as it is, and the placement stage's record names them.

Global route stops
------------------

1. ``[ERROR EST-0104] inconsistent parasitics state`` in repair_design, after the balancing had
   removed delay buffers. Nets that a direct database edit adds, removes or reconnects stay in the
   estimator's list of changed nets after a global-route estimate, and the next repair refuses to
   start. A placement estimate clears the list, so each update at global routing now takes one
   before the global-route estimate (commit 0de1fb6).
2. The same error inside the balancing, when a clock pin moved up its tree was followed by another
   gate's insert_buffer. Passes now add before they remove or move (commit 0de1fb6).
3. A crash (signal 8) in insert_buffer's own legalization, ``Opendp::pointOffMacro``, seen in a
   trial of the stage on this build's clock tree database. The balancing now makes its buffers in
   the database directly and leaves them to the stage's detailed placement (commit 16c3de8). The
   trial then ran the balancing, repair_design, repair_timing and the incremental reroute.

With the spacing rule, global routing spaced 925 nets. Before its repair, setup WNS was -1.522 ns
with the 0.1 ns margin, and the gated branches on the global routes were up to 0.294 ns after the
free flip-flops (u_precoder.g_lane[2]), with the mapper's three branches at +0.227 to +0.271 ns and
no delay buffer left to take out. That led to the clock pin's move one tree level up (commit
7fce064). Without the rule (run r15) the same branches were at +0.119 to +0.164 ns.

What was not run
----------------

No detailed routing, ECO, finishing or sign-off ran in r14. Its placement and clock tree figures
stand for run r15, which shares them.
