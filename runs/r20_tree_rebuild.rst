r20: first build of the rebuilt clock trees
===========================================

``make signoff`` and then ``make handoff`` in a fresh clone at commit a36be09, from an empty build
folder, with THREADS 4 and ROUTE_THREADS 7, started at 14:40, two minutes into its session, and
ended at about 16:30. It is the first build of release 1.2's clock tree flow (commits 6df44a9 and
a36be09: repeaters 300 um apart, leaves sized from buf_4 and inner stages from buf_8 to slew
targets, the tree builder's latency buffers replaced by the flow's own balancing, hold repaired at
global routing, and the cfg_clk chain trimmed on the extracted block in the ECO). It was meant as
release 1.2's build, and sign-off failed on two checks, so it is a measuring build.

Synthesis and placement repeat r19 exactly: 40,708 cells and 8,725 flip-flops after synthesis,
49,481 placed cells, and placement WNS -0.136 ns with its margin and +0.164 ns without.

.. image:: img/r20_final.png

The clock tree cells by level over the placement (``reports/final_clock_levels.png``):

.. image:: img/r20_clock_levels.png

The global-route usage by gcell (56,454 gcells, none over capacity, 15,819 at 90% to 100%):

.. image:: img/r20_grt_congestion.png

Stages
------

Setup WNS of core_clk at the slow corner from each stage's summary, without the stage's margin.
Cells exclude fill.

=============================  ==========  ===============  ==========  ==========
Stage                          Setup WNS   Hold WNS         Cells       Time
                               (ns)        slow/fast (ns)               (s)
=============================  ==========  ===============  ==========  ==========
Synthesis                      -           -                40,708      54
Placement                      +0.164      -                49,481      82
Clock tree                     +0.296      +0.165/+0.049    51,992      399
Global route                   +0.154      +0.165/+0.039    52,879      706
Detailed route, extracted      +0.309      +0.081/+0.019    52,879      801
ECO, two rounds                +0.319      +0.081/+0.022    52,904      1,058
Last ECO round                 +0.319      +0.081/+0.022    52,904      321
Finish                         +0.319      +0.081/+0.022    52,904      152
=============================  ==========  ===============  ==========  ==========

The routed, extracted block is hold-clean before the ECO at both corners (+0.081 and +0.019 ns,
against -0.407 and -0.179 ns in r19). The global route stage's lines::

    timing: global route, before hold repair, with the crossing margin, slow hold WNS -0.278 ns, TNS -10.919 ns
    timing: global route, before hold repair, with the crossing margin, fast hold WNS -0.142 ns, TNS -7.370 ns
    [INFO RSZ-0032] Inserted 174 hold buffers.

The ECO's first round found cfg_clk 0.014 ns before core_clk's mean on the extracted block, inside
its 0.02 ns trigger, so it left the chain as built. The rounds repaired six unbuffered scan inputs
and a few slew misses, and detailed routing ended with no marker.

Clock trees
-----------

``cts_clock.txt``, ``grt_clock.txt`` and ``final_clock.txt``, slow corner, flip-flops only:

=================================  ===========  ===========  ===========  ===========
Figure                             Clock tree   Global       Final,       r19 final
                                   stage        routes       OpenRCX
=================================  ===========  ===========  ===========  ===========
core_clk mean insertion, slow      2.089 ns     2.131 ns     2.155 ns     2.546 ns
core_clk mean insertion, fast      0.862 ns     0.908 ns     0.927 ns     1.109 ns
core_clk skew, slow                0.170 ns     0.269 ns     0.284 ns     0.418 ns
core_clk skew, free flip-flops     0.129 ns     0.116 ns     0.174 ns     0.383 ns
cfg_clk mean against core_clk's    -0.003 ns    -0.007 ns    -0.011 ns    -0.118 ns
SRAMs, mean against flip-flops     -0.183 ns    -0.171 ns    -0.144 ns    about -0.11 ns
=================================  ===========  ===========  ===========  ===========

One leaf sets the skew. The tree builder left five flip-flops of the precoder's stage branch on an
inner net, 220 um apart, and the step that gives such flip-flops a leaf buffer drove all five from
one buf_4, clkbuf_leaf_inner_3. On the global routes its slew was 0.31 ns and
``u_precoder.s1_cover_reg`` was clocked 0.18 ns after core_clk's mean. The leaf trim would have
sized it up, but it turned down every move whose slew stayed over 0.12 ns, although each one lowered
the slew. On r20's global routes a trim that accepts such moves brings the skew from 0.269 to 0.166
ns and the worst leaf slew to 0.144 ns (a trial on the stored database, not a build).

Clock tree cells, from ``make tree-cells`` on the final block (read from the run folder):

=========  ==============  ======  ===========  ======  ===========
Clock      Cell            r20                  r19
---------  --------------  -------------------  -------------------
\                          Count   Area (um2)   Count   Area (um2)
=========  ==============  ======  ===========  ======  ===========
core_clk   sg13g2_buf_16   153     6,940        2,004   90,901
core_clk   sg13g2_buf_8    983     23,186       4       94
core_clk   sg13g2_buf_4    904     13,122       0       0
cfg_clk    sg13g2_buf_16   20      907          256     11,612
cfg_clk    sg13g2_buf_8    38      896          2       47
cfg_clk    sg13g2_buf_4    185     2,685        8       116
Both       tree buffers    2,283   47,736       2,274   102,771
=========  ==============  ======  ===========  ======  ===========

core_clk has 12 levels from its port, the clock gates counted as one, and cfg_clk 13, nine of them
the alignment chain.

Power
-----

signoff's power check on the workload, at the typical corner, split as it reports it:

=========================  ===========  ===========
Group                      r20 (mW)     r19 (mW)
=========================  ===========  ===========
Clock network              18.23        34.37
Registers                  28.31        28.49
Combinational logic        2.95         2.97
SRAM macros                0.22         0.22
Total                      49.70        66.05
=========================  ===========  ===========

Internal power is 38.62 mW, switching 11.07 mW and leakage 0.014 mW.

Hold margin at global routing
-----------------------------

``make hold-margin`` on r20's ``6_grt.odb`` and ``7_route.odb`` with its OpenRCX SPEF, each corner
in a session of its own. Its one-corner sessions repeat the stages' own hold WNS (0.165 and 0.039 ns
on the global routes, 0.081 and 0.019 ns extracted). The loss is the global-route slack less the
extracted slack of the same endpoint, over the endpoints within 0.3 ns of a violation::

    class                        p99 near (count)  slow   p99 near (count)  fast
    core_clk to core_clk           0.111 (258)              0.029 (12510)
    registers to SRAM inputs       0.101 (66)               0.039 (531)
    inputs to registers            0.114 (61)               0.027 (272)
    cfg_clk to core_clk             none                    0.067 (520)
    core_clk to cfg_clk             none                    0.022 (25)

    General margin: 0.04 ns. ... 0.039 ns (registers to SRAM inputs, fast corner).
    Margin between cfg_clk and core_clk: 0.13 ns. ... 0.067 ns (cfg_clk to core_clk, fast corner).
    The global routing stage carries 0.05 ns in general and 0.13 ns between the clocks.

The fast corner binds the repair. At the slow corner the repair's delay cells left 0.165 ns, more
than any class's loss there, so that corner sets no margin. The stage's 0.05 and 0.13 ns cover
the losses, as the routed hold shows.

Sign-off
--------

``signoff run signoff/epdcch.toml -j 8 --record`` on r20's final database ended SIGNOFF FAIL, with
27 checks passed and two failed. DRC took 1,758 s of the run.

* ``clocks``: clock-pin slew 211.6 ps at the typical corner (limit 150 ps) at
  ``u_precoder.s1_cover_reg/CLK``, 5 of 8,725 pins over, in each mode. These are the five
  flip-flops of clkbuf_leaf_inner_3 above.
* ``electrical``: 7 pins over the fanout limit of 8 at every corner and mode, the root buffers of
  seven small gated branches (clkbuf_0_u_ereg_mapper.b_clk and .candidate_clk drive 32 buffers
  each, the four lane gates' and the mapper's symbol branch 16). With repeaters 300 um apart, the
  tree builder puts no buffer on the upper levels of a branch that spans less, so the branch's
  root drives its whole lower level.

Setup slack is +0.319 ns (func and capture, slow) and hold slack +0.0215 ns (func, fast), with IR
drop 0.038% and no DRC, LVS or antenna violation. The project's own checks after it passed the
four-state check, the scan shift, the floorplan check and the RC fit, and failed the layer RC
correlation as in r19 (51.1% of nets within 10%, 86 of the 100 worst paths within 5%).

Fixes
-----

Commit c5a75fd splits the flip-flops of an inner net into leaf groups of eight within 60 um, as
the tree builder's own leaves are, lets the leaf trim size up any leaf over its slew limit, and
trims the leaves once more on the extracted block in the first ECO round. Commit d853b08 gives
every tree net over the fanout limit a stage of buf_8 buffers, one for each group of eight loads,
before sizing. Runs r21 and r22 measure them.
