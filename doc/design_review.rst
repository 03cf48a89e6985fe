Design review
=============

Before design work started, the plan was reviewed against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the block's own hazards. Only faults that could be shown
with a failing case were reported, and the plan was then fixed. Rows 1 to 12 come from the review
of the first plan and rows 13 to 18 from a second review of the fixed plan. Rows 19 to 23 come from
the review of the release 1.1 job, which numbers them 13 to 17, and rows 24 to 27 from the review
of the release 1.2 job, which numbers them 18 to 21. Each fix below is the
rule that the specification now states, so where a later row changed an earlier fix, the earlier
row points to it. The last column names the testbench run (``+test=NAME``) or the flow step that
covers the case. Every named bench run passes on the RTL of run r02, and on the netlists in the
whole sign-off run of r07.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Subframe n uses slot 0 of grid half 0 and subframe n + 2 reuses that half without slot 0.
       Every 4-bit code is a legal element, so the drain sends n's old symbols again. DMRS also
       went out on every port of every enabled pair, including pairs that carry PDSCH.
     - high
     - Each grid half has an occupancy record in flops, one bit per slot and EREG and one per slot
       and port. The mapper sets it and it clears when the half is released. The drain sends
       symbols only at occupied EREG positions outside the control region, CRS and CSI-RS, and
       DMRS only on occupied ports. A grid word holds eight elements, so that a half fits its
       bank.
     - slot_reuse against the reference model on the RTL, and on the synthesized and final
       netlists in run r07's whole sign-off run (gatesim), which starts every bench run from
       three random states and from all ones, SRAM arrays included. slot_reuse passed from all
       four starts on both netlists, with 2,016 of 2,016 beats checked.
   * - 2
     - A mapper that walks ECCE by ECCE puts the first six symbols of a localized DCI with
       aggregation level 2 on the wrong elements. Walking one position a cycle, two distributed
       sets of eight pairs filled with level 4 DCIs take 21,504 cycles.
     - high
     - The mapper follows the order of TS 36.211, section 6.8A.5 (symbol, then the candidate's
       PRB pairs in ascending order, then subcarrier). A membership mask per symbol and a priority
       search give one element a cycle, and E is counted from the same masks.
     - al_sweep for every aggregation level, localized and distributed, against the model, and
       the latency of workload (7,454 cycles at four lanes)
   * - 3
     - At four lanes a full subframe queued behind another full subframe ends about 13,500 cycles
       after its last descriptor, beyond the bound of 9,600.
     - high
     - The last descriptor of a subframe is accepted only when every earlier subframe has
       completed and its weight buffer is loaded (row 15). The latency counts from that
       acceptance.
     - two_full, which prints the latency (7,478 cycles at four lanes)
   * - 4
     - With five to seven lanes every element needs two passes. Six lanes drain a full region in
       5,386 cycles, which is 4,040 when scaled to eight lanes against the goal of 2,760.
     - high
     - LANES takes 4 or 8, and elaboration stops on any other value.
     - first synthesis at both values (run r01), and the drain figure of workload (5,375
       cycles at four lanes)
   * - 5
     - An eight-antenna cell with eight-port CSI-RS configuration 0 gets four QPSK symbols of a
       localized level 2 candidate added onto its CSI-RS, and E comes out as 108 where the
       standard gives 100.
     - medium
     - The CSI register holds a bitmap over the sixteen four-port configurations and a subframe
       mask. The mapper, the count of E and the drain skip those elements.
     - slot_reuse, which also runs the csi_rs case, against the model
   * - 6
     - While ant_ready is low in subframe 4's drain, the beamforming unit writes subframe 6's
       weights into buffer 0, and slots 6 to 15 of subframe 4 leave with the wrong weights.
     - high
     - The buffer is the subframe number modulo two, and a loaded buffer refuses writes with
       wt_ready low until its subframe's last beat. The loaded flags are status bits. Row 15
       gives the current rule for when a buffer becomes loaded.
     - weights_ahead, with ant_ready held low during the first drain, and backpressure
   * - 7
     - A commit that changes set 1 retakes the single snapshot while subframe 4 drains. Its slots
       6 and 7 leave with new PRB tags and DMRS, and 672 elements are never sent.
     - high
     - Each subframe in flight has its own snapshot, taken when the encoder takes up its first
       descriptor and held until it completes. The commit names the time from which the new
       configuration applies (row 17).
     - commit, which runs the commit_drain and commit_skip cases
   * - 8
     - Seventeen descriptors for one subframe, or a lost last flag, fill the descriptor half and
       block the descriptor port until reset.
     - medium
     - Descriptors beyond the sixteenth are dropped with the overflow bit set. A DCI that fails a
       check (set, level, ECCE range, overlap, length) is skipped with its own error bit. Row 18
       gives the rule for closing a subframe.
     - errors
   * - 9
     - cfg_rst_n falls just before the edge on which the core takes a snapshot. The core gets a
       mix of old and default configuration bits, some possibly metastable. Sign-off does not
       check reset-domain crossings.
     - medium
     - The registers that the other domain reads reset synchronously on their own clock. Row 14
       replaced this with a synchronous reset of every flip-flop.
     - reset_at_snapshot. Sign-off does not check this crossing.
   * - 10
     - Macro input hold is worst at the slow corner, up to 1.04 ns on the data and mask pins of
       the 256x64 macro against 0.40 ns at the fast corner. A hold repair aimed at the fast
       corner leaves about -0.75 ns at the slow corner.
     - medium
     - Hold is repaired with both corners loaded. The pin channels leave room for one delay cell
       per macro input (865 inputs), and clocking the macros early is considered.
     - hold at both corners in the clock-tree and routed run records, and the whole sign-off
       run of r07 (SIGNOFF PASS). Its hold slack over func, shift and capture is +0.068 ns at the
       slow corner and +0.020 ns at the fast corner, both at data inputs of u_coded_ram0. The
       256x64 data inputs have +0.280 ns at the slow corner and +0.039 ns at the fast corner
       in func. Their mask inputs are tied high and carry no hold path.
   * - 11
     - The locked size key of 62,000 cells lets sign-off accept up to 93,000 cells, three times
       the estimate.
     - medium
     - None. The key is a ceiling of twice the estimate, because synthesis settings alone move
       the count by half. The size is held by choosing the value of LANES nearest 31,000 cells
       at the first synthesis.
     - first synthesis (run r01): 42,198 cells at four lanes, 36% over the estimate
   * - 12
     - The 53% utilization over the core less the keep-out reads about 50% in sign-off's
       utilisation_pct for the same layout.
     - low
     - The specification states that 53% is taken over the core less the keep-out, as the
       project's floorplan check measures it. Sign-off's figure is 0.95 times that.
     - the floorplan check of CI (``make check-floorplan``)
   * - 13
     - A core reset falls between the header and the payload of a descriptor. The port then takes
       the payload as a header, and every later descriptor is misframed.
     - high
     - desc_first marks the header beat. After a core reset, and whenever a beat arrives out of
       order, beats are discarded until a header arrives, and the framing bit is set.
     - core_reset, whose case after the reset starts with a lone payload beat, and errors for
       beats out of order
   * - 14
     - Under row 9's fix only the registers that the other domain reads reset synchronously.
       cfg_rst_n falling just before a cfg_clk edge clears part of the logic that feeds them
       asynchronously, so they load a partial value, and the core's snapshot can take it while
       it settles.
     - medium
     - Each reset_sync synchronizes assertion as well as release, with two flip-flops that have
       no asynchronous clear. Every flip-flop of the domain resets synchronously from its output.
     - core_reset, cfg_reset and reset_at_snapshot, and the four-state simulation after reset
       (``scripts/xcheck``). Sign-off does not check this crossing.
   * - 15
     - Subframe 1's weights are written into buffer 1. While subframe 1's last descriptor is
       still held, subframe 3's weights overwrite them, because the buffer becomes busy only when
       its subframe is handed on.
     - high
     - wt_last marks the last write of a buffer's weights. From that write until its subframe's
       last beat the buffer is loaded and refuses writes. The last descriptor of a subframe is
       accepted only when its buffer is loaded.
     - weights_ahead and backpressure, which run the weights_hold case (subframes 0, 1 and 3)
   * - 16
     - A subframe whose snapshot enables no set sends no output beat, so its weight buffer is
       never released and later subframes of the same parity wait indefinitely.
     - high
     - Such a subframe completes as soon as its descriptors are processed. It releases its
       buffers, sends no beats and sets the empty-subframe bit.
     - errors, which runs the empty case, and cfg_reset, which runs cfg_reset_empty
   * - 17
     - A commit names only a subframe number. Named in subframe 3 for subframe 5 of the next
       frame, it takes effect ten subframes early, and if the named subframe carries no
       descriptors it is missed.
     - high
     - The header and the commit carry the 10-bit SFN. A subframe at time t takes the pending
       configuration when (t - t_commit) mod 10240 is below 5120, that is, from the named time
       onward.
     - commit, which runs commit_skip, and two_full, which runs frame_wrap across the SFN wrap
   * - 18
     - A subframe closed at its sixteenth descriptor, or at a descriptor with another subframe
       number, without its last flag either waits for the next subframe's first descriptor and
       misses the latency bound, or takes in the next frame's DCIs of that number, which are then
       lost.
     - medium
     - A subframe closes only at its last flag. Descriptors beyond the sixteenth are dropped
       until the flag arrives. A header with another time aborts the unfinished subframe and sets
       the abort bit.
     - errors, and two_full with frame_wrap (sixteen DCIs in subframe 5, then subframe 5 of the
       next frame)

   * - 19
     - The floorplan sized the die from the netlist on every build. About 21 more scan flip-flops
       (1,300 um2) widen it by two sites to 2,097.60 x 1,398.60 um (2,933,703 um2), outside the
       die-area window of the limits, so the goals check fails.
     - high
     - The frozen outline is an input of the floorplan stage, and the CI floorplan check also
       compares the die with it.
     - the CI floorplan check, with ``make check-floorplan-bad-die`` failing on a die two sites
       wider, and goals in the release run r19 (passed)
   * - 20
     - With the clock tree stage at its full 0.3 ns, the margins record needs the routed block at
       0 ns or better before the ECO. Run r13's routed worst path (wr_valid[1] to wr_addr[6],
       -0.108 ns, launched 0.33 ns after capture) is another family than the occupancy update, so
       fixing that alone would move 0.408 ns.
     - high
     - The routed worst families are named and fixed at their cause: the occupancy register
       stage, the local write request copy in the mapper and the coded-bit shift ahead of the
       take, and the gated branches balanced again on global routes.
     - ``make margins`` on the measuring builds and on the release build r19 (passed, the routed
       block 0.045 ns faster than the clock tree stage)
   * - 21
     - The ECO's rule drop cleared every non-default rule, so a clock rule would have been
       stripped and rerouted clock nets would have lost it.
     - high
     - Release 1.1 has no spacing rule, so the ECO drops no rule. The tree keeps the default rule
       and is balanced again on global-route parasitics instead (see the specification's Clock
       tree section for the cause of ODB-0445).
     - the clock reports of the global route stage and the final block of the release build r19
   * - 22
     - A new layer RC fit reruns every stage, and with the spacing rule a build takes about five
       hours, so fit, measure and release in series is about 15 hours, and a setting changed
       after the release build starts leaves it unlike the flow that ships.
     - medium
     - One measuring build with every change, a fit installed only if it beats the installed one
       on its own database, scripts frozen, then the release build.
     - the run records of the measuring builds r14 to r17 and of the release build r19
   * - 23
     - "A failing test stays in as a listed miss" together with a pending list of ``*`` for the
       bench would let a wrong design land as SIGNOFF OPEN.
     - medium
     - A bench, coverage, mutant or scan failure blocks release 1.1, which needs SIGNOFF PASS. A
       failing test is never removed or changed.
     - the release run's verdict (r19: SIGNOFF PASS, bench 16 of 16, scan shift passed)
   * - 24
     - cfg_clk was 0.008 ns late on r19's global routes and 0.118 ns early extracted, because
       core_clk's mean rose by 0.065 ns and cfg_clk's fell by 0.064 ns. Balancing on estimates
       cannot hold 0.04 ns, and smaller buffers raise the error (buf_4 slows by 1.16 ps per fF,
       buf_16 by 0.29 ps).
     - high
     - The first ECO round trims the cfg_clk alignment chain on the routed, extracted block by
       swapping its buffers' sizes, adds or removes one chain buffer only where sizes alone miss
       0.04 ns, routes the changed nets again and checks hold after it.
     - ``final_clock.txt`` and the ECO summary of the measuring builds r20 to r23 and of the
       release build r24 (cfg_clk 0.003 ns before core_clk's mean), and their sign-off hold
   * - 25
     - Resizing alone cannot reach 0.3 ns of skew. Routing adds about 0.15 ns to the clock tree
       stage's figure, no run went below 0.266 ns there, and smaller stages carry more load
       error. Inner stages kept at buf_16 give about 69,000 um2 and 24 mW, missing both targets.
     - high
     - The trunk repeaters go first (buffers 300 um apart instead of 100), then every stage is
       sized to a slew target. The clock tree stage's skew is held well inside 0.3 ns less the
       routing addition, and the final skew is judged on OpenRCX parasitics only.
     - ``cts_clock.txt``, ``grt_clock.txt`` and ``final_clock.txt`` of r20 to r23 and of the
       release build r24 (0.170, 0.191 and 0.234 ns)
   * - 26
     - A hold margin read from the worst slacks at global and detailed routing (-0.413 and
       -0.407 ns) shows a move of 0.006 ns, but the two are different endpoints. Paths between
       cfg_clk and core_clk lost about 0.13 ns between the two in r19, so routed hold would end
       near -0.1 ns.
     - high
     - Hold is repaired at the global route stage after its slew repair, at both corners, with
       0.05 ns in general and 0.13 ns on paths between the two clocks. The per-endpoint slack
       differences between the global-route and extracted databases are reported by ``make
       hold-margin`` at each corner.
     - routed, extracted hold before the ECO in r20 to r23 and in the release build r24 (+0.081
       and +0.023 ns), and ``make hold-margin`` on r20 and r24 (largest near-critical loss 0.043
       ns in general and 0.047 ns between the clocks in r24)
   * - 27
     - The integration notes give core_clk's insertion as 2.55 ns slow and 1.11 ns fast, and the
       port budgets count from the mean arrival. Smaller buffers are slower per stage (about
       164 ps for buf_4 against 118 ps for buf_16 at 30 fF), so the insertion could rise
       unannounced.
     - medium
     - The mean insertion must not exceed release 1.1's figures, and the integration notes and
       the views give the new ones.
     - ``final_clock.txt`` and the view check of r20 to r23 and of the release build r24 (2.096
       ns slow and 0.898 ns fast, both views within 0.010 ns of the block)

The first review also recomputed the memory sizes and address maps, the macro area, the pin
counts on each edge, the registered SRAM read, the five-edge pipeline, the port budgets, the
output range and the latency of a single subframe, and found no fault in them. The
specification's section Sizes and budgets gives these figures.
