r22: tree nets split to the fanout limit
========================================

``make signoff`` at commit d853b08, with THREADS 4 and ROUTE_THREADS 7, in a build folder that held
r20's stages up to placement, which make found up to date by their content. It ran from 16:21 to
18:09, beside r21 and r23. The commit adds one step to r21's flow: before the tree is sized, every
tree net over the fanout limit of 8 gets a stage of sg13g2_buf_8 buffers, one for each group of
eight loads, split across the wider side of the loads' box. The clock tree stage's line::

    clock: 7 tree nets over a fanout of 8 split by 18 buffers

Stages
------

=============================  ==========  ===============  ==========  ==========
Stage                          Setup WNS   Hold WNS         Cells       Time
                               (ns)        slow/fast (ns)               (s)
=============================  ==========  ===============  ==========  ==========
Clock tree                     +0.296      +0.165/+0.049    52,110      495
Global route                   +0.152      +0.167/+0.047    52,956      951
Detailed route, extracted      +0.353      +0.081/+0.023    52,956      840
ECO, two rounds                +0.376      +0.081/+0.023    52,971      810
Last ECO round                 +0.376      +0.081/+0.023    52,971      328
Finish                         +0.376      +0.081/+0.023    52,971      151
=============================  ==========  ===============  ==========  ==========

Setup WNS is from each stage's summary, without the stage's margin. The routed block is hold-clean
before the ECO at both corners. The first ECO round sized up 159 leaves toward their clock's mean
and trimmed the cfg_clk chain from +0.045 to -0.004 ns by sizes alone (its first two buffers to
buf_8 and buf_16).

Clock trees
-----------

Slow corner, flip-flops only:

=================================  ===========  ===========  ===========
Figure                             Clock tree   Global       Final,
                                   stage        routes       OpenRCX
=================================  ===========  ===========  ===========
core_clk mean insertion, slow      2.088 ns     2.133 ns     2.095 ns
core_clk mean insertion, fast      0.862 ns     0.906 ns     0.898 ns
core_clk skew, slow                0.170 ns     0.191 ns     0.206 ns
cfg_clk mean against core_clk's    -0.002 ns    -0.009 ns    -0.004 ns
=================================  ===========  ===========  ===========

The tree is 2,402 cells and 51,553 um2 on the final block, against 50,815 um2 on the routed block
before the ECO. The ECO's leaf trim took the skew from 0.234 ns (r23, the same routed block without
it) to 0.206 ns for 697 um2, which put the trees over their 51,000 um2 target. Commit 7104e55,
measured by r23, drops that trim.

Sign-off
--------

``signoff run signoff/epdcch.toml -j 8 --record`` ended SIGNOFF PASS with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable. The fanout items of ``electrical`` pass.
DRC took 2,030 s of the run.

====================================  ===========  ===========
Figure                                r22          r19
====================================  ===========  ===========
Setup slack, every mode and corner    +0.376 ns    +0.364 ns
Hold slack, every mode and corner     +0.023 ns    +0.022 ns
Clock-pin slew, worst                 71.1 ps      131.9 ps
signoff's core_clk skew               0.197 ns     0.399 ns
Power on the workload                 50.83 mW     66.05 mW
Clock network power                   19.32 mW     34.37 mW
Registers                             28.34 mW     28.49 mW
Combinational logic                   2.95 mW      2.97 mW
SRAM macros                           0.22 mW      0.22 mW
Static IR drop, worst rail            0.038%       0.065%
Placed cells                          52,971       52,911
Cell area                             995,608 um2  1,047,678 um2
====================================  ===========  ===========

The project's own checks after it passed six of seven, the stage-margin record among them (a move
of 0.026 ns against 0.3 ns), and failed the layer RC correlation, which stands in signoff/pending.
