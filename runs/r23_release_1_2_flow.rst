r23: release 1.2's flow
=======================

``make signoff`` at commit 7104e55, with THREADS 4 and ROUTE_THREADS 7, in a build folder that held
r22's stages up to detailed routing, which make found up to date by their content. It ran from
17:11 to about 18:25. The commit keeps only the slew repair of the first ECO round's leaf sizing,
so r23 is r22's routed block with the ECO, finishing and sign-off of the flow that release 1.2
ships. This is the last measuring build before the release build, and every release 1.2 target is
met in it.

.. image:: img/r23_final.png

The clock tree cells by level over the placement:

.. image:: img/r23_clock_levels.png

The global-route usage by gcell is r22's (56,454 gcells, none over capacity, 15,792 at 90% to
100%):

.. image:: img/r23_grt_congestion.png

Stages
------

From the clock tree stage to detailed routing the stages are r22's (see its record). The ECO's
first round found no leaf over its slew limit, and trimmed the cfg_clk chain from +0.047 to -0.003
ns by sizes alone::

    eco: 0 leaf buffers over the slew limit sized up on extracted wires, 6 s
    eco: cfg_clk +0.047 ns from core_clk's mean 2.096 ns, slow corner, extracted
    eco: cfg_clk -0.003 ns from core_clk's mean after sizing, estimated on extracted wires, 13 s
    timing: eco, after the chain trim, slow hold WNS 0.081 ns, TNS 0.000 ns
    timing: eco, after the chain trim, fast hold WNS 0.023 ns, TNS 0.000 ns
    eco: 11 cells added, resized or moved, 21 nets to route again
    timing: eco, extracted, setup WNS 0.398 ns, TNS 0.000 ns

The final block has 52,971 cells and 994,912 um2 of cell area. Setup WNS is +0.398 ns and hold WNS
+0.081 ns (slow) and +0.023 ns (fast), and the routed block was hold-clean before the ECO
(+0.081 and +0.023 ns).

Targets
-------

==================================================  ============  ============  ============
Figure                                              Target        r23           r19
==================================================  ============  ============  ============
Clock network power, signoff's split                at most 20.0  18.88 mW      34.37 mW
Total power on the workload                         at most 52    50.37 mW      66.05 mW
Clock tree area, both clocks, gates excluded        at most       50,856 um2    102,771 um2
                                                    51,000 um2
core_clk skew at the flip-flops, slow, OpenRCX      at most 0.3   0.234 ns      0.418 ns
cfg_clk mean against core_clk's, slow, OpenRCX      within 0.04   -0.003 ns     -0.118 ns
core_clk mean insertion, slow                       at most 2.55  2.096 ns      2.546 ns
core_clk mean insertion, fast                       at most 1.11  0.898 ns      1.109 ns
Clock-pin slew, worst (signoff)                     at most 150   65.9 ps       131.9 ps
Routed, extracted hold before the ECO, slow         at least 0    +0.081 ns     -0.407 ns
Routed, extracted hold before the ECO, fast         at least 0    +0.023 ns     -0.179 ns
==================================================  ============  ============  ============

``reports/final_clock.txt``::

    clock    corner sinks   count  mean_ns   min_ns   max_ns  skew_ns
    core_clk slow   flops    7634    2.096    1.989    2.223    0.234
    core_clk slow   free     3813    2.105    1.999    2.173    0.175
    core_clk slow   gated    3821    2.086    1.989    2.223    0.234
    core_clk slow   sram        9    1.943    1.856    2.010    0.154
    core_clk fast   flops    7634    0.898    0.843    0.961    0.118
    cfg_clk  slow   flops    1091    2.093    2.039    2.129    0.090
    cfg_clk  fast   flops    1091    0.876    0.848    0.905    0.057

Clock tree cells, ``make tree-cells`` on the final block (read outside the build):

=========  ==============  ======  ===========  ======  ===========
Clock      Cell            r23                  r19
---------  --------------  -------------------  -------------------
\                          Count   Area (um2)   Count   Area (um2)
=========  ==============  ======  ===========  ======  ===========
core_clk   sg13g2_buf_16   178     8,074        2,004   90,901
core_clk   sg13g2_buf_8    1,047   24,696       4       94
core_clk   sg13g2_buf_4    934     13,557       0       0
cfg_clk    sg13g2_buf_16   21      953          256     11,612
cfg_clk    sg13g2_buf_8    39      920          2       47
cfg_clk    sg13g2_buf_4    183     2,656        8       116
Both       tree buffers    2,402   50,856       2,274   102,771
=========  ==============  ======  ===========  ======  ===========

By level from the clock port, a clock gate counted as a level:

=====  ====================================  ===================================
Level  core_clk                              cfg_clk
=====  ====================================  ===================================
1      1 buf_16, 1 buf_8                     1 buf_8
2      2 buf_16, 1 buf_8                     1 buf_16
3      4 buf_16, 1 buf_8                     1 buf_4
4      1 buf_8, 15 gates                     1 buf_4
5      2 buf_16, 14 buf_8                    1 buf_4
6      9 buf_16, 11 buf_8                    1 buf_4
7      22 buf_16, 19 buf_8                   1 buf_4
8      27 buf_16, 48 buf_8, 81 buf_4         1 buf_4
9      39 buf_16, 94 buf_8, 108 buf_4        1 buf_4
10     38 buf_16, 200 buf_8, 221 buf_4       1 buf_16
11     30 buf_16, 431 buf_8, 87 buf_4        4 buf_16
12     4 buf_16, 226 buf_8, 437 buf_4        15 buf_16, 17 buf_8
13     -                                     176 buf_4, 21 buf_8
=====  ====================================  ===================================

Levels 1 to 9 of cfg_clk are the alignment chain, its first two buffers sized up by the ECO.

Power
-----

signoff's power check on the workload, at the typical corner, split as it reports it:

=========================  ===========  ===========
Group                      r23 (mW)     r19 (mW)
=========================  ===========  ===========
Clock network              18.88        34.37
Registers                  28.32        28.49
Combinational logic        2.96         2.97
SRAM macros                0.22         0.22
Total                      50.37        66.05
=========================  ===========  ===========

Internal power is 39.18 mW, switching 11.17 mW and leakage 0.014 mW.

Sign-off
--------

``signoff run signoff/epdcch.toml -j 8 --record`` ended SIGNOFF PASS with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable. DRC took 1,991 s of the run. Setup slack
is +0.398 ns (capture and func, slow) and hold slack +0.023 ns (capture and func, fast). signoff's
own clock figures read 0.223 ns of core_clk skew and 0.080 ns of port skew, and the clock arrival
means are 1.996 ns for core_clk and 1.994 ns for cfg_clk at the slow corner. IR drop is 0.038%
(0.45 mV).

The project's own checks after it passed six of seven, the stage-margin record among them (the
routed block 0.026 ns faster than the clock tree stage, against 0.3 ns carried), and failed the
layer RC correlation, which stands in signoff/pending (50.2% of the nets over 100 um within 10% of
OpenRCX, 62 of the 100 worst paths within 5%, against r19's 50.3% and 89).

r23 is not a release run: it started from r22's routed stages, not from an empty folder at one
commit. Release 1.2's build is ``make signoff`` and ``make handoff`` in a fresh clone of main's head
from an empty folder, and its stages must repeat r20's up to placement, r22's up to detailed
routing and r23's after it.
