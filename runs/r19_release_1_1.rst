r19: clean build of release 1.1
===============================

``make signoff`` and then ``make handoff`` in a fresh clone at commit 2ed5cae, from an empty build
folder, with THREADS 4 and ROUTE_THREADS 7, in one session from 01:39 to 05:48. The commit's flow is
that of commit 1f0f1c1 (the 1 ns slew limit at global routing); the commits after it change
documents, records, pictures and signoff/pending only. This is the one clean build at one commit
that release 1.1 needs.

Run r18, a build of the same flow at commit cdbed5c from an empty folder, was stopped at global
routing when its session ended. It is not recorded, and r19 did not reuse its folder.

.. image:: img/r19_final.png

r19's ``final.png`` and ``reports/grt_congestion.png`` have the same bytes as r17's pictures (same
md5), as the layout is the same. The global-route usage by gcell (56,454 gcells, none over
capacity, 15,848 at 90% to 100%):

.. image:: img/r19_grt_congestion.png

Stages
------

Setup WNS of core_clk at the slow corner. Placement and the clock tree stage are given without their
0.3 ns margins, and the stages' own lines with the margins are quoted below. Cells exclude fill.
Every figure is the same as in r16 (up to the clock tree stage) and r17 (from global routing on),
so the flow repeats exactly at fixed thread counts.

=============================  ==========  ==========  ===============  ==========  ==========
Stage                          Setup WNS   Setup TNS   Hold WNS         Cells       Time
                               (ns)        (ns)        slow/fast (ns)               (s)
=============================  ==========  ==========  ===============  ==========  ==========
Synthesis                      -           -           -                40,708      110
Placement                      +0.164      0           -                49,481      502
Clock tree                     +0.314      0           +0.140/+0.045    52,090      661
Global route                   +0.249      0           -0.413/-0.183    52,799      969
Detailed route, extracted      +0.360      0           -0.407/-0.179    52,799      2,037
ECO, two rounds                +0.360      0           +0.110/+0.020    52,911      3,711
Last ECO round                 +0.360      0           +0.110/+0.020    52,911      690
Finish, views and pictures     +0.360      0           +0.110/+0.020    52,911      812
=============================  ==========  ==========  ===============  ==========  ==========

Placement time includes global placement with scan stitching (262 s). The flow took 2 hours 38
minutes from the technology set-up to the pictures. The stages' own lines::

    timing: placement, 0.3 ns margin, setup WNS -0.136 ns, TNS -0.477 ns
    timing: clock tree, 0.3 ns margin, setup WNS 0.014 ns, TNS 0.000 ns
    timing: global route, 0.1 ns margin, setup WNS 0.136 ns, TNS 0.000 ns
    [INFO RSZ-0038] Inserted 654 buffers in 494 nets.
    timing: detailed route, extracted, setup WNS 0.360 ns, TNS 0.000 ns
    timing: detailed route, extracted, slow hold WNS -0.407 ns, TNS -18.744 ns
    timing: eco, extracted, slow hold WNS 0.110 ns, TNS 0.000 ns
    timing: eco, extracted, fast hold WNS 0.020 ns, TNS 0.000 ns

Global routing ended without overflow, and detailed routing and both ECO rounds with no marker.
Hold at the SRAM data inputs is short before the ECO (-0.407 ns at the slow corner), because the
slew buffers of global routing sped up paths after the clock tree stage's hold repair. The ECO's
two rounds repair it, so the block is hold-clean only after the ECO.

The final block has 52,911 cells and 1,047,678 um2 of cell area, 58.26% of the core less the
keep-out. The worst setup path of the core is 0.360 ns. The cells by class, from
``reports/final_cells.txt``:

==============  ======  ===========  ======  ===========
Class           r19                  r12 (release 1.0)
--------------  -------------------  -------------------
\               Cells   Area (um2)   Cells   Area (um2)
==============  ======  ===========  ======  ===========
Logic           31,651  283,834      31,285  280,287
Flip-flops      8,725   554,366      8,701   552,572
Clock gates     15      463          15      463
Repair buffers  7,964   86,180       7,221   70,716
Tie cells       1,806   13,107       1,798   13,049
Clock tree      2,274   102,771      2,264   101,951
Hold cells      401     6,548        427     6,973
Antenna diodes  75      408          123     670
Total           52,911  1,047,678    51,834  1,026,680
==============  ======  ===========  ======  ===========

Margins
-------

``make margins`` on r19's routed block before the ECO, from the own checks::

    clock tree, placement parasitics, no margin       0.314 ns
    clock tree, with its margin in the uncertainty    0.014 ns
    routed, OpenRCX parasitics                        0.360 ns
    move (clock tree minus routed)                   -0.045 ns
    margins: PASS, a move of 0.045 ns against 0.300 ns

Each stage's WNS beside the margin that it carries:

=============================  ==========  ==========  ==========  =====================================
Stage                          Margin      WNS with    WNS         Result
                               carried     margin      without
=============================  ==========  ==========  ==========  =====================================
Placement                      0.3 ns      -0.136 ns   +0.164 ns   short of its margin by 0.136 ns
Clock tree                     0.3 ns      +0.014 ns   +0.314 ns   reaches its margin
Global route                   0.1 ns      +0.136 ns   +0.249 ns   reaches its margin
Detailed route, extracted      -           -           +0.360 ns   0.045 ns faster than the clock tree
=============================  ==========  ==========  ==========  =====================================

The routed block is faster than the clock tree stage saw, so the record passes. Placement still
stops on the two families named in r14's record (``u_dci_encoder.cur_f`` to ``check_span`` and
``u_dmrs_gen.f_q`` to ``product1``), which the clock tree stage repairs.

Sign-off
--------

``signoff run signoff/epdcch.toml -j 8 --record`` on r19's final database ended SIGNOFF PASS in 69
minutes (04:18 to 05:27), with 29 checks passed and frozen, rebuilt, levels, faults and record not
applicable. The lock check compared the locked limits and bench and passed. ``--record`` wrote
``runs/signoff.csv``, committed with this record. It was not run with ``--release``, because two
rows stand in signoff/pending.

===================================  ============================  ============================
Figure                               r19 (release 1.1)             r12 (release 1.0)
===================================  ============================  ============================
Setup slack, every mode and corner   +0.364 ns (func and capture,  +0.137 ns (func and capture,
                                     slow)                         slow)
Hold slack, every mode and corner    +0.022 ns (shift, fast)       +0.021 ns (shift, fast)
Synthesized cells                    40,708                        40,318
Placed cells                         52,911                        51,834
Cell area                            1,047,678 um2                 1,026,680 um2
Wire length                          3,628,501 um                  3,587,450 um
Power on the workload                66.05 mW                      65.49 mW
Static IR drop, worst rail           0.065% (0.781 mV, VSS)        0.058% (0.70 mV)
Clock-pin slew, worst                131.9 ps                      118.1 ps
Line and branch coverage             99.55% and 98.73%             99.55% and 98.72%
Mutants caught                       27 of 30 and 17 of 20         27 of 30 and 17 of 20
Drain and latency, four lanes        5,375 and 7,478 cycles        5,375 and 7,478 cycles
Die area                             2,932,361 um2 (goal passed)   2,932,361 um2 (goal passed)
===================================  ============================  ============================

The worst setup path is ``u_scatter_arbiter.g_bank[2].full_reg`` to ``u_ereg_mapper.sym_ready_reg``
and the worst hold path ``u_dci_encoder.cw_data[6]_reg`` to ``u_coded_ram0`` A_DIN[6] at the slow
corner (+0.110 ns). DRC took 4,144 s of the run. signoff's own clock figures read 0.399 ns of skew
and 0.159 ns of port skew for core_clk at the slow corner.

The tool's own lines for what it left unchecked::

    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    note: density was not checked
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    note: activity comes from a run without cell delays, so glitch power is left out
    note: listed with a reason, and not verified: other/core_rst_n
    note: mode shift only shifts scan chains, and was not searched

Power
~~~~~

signoff's power check on the workload, at the typical corner, split as it reports it:

=========================  ==========  =======
Group                      Power (mW)  Share
=========================  ==========  =======
Clock network              34.37       52.0%
Registers                  28.49       43.1%
Combinational logic        2.97        4.5%
SRAM macros                0.22        0.3%
Total                      66.05
=========================  ==========  =======

Internal power is 52.34 mW, switching 13.69 mW and leakage 0.016 mW. Of the registers' 28.49 mW,
28.15 mW is internal power (the power check's instance table), so the tree and the registers' clock
pins, rather than the logic, set the block's power.

Clock tree cells
~~~~~~~~~~~~~~~~

``make tree-cells`` on r19's final block (reading only, for the next job). The tree uses
sg13g2_buf_16 at every level but the few delay buffers:

=========  =====================  ======  ===========
Clock      Cell                   Count   Area (um2)
=========  =====================  ======  ===========
core_clk   sg13g2_buf_16          2,004   90,901
core_clk   sg13g2_buf_8           4       94
core_clk   sg13g2_slgcp_1 (gate)  15      463
cfg_clk    sg13g2_buf_16          256     11,612
cfg_clk    sg13g2_buf_8           2       47
cfg_clk    sg13g2_buf_4           8       116
=========  =====================  ======  ===========

By level from the clock port (a clock gate counts as a level):

=====  ====================================  ===================================
Level  core_clk                              cfg_clk
=====  ====================================  ===================================
1      2 buf_16                              1 buf_8
2      3 buf_16                              1 buf_8
3      4 buf_16                              1 buf_4
4      6 buf_16                              1 buf_4
5      6 buf_16, 4 gates                     1 buf_4
6      8 buf_16, 2 buf_8                     1 buf_4
7      14 buf_16                             1 buf_4
8      16 buf_16                             1 buf_4
9      19 buf_16, 7 gates                    1 buf_4
10     32 buf_16, 2 buf_8, 1 gate            1 buf_4
11     56 buf_16, 2 gates                    1 buf_16
12     116 buf_16, 1 gate                    2 buf_16
13     375 buf_16                            2 buf_16
14     569 buf_16                            4 buf_16
15     180 buf_16                            8 buf_16
16     598 buf_16                            16 buf_16
17     -                                     32 buf_16
18     -                                     191 buf_16
=====  ====================================  ===================================

The ten cfg_clk cells ahead of level 11 are the alignment chain at the port. The 2,274 tree cells
take 102,771 um2, 9.8% of the cell area. The walk from the ports reaches every tree cell of the
block, and it stops with an error when one is missed (seen once with cfg_clk left out: 2,008 of
2,274).

Clock at the flip-flops
~~~~~~~~~~~~~~~~~~~~~~~

From ``reports/final_clock.txt``:

=========================================  ==============  ==============
Clock at the flip-flops, final block       Slow            Fast
=========================================  ==============  ==============
core_clk mean insertion                    2.546 ns        1.109 ns
core_clk skew, all flip-flops              0.418 ns        0.237 ns
core_clk skew, free flip-flops             0.383 ns        0.214 ns
core_clk skew, gated flip-flops            0.301 ns        0.154 ns
SRAM clock pins, mean                      2.441 ns        1.061 ns
cfg_clk mean insertion                     2.428 ns        1.038 ns
cfg_clk against core_clk, mean             -0.118 ns       -0.071 ns
cfg_clk skew                               0.191 ns        0.092 ns
=========================================  ==============  ==============

Own checks
----------

``scripts/own_checks.sh`` after the sign-off run: xcheck, final figures, scan shift, floorplan, rc
fit and margins passed, and correlation failed (``6 passed, 1 failed``, and ``make signoff`` exits
with an error for it)::

    nets over 100 um within 10% of OpenRCX            50.3%        90%  FAIL
    worst 100 setup paths within 5% in delay          89.0%       100%  FAIL
    Nets over 100 um: 10958, capacitance error median -0.8%, 10th to 90th percentile -18.3% to +22.9%
    Paths: delay error median +3.5%, 10th to 90th percentile -3.8% to +4.8%, worst +7.6% (u_dmrs_gen.product1[13]_reg/D)

Scan shift passed on the final netlist (all eight chains, from all-0 and all-1 starts).

Hand-off
--------

``make handoff`` after the sign-off run rebuilt nothing, ran the view check and wrote the technology
set-up and both records into ``build/epdcch/views``. The view check passed at both corners, with a
largest difference of 0.4 ps (doc/integration.rst). The views stage's pin-order check read 545
signal pins and found the antennas 0 to 7 in order from the south on the east edge.

What is open
------------

* core_clk skew is 0.418 ns at the slow corner against the 0.3 ns target, set by the register tree
  (free flip-flops 0.383 ns). It stands in signoff/pending.
* cfg_clk lands 0.118 ns before core_clk's mean against the 0.04 ns aim, although the balancing on
  the global routes left it 0.008 ns late.
* The layer RC correlation misses (50.3% of nets and 89 paths). It stands in signoff/pending.
* Placement ends at +0.164 ns against its 0.3 ns margin.
* Hold at the SRAM data inputs is -0.407 ns at the slow corner before the ECO, and the ECO's two
  rounds (about an hour) repair it.
* Six mutants survive the sign-off draw. Three are proved equal to the RTL and three are undecided
  (doc/verification.rst), and all six match the RTL at every port in the simulation sweep.
