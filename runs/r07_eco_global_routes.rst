r07: ECO timed on global routes
===============================

Commit 108f5a1's ECO and finishing stages rerun on r05's routed database, as in r06. The ECO
estimates every net from its global route and then reads the extraction over that, so that the
nets that repair changes are timed on their global routes instead of wire-load models. It also
strengthens the gates ahead of an SRAM input that is over its slew limit, and repairs setup to a
0.05 ns margin.

.. image:: img/r07_final.png

=====================  ==========  ==========  ===============  =====  ==========
Stage                  Setup WNS   Setup TNS   Hold WNS         DRC    Cells
                       (ns)        (ns)        slow/fast (ns)
=====================  ==========  ==========  ===============  =====  ==========
Detailed route (r05)   -0.132      -0.504      +0.021/-0.107    0      59,807
ECO, first round       +0.155      0           +0.068/+0.004    0      59,914
ECO, second round      +0.211      0           +0.068/+0.020    0      59,919
=====================  ==========  ==========  ===============  =====  ==========

The first round buffered 4 drivers over their capacitance limit and 6 bare scan inputs, took
u_weight_ram1's A_WEN driver from nor2_1 to nor2_2 with its own drivers a size up, and rerouted 305
nets. Its repair reported +0.151 ns, and extraction after rerouting gave +0.155 ns. The second round
repaired the last two electrical pins and hold, and left no net over the antenna ratio. The flow's
final electrical report is empty. The final block has 59,919 cells and 1,085,673 um2 of cell area,
59.66% of the core less the keep-out.

Clock skew at the flip-flops is 0.679 ns for core_clk at the slow corner (insertion 2.161 to 2.840
ns, mean 2.422 ns) and 0.170 ns for cfg_clk (2.334 to 2.504 ns, mean 2.476 ns).

Worst setup path at the slow corner, from the flow's final report: u_precoder.fetch_slot[2]_reg to
u_precoder.fetch_prb[6]_reg/D, +0.21 ns. It starts 0.34 ns later on the tree than it ends, and its
last gate, an a21oi_2, drives 0.18 pF of wire to a single flip-flop at a 1.18 ns slew. The next
paths (u_ereg_mapper.sym_ready_reg, occ_port_0[38]_reg) have +0.35 ns and more.

Whole sign-off run. ``signoff run signoff/epdcch.toml -j 8 --record`` ran on the final database in
54 minutes and ended SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels, faults and
record not applicable (record wrote its 17 figures to ``runs/signoff.csv``). Setup slack is +0.211
ns and hold slack +0.020 ns over func, shift and capture at the slow and fast corners. electrical
passed 28 of 28 items and antenna found no net over the ratio. Clock-pin slew is 78.5 ps, IR drop
0.07%, power 65.4 mW on the workload, and DRC (most of the run) and LVS are clean.

The project's own checks on this run's database: the four-state check, scan shift through all eight
chains of the final netlist, the floorplan and scan check and the final figures passed. The
correlation record failed. Its global-route estimate put 39.0% of 10,079 nets within 10% and 67 of
the 100 worst extracted paths within 5%, and its placement estimate 49.7% and 38. The stage margin
failed with a move of 0.322 ns against 0.3 ns carried, the same databases as r05.

Next. The long last wires into registers and the 0.68 ns of core_clk skew between free and gated
branches are where the block's setup goes. The stage margin (0.322 ns moved against 0.3 ns) and
the correlation record remain open.
