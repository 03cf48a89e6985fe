r21: leaf groups on inner nets and the slew-aware leaf trim
===========================================================

``make signoff`` at commit c5a75fd, with THREADS 4 and ROUTE_THREADS 7, in a build folder that held
r20's stages up to placement, which make found up to date by their content. It ran from 15:24 to
about 17:05, beside r20's sign-off and r22. The commit adds three changes to r20's flow:

* the flip-flops that the tree builder leaves on an inner net are split into leaf groups of eight
  within 60 um, each with its own buffer (317 leaf buffers against r20's 214),
* the leaf trim sizes up any leaf over its 0.12 ns slew limit, and keeps the move if it lowers the
  slew, whatever the leaf's offset from the mean,
* the first ECO round trims the leaf sizes once more, on the extracted block.

Stages
------

=============================  ==========  ===============  ==========
Stage                          Setup WNS   Hold WNS         Cells
                               (ns)        slow/fast (ns)
=============================  ==========  ===============  ==========
Clock tree                     +0.027 *    +0.165/+0.049    -
Global route                   +0.044 *    +0.163/+0.045    -
Detailed route, extracted      -0.004      +0.083/+0.021    -
ECO, two rounds                +0.295      +0.084/+0.022    52,994
=============================  ==========  ===============  ==========

\* with the stage's setup margin (0.3 ns at the clock tree, 0.1 ns at global routing).

The routed block misses setup by 0.004 ns before the ECO, which repairs it, and is hold-clean at
both corners before the ECO.

Clock trees
-----------

Slow corner, flip-flops only:

=================================  ===========  ===========  ===========  ===========
Figure                             Clock tree   Global       Routed,      Final,
                                   stage        routes       OpenRCX      OpenRCX
=================================  ===========  ===========  ===========  ===========
core_clk mean insertion, slow      2.089 ns     2.129 ns     2.141 ns     2.137 ns
core_clk skew                      0.170 ns     0.199 ns     0.209 ns     0.207 ns
Worst leaf slew                    -            0.107 ns     -            0.119 ns
cfg_clk mean against core_clk's    -0.003 ns    -0.005 ns    -0.011 ns    -0.010 ns
=================================  ===========  ===========  ===========  ===========

The routed figures are from a clock report on ``7_route.odb`` with its OpenRCX SPEF, read outside
the build. The fast corner's final insertion is 0.919 ns with 0.142 ns of skew.

The slew-aware trim mended r20's late leaf on the global routes, and skew there fell from 0.269 to
0.199 ns. The ECO's trim on the extracted block then resized 163 leaves and moved the skew from
0.209 to 0.207 ns, while the tree grew from 49,700 um2 (routed) to 50,316 um2 (final). Its extreme
leaves are already at the largest or smallest size, so sizing cannot move them further. Commit
7104e55 therefore keeps only the slew repair of that step.

=========  ==============  ======  ===========
Clock      Cell            Count   Area (um2)
=========  ==============  ======  ===========
core_clk   sg13g2_buf_16   162     7,348
core_clk   sg13g2_buf_8    1,062   25,050
core_clk   sg13g2_buf_4    919     13,339
cfg_clk    sg13g2_buf_16   20      907
cfg_clk    sg13g2_buf_8    48      1,132
cfg_clk    sg13g2_buf_4    175     2,540
Both       tree buffers    2,386   50,316
=========  ==============  ======  ===========

Sign-off
--------

``signoff run signoff/epdcch.toml -j 8 --record`` ended SIGNOFF FAIL with 28 checks passed and
``electrical`` failed: the same seven gated-branch roots over the fanout limit as in r20. The
``clocks`` check passed with a worst clock-pin slew of 74.6 ps at the typical corner (r20: 211.6
ps), and signoff's own skew figure fell from 0.271 to 0.197 ns. Setup slack is +0.295 ns and hold
slack +0.022 ns. Power on the workload is 50.54 mW, of which the clock network takes 19.02 mW
(r20: 49.70 and 18.23 mW), the larger tree from the extra leaf groups and the ECO's trim. The
fanout is mended in r22.
