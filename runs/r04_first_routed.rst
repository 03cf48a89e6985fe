r04: first routed block, two ECO rounds
========================================

The frozen RTL (commit 953d6f6, LANES 4) taken from synthesis to a filled, streamed layout in
``build/epdcch`` with ``make`` at four threads (eight for detailed routing). Timing is at the slow
corner with 5% derates and 0.22 ns setup uncertainty, and hold at the slow and fast corners, both
loaded together in the flow's sessions.

.. image:: img/r04_final.png

=====================  ==========  ==========  ===============  ========  =====  ==========
Stage                  Setup WNS   Setup TNS   Hold WNS         Overflow  DRC    Cells
                       (ns)        (ns)        slow/fast (ns)
=====================  ==========  ==========  ===============  ========  =====  ==========
Placement              +0.282      0           -                -         -      56,914
Clock tree             +0.222      0           +0.105/+0.034    -         -      60,069
Global route           -0.001      -0.001      -0.114/-0.091    0         -      60,148
Detailed route         -0.450      -3.202      -0.165/-0.108    -         0      60,148
ECO, first round       -0.075      -0.075      +0.111/+0.021    -         0      60,181
ECO, second round      +0.048      0           +0.111/+0.021    -         0      60,181
=====================  ==========  ==========  ===============  ========  =====  ==========

Global route and later stages give WNS without the stage margin. Detailed route and the ECO rounds
use OpenRCX parasitics. Clock skew at the flip-flops is 0.449 ns for core_clk at the slow corner
(insertion 2.479 to 2.928 ns) and 0.176 ns for cfg_clk (2.536 to 2.711 ns).

The tool's own lines::

    timing: detailed route, extracted, setup WNS -0.450 ns, TNS -3.202 ns
    timing: eco, extracted, setup WNS -0.075 ns, TNS -0.075 ns
    timing: eco, extracted, setup WNS 0.048 ns, TNS 0.000 ns
    eco: drc_markers 0

What moved. Setup lost 0.45 ns between global and detailed routing. The layer RC fit on this
routed block (``make rc-fit``) finds about 20 ohm a via, where the flow's estimate takes 2 ohm,
and 0.44 ohm/um on every signal layer, where the estimate takes up to 2.5 ohm/um on Metal2. The
estimate before routing therefore misjudges long nets with many vias. The first ECO round also
found 50 slew and capacitance misses on nets of about 0.3 pF driven by single-drive gates, which
the estimates had not shown.

Checks of this run. ``make correlation`` finds 49.6% of the 10,006 nets over 100 um within 10%
of OpenRCX (target 90%) and 89 of the 100 worst paths within 5% (target all). ``make margins``
finds that WNS moved 0.672 ns from the clock tree to detailed routing, against the 0.2 ns margin
carried at the clock tree and the 0.3 ns limit. Both are misses, listed in signoff/pending.

Next. Install the fitted RC (flow/rc_fit.tcl) so that the estimates before routing see the vias,
then rerun from the floorplan and repeat the correlation and margin checks. Raise the clock-tree
stage's margin to what the rerun shows.
