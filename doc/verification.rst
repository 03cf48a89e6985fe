Verification
============

The block is verified at its ports by one self-checking testbench, ``tb/epdcch_tb.sv``, against
the reference model in ``model/``. The model is written from the specification and checks itself
against figures derived by hand from the standards (``python3 model/test_model.py``). It writes
the stimulus and the expected output beats of every case into ``tests/cases/``, and CI checks
that the committed cases are what the model generates.

Bench runs
----------

=====================  ===============================================================
Run                    What it shows
=====================  ===============================================================
workload               a full 16-pair region, one localized and one distributed set, 16
                       DCIs; prints drain_cycles, latency_cycles and lanes
backpressure           random ant_ready and input gaps over three cases
two_full               two full subframes back to back, then sixteen DCIs in one
                       subframe and the same subframe number in the next frame
al_sweep               every aggregation level, localized and distributed, 2 to 8 pairs
slot_reuse             a slot used in subframe n and unused in n + 2; CSI-RS and four
                       CRS ports
weights_ahead          weights for later subframes queued during a held drain
commit                 a commit during a drain, and a commit for a subframe with no DCI
errors                 every error bit, an aborted and an empty subframe
core_reset             core resets in mid-traffic, a lone payload beat after the reset
cfg_reset              cfg resets in mid-traffic, an empty subframe after the reset
reset_at_snapshot      each reset swept across a subframe's snapshot edge
registers              AXI4-Lite access rules, strobes, held responses, SLVERR
=====================  ===============================================================

Every run passes at four lanes and, in a local trial, at eight. ``scripts/xcheck`` runs a
four-state simulation in Icarus Verilog and fails if a control output is unknown after reset. It
was seen to fail once on a copy of the RTL with one reset removed.

Mutants that survive
--------------------

The mutant check catches 27 of 30 mutants over all modules and 17 of 20 in control logic. The
survivors below were each read against the specification, and no port behaviour that they change
was found. None of them is proved equivalent, so each stays listed as a gap of the bench.

===========================  =====================================================================
Place                        Change and why no test sees it
===========================  =====================================================================
dci_encoder.v, k_len         Loads one state later. It is read only in a state that follows both,
                             so the value used is the same.
precoder.v, u_gate_current   The current weight half is not cleared by a reset. It is always
                             reloaded from the next half before a lane uses it.
scatter_arbiter.v, count     Bank 0's queue count keeps moving during a reset. No pushes or reads
                             happen then, and the wrapper blocks RAM access while in reset.
ereg_mapper.v, occ_entry     The occupancy marking visits its eight entries in another order within
                             the same eight cycles, before the record is read.
symbol_source.v, queue_job   The second job entry is never written. The mapper takes a job only
                             when idle, so that entry is never needed.
ereg_mapper.v, gate enable   The candidate registers load in more cycles. Their inputs are constant
                             while a DCI is mapped and they are reloaded before use.
===========================  =====================================================================

Not covered yet
---------------

Gate-level simulation of the synthesized and final netlists, equivalence and the RTL-to-netlist
check have not been run. The scan-shift simulation (``scripts/scan_shift``) passes on the placed
database of run r03 and fails when one chain is broken; it has not been run on a routed netlist.
