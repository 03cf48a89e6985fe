Chalawan-EPDCCH specification
=============================

Chalawan-EPDCCH builds the EPDCCH part of each LTE downlink subframe for one 20 MHz carrier with
eight transmit antennas. You send it DCI descriptors and precoding weights, and it returns every
resource element of the PRB pairs of its two EPDCCH sets, precoded onto the eight antennas, as a
stream that the grid combiner adds into its grid. The block is one flat level, ``epdcch``, on IHP
SG13G2. It runs on core_clk at 134.4 MHz (7.44 ns) with a configuration port on cfg_clk at
67.2 MHz, and holds nine SRAM macros.

The block implements 3GPP TS 36.212 (sections 5.1.1, 5.1.3.1, 5.1.4.2 and 5.3.3) and TS 36.211
(sections 6.2.4A, 6.8A, 6.10.1.2, 6.10.3A, 6.10.5 and 7.2) for normal cyclic prefix and normal
subframes. Primary and secondary synchronization signals and PBCH are not avoided, so you must not
configure an EPDCCH set on the six centre PRBs.

Data flow
---------

========================  =======  ==============================================================
Unit                      Clock    Work
========================  =======  ==============================================================
``desc_queue``            core     Takes two-beat descriptors into the descriptor RAM, closes a
                                   subframe at its last flag, holds the last descriptor back
``dci_encoder``           core     Checks each DCI against its subframe's configuration, CRC with
                                   RNTI mask, tail-biting convolutional code, sub-block
                                   interleaving into the coded RAM
``symbol_source``         core     Rate matching from the circular buffer, scrambling, QPSK, one
                                   symbol a cycle
``ereg_mapper``           core     Resource elements of each candidate in transmission order, one a
                                   cycle, into four bank queues, and the occupancy record
``scatter_arbiter``       core     Bank queues against the precoder's reads on the four grid banks
``dmrs_gen``              core     DMRS of ports 107 to 110 with their cover codes
``weight_store``          core     Weight port, two weight buffers, weight reads for the precoder
``precoder``              core     Drain order, weight cache, zero rule, output register and skid
                                   buffer, with ``precoder_lane`` x LANES
``cfg_regs``              cfg      AXI4-Lite slave, cell and set registers, commit, status
``subframe_ctrl``         core     Subframes in flight, configuration snapshots, drain start and
                                   release
========================  =======  ==============================================================

Shared parts are ``gold_seq`` (the length-31 Gold sequence of TS 36.211 section 7.2) and the
wrappers ``sram_64x64``, ``sram_256x32``, ``sram_256x64``, ``clock_gate`` and ``reset_sync``. The
nine SRAM wrappers are instantiated in the top level, so that every macro is found as
``u_<name>.u_macro`` in the flat netlist.

LANES is a parameter of the top level and takes 4 or 8. Elaboration stops on any other value.

Subframe life cycle
-------------------

A subframe is named by its time, ``t = 10 * SFN + subframe`` (0 to 10239). It passes through five
steps.

1. Collect. Descriptors with the same time are written into one half of the descriptor RAM. The
   subframe closes when a descriptor with the last flag is accepted.
2. Start. When the encoder takes up the subframe's first descriptor, ``subframe_ctrl`` takes the
   subframe's configuration snapshot. Every unit that handles the subframe reads only that
   snapshot until the subframe completes.
3. Encode and map. DCIs are encoded and mapped in arrival order, one after the other, while later
   descriptors of the same subframe are still arriving.
4. Drain. Once the subframe is closed, all its DCIs are mapped and the previous drain has ended,
   the precoder sends every element of every PRB pair of the enabled sets.
5. Complete. After the last output beat the grid half, the snapshot, the descriptor half and the
   weight buffer of the subframe are released.

At most two subframes are in flight. Each gets an in-flight index ``f`` that alternates 0, 1, 0,
... in order of arrival and returns to 0 after a core reset. Index ``f`` selects the descriptor
RAM half, the coded RAM, the grid half and the snapshot. The weight buffer is chosen differently,
by the subframe number modulo two. A subframe can start collecting only when the previous
subframe with the same index has completed.

The last descriptor of a subframe (the one with the last flag) is accepted only when every
earlier subframe has completed and the subframe's weight buffer holds complete weights. Its
header waits in the input register with desc_ready low, also when its payload never comes, so the
weights of every subframe whose last header is sent must be written. This hold keeps the
latency from the last descriptor within one OFDM symbol at both lane counts, because the drain of
the subframe ahead never adds to it.

A subframe whose snapshot enables no set completes without output beats as soon as its descriptors
have been processed. It releases its buffers then and sets the empty-subframe status bit. An aborted
subframe (see `Errors`_) completes in the same way and sets the abort bit instead of the empty bit.
Its DCIs checked before the abort keep their skip bits and those mapped count in COUNT. It releases
the weights that its buffer holds when it completes, even weights written for the next subframe of
that parity.

Weight buffer b is loaded from the accepted write with wt_last to buffer b until the subframe that
uses it completes. Words that a load does not write keep their values. While it is loaded, a write
to it waits in the port's input register with wt_ready low. The flag clears on the edge that
releases the buffer and is set again only by a wt_last write accepted after that edge, so a held
last descriptor of the next subframe of the same parity never sees the old weights as loaded. The
last descriptor of every subframe, even one whose configuration enables no set, waits for its buffer
to be loaded.

Descriptor format
-----------------

A descriptor is two beats on the descriptor port, the header with desc_first high and then the
payload with desc_first low.

========  =========  ==========================================================================
Bits      Field      Meaning
========  =========  ==========================================================================
15:0      rnti       RNTI, masks the CRC
16        set        EPDCCH set (0 or 1)
19:17     al_code    aggregation level 1, 2, 4, 8, 16 or 32 as code 0 to 5
24:20     ecce       first ECCE of the candidate within its set
31:25     length     payload length A in bits, 1 to 64
35:32     subframe   subframe number, 0 to 9
45:36     sfn        system frame number, 0 to 1023
46        last       last descriptor of the subframe
63:47     reserved   ignored
========  =========  ==========================================================================

The payload beat carries the DCI bits right-aligned, with the first bit a(0) in bit A-1 and the
last bit a(A-1) in bit 0. Bits above A-1 are ignored.

Encoding
--------

CRC. The 16 parity bits p(0) to p(15) of TS 36.212 section 5.1.1 (generator D^16 + D^12 + D^5 +
1, register cleared, a(0) first) are appended after the payload, each XORed with one RNTI bit,
MSB first: c(A + k) = p(k) XOR rnti[15 - k]. K = A + 16 is at most 80.

Convolutional code. The rate-1/3 tail-biting code of TS 36.212 section 5.1.3.1 starts with its
shift register loaded from c(K-1) to c(K-6). Its three outputs for input c(k) are

* d0(k) = c(k) ^ c(k-2) ^ c(k-3) ^ c(k-5) ^ c(k-6) (generator 133 octal),
* d1(k) = c(k) ^ c(k-1) ^ c(k-2) ^ c(k-3) ^ c(k-6) (171 octal),
* d2(k) = c(k) ^ c(k-1) ^ c(k-2) ^ c(k-4) ^ c(k-6) (165 octal),

with indices taken modulo K.

Sub-block interleaving. Each output stream is written row by row into R = ceil(K / 32) rows of 32
columns after N_D = 32 R - K dummy bits. The columns are permuted by the pattern 1, 17, 9, 25, 5,
21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31, 0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14,
30 and read column by column. The three interleaved streams are concatenated, d0 first, into the
circular buffer of 96 R positions.

Circular buffer in the coded RAM. The encoder writes the circular buffer with its dummy positions
removed, so that a DCI's coded RAM slot holds exactly the 3K bits that rate matching reads, in
order. Rate matching then reads them cyclically from bit 0 for as many bits as the candidate has,
E = 2 x (number of resource elements that the candidate gets). The slot of DCI n (0 to 15, its
position in the subframe) is words 16n to 16n + 7 of coded RAM ``f``, bit j of the buffer in bit
j mod 32 of word 16n + j / 32.

Scrambling. Each DCI's bits b(i) are XORed with the Gold sequence c(i) of TS 36.211 section 7.2,
restarted for every DCI with c_init = 512 x subframe + n_ID of the DCI's set (TS 36.211 section
6.8A.2, with n_s / 2 rounded down equal to the subframe number).

QPSK. Bits b(2i) and b(2i+1) form symbol i. The block keeps the two bits and never forms the
scaled values: the in-phase sign is 1 - 2 b(2i) and the quadrature sign 1 - 2 b(2i + 1).

Resource mapping
----------------

PRB pairs. Each enabled set m has N_RB = 2, 4 or 8 PRB pairs, listed in ascending PRB order as
entries 0 to N_RB - 1. The sets hold 4 N_RB ECCEs each.

EREGs (TS 36.211 section 6.2.4A). In every PRB pair the 144 resource elements that are not DMRS
positions are numbered i = 0 to 143, subcarrier first and then symbol. Element i belongs to EREG
i mod 16 and is its (i / 16)-th element. The DMRS positions are symbols 5, 6, 12 and 13 at
subcarriers 0, 1, 5, 6, 10 and 11, whether or not DMRS is sent there.

ECCEs (TS 36.211 section 6.8A.1). ECCE n of a set holds four EREGs, for j = 0 to 3:

* localized: EREG (n mod 4) + 4j of entry n / 4,
* distributed: EREG n / N_RB + 4j of entry (n + j max(1, N_RB / 4)) mod N_RB.

Candidate. A DCI with aggregation level L and first ECCE n0 uses ECCEs n0 to n0 + L - 1 of its
set.

Antenna port (TS 36.211 section 6.8A.5). A localized DCI uses one port, 107 + n', with n' = (n0
mod 4) + (rnti mod min(L, 4)). A distributed DCI uses ports 107 and 109 alternately within each
EREG: the even elements of an EREG (as numbered above) go on port 107 and the odd ones on port
109, counted over all nine elements whether or not they carry EPDCCH.

Skipped elements. The mapper gives a symbol only to a candidate's element that is not

* in the control region (symbol below the start symbol, 1 to 4),
* a CRS position of the configured ports (TS 36.211 section 6.10.1.2, v_shift = cell ID mod 6):
  with one port, subcarriers k = v_shift mod 6 in symbols 0 and 7 and k = (v_shift + 3) mod 6 in
  symbols 4 and 11 (every six subcarriers); with two ports, k = v_shift mod 3 in symbols 0, 4, 7
  and 11 (every three); with four ports, symbols 1 and 8 as well,
* a CSI-RS position, in a subframe whose bit is set in the CSI subframe mask, of any four-port
  CSI-RS configuration whose bit is set in the CSI bitmap (TS 36.211 section 6.10.5.2).

The sixteen bits of the CSI bitmap select the four-port configurations below. Each takes
subcarriers k' and k' - 6 in subframe symbols l and l + 1.

======  ======  ====  ====  ======  ======  ====  ====
Bit     Config  k'    l     Bit     Config  k'    l
======  ======  ====  ====  ======  ======  ====  ====
0       0       9     5     8       8       6     9
1       1       11    9     9       9       8     12
2       2       9     9     10      20      11    8
3       3       7     9     11      21      9     8
4       4       9     12    12      22      7     8
5       5       8     5     13      23      10    8
6       6       10    9     14      24      8     8
7       7       8     9     15      25      6     8
======  ======  ====  ====  ======  ======  ====  ====

Order. Symbols go to elements in order of symbol, then PRB index, then subcarrier (TS 36.211
section 6.8A.5), over all the candidate's PRB pairs. The candidate's bit count E follows from the
same rule, and rate matching runs until the mapper has no element left.

Grid. PRB slot s is the rank (0 to 15) of a PRB pair in ascending PRB index over the union of the
enabled sets. Slot s lives in grid bank s mod 4, bank half ``f``. Element e = 12 l + k (symbol l,
subcarrier k, 0 to 167) of slot s is nibble e mod 8 of word 128 f + 21 (s / 4) + e / 8. A nibble
holds the symbol bits in 1:0 (bit 0 from b(2i), bit 1 from b(2i + 1)) and the port less 107 in
3:2. Every code is legal, so the grid itself never marks an element empty.

Occupancy record. Each grid half has, in flops, one bit per slot and EREG (256) and one per slot
and port (64). When the mapper starts a DCI it sets the EREG bits of all the candidate's EREGs.
It sets a port bit whenever it writes an element of that port into that slot. Both records of a
half clear in one cycle when the half's subframe completes.

DMRS
----

dmrs_gen follows TS 36.211 section 6.10.3A.2 with n_SCID = 2, one sequence per set and subframe,
c_init = (subframe + 1)(2 n_ID + 1) 2^16 + 2. At PRB index n_PRB the DMRS element of port p, at
symbol index l' = 0 to 3 (symbols 5, 6, 12, 13) and m' = 0 to 2, is

* subcarrier 5 m' + 1 for ports 107 and 108, 5 m' for ports 109 and 110,
* sign of I: w(l') (1 - 2 c(2 r)), sign of Q: w(l') (1 - 2 c(2 r + 1)), with r = 330 l' + 3 n_PRB
  + m',
* w(l') the cover code of the port, [+1 +1 +1 +1] for ports 107 and 109 and [+1 -1 +1 -1] for 108
  and 110, read at l' when m' + n_PRB is even and at 3 - l' when it is odd.

DMRS is sent on a port of a slot only where that slot's port bit is set in the occupancy record. This
differs from TS 36.211 section 6.10.3A.1, which sends the DMRS of each of the EPDCCH's ports on
every PRB pair it is mapped to, only in a distributed set whose surviving elements in a pair all
fall on one port. That needs several CSI-RS configurations at once, and the block then leaves the
other port's DMRS out of that pair.

Precoding and drain
-------------------

Weights. Buffer b holds, for each slot s, port p (0 to 3 for 107 to 110) and antenna a, a complex
weight W with 14-bit two's-complement I and Q, read as value / 8192.

Zero rule. For element (k, l) of slot s the drain sends on antenna a:

* at a DMRS position, the sum over the two ports of the position's CDM group (107 and 108 at
  subcarriers 1, 6, 11, 109 and 110 at 0, 5, 10) whose port bit is set, of W(s, p, a) times that
  port's DMRS element,
* elsewhere, if the element's EREG bit is set and the element is not in the control region, a CRS
  or a CSI-RS position, W(s, p, a) times the grid's symbol with p the grid's port,
* zero otherwise, whatever the grid half held before.

Arithmetic. A symbol is x = sI + j sQ with signs sI and sQ. The product is I = WI sI - WQ sQ and
Q = WI sQ + WQ sI, exact in 16 bits. The DMRS sum of two ports is saturated to -32768 to 32767.
Nothing is rounded, so the output is the weighted sum in units of 2^-13 and the combiner applies
the 1 / sqrt(2) of QPSK in its own gain.

Output order. Slots go out in ascending order, each with all 168 elements, symbol by symbol and
subcarrier by subcarrier within a symbol. ant_last marks the subframe's last beat. At eight lanes
one beat can leave every cycle, at four lanes every second cycle.

Pipeline. A grid word holds eight elements, so the precoder reads a bank at most once in eight
cycles. The read goes out on edge 0, is captured by the wrapper's read register on edge 1, the
element and its DMRS are selected on edge 2, the weights are selected and the symbol rotation is
applied on edge 3, the sums are formed and saturated on edge 4, and the output register loads on
edge 5. At four lanes the upper antennas' sums go straight into the output register, so they too
arrive by edge 5.

Weight cache. The precoder holds the weights of the slot it drains and of the next slot in two
flop halves of 4 x 8 x 30 bits, and loads the next half from the weight RAM (16 words) while the
current slot drains. Each weight is stored as the 15-bit difference WI - WQ and sum WI + WQ, which
are formed as its word enters the next half, so the lanes only select, swap and invert them.

Configuration and commit
------------------------

The host writes the cell and set registers and then the commit register, which names the time (SFN
and subframe) from which the new configuration applies. A commit first validates the written
values and computes the slot table. A configuration that is not valid is rejected with an error
bit and changes nothing. A valid one becomes the pending configuration, and replaces a pending one
that has not taken effect.

A configuration is valid when the CRS code is 0 to 2, the start symbol is 1 to 4, and for each
enabled set the PRB count code is 0 to 2 and its N_RB PRB entries are below 100 and strictly
ascending, the two enabled sets share no PRB, and the commit's subframe is 0 to 9. The validation
works on a copy taken with the commit write, so register writes during it are free. A commit
written while the previous one is still being validated waits, and its write response comes after
that validation ends.

At the start of each subframe with time t, the snapshot takes the pending configuration if there is
one and (t - t_commit) mod 10240 is below 5120, and the active one otherwise. Once a snapshot has
taken the pending configuration, the cfg side makes it the active one. After a cfg reset both are the defaults, which enable no
set. A snapshot and a commit on the same edge see each other's old values, so the snapshot takes
the configuration that was committed before that edge.

Errors
------

A DCI is skipped, with its own sticky error bit, when its set is not enabled, its aggregation level
code is above 5 or above what the set holds, its first ECCE is not a multiple of L or its ECCEs run
past the set, its ECCEs overlap those of an earlier DCI of the same set and subframe, or its length
is 0 or above 64. When several checks fail, only the first in this order sets its bit. A skipped
DCI writes nothing into the grid.

The descriptor port resynchronizes on desc_first. After a core reset, and whenever a beat arrives
out of order (a payload without a header, or a header while a payload is expected), beats are
discarded until a header arrives, and the framing error bit is set. A header that arrives while a
payload is expected starts a new descriptor and the earlier header is dropped. A header opens its
subframe when it is taken, so a dropped header of another time leaves a subframe that the next
header aborts.

A subframe closes only at its last flag. Descriptors beyond the sixteenth of a subframe are dropped
with the overflow bit set, and the last flag still closes the subframe. A header with another time
while a subframe is collecting aborts that subframe: its DCIs produce no output, it completes
without output beats, and the abort bit is set. A header with a subframe number above 9 is dropped
with the framing bit set and aborts nothing. The framing bit is set only when a beat is discarded. A
sticky error bit that is set by the core and cleared by a write to the ERROR register on the same
edge stays set.

Clocks, resets and test
-----------------------

cfg_clk is core_clk divided by two in the clock generator and reaches the block as its own port,
its rising edges aligned with every other core_clk rising edge. The two clocks are timed together.
Nothing crosses between them through a synchronizer.

Each domain has its own reset input, core_rst_n and cfg_rst_n, each passed through a ``reset_sync``
of two flip-flops on its own clock that synchronizes both assertion and release. Every flip-flop of
the domain resets synchronously from that output, so that a reset of one domain reaches the other
only through timed paths. test_mode bypasses the synchronizers. A domain leaves reset on the second rising edge of its
clock after its reset input rises, and its ports take a transfer offered in the cycle after that
edge.

========================  =================================================================
Reset                     Effect
========================  =================================================================
core alone                The subframes in flight are dropped, the queues and the occupancy
                          records are cleared, both weight buffers become free (weights must be
                          written again) and the stream stops without ant_last. desc_ready,
                          wt_ready and ant_valid are low during the reset.
cfg alone                 The registers return to their defaults (no set enabled) and the AXI
                          ready signals are low during the reset. The core finishes the
                          subframes in flight from their snapshots. Core sticky status is not
                          cleared.
========================  =================================================================

=========  =========  =======  ==========================================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  ==========================================
func       0          0        core_clk 7.44 ns, cfg_clk 14.88 ns
shift      1          1        both 40 ns (25 MHz)
capture    1          0        the functional periods
=========  =========  =======  ==========================================

Every flip-flop is a scan flip-flop, in eight chains: chain 7 on cfg_clk and chains 0 to 6 on
core_clk, balanced within 10%, stitched by location. Clock gates (``clock_gate`` on
sg13g2_slgcp_1, test enable from scan_en) sit on the weight cache halves, the lanes, the mapper's
mask registers and the configuration snapshots.

Memories
--------

================  ===============================  ===================================================
Instance          Macro                            Contents
================  ===============================  ===================================================
u_desc_ram        RM_IHPSG13_1P_64x64_c2_bm_bist   half f at words 32 f to 32 f + 31, DCI n header at
                                                   32 f + 2 n, payload at 32 f + 2 n + 1
u_coded_ram0, 1   RM_IHPSG13_1P_256x32_c2_bm_bist  RAM f, 16 words a DCI, 8 used at most (240 bits)
u_grid_ram0 to 3  RM_IHPSG13_1P_256x32_c2_bm_bist  bank b, half f at words 128 f to 128 f + 83
u_weight_ram0, 1  RM_IHPSG13_1P_256x64_c2_bm_bist  buffer b, word 16 s + 4 p + j holds antennas 2j and
                                                   2j + 1 of slot s and port p
================  ===============================  ===================================================

Every macro's read data is captured by a register in its wrapper, with no logic in that cycle,
because the macros' clock-to-output of 5.1 to 5.3 ns at the slow corner leaves about 1.4 ns of
the period. A_DLY is tied high and the BIST pins are tied inactive in the wrappers.

Units and their interfaces
--------------------------

The units talk through the signals below, all on core_clk, all registered at their source unless
marked. ``valid`` and ``ready`` follow the usual handshake: a transfer takes place on an edge where
both are high, and valid, once high, stays high with its data until the transfer.

Configuration records use the layout of ``rtl/epdcch_cfg.vh`` (434 bits). subframe_ctrl keeps the
two snapshots, ``snap_cfg_0`` and ``snap_cfg_1``, with their times ``snap_time_0`` and
``snap_time_1`` (14 bits, 10 SFN + subframe), and every unit selects the one of its subframe's
index ``f``.

Job stream from dci_encoder to ereg_mapper (``job_*``). One job per DCI that passed its checks,
in order, and one end job per subframe after its last DCI. Fields: ``job_end`` (1 for the end
job), ``job_abort`` (on the end job, the subframe was aborted), ``job_f``, ``job_set``,
``job_al_code``, ``job_ecce`` (5 bits), ``job_rnti``. The encoder sends a DCI's job once its coded
RAM slot is written.

Symbol stream from symbol_source to ereg_mapper (``sym_valid``, ``sym_ready``, ``sym_bits[1:0]``).
symbol_source follows the job stream itself (it sees the same transfers) and produces the scrambled
symbols of the current DCI in order, as many as the mapper takes. The mapper pulses ``map_dci_done``
when it has written the DCI's last element, and symbol_source then drops the rest and moves on.

Grid writes from ereg_mapper to scatter_arbiter: ``wr_valid[3:0]``, ``wr_ready[3:0]``, one queue
per bank, each with ``wr_addr`` (8 bits), ``wr_nibble`` (3 bits) and ``wr_code`` (4 bits). The
arbiter's queues hold two entries. A precoder read of a bank wins over the queue's head in the same
cycle, and the head is written on the next cycle, so a conflict costs one cycle.

Precoder reads: ``rd_valid[3:0]``, ``rd_addr`` (8 bits, shared), and the read registers'
``rd_data`` of each bank. Wrapper read timing: the macro samples the address on edge 0, and the
wrapper's read register holds the word from edge 1 until its next read. The arbiter never refuses a read.

Drain control: ereg_mapper pulses ``map_done`` with ``map_done_f`` when it has taken the end job of
subframe f and written all its elements. subframe_ctrl then starts the drain with ``drain_start``
and ``drain_f``, once the previous drain has ended. The precoder pulses ``drain_done`` after the
last beat, or at once when the subframe has no slot or was aborted. subframe_ctrl then releases
index f and the subframe's weight buffer, and clears the grid half's occupancy with
``occ_clear[1:0]``.

Weights: weight_store reports ``wt_loaded[1:0]`` (buffer holds complete weights, from the write with
wt_last to the release) to desc_queue, takes ``wt_release[1:0]`` from subframe_ctrl, and serves
``cache_rd_*`` reads from the precoder (buffer, slot, 16 words, one word a cycle, with the wrapper's read timing).

Sizes and budgets
-----------------

Memory sizes
~~~~~~~~~~~~

Every memory is sized by the largest subframe, sixteen DCIs in sixteen PRB pairs.

==============  ==================================================  =========  ================
Memory          Need                                                Provided   Use
==============  ==================================================  =========  ================
Descriptors     2 subframes x 16 DCIs x 2 beats of 64 bits          64 x 64    64 of 64 words
Coded slot      3 x 32 x ceil(80 / 32) = 288 positions at K = 80    16 words   288 of 512 bits
Coded RAM       16 slots of 16 words                                256 x 32   144 of 256 words
Grid bank half  4 slots x 168 elements x 4 bits = 84 words          128 words  84 of 128 words
Weights         16 slots x 4 ports x 8 antennas, two 28-bit         256 x 64   256 words, 56 of
                weights a word                                                 64 bits
==============  ==================================================  =========  ================

The coded slot is sized for the largest circular buffer with its dummy positions, 288 bits in 9
words. The 240 coded bits that remain when the dummy positions are left out take 8 words.

Logic size
~~~~~~~~~~

The requirements estimated about 31,000 cells. The frozen RTL at LANES 4 synthesizes flat to
40,318 cells with 8,701 flip-flops and 708,819 um2 (run r03, commit 953d6f6). That is the
block's size. The function was neither padded nor cut to approach the estimate. The table gives
it by unit, from ``make unit-sizes`` in run r09, which runs the same synthesis with each unit of
the top level kept as its own module.

=========================  =========  ===========  ============
Unit                       Cells      Flip-flops   Area (um2)
=========================  =========  ===========  ============
precoder (4 lanes)         12,736     3,108        234,396
ereg_mapper                7,484      1,397        119,305
cfg_regs                   6,661      1,409        112,848
dci_encoder                5,350      665          75,388
dmrs_gen                   5,109      701          76,942
subframe_ctrl              2,395      1,055        60,707
symbol_source              2,023      222          26,676
desc_queue                 1,196      200          18,146
scatter_arbiter            1,098      173          16,355
weight_store               502        82           7,838
Nine SRAM wrappers         447        384          19,334
Two reset synchronizers    14         4            290
Top level                  12         0            91
Sum of the units           45,027     9,400        768,316
Flat synthesis             40,318     8,701        708,819
=========================  =========  ===========  ============

The sum of the units is 11.7% above the flat count in cells and 8.4% in area, because flat
synthesis optimizes across the units. Most of the 699 flip-flops that it saves are configuration
bits that no unit reads. The configuration copies are 434 bits wide, and the units read 274 of
them.

The weight cache (1,856 flip-flops in the flat netlist), the occupancy records (640) and the
snapshots (548) hold 35% of the flip-flops, not most of them. cfg_regs (1,087) and the precoder's
output register, skid buffer and beat register (672) come next. The rest are pipeline and working
registers spread over the mapper, the DMRS generator, the encoder and the lanes.

Macro area and die
~~~~~~~~~~~~~~~~~~

==================================  =====  ================  ===========
Macro                               Count  Size (um)         Area (um2)
==================================  =====  ================  ===========
RM_IHPSG13_1P_64x64_c2_bm_bist      1      784.48 x 64.36         50,489
RM_IHPSG13_1P_256x32_c2_bm_bist     6      416.64 x 118.78       296,931
RM_IHPSG13_1P_256x64_c2_bm_bist     2      784.48 x 118.78       186,361
Total                               9                            533,781
==================================  =====  ================  ===========

The core is a 3:2 rectangle of width W and height H. The keep-out takes W / 5 by H / 4, which is
5% of the core. The cells, with their scan flip-flops, and the macros fill 53% of the rest:

::

   0.53 x 0.95 x W x H = A_cells + A_macros,   W = 1.5 H
   H = sqrt((A_cells + A_macros) / (0.53 x 0.95 x 1.5))

A_macros is 533,781 um2. A_cells is the standard-cell area of the synthesized netlist after scan
replacement, and the die is filled in at RTL freeze, when the outline joins the limits. The macros
alone need a core of at least 1,261 x 841 um. The synthesized 40,318 cells take 708,819 um2, and
904,464 um2 once their flip-flops are scan flip-flops, so the core comes to about 2,070 x 1,380
um. Sign-off's utilisation_pct divides by the whole core and reads 0.95 x 53%, about 50%, for the
same layout.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 953d6f6, with LANES 4. Its synthesis with scan flip-flops gives
A_cells = 904,464 um2, so the formula above asks for a core of about 2,856,000 um2. On the
cells' grid that is a core of 2,073.60 x 1,375.92 um (from 11.52, 11.34 to 2,085.12, 1,387.26 um)
in a die of 2,096.64 x 1,398.60 um, at 52.99% of the core less the keep-out. This outline is the
one that joins the limits. A later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded with it.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes three places in the RTL, each because a stage report showed repair stopping
there. None of them changes what is seen at the ports or in the registers.

==========================  =====================================================  ====================================
Unit                        Change                                                 Reason
==========================  =====================================================  ====================================
ereg_mapper                 The selected slot, the write flag, the record half      Placement (+0.186 ns) and the clock
                            and the candidate word are registered one cycle         tree stage (+0.084 ns) stopped on
                            ahead of the 16-way decode that sets the occupancy      the record update in release 1.0,
                            records. The job end waits for that register's last     against the 0.3 ns that each
                            write as well, so no reader sees a record before it     carries
                            is complete.
ereg_mapper                 A local copy of the write request (``wr_pending``,      The routed block's worst path in run
                            ``wr_bank``) drives the write handshake, so             r13 was wr_valid[1] to wr_addr[6]
                            ``wr_valid`` only drives the long wires to the bank     (-0.108 ns), where wr_valid's flip-
                            queues.                                                 flop drove 0.18 pF of wire
symbol_source               The arriving coded word is shifted by the fill before   The placement's next family ran from
                            the take, and the take then only selects the word or    map_dci_done and sym_ready through
                            the same word two bits lower.                           the take into the 64-bit shift
==========================  =====================================================  ====================================

The record register adds 22 scan flip-flops (about 1,300 um2). Since the die is an input of the
floorplan from this point on (see `Floorplan`_), the outline stays as frozen and the utilization
at the floorplan becomes 53.08%.

Drain and latency
~~~~~~~~~~~~~~~~~

A full region is 16 PRB pairs of 168 elements, 2,688 elements. Each element takes 8 / LANES
cycles, and the drain adds about 25 cycles for the first slot's weight-cache load (16 words, data
one edge after the address) and the five-edge pipeline.

=====  ==================  ===============================  =============
LANES  Drain (cycles)      Scaled to eight lanes            Goal
=====  ==================  ===============================  =============
8      2,688 + 25 = 2,713  2,713                            2,760
4      5,376 + 25 = 5,401  2,701                            2,760
=====  ==================  ===============================  =============

The latency runs from the acceptance of a subframe's last descriptor to its last output beat, with
ant_ready high. The bound is one OFDM symbol, 134.4 MHz x 1 ms / 14 = 9,600 cycles. The worst case
is 16 DCIs sent back to back at the end of a full 16-pair region with 2,304 QPSK symbols (144
non-DMRS elements in each pair, more than any configuration reaches, because the control region
takes at least one symbol).

When descriptors arrive spread out, the mapping of earlier DCIs overlaps the arrival of later
ones, and only the last DCI's encode and mapping remain after the acceptance. When they arrive
back to back, the encoder works ahead on the next DCI while the mapper handles the current one, so
only the first encode is exposed. Either way, one encode of about 100 cycles shows in the latency.

=======  ========  ========  ===================================================
Step     4 lanes   8 lanes   Basis
=======  ========  ========  ===================================================
Intake   32        32        all 32 beats, counted although most of them come
                             before the acceptance
Encode   100       100       the one exposed encode
Mapping  2,650     2,650     2,304 symbols at one a cycle, and about 350 cycles
                             for the masks of each symbol and DCI
Drain    5,401     2,713     from the table above
Total    8,183     5,495
Margin   1,417     4,105     against 9,600
=======  ========  ========  ===================================================

The last descriptor waits until every earlier subframe has completed and its weights are loaded.
No drain of another subframe runs after the acceptance, so the mapping meets no bank conflict and
the drain starts as soon as the mapping ends.

SRAM timing
~~~~~~~~~~~

The macros' clock-to-output at the slow corner is 5.1 to 5.3 ns. With the 5% late derate on
5.3 ns and the 0.22 ns setup uncertainty, 7.44 - 0.22 - 1.05 x 5.3 = 1.65 ns of the period is
left (1.87 ns at 5.1 ns). That time must cover the wire to the wrapper's read register, the
register's setup time and the derate on the part of the two clock paths that is not shared.
Allowing about 0.25 ns for these leaves about 1.4 ns of slack. The read register is therefore
placed at the macro's pin edge, with no logic ahead of it, and DOUT drives at most 64 fF.

On the input side the address and control setup is under 0.9 ns, so 7.44 - 0.22 - 0.9 = 6.32 ns
remain for the flip-flop, the logic and the wire ahead of a macro input, before derates.

Hold at the macro inputs is worst at the slow corner, up to 1.04 ns (0.40 ns at the fast corner),
plus the 0.05 ns hold uncertainty. A launching flip-flop's clock-to-output at the slow corner is
about 0.4 ns, so about 0.7 ns must be added ahead of each macro input, about one delay cell each.
The macros have 865 such inputs (address, data, bit mask, MEN, WEN and REN), 137 on the 64x64
macro, 75 on each 256x32 and 139 on each 256x64. The delay cells take about 0.7 ns of the 6.32 ns
above at the slow corner. Clocking a macro earlier helps its read path and its input hold by the
same amount and costs its input setup that amount.

Port budgets
~~~~~~~~~~~~

A budget is the time that the outside takes of the period, counted from the mean clock arrival at
the port registers. Every port is registered inside the block, so the rest of the period, less
the 0.22 ns setup uncertainty, is left for the wire and the register. The ready signals carry
their interface's budget.

==============  =========================================  ========  =========  ===========
Interface       Ports                                      Clock     In, out    Left inside
==============  =========================================  ========  =========  ===========
Descriptors     desc_valid, desc_first, desc_data in,      core_clk  3.7 ns     3.52 ns
                desc_ready out
Weights         wt_valid, wt_last, wt_addr, wt_data in,    core_clk  2.6 ns     4.62 ns
                wt_ready out
Antenna stream  ant_ready in, ant_valid, ant_data,         core_clk  3.0 ns     4.22 ns
                ant_prb, ant_symbol, ant_subcarrier,
                ant_last out
AXI4-Lite       s_axi_*                                    cfg_clk   6.7 ns     7.96 ns
Other ports     test_mode, scan_en, scan_in, scan_out,     either    3.7 ns     3.52 ns
                core_rst_n, cfg_rst_n                                           (core_clk)
Scan shift      every port                                 both at   16 ns      23.78 ns
                                                           40 ns
==============  =========================================  ========  =========  ===========

The resets are asynchronous, but their path to the first stage of their ``reset_sync`` is timed
against the catch-all budget like any other input. Every input is driven by sg13g2_buf_4 and every
output drives 10 fF. Paths between core_clk and cfg_clk get one core_clk period, because every
cfg_clk edge coincides with a core_clk edge.

Floorplan
---------

The die followed from the utilization formula in `Macro area and die`_ until RTL freeze. The
cells with their scan flip-flops and the macros were divided by 0.53, and the die width was the one
at which the core less the keep-out holds that area, with the height at two thirds of the width.
From release 1.1 on, the floorplan stage takes the frozen outline (``die_width`` and
``die_height`` in flow/settings.tcl) as an input and reports the utilization that results, so
that a later netlist cannot move the die out of the limits' window. The CI floorplan check compares
the die with the outline. The core margin is 11.34 um, rounded up to whole sites (11.52 um) and
rows (11.34 um), and the core is snapped to whole sites and rows. The keep-out takes a fifth of the die's
width and a quarter of its height, measured from the die's corner, so inside the core it is a
little smaller than the plan's W / 5 by H / 4.

For the frozen RTL the formula works out as follows.

====================================  ======================
Quantity                              Value
====================================  ======================
Cells with scan flip-flops            904,464 um2
Macros                                533,781 um2
Area needed at 53%                    2,713,670 um2
Core                                  2,073.60 x 1,375.92 um
Keep-out inside the core              408.00 x 340.20 um
Core less the keep-out                2,714,306 um2
Utilization at the floorplan          52.99%
====================================  ======================

The keep-out runs from x = 1,677.12 um to the die's east edge and from y = 1,047.06 um to its north
edge (419.52 x 351.54 um). It is an obstruction on Metal1 to Metal5 and TopMetal1 and a placement
blockage that also covers the row below it, whose upper rail lies on the keep-out's edge.

Macro placement
~~~~~~~~~~~~~~~

The macros are placed in three bands that follow the data flow. Descriptors enter at the
north-west and pass through the encoder into the coded RAMs, the mapper scatters symbols into the
grid banks in the middle, and the precoder reads the banks and the weights and sends the antenna
stream east. The kit's SRAMs have all their pins on the bottom edge, so R0 faces the pins south
and MX faces them north, and every pin edge faces the logic that uses it.

================  ======  =======  ========================  =========================================
Instance          Orient  Pins     Lower-left corner (um)    Place and reason
================  ======  =======  ========================  =========================================
u_desc_ram        R0      south    11.52, 1,319.22           north-west corner, above the intake and
                                                             the encoder
u_coded_ram0      R0      south    816.00, 1,266.30          against the north edge, 20 um east of
                                                             the descriptor RAM
u_coded_ram1      MX      north    816.00, 1,092.42          below C0, both facing one 55 um pin
                                                             channel that the encoder writes and rate
                                                             matching reads
u_grid_ram0, 1    R0      south    622.08 and 1,058.88,      upper pair of the grid band
                                   695.52
u_grid_ram2, 3    MX      north    622.08 and 1,058.88,      lower pair, facing G0 and G1 across the
                                   453.60                    scatter and read channel
u_weight_ram0     MX      north    11.52, 11.34              south-west corner
u_weight_ram1     MX      north    1,300.32, 11.34           south-east corner, with the weight port
                                                             between the two
================  ======  =======  ========================  =========================================

The grid band is centred between the weight RAMs and the coded RAMs. Its channel is twice the pin
channel, 123 um after rounding to rows, because it holds the four bank queues, the arbiter and the
banks' read registers, and the mapper's writes and the precoder's reads meet there at four short pin
edges. The east part below the keep-out holds no macro and is left to the precoder and its output
stage, next to the antenna pins.

Channels and halos
~~~~~~~~~~~~~~~~~~

A pin channel is 60 um wide where there is room and never less than 40 um. Other macro edges keep
a 20 um halo, and a strip of two rows (7.56 um) in front of every pin edge stays free of cells for
pin access. The floorplan stage stops when two macros come closer than that, when a macro reaches
into the keep-out, or when a pin channel has less than twice the area of one delay cell for every
signal input of its macro, because hold repair may put a delay cell in front of each of them.
The inputs counted include the tied BIST pins.

================  ======  ===================  ===========================
Macro             Inputs  Room before the      Area of one delay cell per
                          pins (um2)           input (um2)
================  ======  ===================  ===========================
u_desc_ram        276     36,439               4,507
u_coded_ram0, 1   152     8,329                2,482
u_grid_ram0 to 3  152     21,849               2,482
u_weight_ram0, 1  280     41,138               4,572
================  ======  ===================  ===========================

The coded RAMs' shared channel is the narrowest, with 3.4 times the area that their delay cells
need.

Pins
~~~~

Port groups are placed evenly along a span of their edge, in name and bit order, on Metal3 on the
west and east edges and on Metal2 on the south edge. Spans are fractions of the die height, from
south to north.

==========================  =====  ========================================  ===================
Ports                       Edge   Span                                      Count
==========================  =====  ========================================  ===================
test_mode, scan_en,         west   0.02 to 0.12                              18
scan_in, scan_out
s_axi_*                     west   0.14 to 0.46                              106
clocks and resets           west   0.48 to 0.52                              4
desc_*                      west   0.54 to 0.86                              67
wt_*                        south  the weight RAMs' inner edges, less the    76
                                   halo (816.00 to 1,280.32 um)
ant_*                       east   0.02 to 0.72 (28 to 1,007 um), at least   274
                                   20 um below the keep-out
==========================  =====  ========================================  ===================

The antenna stream is placed bit by bit from the south, antenna 0 first, with the tags above
antenna 7.

Utilization
~~~~~~~~~~~

The 53% is counted at the floorplan, before the tools add cells. Tie cells, port and repair
buffers, the clock tree and hold delay cells then raise it. Global placement spreads the cells to
a density of 0.60, since they fill about 40% of the area that the macros, halos and keep-out leave.
The figures below are over the core less the keep-out, from the stage summaries.

================================  =========  ===========================  ===========================  ===========================
Stage                             Cells      Utilization (run r07)        Utilization (r08, r10, r12)  Utilization (r19, release 1.1)  Utilization (r24, release 1.2)
================================  =========  ===========================  ===========================  ==============================  ==============================
Floorplan                         49,860     52.99%                       52.99%                       53.13%                          53.13%
Placement                         56,981     55.54%                       53.40% (48,962 cells)        53.60% (49,481 cells)           53.60% (49,481 cells)
Clock tree                        59,662     59.54%                       57.38% (51,591 cells)        57.59% (52,090 cells)           55.59% (52,110 cells)
Final                             59,919     59.66%                       57.49% (51,834 cells)        58.26% (52,911 cells)           56.32% (52,971 cells)
================================  =========  ===========================  ===========================  ==============================  ==============================

From r08 on, the placement stage lets nearby constant loads share a tie cell, which removed about
8,000 of the 9,850 tie cells that repair_tie_fanout places at the floorplan. The floorplan keeps
one tie cell a load, so that the outline sized from it stays as frozen.

.. image:: ../runs/img/r24_final.png

The routed block of runs r23 and r24, release 1.2 (the same layout). The keep-out is the empty
corner at the north-east.

Power grid
----------

The block has one supply pair, VDD and VSS, which also feeds the SRAM arrays (VDDARRAY! is tied to
VDD). The grid has three layers.

==========  ===========  =======  =========================  ===========================================
Layer       Direction    Width    Pitch                      Use
==========  ===========  =======  =========================  ===========================================
Metal1      horizontal   0.44 um  every row (3.78 um)        cell rails
Metal5      horizontal   2.0 um   30.24 um for each net      over the macros only, to their Metal4
                                                             supply pins
TopMetal1   vertical     4.0 um   60.48 um for each net,     core straps and the block's power pins
                                  VDD and VSS alternating
==========  ===========  =======  =========================  ===========================================

The Metal1 rails connect to TopMetal1 by via stacks. The SRAMs' VDD!, VDDARRAY! and VSS! pins run
upright on Metal4 over the whole macro, and its VDD! pins are 38.8 um tall. A Metal5 strap
of each net every 30.24 um therefore crosses every supply pin at least once, and each crossing gets
a Metal4 to Metal5 via. The Metal5 straps connect up to TopMetal1. Outside the macros Metal5 is
left to signals.

The keep-out gets a TopMetal1 obstruction before the grid is built, so that every strap stops at
its edge and the block's grid stays out of the chip's quiet supply.

Feed and IR drop
~~~~~~~~~~~~~~~~

The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1 straps. The
integration notes assume a strap of each net every 100 um. ``scripts/power_sources.tcl`` turns that
into a feed point every 100 um along each TopMetal1 strap, starting half a pitch from its end, and
writes them into the sign-off configuration. At the outline above that gives 451 points on VDD and
462 on VSS.

The limit is 2.5% of 1.2 V, 30 mV on each rail. The workload draws 65.5 mW (run r10), about 55 mA, so with
some 450 feeds on each rail no cell is more than 50 um of TopMetal1 and 30 um of Metal1 rail from
a feed. The drop is set by the chip's strap pitch more than by the block's grid, and it must be
run again if the chip's pitch differs. On run r07's block the drop stayed within 0.11% on both
rails up to an 800 um pitch, and so did r10's (doc/integration.rst).

=====  =====  ============================  ===========================
Rail   Limit  Worst static drop (run r10)   Basis
=====  =====  ============================  ===========================
VDD    2.5%   0.70 mV (0.06%)               signoff ir, workload power
VSS    2.5%   0.68 mV (0.06%)               signoff ir, workload power
=====  =====  ============================  ===========================

Clock tree
----------

Each clock has a tree of its own, built from its port by the tree builder with plain buffers,
because the kit has no clock buffer. Leaf clusters take at most eight sinks within 60 um, since the
kit's fanout limit of 8 holds on clock nets too, and repeaters stand 300 um apart. The tree routes on
Metal2 to Metal5 with the default rule.

From release 1.2 on, the flow sizes the tree itself, before the clock tree stage's timing repair,
so that repair sees the final tree. Release 1.1's builder chose sg13g2_buf_16 for every stage and
put a repeater every 100 um, which made r19's trees 2,274 cells and 102,771 um2, 16 levels deep on
core_clk, and 34.37 mW of the workload's 66.05 mW. After the tree is built, the flow:

* removes the builder's latency buffers, whose balancing the flow's own steps replace,
* gives every tree net over the fanout limit of 8 a stage of buf_8 buffers, one for each group of
  eight loads, since the builder puts no buffer on the upper levels of a small gated branch that
  spans less than the repeater spacing (run r20),
* gives the flip-flops that hang on an inner net of the tree leaf buffers of their own, in groups
  of eight within 60 um, since those flip-flops were about 0.2 ns early,
* sizes each leaf buffer to the smallest of buf_4, buf_8 and buf_16 whose slow-corner output slew
  on its own load stays within 0.10 ns, and each inner stage to the smaller of buf_8 and buf_16
  within 0.07 ns, which leaves 50 to 80 ps for routing below the 150 ps clock-pin limit,
* delays the register tree's root with buf_8 cells to the latest gated branch, since a gated
  branch can only be delayed further, and then brings the other branches and cfg_clk to the free
  flip-flops as below,
* trims the leaf sizes one step at a time, keeping a step only where it brings the leaf's flip-flops
  nearer their clock's mean by more than 0.03 ns and the slew stays within 0.12 ns, and sizes up
  any leaf over 0.12 ns whatever its offset.

The global route stage repeats the balancing and the trim on the global routes. The first ECO round
sizes up any leaf still over 0.12 ns on the extracted block and trims the cfg_clk chain there (see
cfg_clk alignment below). A trim of every leaf to the mean on the extracted block was measured and
dropped: it gained 0.002 ns of skew for 616 um2 of tree area in run r21 and 0.028 ns for 697 um2 in
r22, which took the trees over their area target, while the skew without it is 0.234 ns (r23).

The tree is built with ``-apply_ndr none`` because repair after a tree with a non-default rule
stopped on ODB-0445 ("No undo_updateField support for type dbTechNonDefaultRule"). The cause is in
OpenROAD's journal. Buffering a net that carries a rule copies the rule onto the new net, and that
change is journalled under the rule's type instead of the net's. When repair_timing rolls back a
pass that did this, the undo does not know the type and stops. A rule given to the clock nets
after the tree and its repair survived repair_design, both kinds of repair_timing and
insert_buffer on run r13's clock tree database, since repair never buffers a clock net inside a
journal. The same hazard stands for the long_nets rule on signal nets, which setup repair at
global routing may buffer (it did not roll such a pass back in r13). The tree keeps the
default rule, and its branches are balanced again on the global routes instead (see Gated
branches below).

Nets across the SRAMs. The builder splits the sinks by geometry and does not see the macros, so a
few of its nets join buffers on opposite sides of the grid RAMs. No vertical layer crosses a macro
(Metal5, the only layer above it, runs east and west), so such a net is routed round the macro's
end. In run r07, clknet_7_76_0 was routed 1,530 um long against about 600 um estimated, and its
leaves were clocked 0.32 ns later than the clock tree stage had seen. After the tree is built,
every tree buffer whose parent net would have to go round a macro moves to the nearest net of the
same tree and depth that reaches it directly, when that is shorter than the detour. The buffer keeps
its depth, so the branch keeps its number of stages.

Gated branches. A clock gate stands in for two or three buffer stages of delay, but the builder
balances a gated branch by its number of levels, so gated flip-flops came out up to 0.22 ns before
the free ones. After the tree is built, sg13g2_buf_8 cells between each clock gate and its branch
(at most six) bring the branch's mean insertion delay to within 0.06 ns of the free flip-flops' mean,
or half a buffer's delay. Placement parasitics do not see the routes, and in run r13 the routed
branches' means spread from 2.385 to 2.628 ns about the free flip-flops' 2.470 ns. From release
1.1 on, the global route stage therefore balances the branches again on the global routes, adding
a buffer at a gate whose branch is early or taking out its newest one where the branch is late. A
late branch with no such buffer left moves its gate's clock pin one tree level up, onto the net
ahead of its leaf buffer, which brings it about 0.12 ns earlier. At run r14's global routes the
mapper's and the snapshots' branches were up to 0.27 ns late in this way.

The RTL places 15 clock gates (sg13g2_slgcp_1 in ``clock_gate``, test enable from scan_en): four
lanes, the weight cache halves, the output, skid, stage and tag registers of the precoder, three
groups of the mapper's mask registers and the two configuration snapshots. About half of the
core_clk flip-flops are gated. No tool adds, moves up or removes a clock gate.

SRAM clocks. The nine SRAM clock pins are taken off the clock before the tree is built, because the
tree builder would give them a tree of their own, far from their registers. Afterwards each gets
its own sg13g2_buf_4, placed 5 um beyond the halo in front of its pin and fed one level above the
nearest last inner net of the register tree. The own buffer takes the place of a tree stage, so the
SRAM is clocked about one leaf stage before its registers, which helps both its read path and
the hold check at its inputs (see `SRAM timing`_). It also keeps the SRAM's pin load off the leaf
nets, where it broke the 150 ps clock slew limit.

cfg_clk alignment. The tree builder sizes each clock alone, and cfg_clk's tree of about 1,100 sinks
comes out shorter than core_clk's of about 7,600. Paths between the two clocks are timed as
synchronous, so the difference would be skew on every one of them. The clock tree stage measures
the mean insertion delay of each clock's flip-flops at the slow corner and puts sg13g2_buf_4 cells
one after another at the cfg_clk port. Each cell adds about 0.13 ns, more than the 0.04 ns aim,
and in run r13 the chain ended 0.09 ns late. The chain is therefore built to end late by less than
one step, and its cells are then sized up to buf_8 or buf_16, nearest the port first, while that
brings cfg_clk's mean nearer core_clk's. The global route stage does the same again on the global
routes. In r19 cfg_clk still landed 0.118 ns early on the extracted block, because the global-route
estimate errs in opposite directions on the two trees, so from release 1.2 on the first ECO round
sizes the chain's buffers once more on the extracted block and routes their nets again. Only where
sizes alone leave cfg_clk more than 0.04 ns off does it add or remove one chain buffer.

Skew and insertion targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree's budget follows from the period and the worst path's setup budget. Of the 7.44 ns
period, the specification's setup uncertainty takes 0.22 ns. Placement closes every path with
ideal clocks and 0.3 ns more uncertainty, so every path keeps 0.3 ns for what the tree adds: the
difference between its launch and capture clock arrivals, including the 5% derates on the part of
the two clock paths that they do not share. The skew target between the launch and capture
registers of any path is therefore 0.3 ns at the slow corner, 4% of the period. Skew between
registers that share no path costs nothing, so the global skew has no limit of its own. Setup
repair after the tree takes care of the paths that come out over the target.

Insertion delay has no target of its own beyond the derates that it costs. With 2.4 ns of
insertion, a path whose two clock paths part at the root pays 10% of that, 0.24 ns, which is most
of the 0.3 ns. The SRAMs are clocked one leaf stage early, and cfg_clk's mean insertion is held to
within 0.04 ns of core_clk's when the chain is built.

The tree is measured at the clock pins of the flip-flops and SRAMs (``cts_clock.txt`` at the
clock tree stage, on placement parasitics, and ``final_clock.txt`` on the extracted final block).
Run r10 shares the clock tree and routing of run r08, and r12 rebuilt them with the same figures.

=======================================  ==============  ======================  ======================
Figure, slow corner                      Target          Clock tree (r08)        Final (r10)
=======================================  ==============  ======================  ======================
core_clk insertion, mean                 none            2.496 ns                2.532 ns
core_clk skew, all flip-flops            0.3 ns          0.382 ns                0.563 ns
core_clk skew, gated flip-flops                          0.207 ns                0.260 ns
SRAMs, mean against flip-flops           early           -0.118 ns               -0.101 ns
cfg_clk insertion, mean                  core_clk's      2.517 ns                2.486 ns
cfg_clk against core_clk, mean           0.04 ns         +0.021 ns               -0.046 ns
cfg_clk skew                             none            0.158 ns                0.175 ns
cfg_clk delay chain                                      10 buffers for          same
                                                         1.288 ns
Worst setup path, launch minus capture   0.3 ns          0.25 ns                 0.27 ns, 0.20 ns
                                                                                 after CRPR
=======================================  ==============  ======================  ======================

At the fast corner the final core_clk insertion is 1.111 ns with 0.286 ns of skew, and cfg_clk's
mean is 0.053 ns below core_clk's. The buffer chain keeps its match across corners because it is
built from the same buffers as the trees, where delay cells would scale differently between the
slow and fast corners.

The skew target is missed. Compared with run r07 (0.679 ns final), the gated branches no longer
come early, and the latest flip-flops came 0.19 ns after the clock tree stage's figure instead of
0.32 ns. The remaining spread sits in the east half of the register tree, under the branches
clkbuf_6_33_0, clkbuf_6_37_0 and clkbuf_6_38_0, where 697 flip-flops are clocked after 2.7 ns. The
nets that took the buffers moved off the SRAMs there carry up to eight leaf buffers over 200 to 300
um, and their leaves are the latest of the block. The worst setup path of the final block
(``u_ereg_mapper.occ_entry[0]_reg`` to ``occ_ereg_1[169]_reg``, +0.14 ns) is launched 0.27 ns later
than it is captured.

Run r12, the clean rebuild of release 1.0, repeats these figures exactly. ``make clock-paths``
traced every core_clk flip-flop's clock path on the final block and found two causes of the late
east half. The move step had taken any core_clk net of the same depth as a candidate, and it moved
the register subtree under clkbuf_2_2_2_core_clk_regs (976 flip-flops) onto a delay chain of the
gate tree, 0.27 ns after the rest of the register tree. And the latest flip-flops hung on three
leaf hops of 460 to 490 um, at about 0.1 ns of wire each. Two further attempts followed (records
r13 and its clock-tree-stage comparison):

=====================================  ==============  ==============  ==============
core_clk skew, slow corner             r12 (release)   same tree only  r13
=====================================  ==============  ==============  ==============
Clock tree stage, placement estimate   0.382 ns        0.281 ns        0.281 ns
Final block, OpenRCX                   0.563 ns        not routed      0.455 ns
=====================================  ==============  ==============  ==============

Keeping each move within its own tree brings the clock tree stage inside the 0.3 ns target, and
moving the long hops as well leaves the stage's skew as it is and gains 0.033 ns of setup. On
r13's final block the register tree is no longer late (free flip-flops 2.304 to 2.603 ns, skew
0.300 ns), and the spread now lies between the gated branches, whose means on the routed block run
from 2.385 ns (the precoder's current weights) to 2.628 ns (its stage registers): the balancing
buffers were chosen on placement parasitics. Routing still adds about 0.18 ns of skew to the stage's figure, in both builds. These
changes are not in release 1.0's flow (see the run records), and the target stays missed.

Release 1.1 keeps both moves and balances the gated branches and cfg_clk again on the global routes
(see `Clock tree`_). In its release build r19 every gated branch ends within 0.06 ns of the free
flip-flops on the global routes, and the register tree itself now sets the skew:

=====================================  ==============
core_clk skew, slow corner             r19 (release)
=====================================  ==============
Clock tree stage, placement estimate   0.266 ns
Global routes                          0.342 ns
Final block, OpenRCX                   0.418 ns
Final block, free flip-flops only      0.383 ns
Final block, gated flip-flops only     0.301 ns
=====================================  ==============

The target stays missed. cfg_clk lands 0.118 ns before core_clk's mean on the final block, although
it was 0.008 ns late on the global routes: from the global routes to the extracted block core_clk's
mean rose by 0.065 ns and cfg_clk's fell by 0.064 ns, so the global-route estimate errs in opposite
directions on the two trees.

Hold is repaired after the tree at both corners with a 0.05 ns margin, the slow corner binding at
the SRAM inputs.

Release 1.2 targets
~~~~~~~~~~~~~~~~~~~

Release 1.2 rebuilds the trees for power and area and keeps release 1.1's RTL, synthesized
netlist, floorplan, power grid and placement. Its targets are measured on the release build's
final block. They are the specification's targets for the release and are not sign-off limits.

=================================================  ==================  ====================
Figure                                             Release 1.1 (r19)   Release 1.2 target
=================================================  ==================  ====================
Clock network power, sign-off's split, workload    34.37 mW            at most 20.0 mW
Total power on the workload                        66.05 mW            at most 52 mW
Clock tree cells and area, both clocks, no gates   2,274, 102,771 um2  at most 51,000 um2
core_clk skew at the flip-flops, slow, OpenRCX     0.418 ns            at most 0.3 ns
cfg_clk mean against core_clk's, slow, OpenRCX     -0.118 ns           within 0.04 ns
core_clk mean insertion, slow and fast             2.546, 1.109 ns     at most 2.55, 1.11 ns
Clock-pin slew, worst                              131.9 ps            at most 150 ps
Routed, extracted hold before the ECO, both        -0.407, -0.179 ns   at least 0 ns
corners
=================================================  ==================  ====================

The tree area follows from the leaf load. A leaf drives eight clock pins within 60 um, about
30 fF, which a buf_4 drives within the slew target. At eight flip-flops a leaf, at least 1,091 of
r19's 2,274 tree cells are leaves, all buf_16 there. Sized leaves and a trunk with a third of the repeaters bring
the tree to about half of r19's area, which sets the target at 51,000 um2. The clock network's
power is the tree buffers' internal power and the switching of the clock nets. The switched
capacitance of the flip-flops' clock pins stays, while the buffers' internal power and input pins
fall with the area, which gives at most 20.0 mW. The rest of the workload's power is unchanged,
so the total follows as 66.05 - 34.37 + 20.0, about 52 mW. The skew target is the 0.3 ns derived
above, and cfg_clk's alignment keeps its 0.04 ns aim, now judged on OpenRCX parasitics. Smaller
buffers are slower per stage (about 164 ps for buf_4 against 118 ps for buf_16 at 30 fF), but the
chip balances its tree and the port budgets against the published insertion, so the mean
insertion must not rise above release 1.1's. The clock-pin slew stays within the specification's
150 ps. Hold must close before the ECO, so that the ECO stays a repair of the few paths that
extraction moves.

Skew budget by stage. In r19 routing added about 0.15 ns to the clock tree stage's skew (0.266 ns
at the tree, 0.342 ns on the global routes, 0.418 ns extracted), and smaller buffers follow load
error more closely (about 1.16 ps per fF for buf_4 against 0.29 ps for buf_16). The clock tree
stage therefore carries a skew budget of 0.3 ns less the routing addition measured in the
measuring builds. With the leaves trimmed again on the global routes, release 1.2's tree gains
0.064 ns from the clock tree stage to the extracted block (r22 and r23: 0.170, 0.191 and 0.234 ns),
so the stage's budget is about 0.24 ns, and it reaches 0.170 ns.

Release 1.2 meets every target in its release build r24 (SIGNOFF PASS), which repeats the last
measuring build r23 figure for figure: 18.88 mW of clock network power and 50.37 mW in all,
50,856 um2 of tree, 0.234 ns of skew, cfg_clk 0.003 ns before core_clk's mean, insertion 2.096 and
0.898 ns, 65.9 ps of clock-pin slew, and routed hold of +0.081 and +0.023 ns before the ECO. The
tree area is only 144 um2 under its target. The run records r20 to r24 give the steps.

Hold margin at global routing. Hold is repaired at the global route stage after its slew and
setup repair, at both corners, because the slew repair speeds up paths that the clock tree stage
had repaired. The margin comes from the per-endpoint slack differences between the global-route
and extracted databases at each corner (``make hold-margin``), not from the worst slacks, which
belong to different endpoints. Paths between cfg_clk and core_clk carry at least the 0.13 ns that
they lost in r19, and the rest 0.05 ns. In r20, over the endpoints within 0.3 ns of a violation,
the 99th percentile of the loss was 0.039 ns at the fast corner (registers to SRAM inputs) and
0.067 ns between the clocks. The fast corner binds the repair, and the slow corner ended repair at
0.165 ns, above its own largest loss of 0.114 ns. The routed block of r20 was hold-clean before
the ECO at both corners (+0.081 and +0.019 ns).

Stage margins
-------------

Each stage before routing repairs setup against a margin added to the 0.22 ns setup uncertainty,
because its parasitics and clocks are not yet those of the routed block. The margin is set in the
stage's script as ``::stage_setup_margin``, and the stage reports WNS with and without it.

============  ======  ============================================================================
Stage         Margin  Cause
============  ======  ============================================================================
floorplan     0.8 ns  no wires at all, about a tenth of the period
pdn           0.8 ns  the grid changes no timing, so the floorplan's margin stands
global_place  0.3 ns  ideal clocks hide the tree's skew and the SRAMs' early clock
place         0.3 ns  as global placement
cts           0.3 ns  clock and signal wires still estimated from placement, while routing
                      detours and coupling on the long runs across the macros cost up to 0.3 ns
grt           0.1 ns  the global routes fix the layers, and detailed routing adds detours and vias
============  ======  ============================================================================

Detailed routing and the ECO time the extracted block and carry no stage margin. The ECO repairs
setup to 0.05 ns and hold to 0.02 ns, for the nets that it reroutes.

What moves WNS
~~~~~~~~~~~~~~

Setup WNS of core_clk at the slow corner, without the stage margin, through two builds. Run r05
repaired on the layer RC fitted to the routed wires, and run r08 on the RC fitted to the estimates'
own lengths (run record r07c). r10 is r08 with the last ECO round, and r12 repeats both.

=============================  ==========  ==========  ==================================================
Point in the flow              r05         r08, r10    What moved it
=============================  ==========  ==========  ==================================================
Placement, repaired            +0.245 ns   +0.186 ns   ideal clocks, placement estimate
Clock tree, before repair      -0.072 ns   -0.209 ns   the tree: skew and derates on unshared clock paths
Clock tree, repaired           +0.190 ns   +0.084 ns   setup repair with 0.3 ns in hand
Global route, before repair    -3.759 ns   -4.497 ns   routes around the SRAMs, one-drive gates on long
                                                       wires
Global route, repaired         -0.655 ns   -0.157 ns   repair on the global-route estimate
Detailed route, extracted      -0.132 ns   -0.413 ns   extraction replaces the estimate
ECO, second round              +0.016 ns   -0.140 ns   repair on the extraction and global routes
Last ECO round                 -           +0.137 ns   slow gates of the failing path strengthened
=============================  ==========  ==========  ==================================================

The same points in release 1.1's flow (run r17, from r16's stages up to the clock tree, with the
1 ns slew limit at global routing; r15 is the same flow without that limit):

=============================  ==========  ==========  ==================================================
Point in the flow              r15         r17         What moved it
=============================  ==========  ==========  ==================================================
Placement, repaired            +0.164 ns   +0.164 ns   ideal clocks, placement estimate
Clock tree, before repair      +0.101 ns   +0.101 ns   the tree: skew and derates on unshared clock paths
Clock tree, repaired           +0.314 ns   +0.314 ns   setup repair with 0.3 ns in hand
Global route, before repair    -1.137 ns   -1.137 ns   routes around the SRAMs, one-drive gates on long
                                                       wires
Global route, repaired         -0.181 ns   +0.249 ns   repair on the global-route estimate, in r17
                                                       against a 1 ns slew limit (654 buffers)
Detailed route, extracted      -0.509 ns   +0.360 ns   extraction replaces the estimate
=============================  ==========  ==========  ==================================================

The margins follow from these moves.

* Placement to clock tree. WNS fell by 0.3 to 0.4 ns when the tree was built, before repair,
  against the 0.3 ns carried (r05, r08). In release 1.1's flow it fell by 0.063 ns (r17), with the
  tree at 0.266 ns of skew, and repair then recovered it in full. The 0.3 ns stays, since it is the
  skew target that the tree must stay within (see `Skew and insertion targets`_).
* Clock tree to routing. The placement estimate that the clock tree stage repairs on reads the 100
  worst extracted paths 4.8% to 5.6% fast in median, and misses the detours of long nets round the
  macros entirely (record r07c). On a path with 6.3 ns of data delay that is 0.3 to 0.35 ns. The
  tree's latest flip-flops also came 0.19 ns later on the routed block than the stage saw (r08).
  The measured moves are 0.322 ns (r05) and 0.497 ns (r08), against 0.3 ns carried.
* Global route to detailed route. With the layer RC fitted to the routed wires, the global-route
  estimate read the worst paths 3.6% slow, and WNS improved by 0.52 ns after it (r05). Fitted to
  its own lengths, it reads nets over 1 mm about 10% low, and WNS fell by 0.26 ns (r08) and by
  0.33 ns (r15), because the stage then repairs too little on exactly the long nets of the worst
  paths. With the 1 ns slew limit every weak driver of a long wire is buffered at the stage, and
  WNS rose by 0.11 ns after it (r17). No fall was measured with the limit in place, and the stage
  keeps its 0.1 ns margin for the detours that detailed routing adds.
* Clock tree to routing, release 1.1. The move is -0.045 ns in r17 against 0.3 ns carried, so the
  clock tree stage's 0.3 ns margin is kept as the bound that the requirement sets, and r15 (0.824
  ns without the slew limit) shows what it guards against.

In release 1.0 two stages did not reach their margin. Placement ended at +0.186 ns against 0.3 ns
and the clock tree at +0.084 ns against 0.3 ns (r08). In both, repair_timing stops on the occupancy-record update
paths of ``u_ereg_mapper`` (``occ_entry`` and ``wr_valid`` to ``occ_ereg_0``, ``occ_ereg_1`` and
``wr_addr``), 512 endpoints that share their fan-out buffers: sizing any gate for the worst one
makes a neighbour the worst, so every move is rejected. An own repair run on r07's clock tree
database with 100 passes, with ENDPOINT_FANIN first and with sizing first ended at the same -0.110
ns each, and on a trial clock tree of r07's placement, sizing the path's four weakest gates by hand took
WNS from -0.150 to -0.169 ns while TNS improved.

For release 1.1 the occupancy update takes a register stage (see `Changes after freeze`_). In run
r14 the clock tree stage then reaches its margin (+0.314 ns), and placement ends at +0.164 ns, 0.136
ns short of its margin, on two other families. ``u_dci_encoder.cur_f`` selects the subframe's
configuration for the span check and reaches ``check_span[*]`` through four fan-out buffers and a
nor3_1 that drives eight loads with a 1.2 ns slew, and ``u_dmrs_gen.f_q`` selects n_ID, whose
shifted value is added into the 14-bit product of the c_init multiplication in the same cycle. The
clock tree stage repairs both to its margin, so they were left in the RTL.

The requirement is that routed, extracted WNS moves from the clock tree stage's figure by less than
the margin carried, and by 0.3 ns at most. ``make margins`` checks it on the detailed route's
database, before the ECO.

==================================  ============  ============  ============
Figure                              Limit         r05           r08, r10
==================================  ============  ============  ============
Clock tree WNS, no margin                         +0.190 ns     +0.084 ns
Routed WNS, extracted                             -0.132 ns     -0.413 ns
Move                                0.3 ns        0.322 ns      0.497 ns
Margin carried at the clock tree                  0.3 ns        0.3 ns
==================================  ============  ============  ============

The move misses the limit in release 1.0, where the item stood in signoff/pending. A third attempt reran the
global-route stage of r08 with a 0.4 ns margin in place of 0.1 ns (the new fit's worst path error of
6.7% on 6.3 ns of data delay): repair ended at -0.158 ns without the margin, against -0.157 ns
with 0.1 ns, on the same paths, so detailed routing was not run. Raising a margin does not help
while repair stops on those paths. The move itself must shrink, which needs a tree whose east half
is not late on the routed block, and an estimate that sees the detours of long nets before routing.

A fourth attempt, the full rebuild r13, spaced every net whose pins span more than 400 um apart at
global routing (twice the spacing on Metal2 to Metal5) and kept the tree's moves within each tree.
The move fell to 0.225 ns and the margins record passes:

==================================  ============  ============  ============
Figure                              Limit         r12           r13
==================================  ============  ============  ============
Clock tree WNS, no margin                         +0.084 ns     +0.117 ns
Routed WNS, extracted                             -0.413 ns     -0.108 ns
Move                                0.3 ns        0.497 ns      0.225 ns
==================================  ============  ============  ============

The rule costs detailed routing time (1 h 56 min on 7 threads beside another build, against 26
minutes on 8 threads) and 2.8% more wire. It also broke the ECO stage's incremental global route,
which stopped on a congestion error (GRT-0232), because global routing had dropped the rule on 46
nets to clear its last overflow and the database does not keep that. The ECO now drops the rule
before its reroute (commit e30563f). r13 was not signed off, so the rule is not in release 1.0's
flow, and release 1.0 kept the item in signoff/pending with r12's figure.

Release 1.1 drops the spacing rule for its run time. Without it the move was 0.824 ns (r15), on
single small gates that drove 0.1 to 0.4 pF of long wire in the precoder's slot fetch, weight cache
and symbol stage. A 1 ns slew limit for the repair at global routing buffers such wires while the
routes are known, and the routed block then came out faster than the clock tree stage saw:

==================================  ============  ============  ============
Figure                              Limit         r15           r17
==================================  ============  ============  ============
Clock tree WNS, no margin                         +0.314 ns     +0.314 ns
Routed WNS, extracted                             -0.509 ns     +0.360 ns
Move                                0.3 ns        0.824 ns      0.045 ns
==================================  ============  ============  ============

The buffers leave hold short at the SRAM data inputs at the slow corner before the ECO (-0.407 ns
in r17), which the ECO's hold repair takes up with the delay cells that the pin channels leave room
for.

The release build r19, a clean build at commit 2ed5cae, repeats r17's figures exactly (clock tree
+0.314 ns, routed +0.360 ns), and its margins record passes. The item has left signoff/pending.

Technology set-up
-----------------

The technology set-up is generated from the installed kit and the flow platform by
``flow/tech.tcl`` into ``build/tech`` each time the kit, the platform or the fit changes. It only
removes choices and tightens, so the kit's views, extraction rules and decks apply unchanged.

Layers and tracks
~~~~~~~~~~~~~~~~~

The site is 0.48 x 3.78 um, nine Metal1 tracks of 0.42 um. Every signal layer gets tracks on the
cells' grid.

==========  =================  ==================  ============================================
Layer       Tracks (x, y)      Global capacity     Use
                               held back
==========  =================  ==================  ============================================
Metal1      0.48, 0.42 um                          cell pins and rails, no signal routing
Metal2      0.48, 0.42 um      65%                 signals and clocks, south pins
Metal3      0.48, 0.42 um      50%                 signals and clocks, west and east pins
Metal4      0.48, 0.42 um      15%                 signals and clocks
Metal5      0.48, 0.42 um      15%                 signals and clocks, supply straps over the
                                                   macros
TopMetal1   2.28 um, offset                        supply straps and power pins
            1.64 um
TopMetal2   4.0 um, offset                         the chip's straps only
            2.0 um
==========  =================  ==================  ============================================

The platform's own tracks put Metal1 and Metal5 off the site grid, which slowed pin access and
routing. Signals and clocks route on Metal2 to Metal5, inside the specification's Metal1 to
Metal5. Global routing holds back part of each layer's capacity. The larger share on Metal2 and
Metal3 leaves room for pin access, because crowded lower layers slowed detailed routing most at
this size.

Layer RC
~~~~~~~~

The stages before routing estimate wires with a resistance and capacitance per micron of each layer
and a resistance per via. ``flow/rc_fit.tcl`` holds a fit of these to OpenRCX extraction of this
block, generated by ``make rc-fit`` on run r07's routed database. The layer capacitance is fitted
on the lengths that the global-route estimate itself builds and the wire capacitance of the
placement estimate on its Steiner lengths, so that each estimate is fitted on what it is judged on
(record r07c). Resistance is fitted on the routed wires and vias. The table gives the slow-corner
values beside the platform's.

========  ===============  ==============  ================  ================
Layer     R fit (ohm/um)   R platform      C fit (fF/um)     C platform
========  ===============  ==============  ================  ================
Metal2    0.438            2.535           0.133             0.169
Metal3    0.441            1.543           0.176             0.183
Metal4    0.435            0.631           0.145             0.167
Metal5    0.440            0.684           0.168             0.086
Via       20 ohm           2 ohm
Wire      0.439                            0.178 (signal)
========  ===============  ==============  ================  ================

The fast corner's capacitance is 0.88 / 1.12 of the slow one's, as in extraction. Metal1 carries no
routed signal wire, so it takes Metal2's values. The platform's values had made the estimates
misjudge long nets with many vias, and the clock-tree-to-routing move fell from 0.672 ns (r04) to
0.322 ns (r05) with the first fit on the routed lengths. The fit on the estimates' own lengths
raised the global-route estimate from 39.0% to 51.9% of the nets within 10% on r07's database, but
it reads nets over 1 mm about 10% low, and with it the global-route stage and the ECO repaired too
little on long nets (r08, see `Stage margins`_).

One capacitance per micron of each layer cannot follow coupling. Even on the routed lengths, the
fit puts only about 55% of the nets over 100 um within 10% of OpenRCX. Nets with little coupling
capacitance read about 14% high and nets with much of it about 20% low. That caps the correlation
record (90% required), which stands in signoff/pending. On run r13's block, routed with twice the spacing on the long nets,
the installed fit put 46.2% of the nets within 10% and 42 of the 100 worst paths within 5%, and a
fit made by ``make rc-fit`` on that block itself 45.7% and 55 paths: spacing the long nets apart
did not narrow the spread that coupling leaves.

Fit again on the first routed database of a new block, after a change of routing layers or of
global routing capacity, and after the kit changes its extraction rules. Then rebuild from the
floorplan and check the correlation record and the stage margins.

Cell lists
~~~~~~~~~~

Each list entry carries its reason, and the set-up stops if a listed cell is not in the kit. The
full table is written to ``build/tech/cells.txt``.

===================  ===================================  ===========================================
List                 Cells                                Reason
===================  ===================================  ===========================================
don't use            sg13g2_lgcp_1                        clock gate without a test enable, which
                                                          would stop the clock in scan shift
don't use            sg13g2_slgcp_1                       the RTL places every clock gate, and no
                                                          tool adds or resizes one
don't use            sg13g2_sighold, ebufn_2/4/8,         the block has no tri-state bus
                     einvn_2/4/8
don't use            sg13g2_dlhq_1, dlhr_1, dlhrq_1,      latches, which the design does not use,
                     dllr_1, dllrq_1                      and chains never change clock, so no
                                                          lockup latch is needed
don't use            sg13g2_dfrbp_2                       barred by the platform, and the other
                                                          flops cover its use
don't use            sg13g2_decap_4, decap_8              decap beside cells breaks rule M1.b
don't use            sg13g2_antennanp                     only antenna repair places diodes
not in synthesis     sg13g2_sdfbbp_1, sdfrbp_1/2,         scan replacement adds scan flops, so that
                     sdfrbpq_1/2                          equivalence matches plain flops one to one
not in synthesis     sg13g2_dlygate4sd1/2/3_1             kept for hold repair
clock tree           sg13g2_buf_4, buf_8, buf_16, inv_4   plain buffers for leaves, branches and
                                                          root, and an inverter for polarity
                                                          pairs, since the kit has no clock buffer
hold repair          sg13g2_dlygate4sd1/2/3_1, buf_1      short to long delays, the longest for SRAM
                                                          inputs that need up to 1.04 ns at slow
tie                  sg13g2_tiehi, tielo                  constants, one per load
fill                 sg13g2_fill_1/2/4/8                  filler without decap
tap                  none                                 SG13G2 cells tie their own wells
===================  ===================================  ===========================================

The floorplan, placement, clock tree and ECO stages apply the don't-use list with the hold cells
added, and lift the hold cells only for their hold repair.

What the set-up changes
~~~~~~~~~~~~~~~~~~~~~~~

* It removes cells from the tools' choice and routing layers from the router's.
* It holds back global routing capacity on Metal2 to Metal5.
* It replaces the platform's layer RC for the estimates before routing only.
* It reads copies of the 64x64 and 256x64 SRAM Liberty views in which the read-data capacitance
  limit, stated as 6.4e-14 in a pF library, reads 0.064 pF, the macros' 64 fF. Sign-off holds the
  same pins to 64 fF from the constraints.
* It pairs the kit's fast SRAM views, which exist at -55 C only, with the -40 C cells.

Nothing in it changes a rule of the kit's DRC, LVS or extraction decks.
