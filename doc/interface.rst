Chalawan-EPDCCH interface
=========================

This page gives what you see at the block's ports and registers. The function behind them is in
the specification.

Ports
-----

Every port is registered inside the block, so no input reaches an output in the same cycle.

=====================  ===  =====  ====================================================================
Port                   Dir  Bits   Use
=====================  ===  =====  ====================================================================
core_clk               in   1      main clock, 134.4 MHz
cfg_clk                in   1      configuration clock, core_clk divided by two, rising edges aligned
core_rst_n             in   1      core reset, active low, asynchronous to the block
cfg_rst_n              in   1      configuration reset, active low, asynchronous to the block
desc_valid             in   1      descriptor beat valid
desc_ready             out  1      descriptor beat taken
desc_first             in   1      the beat is a header
desc_data              in   64     header or payload
wt_valid               in   1      weight write valid
wt_ready               out  1      weight write taken
wt_last                in   1      last write of the buffer's weights for its next subframe
wt_addr                in   9      buffer (8), slot (7:4), port less 107 (3:2), antenna pair (1:0)
wt_data                in   64     two weights, see below
ant_valid              out  1      output beat valid
ant_ready              in   1      combiner takes the beat
ant_data               out  256    antenna a in bits 32a + 31 to 32a: Q in the upper, I in the lower half
ant_prb                out  7      PRB index of the element
ant_symbol             out  4      symbol, 0 to 13
ant_subcarrier         out  4      subcarrier within the PRB, 0 to 11
ant_last               out  1      last beat of the subframe
s_axi_aw*, w*, b*      -    -      AXI4-Lite write channels: awaddr (12), wdata (32), wstrb (4), bresp (2)
s_axi_ar*, r*          -    -      AXI4-Lite read channels: araddr (12), rdata (32), rresp (2)
test_mode              in   1      test mode, bypasses the reset synchronizers
scan_en                in   1      scan shift enable
scan_in                in   8      scan chain inputs
scan_out               out  8      scan chain outputs
=====================  ===  =====  ====================================================================

The descriptor and weight ports are on core_clk, the AXI4-Lite port on cfg_clk. The AXI4-Lite
port has no AWPROT or ARPROT.

Weight word. wt_data holds the weights of antennas 2j and 2j + 1 for one slot and port: bits 13:0
are I and 27:14 are Q of antenna 2j, bits 41:28 are I and 55:42 Q of antenna 2j + 1, each a
14-bit two's-complement value read as value / 8192. Bits 63:56 are ignored.

Registers
---------

Addresses are byte addresses of 32-bit registers, and their two low bits are ignored. Bits not
listed read as zero and ignore writes. wstrb is honoured per byte. An address outside the table
returns SLVERR and changes nothing. A write to an RO register is answered OKAY and changes nothing.

=======  ===========  ====  =====================================================================
Address  Name         Type  Fields
=======  ===========  ====  =====================================================================
0x000    ID           RO    0x45504443
0x004    CELL         RW    cell_id 8:0, crs_code 10:9 (0: one port, 1: two, 2: four),
                            start_symbol 14:12 (1 to 4)
0x008    CSI          RW    csi_bitmap 15:0, csi_subframes 25:16
0x010    SET0         RW    enable 0, distributed 1, nprb_code 3:2 (0: 2, 1: 4, 2: 8 pairs),
                            n_id 24:16
0x014    SET0_PRB_A   RW    PRB entries 0 to 3 in bits 6:0, 14:8, 22:16, 30:24
0x018    SET0_PRB_B   RW    PRB entries 4 to 7 in the same places
0x020    SET1         RW    as SET0
0x024    SET1_PRB_A   RW    as SET0_PRB_A
0x028    SET1_PRB_B   RW    as SET0_PRB_B
0x030    COMMIT       RW    sfn 9:0, subframe 19:16; a write commits the registers above;
                            reads back the value last written, also after a rejected commit
0x034    COMMIT_STAT  RO    pending 0, busy 1 (validating), rejected 2 (last commit)
0x040    STATUS       RO    weight buffer 0 loaded 0, weight buffer 1 loaded 1, drain active 2,
                            subframe collecting 3, last snapshot time 29:16
0x044    ERROR        W1C   overflow 0, framing 1, abort 2, skipped set 3, skipped level 4,
                            skipped ECCE 5, skipped overlap 6, skipped length 7,
                            empty subframe 8, commit rejected 9
0x048    COUNT        RO    subframes completed 15:0, DCIs mapped 31:16, both wrapping
=======  ===========  ====  =====================================================================

Defaults after a cfg reset are zero except start_symbol, which is 2. After a core reset the core
status (STATUS, ERROR bits 0 to 8, COUNT) is zero.
