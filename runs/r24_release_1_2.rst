r24: clean build of release 1.2
===============================

``make signoff`` and then ``make handoff`` in a fresh clone at commit bbfc430, from an empty build
folder, with THREADS 4 and ROUTE_THREADS 7, in one session from 02:35 to 04:14. The commit's flow is
that of commit 7104e55, the flow of r23. The commits after it change documents, records and
signoff/pending only. This is the one clean build at one commit that release 1.2 needs.

Every stage repeats the measuring builds exactly: synthesis and placement repeat r20 (and r19),
the clock tree stage to detailed routing repeat r22, and the ECO, finishing and sign-off repeat
r23. The final layout, the clock tree picture and the global-route usage have the same bytes as
r23's pictures (same md5).

.. image:: img/r24_final.png

The clock tree cells by level over the placement:

.. image:: img/r24_clock_levels.png

The global-route usage by gcell (56,454 gcells, none over capacity, 15,792 at 90% to 100%):

.. image:: img/r24_grt_congestion.png

Stages
------

Setup WNS of core_clk at the slow corner from each stage's summary, without the stage's margin.
Cells exclude fill.

=============================  ==========  ===============  ==========  ==========
Stage                          Setup WNS   Hold WNS         Cells       Time
                               (ns)        slow/fast (ns)               (s)
=============================  ==========  ===============  ==========  ==========
Synthesis                      -           -                40,708      58
Placement                      +0.164      -                49,481      198
Clock tree                     +0.296      +0.165/+0.049    52,110      425
Global route                   +0.152      +0.167/+0.047    52,956      797
Detailed route, extracted      +0.353      +0.081/+0.023    52,956      660
ECO, two rounds                +0.398      +0.081/+0.023    52,971      627
Last ECO round                 +0.398      +0.081/+0.023    52,971      246
Finish                         +0.398      +0.081/+0.023    52,971      132
=============================  ==========  ===============  ==========  ==========

Placement time includes global placement with scan stitching (105 s). The flow took 57 minutes
from the technology set-up to the pictures, against 2 hours 38 minutes for r19's larger trees on
the machine of that session. The routed, extracted block is hold-clean before the ECO at both
corners. The ECO's first round found no leaf over its slew limit and trimmed the cfg_clk chain by
sizes alone, as in r23::

    eco: cfg_clk +0.047 ns from core_clk's mean 2.096 ns, slow corner, extracted
    eco: cfg_clk -0.003 ns from core_clk's mean after sizing, estimated on extracted wires, 9 s
    timing: eco, extracted, setup WNS 0.398 ns, TNS 0.000 ns
    timing: eco, extracted, slow hold WNS 0.081 ns, TNS 0.000 ns
    timing: eco, extracted, fast hold WNS 0.023 ns, TNS 0.000 ns

The final block has 52,971 cells and 994,912 um2 of cell area, 56.32% of the core less the
keep-out. The cells by
class, from ``reports/final_cells.txt``:

==============  ======  ===========  ======  ===========
Class           r24 (release 1.2)    r19 (release 1.1)
--------------  -------------------  -------------------
\               Cells   Area (um2)   Cells   Area (um2)
==============  ======  ===========  ======  ===========
Logic           31,651  283,832      31,651  283,834
Flip-flops      8,725   554,370      8,725   554,366
Clock gates     15      463          15      463
Repair buffers  7,957   86,226       7,964   86,180
Tie cells       1,806   13,107       1,806   13,107
Clock tree      2,402   50,856       2,274   102,771
Hold cells      349     5,699        401     6,548
Antenna diodes  66      359          75      408
Total           52,971  994,912      52,911  1,047,678
==============  ======  ===========  ======  ===========

Targets
-------

==================================================  ============  ============  ============
Figure                                              Target        r24           r19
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

Every target is met. The tree area is 144 um2 under its target, so a change that adds tree cells
must be measured against it.

``reports/final_clock.txt``::

    clock    corner sinks   count  mean_ns   min_ns   max_ns  skew_ns
    core_clk slow   flops    7634    2.096    1.989    2.223    0.234
    core_clk slow   free     3813    2.105    1.999    2.173    0.175
    core_clk slow   gated    3821    2.086    1.989    2.223    0.234
    core_clk slow   sram        9    1.943    1.856    2.010    0.154
    core_clk fast   flops    7634    0.898    0.843    0.961    0.118
    cfg_clk  slow   flops    1091    2.093    2.039    2.129    0.090
    cfg_clk  fast   flops    1091    0.876    0.848    0.905    0.057

``make tree-cells`` on a copy of the final database, read outside the build folder, gives r23's
table cell for cell: core_clk 178 buf_16, 1,047 buf_8 and 934 buf_4, cfg_clk 21 buf_16, 39 buf_8
and 183 buf_4, 2,402 buffers and 50,856 um2 in all, with core_clk's 15 clock gates (463 um2)
counted apart.

Power
-----

signoff's power check on the workload, at the typical corner, split as it reports it:

=========================  ===========  ===========
Group                      r24 (mW)     r19 (mW)
=========================  ===========  ===========
Clock network              18.88        34.37
Registers                  28.32        28.49
Combinational logic        2.96         2.97
SRAM macros                0.22         0.22
Total                      50.37        66.05
=========================  ===========  ===========

Internal power is 39.18 mW, switching 11.17 mW and leakage 0.014 mW. IR drop is 0.038% (0.45 mV).

Margins
-------

``make margins`` on r24's routed block before the ECO, from the own checks::

    clock tree, placement parasitics, no margin       0.327 ns
    clock tree, with its margin in the uncertainty   -0.004 ns
    routed, OpenRCX parasitics                        0.353 ns
    move (clock tree minus routed)                   -0.026 ns
    margins: PASS, a move of 0.026 ns against 0.300 ns

``make hold-margin`` on r24's global-route and extracted databases, run after the hand-off in the
release folder, reads the largest near-critical 99th-percentile hold loss as 0.043 ns in general
(registers to SRAM inputs, fast corner) and 0.047 ns between the clocks (cfg_clk to core_clk,
fast corner), both under the 0.05 and 0.13 ns that the global route stage carries::

    General margin: 0.05 ns. The largest near-critical p99 loss at either corner of
    core_clk to core_clk, registers to SRAM inputs and inputs to registers is 0.043 ns (registers to SRAM inputs, fast corner).
    Margin between cfg_clk and core_clk: 0.13 ns. The largest near-critical p99 loss at either corner of
    cfg_clk to core_clk and core_clk to cfg_clk is 0.047 ns (cfg_clk to core_clk, fast corner).

Placement still ends 0.136 ns short of its 0.3 ns margin (-0.136 ns with it, +0.164 ns without),
on the same two families as r19.

Sign-off
--------

``signoff run signoff/epdcch.toml -j 8 --record`` on r24's final database ended SIGNOFF PASS in 34
minutes (03:32 to 04:06), with 29 checks passed and frozen, rebuilt, levels, faults and record not
applicable. DRC took 2,028 s of the run. The lock check compared the locked limits and bench and
passed. ``--record`` wrote ``runs/signoff.csv``, committed with this record. It was not run with
``--release``, because the layer RC correlation stands in signoff/pending.

===================================  ============================  ============================
Figure                               r24 (release 1.2)             r19 (release 1.1)
===================================  ============================  ============================
Setup slack, every mode and corner   +0.398 ns (func and capture,  +0.364 ns (func and capture,
                                     slow)                         slow)
Hold slack, every mode and corner    +0.023 ns (func and capture,  +0.022 ns (shift, fast)
                                     fast)
Synthesized cells                    40,708                        40,708
Placed cells                         52,971                        52,911
Cell area                            994,912 um2                   1,047,678 um2
Wire length                          3,611,035 um                  3,628,501 um
Power on the workload                50.37 mW                      66.05 mW
Static IR drop, worst rail           0.038% (0.45 mV)              0.065% (0.781 mV, VSS)
Clock-pin slew, worst                65.9 ps                       131.9 ps
Line and branch coverage             99.55% and 98.73%             99.55% and 98.73%
Mutants caught                       27 of 30 and 17 of 20         27 of 30 and 17 of 20
Drain and latency, four lanes        5,375 and 7,478 cycles        5,375 and 7,478 cycles
Die area                             2,932,361 um2 (goal passed)   2,932,361 um2 (goal passed)
===================================  ============================  ============================

signoff's own clock figures read 0.223 ns of core_clk skew and 0.080 ns of port skew, and the
clock arrival means are 1.996 ns for core_clk and 1.994 ns for cfg_clk at the slow corner.

The tool's own lines for what it left unchecked::

    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    note: density was not checked
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    note: activity comes from a run without cell delays, so glitch power is left out
    note: listed with a reason, and not verified: other/core_rst_n
    note: mode shift only shifts scan chains, and was not searched

The project's own checks after it passed six of seven (four-state check, final clock figures, scan
shift on the final netlist, floorplan and scan check, layer RC fit, stage margins) and failed the
layer RC correlation, as in r19 and r23::

    nets over 100 um within 10% of OpenRCX            50.2%        90%  FAIL
    worst 100 setup paths within 5% in delay          62.0%       100%  FAIL

So ``make signoff`` exits with an error for the correlation alone.

Hand-off
--------

``make handoff`` found every stage up to date, checked both timing views against the block and
copied the technology set-up and the two records into ``build/epdcch/views``. The view check, in
ns (the last column is the block with the constraints' 5% derating)::

    slow  desc_data[0] rise setup                -0.7368   -0.7368   -0.0000     -0.6283
    slow  desc_data[0] fall setup                -0.7660   -0.7660   -0.0000     -0.6596
    slow  ant_data[0] rise clock-to-output        2.3660    2.3666   -0.0006      2.4849
    slow  ant_data[0] fall clock-to-output        2.3417    2.3421   -0.0003      2.4592
    fast  desc_data[0] rise setup                -0.4175   -0.4175    0.0000     -0.3698
    fast  desc_data[0] fall setup                -0.4307   -0.4307    0.0000     -0.3836
    fast  ant_data[0] rise clock-to-output        1.0387    1.0393   -0.0006      1.0913
    fast  ant_data[0] fall clock-to-output        1.0301    1.0305   -0.0004      1.0821

Both views match the block within 0.010 ns. Against r19's views, the lower insertion delay makes
the setup arcs 0.37 ns (slow) and 0.19 ns (fast) less negative and the clock-to-output arcs 0.35 ns
and 0.17 ns shorter.
