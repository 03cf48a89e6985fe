r15: the same flow without the long-net spacing rule
=====================================================

The second measuring build of release 1.1, made to see whether the spacing rule is still needed
once the register stage, the local write request and the clock balancing on global routes are in.
It shares run r14's build from synthesis to placement: the build folder was copied after r14's
clock tree stage, and the stages from the clock tree on ran in a clone of branch nospace2 (commit
be9b337, main at 16c3de8 without the spacing rule), with THREADS 4 and ROUTE_THREADS 7. The clock
tree stage was rerun there with the final balancing code. The build was stopped in its ECO once
the routed block had been measured, because run r16 repeats the same flow from an empty folder.

Global routing
--------------

Global routing without the rule took 989 s, with no overflow, against 1,280 s with it in r13. The
balancing on the global routes brought every gated branch within 0.06 ns of the free flip-flops'
mean, by taking out delay buffers where the routes had made a branch late and by moving four
gates' clock pins one level up their tree:

==========================================  =============  ====================
Gated branch, mean against the free flops   Before         After
==========================================  =============  ====================
u_ereg_mapper.u_gate_next_mask (123)        +0.163 ns      +0.020 ns, 1 up
u_ereg_mapper.u_gate_candidate (128)        +0.119 ns      -0.022 ns, 1 up
u_ereg_mapper.u_gate_symbol_mask (84)       +0.150 ns      +0.028 ns, 1 up
u_precoder.g_lane[2] (108)                  +0.178 ns      -0.015 ns
u_subframe_ctrl.u_snap_gate_0 (278)         +0.128 ns      +0.025 ns
u_subframe_ctrl.u_snap_gate_1 (278)         +0.138 ns      -0.047 ns, 1 up
cfg_clk against core_clk                    +0.041 ns      +0.008 ns
==========================================  =============  ====================

On the global routes core_clk's skew at the flip-flops is then 0.345 ns, and the gated flip-flops
lie inside the free ones' range (gated 2.311 to 2.596 ns, free 2.315 to 2.656 ns), so the register
tree itself now sets the skew. Setup WNS after the stage's repair is -0.181 ns without its margin.

Routed block
------------

Detailed routing took 1,986 s on 7 threads beside another build and left no DRC marker. The
extracted block is much slower than the global routes predicted::

    timing: detailed route, extracted, setup WNS -0.509 ns, TNS -2.304 ns
    margins: FAIL, a move of 0.824 ns against 0.300 ns

==================================  ============  ============  ============
Figure                              Limit         r13           r15
==================================  ============  ============  ============
Clock tree WNS, no margin                         +0.117 ns     +0.314 ns
Global route WNS, no margin                       -0.385 ns     -0.181 ns
Routed WNS, extracted                             -0.108 ns     -0.509 ns
Move                                0.3 ns        0.225 ns      0.824 ns
==================================  ============  ============  ============

The worst endpoints are a new family: ``u_precoder.fetch_slot[*]`` to ``fetch_prb[*]`` (-0.51 to
-0.47 ns, four endpoints), then ``cache_next[957]`` (-0.16 ns) and ``s1_sign_q`` (-0.04 ns). Every
one of these paths runs through single small gates that drive long wires::

     2    0.37    2.40    1.74    4.90 ^ _36853_/Y (sg13g2_nor2_2)
     4    0.10    1.08    1.54    6.43 v _37371_/Y (sg13g2_inv_1)
     1    0.17    1.05    0.95    9.42 ^ _37419_/X (sg13g2_and3_1)
                  1.05    0.05    9.48 ^ u_precoder.fetch_prb[5]_reg/D (sg13g2_sdfrbpq_1)

fetch_slot selects, through a 16-way decode, one slot's PRB index from both configuration
snapshots and its occupancy rows from both records, which lie in other units across the die, so
the decode's outputs are long wires. On the extracted block 1,715 pins are over 1.0 ns of slew at
the slow corner, and 556 over 1.5 ns. The global-route estimate reads such nets light (the
correlation record's finding that it reads nets over 1 mm about 10% low), repair at global
routing did not buffer them, and the slews of 1 to 2.4 ns then cost the routed block 0.3 ns over
the global routes' figure.

What followed
-------------

The spacing rule was dropped from the release candidate (commit 02005b0, run r16) for its run time
before r15 had been routed. r15 shows that the move fails without it. Whether the rule would pass it
in this flow was not measured, since r14 was stopped before detailed routing. Run r17 repeats r15's global and detailed routing with a
1.0 ns slew limit for the repair at global routing, to buffer the weak drivers of long wires while
the routes are known.
