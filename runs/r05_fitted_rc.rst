r05: clean rebuild with the fitted layer RC
===========================================

Commit 6031ff7 built from an empty build folder in a fresh clone with ``make signoff``, at four
threads (eight for detailed routing and the ECO). Against r04, the flow reads the layer RC fitted to
r04's extraction (``flow/rc_fit.tcl``: 20 ohm a via, 0.44 ohm/um on every signal layer), each SRAM
clock pin has a buffer of its own, repair_design keeps a 20% slew and capacitance margin before
routing, and the clock tree carries 0.3 ns of setup margin. Timing is at the slow corner, hold at
the slow and fast corners.

.. image:: img/r05_final.png

=====================  ==========  ==========  ===============  ========  =====  ==========
Stage                  Setup WNS   Setup TNS   Hold WNS         Overflow  DRC    Cells
                       (ns)        (ns)        slow/fast (ns)
=====================  ==========  ==========  ===============  ========  =====  ==========
Placement              +0.245      0           -                -         -      56,981
Clock tree             +0.190      0           +0.140/+0.044    -         -      59,662
Global route           -0.655      -6.910      +0.020/-0.077    0         -      59,807
Detailed route         -0.132      -0.504      +0.021/-0.107    -         0      59,807
ECO, first round       -0.128      -0.128      +0.068/+0.021    -         0      59,900
ECO, second round      +0.016      0           +0.068/+0.021    -         0      59,908
=====================  ==========  ==========  ===============  ========  =====  ==========

WNS is given without the stage margin. Detailed route and the ECO rounds use OpenRCX parasitics.
Clock skew at the flip-flops of the final block is 0.680 ns for core_clk at the slow corner
(insertion 2.152 to 2.832 ns, mean 2.413 ns) and 0.169 ns for cfg_clk (2.334 to 2.503 ns, mean
2.476 ns).

The tool's own lines::

    timing: detailed route, extracted, setup WNS -0.132 ns, TNS -0.504 ns
    timing: eco, extracted, setup WNS -0.128 ns, TNS -0.128 ns
    timing: eco, extracted, setup WNS 0.016 ns, TNS 0.000 ns
    eco: drc_markers 0

What moved. The fitted RC brought the move from the clock tree to detailed routing from 0.672 ns
(r04) to 0.322 ns. The global-route estimate now reads about 0.5 ns worse than extraction, since
its routes run about 15 um a net longer than the routed wires. The first ECO round's repair
resized a gate and swapped two pins, predicted +0.042 ns, and extraction after rerouting gave
-0.128 ns on another endpoint (``u_precoder.s1_sign_i_reg/D``, behind gates of single drive on
0.2 pF). Repair times every net it touches on wire-load models with no wire once the extraction is
the only parasitics, which the later runs correct.

Whole sign-off run. ``signoff run signoff/epdcch.toml -j 8 --record`` ran on this run's final
database in 58 minutes and ended SIGNOFF FAIL. 26 checks passed, among them slack (setup +0.017 ns
and hold +0.021 ns over every mode and corner), drc (most of the run), lvs, ir (0.07% drop), power
(65.4 mW on the workload), antenna, clocks, gatesim, equiv, rtl and mutants. antenna, clocks and record failed only because signoff/pending still
listed them. The one real miss was electrical:

==================  =====================================================================
Item                Miss
==================  =====================================================================
capacitance, slow   8 pins over 300 fF, worst u_weight_ram0.rdata[51]_reg/Q at 333.2 fF
slew, slow          u_weight_ram1.u_macro/A_WEN at 0.6059 ns against the SRAM's 0.5952 ns
port_buffers        scan_in[2], [4], [5] and [6] reach their first flip-flop with no buffer
==================  =====================================================================

Next. Put a strong buffer beside each driver still over its capacitance limit and a buffer at each
bare scan input in the ECO (buffer_ports runs before the chains are stitched), and give the ECO's
repair a better view of the nets that it changes (r06 and r07).
