r06: ECO with capacitance and port buffers
==========================================

Commit 59a4307's ECO and finishing stages rerun on r05's routed database (``make signoff`` in a
fresh clone whose build folder held r05's stages through detailed routing, which make found up to
date by content). The ECO now buffers each driver still over its capacitance limit and each bare
scan input, and repairs setup to a 0.2 ns margin.

=====================  ==========  ==========  ===============  =====  ==========
Stage                  Setup WNS   Setup TNS   Hold WNS         DRC    Cells
                       (ns)        (ns)        slow/fast (ns)
=====================  ==========  ==========  ===============  =====  ==========
Detailed route (r05)   -0.132      -0.504      +0.021/-0.107    0      59,807
ECO, first round       -0.097      -0.117      +0.068/+0.019    0      59,918
ECO, second round      +0.051      0           +0.068/+0.021    0      59,927
=====================  ==========  ==========  ===============  =====  ==========

The first round buffered 8 drivers over their capacitance limit and 6 bare scan inputs, and
rerouted 171 nets. Its setup repair reported +0.210 ns with the 0.2 ns margin, and extraction
after rerouting gave -0.097 ns on ``u_precoder.s1_sign_i_reg/D``. That error of 0.3 ns comes from
the nets that the repair resizes or swaps, which it times on wire-load models without wire once
the extraction is the only parasitics.

The flow's electrical report on the final block leaves one pin, u_weight_ram1.u_macro/A_WEN at
0.61 ns against 0.60 ns. Its driver is a one-drive NOR fed by a 1.9 ns edge from a one-drive NAND
on 0.2 pF, and repair_design does not mend it, since only the SRAM pin is over its limit.

Whole sign-off run. ``signoff run signoff/epdcch.toml -j 8 --record`` ran on the final database in
64 minutes and ended SIGNOFF FAIL, with 26 checks passed: setup +0.051 ns and hold +0.021 ns over
every mode and corner, 65.4 mW, 0.07% IR drop, DRC and LVS clean. The capacitance pins and the bare
scan inputs of r05 passed. clocks and record failed only for their stale pending rows. Two real
misses were left:

==========  =====================================================================
Check       Miss
==========  =====================================================================
electrical  u_weight_ram1.u_macro/A_WEN at 0.6066 ns against 0.5952 ns, slow corner
antenna     net36340 on Metal3 at fanout36165/A, ratio 232.39 against 200; the ECO
            had left one net over after its diodes
==========  =====================================================================

Next. Estimate the global routes before the extraction is read in the ECO, so that changed nets
fall back to their global routes, and strengthen the gates ahead of an SRAM input over its slew
limit (r07).
