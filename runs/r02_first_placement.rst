r02: first placement at four lanes
===================================

The first full-size run of the flow through detailed placement, on commit 34bc5ce (LANES 4),
with ``make place THREADS=4``. Timing is at the slow corner (1.08 V, 125 C) with ideal clocks,
5% derates, 0.22 ns setup uncertainty and the placement stage's written margin of 0.3 ns, which
stands for the clock tree that is not built yet.

.. image:: img/r02_place.png

The picture shows the floorplan of the plan: the descriptor RAM and the first coded RAM on the
north edge, the second coded RAM under it, the four grid banks in two facing pairs across the
central channel, and the two weight RAMs on the south edge. The north-east keep-out is empty.

==============================  ==================
Figure                          Value
==============================  ==================
Synthesized cells               41,844 (38,090 less buffers and ties), 8,640 flip-flops
Die                             2,101.92 x 1,402.38 um
Utilization at the floorplan    52.97% of the core less the keep-out
Cells after placement           58,562 (982,801 um2)
Utilization after placement     55.57%
Scan chains                     8, from 1,078 to 1,091 flip-flops (spread 1.2%)
Setup WNS, no margin            +0.158 ns, TNS 0
Setup WNS with 0.3 ns margin    -0.142 ns, TNS -1.143 ns
==============================  ==================

The tool's own lines::

    timing: placement, 0.3 ns margin, setup WNS -0.142 ns, TNS -1.143 ns
    timing: placement, no margin, setup WNS 0.158 ns, TNS 0.000 ns
    place: 58562 cells, 982801 um2 of cells, utilization 55.57% of the core less the keep-out

Worst path. Every failing endpoint is a ``term0`` or ``term1`` register of a precoder lane (edge
3 of the drain pipeline). The path selects a weight by port, then forms its sum and difference
with 15-bit adders that Yosys builds as ripple chains (about 2.5 ns of nand2 stages), and then
swaps and inverts::

    u_precoder.g_lane[2].u_lane.g_two.second_reg/Q  0.32
    fanout and weight select (a22oi, nand4)          3.11
    ripple chain (nand2 x 14, nand3 x 5)             6.69 at term1[14]/D
    required                                          6.55   slack -0.14

Cause and fix. The sum and difference depend only on the weight, not on the element, so they can
be formed once when a weight word enters the cache, where four adders serve all 32 weights. The
next run moves them there, leaving only the select, the swap and the inversion in edge 3.

Not run here: hold (no clock tree yet), the fast corner, global routing.
