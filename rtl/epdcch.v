// Chalawan-EPDCCH top level

`include "epdcch_cfg.vh"

module epdcch #(
  parameter LANES = 4
) (
  input  wire         core_clk,
  input  wire         cfg_clk,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,

  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire         desc_first,
  input  wire [63:0]  desc_data,

  input  wire         wt_valid,
  output wire         wt_ready,
  input  wire         wt_last,
  input  wire [8:0]   wt_addr,
  input  wire [63:0]  wt_data,

  output wire         ant_valid,
  input  wire         ant_ready,
  output wire [255:0] ant_data,
  output wire [6:0]   ant_prb,
  output wire [3:0]   ant_symbol,
  output wire [3:0]   ant_subcarrier,
  output wire         ant_last,

  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,

  input  wire         test_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out
);

  // Stop elaboration on an unsupported lane count
  generate
    if ((LANES != 4) && (LANES != 8)) begin : g_lanes_check
      epdcch_lanes_must_be_4_or_8 u_lanes_check ();
    end
  endgenerate

  // Leave scan to the flow
  // The chains are stitched after synthesis, so scan_out is tied low here.
  assign scan_out = 8'd0;

  // Resets
  wire core_rst;
  wire cfg_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_n     (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .rst_in_n  (cfg_rst_n),
    .rst_n     (cfg_rst)
  );

  // Descriptor intake
  wire                  dram_enable;
  wire                  dram_write;
  wire [5:0]            dram_addr;
  wire [63:0]           dram_wdata;
  wire [63:0]           dram_rdata;
  wire                  desc_rd_en;
  wire [5:0]            desc_rd_addr;
  wire [1:0]            wt_loaded;
  wire [1:0]            sf_busy;
  wire                  sf_open;
  wire                  sf_open_f;
  wire [9:0]            half_count;
  wire [1:0]            half_closed;
  wire [1:0]            half_abort;
  wire [27:0]           half_time;
  wire                  collecting;
  wire                  err_overflow;
  wire                  err_framing;
  wire                  err_abort;

  desc_queue u_desc_queue (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .desc_valid   (desc_valid),
    .desc_first   (desc_first),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .dram_enable  (dram_enable),
    .dram_write   (dram_write),
    .dram_addr    (dram_addr),
    .dram_wdata   (dram_wdata),
    .rd_en        (desc_rd_en),
    .rd_addr      (desc_rd_addr),
    .wt_loaded    (wt_loaded),
    .sf_busy      (sf_busy),
    .sf_open      (sf_open),
    .sf_open_f    (sf_open_f),
    .half_count   (half_count),
    .half_closed  (half_closed),
    .half_abort   (half_abort),
    .half_time    (half_time),
    .collecting   (collecting),
    .err_overflow (err_overflow),
    .err_framing  (err_framing),
    .err_abort    (err_abort)
  );

  sram_64x64 u_desc_ram (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (dram_enable),
    .write  (dram_write),
    .addr   (dram_addr),
    .wdata  (dram_wdata),
    .rdata  (dram_rdata)
  );

  // Encoder
  wire                  sf_start;
  wire                  sf_start_f;
  wire [13:0]           sf_start_time;
  wire [3:0]            sf_start_subframe;
  wire [1:0]            snap_valid;
  wire [`CFG_WIDTH-1:0] snap_cfg_0;
  wire [`CFG_WIDTH-1:0] snap_cfg_1;
  wire [3:0]            snap_subframe_0;
  wire [3:0]            snap_subframe_1;
  wire                  cw_valid;
  wire                  cw_f;
  wire [7:0]            cw_addr;
  wire [31:0]           cw_data;
  wire                  job_valid;
  wire                  job_ready;
  wire                  job_end;
  wire                  job_abort;
  wire                  job_f;
  wire                  job_set;
  wire [2:0]            job_al_code;
  wire [4:0]            job_ecce;
  wire [15:0]           job_rnti;
  wire [3:0]            job_dci;
  wire [6:0]            job_k;
  wire [3:0]            job_subframe;
  wire [8:0]            job_nid;
  wire [4:0]            err_skip;

  dci_encoder u_dci_encoder (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .desc_rd_en        (desc_rd_en),
    .desc_rd_addr      (desc_rd_addr),
    .desc_rdata        (dram_rdata),
    .sf_busy           (sf_busy),
    .half_count        (half_count),
    .half_closed       (half_closed),
    .half_abort        (half_abort),
    .half_time         (half_time),
    .sf_start          (sf_start),
    .sf_start_f        (sf_start_f),
    .sf_start_time     (sf_start_time),
    .sf_start_subframe (sf_start_subframe),
    .snap_valid        (snap_valid),
    .snap_cfg_0        (snap_cfg_0),
    .snap_cfg_1        (snap_cfg_1),
    .cw_valid          (cw_valid),
    .cw_f              (cw_f),
    .cw_addr           (cw_addr),
    .cw_data           (cw_data),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_end           (job_end),
    .job_abort         (job_abort),
    .job_f             (job_f),
    .job_set           (job_set),
    .job_al_code       (job_al_code),
    .job_ecce          (job_ecce),
    .job_rnti          (job_rnti),
    .job_dci           (job_dci),
    .job_k             (job_k),
    .job_subframe      (job_subframe),
    .job_nid           (job_nid),
    .err_skip          (err_skip)
  );

  // Rate matching and symbols
  wire                  cram0_enable;
  wire                  cram0_write;
  wire [7:0]            cram0_addr;
  wire [31:0]           cram0_wdata;
  wire [31:0]           cram0_bmask;
  wire [31:0]           cram0_rdata;
  wire                  cram1_enable;
  wire                  cram1_write;
  wire [7:0]            cram1_addr;
  wire [31:0]           cram1_wdata;
  wire [31:0]           cram1_bmask;
  wire [31:0]           cram1_rdata;
  wire                  sym_valid;
  wire                  sym_ready;
  wire [1:0]            sym_bits;
  wire                  map_dci_done;

  symbol_source u_symbol_source (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_end      (job_end),
    .job_f        (job_f),
    .job_dci      (job_dci),
    .job_k        (job_k),
    .job_subframe (job_subframe),
    .job_nid      (job_nid),
    .cw_valid     (cw_valid),
    .cw_f         (cw_f),
    .cw_addr      (cw_addr),
    .cw_data      (cw_data),
    .cram0_enable (cram0_enable),
    .cram0_write  (cram0_write),
    .cram0_addr   (cram0_addr),
    .cram0_wdata  (cram0_wdata),
    .cram0_bmask  (cram0_bmask),
    .cram0_rdata  (cram0_rdata),
    .cram1_enable (cram1_enable),
    .cram1_write  (cram1_write),
    .cram1_addr   (cram1_addr),
    .cram1_wdata  (cram1_wdata),
    .cram1_bmask  (cram1_bmask),
    .cram1_rdata  (cram1_rdata),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_bits     (sym_bits),
    .map_dci_done (map_dci_done)
  );

  sram_256x32 u_coded_ram0 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (cram0_enable),
    .write  (cram0_write),
    .addr   (cram0_addr),
    .wdata  (cram0_wdata),
    .bmask  (cram0_bmask),
    .rdata  (cram0_rdata)
  );

  sram_256x32 u_coded_ram1 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (cram1_enable),
    .write  (cram1_write),
    .addr   (cram1_addr),
    .wdata  (cram1_wdata),
    .bmask  (cram1_bmask),
    .rdata  (cram1_rdata)
  );

  // EREG mapping
  wire [3:0]            wr_valid;
  wire [3:0]            wr_ready;
  wire [7:0]            wr_addr;
  wire [2:0]            wr_nibble;
  wire [3:0]            wr_code;
  wire                  queue_empty;
  wire                  map_done;
  wire                  map_done_f;
  wire [1:0]            occ_clear;
  wire [255:0]          occ_ereg_0;
  wire [255:0]          occ_ereg_1;
  wire [63:0]           occ_port_0;
  wire [63:0]           occ_port_1;

  ereg_mapper u_ereg_mapper (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .test_enable     (scan_en),
    .snap_cfg_0      (snap_cfg_0),
    .snap_cfg_1      (snap_cfg_1),
    .snap_subframe_0 (snap_subframe_0),
    .snap_subframe_1 (snap_subframe_1),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_end         (job_end),
    .job_abort       (job_abort),
    .job_f           (job_f),
    .job_set         (job_set),
    .job_al_code     (job_al_code),
    .job_ecce        (job_ecce),
    .job_rnti        (job_rnti),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_bits        (sym_bits),
    .map_dci_done    (map_dci_done),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_addr         (wr_addr),
    .wr_nibble       (wr_nibble),
    .wr_code         (wr_code),
    .queue_empty     (queue_empty),
    .map_done        (map_done),
    .map_done_f      (map_done_f),
    .occ_clear       (occ_clear),
    .occ_ereg_0      (occ_ereg_0),
    .occ_ereg_1      (occ_ereg_1),
    .occ_port_0      (occ_port_0),
    .occ_port_1      (occ_port_1)
  );

  // Grid banks
  wire [3:0]            rd_valid;
  wire [7:0]            rd_addr;
  wire [3:0]            grid_enable;
  wire [3:0]            grid_write;
  wire [31:0]           grid_addr;
  wire [127:0]          grid_wdata;
  wire [127:0]          grid_mask;
  wire [31:0]           grid_rdata0;
  wire [31:0]           grid_rdata1;
  wire [31:0]           grid_rdata2;
  wire [31:0]           grid_rdata3;

  scatter_arbiter u_scatter_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_addr     (wr_addr),
    .wr_nibble   (wr_nibble),
    .wr_code     (wr_code),
    .queue_empty (queue_empty),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .grid_enable (grid_enable),
    .grid_write  (grid_write),
    .grid_addr   (grid_addr),
    .grid_wdata  (grid_wdata),
    .grid_mask   (grid_mask)
  );

  sram_256x32 u_grid_ram0 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (grid_enable[0]),
    .write  (grid_write[0]),
    .addr   (grid_addr[7:0]),
    .wdata  (grid_wdata[31:0]),
    .bmask  (grid_mask[31:0]),
    .rdata  (grid_rdata0)
  );

  sram_256x32 u_grid_ram1 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (grid_enable[1]),
    .write  (grid_write[1]),
    .addr   (grid_addr[15:8]),
    .wdata  (grid_wdata[63:32]),
    .bmask  (grid_mask[63:32]),
    .rdata  (grid_rdata1)
  );

  sram_256x32 u_grid_ram2 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (grid_enable[2]),
    .write  (grid_write[2]),
    .addr   (grid_addr[23:16]),
    .wdata  (grid_wdata[95:64]),
    .bmask  (grid_mask[95:64]),
    .rdata  (grid_rdata2)
  );

  sram_256x32 u_grid_ram3 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (grid_enable[3]),
    .write  (grid_write[3]),
    .addr   (grid_addr[31:24]),
    .wdata  (grid_wdata[127:96]),
    .bmask  (grid_mask[127:96]),
    .rdata  (grid_rdata3)
  );

  // Weights
  wire                  wr_cache_valid;
  wire                  wr_cache_buffer;
  wire [7:0]            wr_cache_addr;
  wire                  wr_cache_rvalid;
  wire [55:0]           wr_cache_data;
  wire [1:0]            wt_release;
  wire [1:0]            wram_enable;
  wire [1:0]            wram_write;
  wire [7:0]            wram_addr0;
  wire [7:0]            wram_addr1;
  wire [63:0]           wram_wdata;
  wire [63:0]           wram_rdata0;
  wire [63:0]           wram_rdata1;

  weight_store u_weight_store (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .wt_valid        (wt_valid),
    .wt_ready        (wt_ready),
    .wt_last         (wt_last),
    .wt_addr         (wt_addr),
    .wt_data         (wt_data),
    .wt_loaded       (wt_loaded),
    .wt_release      (wt_release),
    .wr_cache_valid  (wr_cache_valid),
    .wr_cache_buffer (wr_cache_buffer),
    .wr_cache_addr   (wr_cache_addr),
    .wr_cache_rvalid (wr_cache_rvalid),
    .wr_cache_data   (wr_cache_data),
    .wram_enable     (wram_enable),
    .wram_write      (wram_write),
    .wram_addr0      (wram_addr0),
    .wram_addr1      (wram_addr1),
    .wram_wdata      (wram_wdata),
    .wram_rdata0     (wram_rdata0),
    .wram_rdata1     (wram_rdata1)
  );

  sram_256x64 u_weight_ram0 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (wram_enable[0]),
    .write  (wram_write[0]),
    .addr   (wram_addr0),
    .wdata  (wram_wdata),
    .bmask  ({64{1'b1}}),
    .rdata  (wram_rdata0)
  );

  sram_256x64 u_weight_ram1 (
    .clk    (core_clk),
    .rst_n  (core_rst),
    .enable (wram_enable[1]),
    .write  (wram_write[1]),
    .addr   (wram_addr1),
    .wdata  (wram_wdata),
    .bmask  ({64{1'b1}}),
    .rdata  (wram_rdata1)
  );

  // DMRS and precoding
  wire                  drain_start;
  wire                  drain_f;
  wire                  drain_abort;
  wire                  drain_done;
  wire                  dmrs_ready;
  wire [3:0]            dmrs_slot;
  wire [23:0]           dmrs_row;

  dmrs_gen u_dmrs_gen (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .start           (drain_start & ~drain_abort),
    .start_f         (drain_f),
    .snap_cfg_0      (snap_cfg_0),
    .snap_cfg_1      (snap_cfg_1),
    .snap_subframe_0 (snap_subframe_0),
    .snap_subframe_1 (snap_subframe_1),
    .ready           (dmrs_ready),
    .slot            (dmrs_slot),
    .row             (dmrs_row)
  );

  precoder #(.LANES(LANES)) u_precoder (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .test_enable     (scan_en),
    .drain_start     (drain_start),
    .drain_f         (drain_f),
    .drain_abort     (drain_abort),
    .drain_done      (drain_done),
    .snap_cfg_0      (snap_cfg_0),
    .snap_cfg_1      (snap_cfg_1),
    .snap_subframe_0 (snap_subframe_0),
    .snap_subframe_1 (snap_subframe_1),
    .occ_ereg_0      (occ_ereg_0),
    .occ_ereg_1      (occ_ereg_1),
    .occ_port_0      (occ_port_0),
    .occ_port_1      (occ_port_1),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_data0        (grid_rdata0),
    .rd_data1        (grid_rdata1),
    .rd_data2        (grid_rdata2),
    .rd_data3        (grid_rdata3),
    .dmrs_ready      (dmrs_ready),
    .dmrs_slot       (dmrs_slot),
    .dmrs_row        (dmrs_row),
    .wr_cache_valid  (wr_cache_valid),
    .wr_cache_buffer (wr_cache_buffer),
    .wr_cache_addr   (wr_cache_addr),
    .wr_cache_rvalid (wr_cache_rvalid),
    .wr_cache_data   (wr_cache_data),
    .ant_valid       (ant_valid),
    .ant_ready       (ant_ready),
    .ant_data        (ant_data),
    .ant_prb         (ant_prb),
    .ant_symbol      (ant_symbol),
    .ant_subcarrier  (ant_subcarrier),
    .ant_last        (ant_last)
  );

  // Subframe control
  wire                  snap_req;
  wire [13:0]           snap_req_time;
  wire                  snap_ack;
  wire [`CFG_WIDTH-1:0] cfg_active;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0]           snap_time_0;
  wire [13:0]           snap_time_1;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [8:0]            err_clear;
  wire [31:0]           core_status;
  wire [8:0]            core_error;
  wire [31:0]           core_count;

  subframe_ctrl u_subframe_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .scan_en           (scan_en),
    .sf_open           (sf_open),
    .sf_open_f         (sf_open_f),
    .sf_busy           (sf_busy),
    .half_abort        (half_abort),
    .half_time         (half_time),
    .sf_start          (sf_start),
    .sf_start_f        (sf_start_f),
    .sf_start_time     (sf_start_time),
    .sf_start_subframe (sf_start_subframe),
    .snap_valid        (snap_valid),
    .snap_req          (snap_req),
    .snap_req_time     (snap_req_time),
    .snap_ack          (snap_ack),
    .cfg_active        (cfg_active),
    .snap_cfg_0        (snap_cfg_0),
    .snap_cfg_1        (snap_cfg_1),
    .snap_time_0       (snap_time_0),
    .snap_time_1       (snap_time_1),
    .snap_subframe_0   (snap_subframe_0),
    .snap_subframe_1   (snap_subframe_1),
    .map_dci_done      (map_dci_done),
    .map_done          (map_done),
    .map_done_f        (map_done_f),
    .drain_start       (drain_start),
    .drain_f           (drain_f),
    .drain_abort       (drain_abort),
    .drain_done        (drain_done),
    .wt_release        (wt_release),
    .occ_clear         (occ_clear),
    .wt_loaded         (wt_loaded),
    .collecting        (collecting),
    .err_overflow      (err_overflow),
    .err_framing       (err_framing),
    .err_abort         (err_abort),
    .err_skip          (err_skip),
    .err_clear         (err_clear),
    .core_status       (core_status),
    .core_error        (core_error),
    .core_count        (core_count)
  );

  // Configuration port
  cfg_regs u_cfg_regs (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .cfg_active    (cfg_active),
    .snap_req      (snap_req),
    .snap_req_time (snap_req_time),
    .snap_ack      (snap_ack),
    .core_status   (core_status),
    .core_error    (core_error),
    .core_count    (core_count),
    .err_clear     (err_clear)
  );

endmodule
