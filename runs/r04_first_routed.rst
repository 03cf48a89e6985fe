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

Whole sign-off run. ``signoff run signoff/epdcch.toml`` ran once on this run's final database
(after the second ECO round, before antenna repair joined the ECO stage), in 56 minutes at eight
cores. It ended SIGNOFF FAIL. lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, sdc,
constrained, exceptions and goals passed on their items. The groups that failed beside them did so
only because signoff/pending still listed them. The real misses were:

==============  =====================================================================
Check           Miss
==============  =====================================================================
structure       bits 0 of bresp and rresp constant and five AXI4-Lite inputs unread,
                both by design; now listed under ``[[allow]]`` with the reason
antenna         15 nets over the ratio of 200, worst 448.7 on Metal4
clocks          one clock pin at 167.6 ps of slew against 150 ps (typical corner)
electrical      4 pins at 2.992 ns of slew (limit 2.507 ns), 6 pins up to 330.9 fF
                (limit 300 fF)
record          no runs/signoff.csv row, since the run was not started with --record
==============  =====================================================================

Its figures: setup slack +0.048 ns and hold slack +0.021 ns over every mode and corner, IR drop
0.06% with feeds at a 100 um TopMetal2 pitch, 65.3 mW on the workload, clock skew 0.439 ns,
port skew 0.225 ns, 40,001 logic cells, utilisation_pct 56.9%, 0 router violations.

Next. Install the fitted RC (flow/rc_fit.tcl) so that the estimates before routing see the vias,
then rerun from the floorplan and repeat the correlation and margin checks. Raise the clock-tree
stage's margin to what the rerun shows. Give each SRAM clock pin a leaf buffer of its own, repair
slew and capacitance with estimated parasitics before the SPEF is read, and run sign-off again
with --record.
