r01: first synthesis at both lane counts
=========================================

The whole RTL (commit cd9dd81) was synthesized twice with ``make synth``, once with LANES 8 and
once with LANES 4, in a scratch build folder. Synthesis is flat, with the delay-oriented ABC script
and ABC's buffers removed. Counts come from ``synth_cells.txt`` and Yosys's ``stat``.

=============================  ==========  ==========
Figure                         LANES 8     LANES 4
=============================  ==========  ==========
Cells (macros excluded)        45,678      42,198
Cells less buffers and ties    41,630      38,367
Flip-flops                     9,071       8,638
Standard-cell area (um2)       769,000     720,143
=============================  ==========  ==========

Both counts are well above the planned 31,000. The lanes are cheap, because a weight times a QPSK
symbol needs only sign changes and one add, so four lanes save only 3,480 cells. Most of the
size is in flip-flops: the configuration copies (working, validation copy, pending, active and two
snapshots, about 2,600 bits), the double-buffered weight cache (1,792 bits), the occupancy records
(640 bits) and the precoder's 272-bit output and skid registers. Every flip-flop also carries the
synchronous-reset gating that the specification requires, about 3,000 cells.

Decision. LANES is set to 4, the value nearest 31,000 cells, as the plan asks. Four lanes drain a
full 16-pair region in 5,375 cycles (2,688 normalized to eight lanes, against a goal of 2,760) and
the worst latency in the bench is 7,478 cycles (against 9,600), so the throughput goals still hold.

Not done. The counts were not repeated after later RTL changes (the cfg_regs slot-table fix
changes no logic size). The planned size of 31,000 is missed by 36% at four lanes; the locked
ceiling of 62,000 is not.
