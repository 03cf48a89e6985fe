r17: a 1 ns slew limit for the repair at global routing
========================================================

Run r15's routed block was 0.33 ns slower than its global routes, on paths through single small
gates that drove 0.1 to 0.4 pF of long wire with slews of 1 to 2.4 ns. The global-route estimate
read those nets lighter, and the repair at global routing, against the kit's slew limits with 20%
in hand, left them alone. r17 gives that repair a 1.0 ns slew limit (``set_max_transition`` in
the stage), so that such wires are buffered where the routes are already known.

The stages from global routing on ran in a clone of commit e20fae0 (branch grt-slew, main's flow
at 02005b0 with this one change), on run r16's build folder copied after its clock tree stage,
with THREADS 4 and ROUTE_THREADS 7. The change went into main as commit 1f0f1c1.

.. image:: img/r17_grt_congestion.png

Global and detailed routing
---------------------------

repair_design put 654 buffers into 494 nets::

    [INFO RSZ-0038] Inserted 654 buffers in 494 nets.
    timing: global route, 0.1 ns margin, setup WNS 0.136 ns, TNS 0.000 ns
    timing: detailed route, extracted, setup WNS 0.360 ns, TNS 0.000 ns
    margins: PASS, a move of 0.045 ns against 0.300 ns

==================================  ============  ============  ============  ============
Figure, slow corner                 Limit         r13           r15, r16      r17
==================================  ============  ============  ============  ============
Clock tree WNS, no margin                         +0.117 ns     +0.314 ns     +0.314 ns
Global route WNS, no margin                       -0.385 ns     -0.181 ns     +0.249 ns
Routed WNS, extracted                             -0.108 ns     -0.509 ns     +0.360 ns
Move                                0.3 ns        0.225 ns      0.824 ns      -0.045 ns
Cells after global routing                        -             52,175        52,799
Utilization after global routing                  -             57.62%        58.21%
Detailed routing, 7 threads                       6,982 s       1,986 s       2,193 s
==================================  ============  ============  ============  ============

The routed block is now 0.045 ns faster than the clock tree stage saw, and the margins record
passes. The worst routed endpoint is desc_ready at +0.36 ns, and the precoder's fetch family is
met. core_clk's skew on the global routes is 0.342 ns (0.345 ns in r15).

The buffers made some data paths faster, and hold is then short at the SRAM data inputs at the
slow corner, where the kit asks up to 0.98 ns of hold::

    timing: detailed route, extracted, slow hold WNS -0.407 ns, TNS -18.744 ns
    timing: detailed route, extracted, fast hold WNS -0.179 ns, TNS -9.434 ns

The worst is ``u_weight_store.in_data[7]`` to ``u_weight_ram1`` A_DIN[7] through a new sg13g2_buf_8
(wire34163). The ECO stage repairs hold at both corners, and the floorplan leaves room for one
delay cell per macro input in each pin channel.

ECO
---

The two ECO rounds took 3,769 s. The first repaired hold with 163 added or changed cells and 337
rerouted nets, the second added 2 cells. Every reroute ended without a DRC marker::

    timing: eco, extracted, setup WNS 0.360 ns, TNS 0.000 ns
    timing: eco, extracted, slow hold WNS 0.110 ns, TNS 0.000 ns
    timing: eco, extracted, fast hold WNS 0.020 ns, TNS 0.000 ns
    eco: cells 52911

Final block
-----------

The last ECO round and the finishing stage changed no timing: setup +0.360 ns, hold +0.110 ns at
the slow corner and +0.020 ns at the fast corner, 52,911 cells, 58.26% of the core less the
keep-out. No sign-off run was made on r17, which is not a clean build.

.. image:: img/r17_final.png

=========================================  ==============  ==============
Clock at the flip-flops, final block       Slow            Fast
=========================================  ==============  ==============
core_clk mean insertion                    2.546 ns        1.109 ns
core_clk skew, all flip-flops              0.418 ns        0.237 ns
core_clk skew, free flip-flops             0.383 ns        0.214 ns
core_clk skew, gated flip-flops            0.301 ns        0.154 ns
cfg_clk mean insertion                     2.428 ns        1.038 ns
cfg_clk against core_clk, mean             -0.118 ns       -0.071 ns
cfg_clk skew                               0.191 ns        0.092 ns
=========================================  ==============  ==============

Skew misses the 0.3 ns target, and the register tree sets it: the free flip-flops spread from 2.389
to 2.771 ns. cfg_clk lands 0.118 ns before core_clk's mean, although the balancing at global routing
left it at +0.008 ns: from the global routes to the extracted block core_clk's mean rose by 0.065 ns
and cfg_clk's fell by 0.064 ns, so the global-route estimate of the two trees errs in opposite
directions.

Layer RC
--------

``make correlation`` on r17's routed database, with the installed fit and with a fit made on this
database by ``make rc-fit`` (as in record r07c):

=========================================  ==============  ==============
Global-route estimate against OpenRCX      Installed fit   Fit on r17
=========================================  ==============  ==============
Nets over 100 um within 10% (90% needed)   50.3%           50.6%
100 worst setup paths within 5% (all)      89              73
Path delay error, median                   +3.5%           +4.0%
=========================================  ==============  ==============

The new fit does not beat the installed one on the database it was fitted on, so the installed fit
stays and the refit is recorded as an attempt in signoff/pending. Coupling still sets the spread:
nets with under 30% coupling read 16% high, and nets with 60% or more read 25% low.

Scan
----

``make scan-shift`` on r17's placed database (the same placement as r16) shifted a pattern through
all eight chains (1,090 and 1,091 flip-flops) and ended SCAN SHIFT PASS.
