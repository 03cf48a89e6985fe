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
core_reset             core resets in mid-traffic, a lone payload beat after the reset, and
                       a core reset one edge long at nine points across two full
                       subframes
cfg_reset              cfg resets in mid-traffic, an empty subframe after the reset
reset_at_snapshot      each reset swept across a subframe's snapshot edge
registers              AXI4-Lite access rules, strobes, held responses, SLVERR
=====================  ===============================================================

Every run passes at four lanes and, in a local trial, at eight. ``scripts/xcheck`` runs a
four-state simulation in Icarus Verilog and fails if a control output is unknown after reset. It
was seen to fail once on a copy of the RTL with one reset removed.

Mutants that survive
--------------------

The mutant check catches 27 of 30 mutants over all modules and 17 of 20 in control logic. Each of
the six survivors was also applied by hand to a copy of the RTL and run through every bench run and
through core resets one and two edges long, swept across the ``workload``, ``two_full`` and
``after_core_reset`` cases. With flip-flops starting at zero, at one and at random, every output
port of the mutant matched the RTL in every cycle. The reasons are given below. None of them is
proved, so each survivor stays listed as a gap of the bench.

``dci_encoder.v``, k_len (survivor 2)
    The mutant loads k_len in S_ALIGN, the state after S_CRC. k_len is read only in S_JOB, which
    follows S_CONV, S_EMIT and S_FLUSH, to form job_k. The header that k_len is computed from is
    loaded in S_READ and does not change until the next DCI, so both loads give the same K.

``precoder.v``, u_gate_current (survivor 3)
    The gate of the current weight half no longer opens for a reset, so a core reset leaves the
    weights of the slot that was draining in the current half. The lanes apply the current half at
    edge 3, and only the sums of valid elements reach the output register. The first element of
    every slot, including the first slot of a drain, copies the next half into the current half on
    the edge that brings it into stage 2, so the stale weights are replaced before any element
    uses them. Five of the one-edge resets of the core_reset run fall in a drain.

``scatter_arbiter.v``, count (survivor 21)
    Bank 0's queue count is not cleared by a core reset, while the queue's entries and full flag
    are. From the first edge of the reset the mapper and the precoder are idle, so the count then
    falls by one each cycle and is zero two edges later. Only a reset one or two edges long leaves
    a count behind, and the one-edge resets of the core_reset run include some that fall while
    bank 0 holds an element. The queue then pops cleared entries, whose nibble bits are zero, so
    each grid write carries an empty bit mask and changes nothing. No mapping or drain can start
    within those two cycles. While the reset lasts, the RAM wrapper blocks every access, so the
    pops made during it reach no RAM either.

``ereg_mapper.v``, occ_entry (survivor 92)
    With bit 2 of occ_entry inverted, the EREG marking visits the eight entries in the order 4, 1,
    6, 3, 0, 5, 2, 7 instead of 0 to 7. It still starts in M_MARK, ends after eight cycles and
    visits each entry once. The marks are ORed into the record of the DCI's own grid half, which is
    read only when that half drains. The drain starts after map_done, which waits for the marking
    to end, and the walk of a DCI takes longer than eight cycles, so the next M_MARK never cuts the
    marking short.

``symbol_source.v``, queue_job (survivor 102)
    The mutant drops the write of the second job entry when a job arrives while the first entry is
    still valid and none leaves. The mapper takes a job only in M_IDLE, which it enters on the edge
    that also raises map_dci_done for the DCI before. A new job therefore always arrives in the
    cycle that pops the previous one and is written through the pop branch, so the changed branch
    is never used.

``ereg_mapper.v``, u_gate_candidate (survivor 104)
    With the reset term inverted, the candidate register loads in every cycle outside reset instead
    of only in M_SETUP, and keeps its value through a reset. Its inputs are the job fields taken in
    M_IDLE and the set fields of that job's snapshot, which stay fixed from M_SETUP until the
    mapper is idle again. The register therefore holds the same value in every cycle in which the
    mask builder or the occupancy marking reads it. After a reset it reloads on the first edge and
    is read only after the next M_SETUP.

Netlists and scan
-----------------

The whole sign-off runs on the final databases of runs r05 and r07 simulated the final netlist
against the bench (gatesim, 24 of 24 items), proved the synthesized and final netlists equivalent
(equiv, 6 of 6) and compared the RTL with the netlist (rtl, 6 of 6). The RTL comparison holds
scan_en and test_mode at 0 and leaves the scan outputs out, so scan is checked by
``scripts/scan_shift`` alone. On the final databases of r05 and r07 it shifted 4,096 cycles from an
all-0 and an all-1 start through all eight chains and found every chain as stitched. It was seen to
fail with ``--break-chain`` on run r04's final database.
