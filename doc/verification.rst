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

The mutant check catches 27 of 30 mutants over all modules and 17 of 20 in control logic, on
release 1.0's RTL and again on release 1.1's, with the same six survivors. On release 1.0's RTL
each survivor was also applied by hand to a copy of the RTL and run through every bench run and
through core resets one and two edges long, swept across the ``workload``, ``two_full`` and
``after_core_reset`` cases. With flip-flops starting at zero, at one and at random, every output
port of the mutant matched the RTL in every cycle.

Simulation sweep
~~~~~~~~~~~~~~~~

``make sweep-mutants`` repeats that sweep as a script, ``scripts/sweep_mutants``. It applies each
survivor's edit from ``scripts/prove_mutants`` to a copy of the RTL and compares the mutant with
the RTL at all 17 output ports of ``epdcch`` in every core_clk cycle. The testbench is locked, so
the sweep adds its hooks (``tests/sweep/bench_hooks.sv``: an output trace and a core reset test) to
a copy of the bench in its work folder, each at a line of the bench that must occur exactly once.
Every simulation runs on the RTL and on the mutant with the same seed and flip-flop start values.

==============================  =====  =====================================================
Runs                            Count  Stimulus
==============================  =====  =====================================================
Bench runs                      36     the 12 runs of the sign-off bench, flip-flops at 0, 1
                                       and random
Core resets, workload           1,193  one and two edges, every 41 cycles from the case start
                                       to past its last beat, flip-flops at 0, 1 and random
Core resets, two_full           1,360  the same, every 61 cycles
Core resets, after_core_reset   4,802  the same, every 3 cycles
==============================  =====  =====================================================

The steps are odd, so each reset length and start value places resets at both cfg_clk phases and
at every element of a grid word. After each reset the test checks that the stream stopped without
ant_last, resends the whole case and checks every beat. The script fails on a build failure, a
crash, a time-out of 300 s, a missing or empty trace, a bench failure of the RTL itself, or a
reset window that does not span the case's beats.

On release 1.1's RTL (commit 2ed5cae) the sweep ran 7,391 runs of 59,272,490 cycles for each of the
six survivors in 71.6 minutes on three cores, and every survivor matched the RTL at every port in
every cycle (SWEEP_MUTANTS PASS). ``make sweep-mutants-bad`` applies mutant 1 of the draw, which the
bench kills. The sweep finds it differing in 163 of the runs, first at cycle 13,045 of the
``backpressure`` run (s_axi_arready), and ends with SWEEP_MUTANTS FAIL, as it must. A monitor in a
copy of the bench, outside the repository, showed that the sweep reaches the survivors' changed
states: bank 0's queue count was left nonzero after a one-edge reset in 49 runs for mutant 21, and
the precoder's current weight half held stale weights at the reset's release in 781 runs for mutant
3. Only LANES 4 was swept, and the ``workload`` and ``two_full`` resets were placed at the steps
above rather than at every offset.

With flip-flops starting at random, the RTL itself shows desc_ready and wt_ready high in the first
cycle after power-up, and the AXI4-Lite ready and valid outputs in the first two, although both
reset inputs are low from the start. The reset synchronizers take two edges to pass the assertion,
as the integration notes state under Resets. The bench checks refusal from the fourth cycle.

Formal proofs
~~~~~~~~~~~~~

``make prove-mutants`` runs ``scripts/prove_mutants``, which tries to prove each survivor equal to
the RTL at its ports. The script rebuilds the mutant from the RTL by a text edit that must match
exactly, elaborates both with Yosys (read_slang) and joins them in a miter. Both copies start from
the same register contents with the core reset asserted in the first cycle, and then take the same
inputs, later resets of any length included. test_mode and scan_en are held at 0. Every output is
compared in every cycle.

A proof covers either the mutated module alone or the core_clk domain of ``epdcch``. In the core
scope the SRAM macros, ``cfg_regs`` and the modules named in the table below are cut out. Their
outputs become inputs shared by both copies and their inputs are compared, so the proof holds
whatever the parts cut out do. A macro is compared by effect: whether it writes with a nonzero bit
mask, and then the address, mask and masked data, and whether it reads, and then the address. This
is exact for the kit's behavioural model, which changes neither its contents nor A_DOUT on a write
with an all-zero mask, and whose A_DOUT follows reads only.

Each proof runs ``abc pdr`` and k-induction in yosys-smtbmc with yices (depth 8, or 2 for
mutant 21) side by side under SymbiYosys, with a time-out of 300 s. Every register that the mutant
does not change is also asserted equal in both copies, which makes the miter close to inductive.
Where the reason rests on a fact about the RTL alone, that fact is first proved on the RTL copy as a
lemma, with the same engines and time-out, and then assumed. A proof that is not decided in time is followed by a
bounded check of the outputs alone, 24 cycles from reset with a time-out of 120 s, and the mutant is
reported as undecided.

Note that the miter makes three modelling choices. Clock gates become enables of the flip-flops
behind them, because the proofs step every flip-flop on one clock. An out-of-range part select,
undefined in the RTL, reads as zero in both copies. The lane count is 4, as in ``epdcch``.

======  ==================  ==============================  ==============================  =========  =========
Mutant  Place               Scope                           Method                          Result     Time (s)
======  ==================  ==============================  ==============================  =========  =========
2       dci_encoder, k_len  dci_encoder                     pdr                             proved     176
3       precoder,           precoder                        lemma by pdr, then k-induction  proved     33 + 212
        u_gate_current
21      scatter_arbiter,    core, without dmrs_gen and      lemma by k-induction, then      undecided  92 + 300
        count               weight_store                    proof timed out, bmc 9                     + 120
                                                            cycles clean
92      ereg_mapper,        core, without desc_queue,       induction step failed, bmc 10   undecided  64 + 120
        occ_entry           dci_encoder, dmrs_gen and       cycles clean
                            weight_store
103     symbol_source,      core, with ereg_mapper and      lemma by pdr, then k-induction  proved     24 + 95
        queue_job           symbol_source only
105     ereg_mapper,        core, without scatter_arbiter,  lemma timed out, induction      undecided  300 + 64
        u_gate_candidate    dmrs_gen, weight_store and      step failed, bmc 9 cycles                  + 120
                            precoder                        clean
======  ==================  ==============================  ==============================  =========  =========

Times are wall-clock times of one run on three cores. The script fails unless every survivor is
proved. It was seen to fail once on a difference: ``make prove-mutants-bad`` applies mutant 1 of
the same draw (``cfg_regs.v``, ar_room no longer waits for s_axi_rready, which the ``registers``
run kills), and the proof reports s_axi_arready differing four cycles after reset.

The table comes from one ``make prove-mutants`` run at commit 33996c3 (the RTL of release 1.1),
which took 29 minutes on three cores and ended with PROVE_MUTANTS FAIL, because three survivors are
undecided. Release 1.0's RTL gave the same three proved and three undecided (run at commit
6e37a7e), with survivors 103 and 105 numbered 102 and 104 in that draw. In release 1.1 the
induction step of mutants 92 and 105 failed on ``occ_word_q``, the occupancy register stage's
candidate word, which holds a different entry's word in the two copies while the marking runs. The
sign-off mutant check counts all six as survivors. The reasons for each survivor, and what the proof
showed, are given below.

``dci_encoder.v``, k_len (survivor 2)
    The mutant loads k_len in S_ALIGN, the state after S_CRC. k_len is read only in S_JOB, which
    follows S_CONV, S_EMIT and S_FLUSH, to form job_k. The header that k_len is computed from is
    loaded in S_READ and does not change until the next DCI, so both loads give the same K.
    This is proved by pdr, with every register but k_len held equal in both copies.

``precoder.v``, u_gate_current (survivor 3)
    The gate of the current weight half no longer opens for a reset, so a core reset leaves the
    weights of the slot that was draining in the current half. The lanes apply the current half at
    edge 3, and only the sums of valid elements reach the output register. The first element of
    every slot, including the first slot of a drain, copies the next half into the current half on
    the edge that brings it into stage 2, so the stale weights are replaced before any element
    uses them. Five of the one-edge resets of the core_reset run fall in a drain.
    This is proved. The lemma states that from a core reset until the next slot switch no lane
    holds a term that uses a weight, that is, term_use0 and term_use1 are low in every lane. The
    miter marks that window with one register of its own and asserts the current half equal in
    both copies outside it, and k-induction then closes.

``scatter_arbiter.v``, count (survivor 21)
    Bank 0's queue count is not cleared by a core reset, while the queue's entries and full flag
    are. From the first edge of the reset the mapper and the precoder are idle, so the count then
    falls by one each cycle and is zero two edges later. Only a reset one or two edges long leaves
    a count behind, and the one-edge resets of the core_reset run include some that fall while
    bank 0 holds an element. The queue then pops cleared entries, whose nibble bits are zero, so
    each grid write carries an empty bit mask and changes nothing. No mapping or drain can start
    within those two cycles. While the reset lasts, the RAM wrapper blocks every access, so the
    pops made during it reach no RAM either.
    This is still undecided. The lemma, that for three cycles after a core reset the mapper is in
    M_IDLE and neither the mapper nor the precoder accesses the grid, is proved by k-induction. With
    it assumed, the proof asserts that bank 0's count and head are equal in both copies, or else
    that the RTL's count is zero, the mutant's head is cleared and the mutant's count is at most
    three less the cycles since the reset. Neither engine decided this within 300 s, and the
    induction step failed on that relation at depth 2. The bounded check found no difference in the
    10 cycles from reset that it reached.

``ereg_mapper.v``, occ_entry (survivor 92)
    With bit 2 of occ_entry inverted, the EREG marking visits the eight entries in the order 4, 1,
    6, 3, 0, 5, 2, 7 instead of 0 to 7. It still starts in M_MARK, ends after eight cycles and
    visits each entry once. The marks are ORed into the record of the DCI's own grid half, which is
    read only when that half drains. The drain starts after map_done, which waits for the marking
    and its register stage to end, and the walk of a DCI takes longer than nine cycles, so the next
    M_MARK never cuts the marking short.
    This is still undecided. During the marking the record of the DCI's half differs between the
    copies, and the proof asserts each half's record equal whenever that half is not being marked
    or written by the register stage. The induction step failed on the stage's candidate word,
    because nothing in the miter ties the progress of the marking in one copy to that in the other.
    The bounded check found no difference in the 10 cycles from reset that it reached.

``symbol_source.v``, queue_job (survivor 103)
    The mutant drops the write of the second job entry when a job arrives while the first entry is
    still valid and none leaves. The mapper takes a job only in M_IDLE, which it enters on the edge
    that also raises map_dci_done for the DCI before. A new job therefore always arrives in the
    cycle that pops the previous one and is written through the pop branch, so the changed branch
    is never used. This is proved. The lemma states that whenever the mapper's job_ready is high
    and a queue entry is valid, map_dci_done is high, so the changed branch is never reached. With
    the lemma, every register of both copies stays equal, and k-induction closes.

``ereg_mapper.v``, u_gate_candidate (survivor 105)
    With the reset term inverted, the candidate register loads in every cycle outside reset instead
    of only in M_SETUP, and keeps its value through a reset. Its inputs are the job fields taken in
    M_IDLE and the set fields of that job's snapshot, which stay fixed from M_SETUP until the
    mapper is idle again. The register therefore holds the same value in every cycle in which the
    mask builder or the occupancy marking reads it. After a reset it reloads on the first edge and
    is read only after the next M_SETUP. This is still undecided. The lemma that candidate equals
    its next value from M_MARK to M_FINISH rests on the snapshot in ``subframe_ctrl`` holding the
    set fields, and neither engine proved it within 300 s in a scope that keeps
    ``subframe_ctrl``, ``desc_queue``, ``dci_encoder``, ``symbol_source`` and ``ereg_mapper``. The
    miter with that lemma unproved was undecided too, and the bounded check found no difference in
    the 10 cycles from reset that it reached, which is far short of one DCI.

Netlists and scan
-----------------

The whole sign-off runs on the final databases of runs r05 and r07 simulated the final netlist
against the bench (gatesim, 24 of 24 items), proved the synthesized and final netlists equivalent
(equiv, 6 of 6) and compared the RTL with the netlist (rtl, 6 of 6). The RTL comparison holds
scan_en and test_mode at 0 and leaves the scan outputs out, so scan is checked by
``scripts/scan_shift`` alone. On the final databases of r05 and r07 it shifted 4,096 cycles from an
all-0 and an all-1 start through all eight chains and found every chain as stitched. It was seen to
fail with ``--break-chain`` on run r04's final database.
