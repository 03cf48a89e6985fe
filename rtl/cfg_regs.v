// Configuration registers

`include "epdcch_cfg.vh"

module cfg_regs (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   s_axi_awvalid,
  output wire                   s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]            s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                   s_axi_wvalid,
  output wire                   s_axi_wready,
  input  wire [31:0]            s_axi_wdata,
  input  wire [3:0]             s_axi_wstrb,
  output reg                    s_axi_bvalid,
  input  wire                   s_axi_bready,
  output reg  [1:0]             s_axi_bresp,
  input  wire                   s_axi_arvalid,
  output wire                   s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]            s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg                    s_axi_rvalid,
  input  wire                   s_axi_rready,
  output reg  [31:0]            s_axi_rdata,
  output reg  [1:0]             s_axi_rresp,

  output reg  [`CFG_WIDTH-1:0]  cfg_active,
  input  wire                   snap_req,
  input  wire [13:0]            snap_req_time,
  output reg                    snap_ack,

  input  wire [31:0]            core_status,
  input  wire [8:0]             core_error,
  input  wire [31:0]            core_count,
  output reg  [8:0]             err_clear
);

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [9:0] A_ID          = 10'h000;
  localparam [9:0] A_CELL        = 10'h001;
  localparam [9:0] A_CSI         = 10'h002;
  localparam [9:0] A_SET0        = 10'h004;
  localparam [9:0] A_SET0_PRB_A  = 10'h005;
  localparam [9:0] A_SET0_PRB_B  = 10'h006;
  localparam [9:0] A_SET1        = 10'h008;
  localparam [9:0] A_SET1_PRB_A  = 10'h009;
  localparam [9:0] A_SET1_PRB_B  = 10'h00a;
  localparam [9:0] A_COMMIT      = 10'h00c;
  localparam [9:0] A_COMMIT_STAT = 10'h00d;
  localparam [9:0] A_STATUS      = 10'h010;
  localparam [9:0] A_ERROR       = 10'h011;
  localparam [9:0] A_COUNT       = 10'h012;

  localparam [`CFG_WIDTH-1:0] CFG_DEFAULT = {{(`CFG_WIDTH-14){1'b0}}, 3'd2, 11'd0};

  // Host-visible registers
  reg [8:0]  cell_id;
  reg [1:0]  crs_code;
  reg [2:0]  start_symbol;
  reg [15:0] csi_bitmap;
  reg [9:0]  csi_subframes;
  reg [1:0]  set_enable;
  reg [1:0]  set_distributed;
  reg [3:0]  set_nprb_code;
  reg [17:0] set_nid;
  reg [55:0] set0_prb;
  reg [55:0] set1_prb;
  reg [9:0]  commit_sfn;
  reg [3:0]  commit_subframe;
  reg        rejected;
  reg        error_rejected;

  // Copy taken with the commit write
  reg [8:0]  copy_cell_id;
  reg [1:0]  copy_crs_code;
  reg [2:0]  copy_start_symbol;
  reg [15:0] copy_csi_bitmap;
  reg [9:0]  copy_csi_subframes;
  reg [1:0]  copy_set_enable;
  reg [1:0]  copy_set_distributed;
  reg [3:0]  copy_set_nprb_code;
  reg [17:0] copy_set_nid;
  reg [55:0] copy_set0_prb;
  reg [55:0] copy_set1_prb;
  reg [9:0]  copy_sfn;
  reg [3:0]  copy_subframe;

  // Commit state
  reg [`CFG_WIDTH-1:0] pending;
  reg                  pending_valid;
  reg [13:0]           commit_time;
  reg                  busy;

  // Pack the registers by address
  function [31:0] reg_value;
    input [9:0] word;
    begin
      case (word)
        A_ID:          reg_value = 32'h45504443;
        A_CELL:        reg_value = {17'd0, start_symbol, 1'b0, crs_code, cell_id};
        A_CSI:         reg_value = {6'd0, csi_subframes, csi_bitmap};
        A_SET0:        reg_value = {7'd0, set_nid[8:0], 12'd0, set_nprb_code[1:0], set_distributed[0], set_enable[0]};
        A_SET0_PRB_A:  reg_value = {1'b0, set0_prb[27:21], 1'b0, set0_prb[20:14], 1'b0, set0_prb[13:7], 1'b0, set0_prb[6:0]};
        A_SET0_PRB_B:  reg_value = {1'b0, set0_prb[55:49], 1'b0, set0_prb[48:42], 1'b0, set0_prb[41:35], 1'b0, set0_prb[34:28]};
        A_SET1:        reg_value = {7'd0, set_nid[17:9], 12'd0, set_nprb_code[3:2], set_distributed[1], set_enable[1]};
        A_SET1_PRB_A:  reg_value = {1'b0, set1_prb[27:21], 1'b0, set1_prb[20:14], 1'b0, set1_prb[13:7], 1'b0, set1_prb[6:0]};
        A_SET1_PRB_B:  reg_value = {1'b0, set1_prb[55:49], 1'b0, set1_prb[48:42], 1'b0, set1_prb[41:35], 1'b0, set1_prb[34:28]};
        A_COMMIT:      reg_value = {12'd0, commit_subframe, 6'd0, commit_sfn};
        A_COMMIT_STAT: reg_value = {29'd0, rejected, busy, pending_valid};
        A_STATUS:      reg_value = core_status;
        A_ERROR:       reg_value = {22'd0, error_rejected, core_error};
        A_COUNT:       reg_value = core_count;
        default:       reg_value = 32'd0;
      endcase
    end
  endfunction

  function known_address;
    input [9:0] word;
    begin
      case (word)
        A_ID, A_CELL, A_CSI, A_SET0, A_SET0_PRB_A, A_SET0_PRB_B, A_SET1, A_SET1_PRB_A, A_SET1_PRB_B,
        A_COMMIT, A_COMMIT_STAT, A_STATUS, A_ERROR, A_COUNT:
          known_address = 1'b1;
        default:
          known_address = 1'b0;
      endcase
    end
  endfunction

  // Refuse transfers while in reset, without waiting for an edge
  // The ready flops reset high, so the port takes a transfer in the first cycle after the reset ends.
  reg aw_room;
  reg w_room;
  reg ar_room;

  assign s_axi_awready = aw_room & rst_n;
  assign s_axi_wready  = w_room & rst_n;
  assign s_axi_arready = ar_room & rst_n;

  // Write channel capture
  reg        aw_have;
  reg [9:0]  aw_word;
  reg        w_have;
  reg [31:0] w_data;
  reg [3:0]  w_strb;

  wire        aw_take  = s_axi_awvalid & s_axi_awready;
  wire        w_take   = s_axi_wvalid & s_axi_wready;
  wire        do_write = aw_have & w_have & ~s_axi_bvalid & ~(busy & (aw_word == A_COMMIT));
  wire        wr_known = known_address(aw_word);

  // Merge the write data by byte strobe
  wire [31:0] strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] wr_value    = (reg_value(aw_word) & ~strobe_mask) | (w_data & strobe_mask);
  /* verilator lint_on UNUSEDSIGNAL */
  wire        commit_now  = do_write & (aw_word == A_COMMIT);

  // Read channel capture
  reg        ar_have;
  reg [9:0]  ar_word;
  wire       ar_take = s_axi_arvalid & s_axi_arready;

  // Validation sequencer
  localparam [1:0] V_IDLE  = 2'd0;
  localparam [1:0] V_CHECK = 2'd1;
  localparam [1:0] V_FILL  = 2'd2;

  reg  [1:0] v_state;
  reg  [3:0] index0;
  reg  [3:0] index1;
  reg  [4:0] slot;
  reg  [6:0] last0;
  reg  [6:0] last1;

  function [3:0] nrb_of;
    input       enable;
    input [1:0] code;
    begin
      if (!enable)
        nrb_of = 4'd0;
      else if (code == 2'd0)
        nrb_of = 4'd2;
      else if (code == 2'd1)
        nrb_of = 4'd4;
      else
        nrb_of = 4'd8;
    end
  endfunction

  wire [3:0] count0 = nrb_of(copy_set_enable[0], copy_set_nprb_code[1:0]);
  wire [3:0] count1 = nrb_of(copy_set_enable[1], copy_set_nprb_code[3:2]);
  wire [6:0] prb0   = copy_set0_prb[7 * index0[2:0] +: 7];
  wire [6:0] prb1   = copy_set1_prb[7 * index1[2:0] +: 7];
  wire       more0  = index0 < count0;
  wire       more1  = index1 < count1;
  wire       take0  = more0 & (~more1 | (prb0 < prb1));
  wire       take1  = more1 & (~more0 | (prb1 < prb0));
  wire       clash  = more0 & more1 & (prb0 == prb1);
  wire [6:0] prb_taken  = take0 ? prb0 : prb1;
  wire [6:0] last_taken = take0 ? last0 : last1;
  wire [3:0] idx_taken  = take0 ? index0 : index1;
  wire       order_bad  = (prb_taken > 7'd99) | ((idx_taken != 4'd0) & (prb_taken <= last_taken));
  wire       merge_done = ~more0 & ~more1;

  wire       fields_bad = (copy_crs_code > 2'd2) | (copy_start_symbol < 3'd1) | (copy_start_symbol > 3'd4) |
                          (copy_set_enable[0] & (copy_set_nprb_code[1:0] == 2'd3)) |
                          (copy_set_enable[1] & (copy_set_nprb_code[3:2] == 2'd3)) |
                          (copy_subframe > 4'd9);

  // Assemble the record fields that come straight from the registers
  reg [`CFG_WIDTH-1:0] record_base;
  integer m;
  integer i;
  integer fill;

  always @* begin
    record_base = {`CFG_WIDTH{1'b0}};
    record_base[`CFG_CELL_ID]       = copy_cell_id;
    record_base[`CFG_CRS_CODE]      = copy_crs_code;
    record_base[`CFG_START_SYMBOL]  = copy_start_symbol;
    record_base[`CFG_CSI_BITMAP]    = copy_csi_bitmap;
    record_base[`CFG_CSI_SUBFRAMES] = copy_csi_subframes;
    for (m = 0; m < 2; m = m + 1) begin
      record_base[`SET_BASE(m) + `SET_ENABLE]        = copy_set_enable[m];
      record_base[`SET_BASE(m) + `SET_DISTRIBUTED]   = copy_set_distributed[m];
      record_base[`SET_BASE(m) + `SET_NPRB_LSB +: 2] = copy_set_nprb_code[2*m +: 2];
      record_base[`SET_BASE(m) + `SET_NID_LSB +: 9]  = copy_set_nid[9*m +: 9];
      for (i = 0; i < 8; i = i + 1)
        record_base[`SET_BASE(m) + `SET_PRB_LSB(i) +: 7] = (m == 0) ? copy_set0_prb[7*i +: 7] : copy_set1_prb[7*i +: 7];
    end
  end

  // Decide a snapshot on the core's request
  reg        req_seen;
  reg [13:0] req_time;
  wire [14:0] time_diff = {1'b0, req_time} - {1'b0, commit_time};
  wire        diff_neg  = time_diff[14];
  wire        in_window = diff_neg ? ((time_diff < 15'h6c00) && (time_diff >= 15'h5800))
                                   : (time_diff < 15'd5120);
  wire        decide    = req_seen & ~snap_ack & ~busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_room              <= 1'b1;
      w_room               <= 1'b1;
      s_axi_bvalid         <= 1'b0;
      s_axi_bresp          <= RESP_OKAY;
      ar_room              <= 1'b1;
      s_axi_rvalid         <= 1'b0;
      s_axi_rdata          <= 32'd0;
      s_axi_rresp          <= RESP_OKAY;
      aw_have              <= 1'b0;
      aw_word              <= 10'd0;
      w_have               <= 1'b0;
      w_data               <= 32'd0;
      w_strb               <= 4'd0;
      ar_have              <= 1'b0;
      ar_word              <= 10'd0;
      cell_id              <= 9'd0;
      crs_code             <= 2'd0;
      start_symbol         <= 3'd2;
      csi_bitmap           <= 16'd0;
      csi_subframes        <= 10'd0;
      set_enable           <= 2'd0;
      set_distributed      <= 2'd0;
      set_nprb_code        <= 4'd0;
      set_nid              <= 18'd0;
      set0_prb             <= 56'd0;
      set1_prb             <= 56'd0;
      commit_sfn           <= 10'd0;
      commit_subframe      <= 4'd0;
      copy_cell_id         <= 9'd0;
      copy_crs_code        <= 2'd0;
      copy_start_symbol    <= 3'd2;
      copy_csi_bitmap      <= 16'd0;
      copy_csi_subframes   <= 10'd0;
      copy_set_enable      <= 2'd0;
      copy_set_distributed <= 2'd0;
      copy_set_nprb_code   <= 4'd0;
      copy_set_nid         <= 18'd0;
      copy_set0_prb        <= 56'd0;
      copy_set1_prb        <= 56'd0;
      copy_sfn             <= 10'd0;
      copy_subframe        <= 4'd0;
      rejected             <= 1'b0;
      error_rejected       <= 1'b0;
      err_clear            <= 9'd0;
      pending              <= CFG_DEFAULT;
      pending_valid        <= 1'b0;
      cfg_active           <= CFG_DEFAULT;
      commit_time          <= 14'd0;
      busy                 <= 1'b0;
      v_state              <= V_IDLE;
      index0               <= 4'd0;
      index1               <= 4'd0;
      slot                 <= 5'd0;
      last0                <= 7'd0;
      last1                <= 7'd0;
      req_seen             <= 1'b0;
      req_time             <= 14'd0;
      snap_ack             <= 1'b0;
    end else begin
      err_clear <= 9'd0;

      // Take address and data separately
      if (aw_take) begin
        aw_have <= 1'b1;
        aw_word <= s_axi_awaddr[11:2];
      end
      if (w_take) begin
        w_have <= 1'b1;
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
      aw_room <= ~(aw_have | aw_take) & ~do_write;
      w_room  <= ~(w_have | w_take) & ~do_write;

      // Perform the write and answer it
      if (do_write) begin
        aw_have      <= 1'b0;
        w_have       <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= wr_known ? RESP_OKAY : RESP_SLVERR;
        case (aw_word)
          A_CELL: begin
            cell_id      <= wr_value[8:0];
            crs_code     <= wr_value[10:9];
            start_symbol <= wr_value[14:12];
          end
          A_CSI: begin
            csi_bitmap    <= wr_value[15:0];
            csi_subframes <= wr_value[25:16];
          end
          A_SET0: begin
            set_enable[0]      <= wr_value[0];
            set_distributed[0] <= wr_value[1];
            set_nprb_code[1:0] <= wr_value[3:2];
            set_nid[8:0]       <= wr_value[24:16];
          end
          A_SET0_PRB_A: set0_prb[27:0]  <= {wr_value[30:24], wr_value[22:16], wr_value[14:8], wr_value[6:0]};
          A_SET0_PRB_B: set0_prb[55:28] <= {wr_value[30:24], wr_value[22:16], wr_value[14:8], wr_value[6:0]};
          A_SET1: begin
            set_enable[1]      <= wr_value[0];
            set_distributed[1] <= wr_value[1];
            set_nprb_code[3:2] <= wr_value[3:2];
            set_nid[17:9]      <= wr_value[24:16];
          end
          A_SET1_PRB_A: set1_prb[27:0]  <= {wr_value[30:24], wr_value[22:16], wr_value[14:8], wr_value[6:0]};
          A_SET1_PRB_B: set1_prb[55:28] <= {wr_value[30:24], wr_value[22:16], wr_value[14:8], wr_value[6:0]};
          A_COMMIT: begin
            commit_sfn      <= wr_value[9:0];
            commit_subframe <= wr_value[19:16];
          end
          A_ERROR: begin
            err_clear      <= w_data[8:0] & strobe_mask[8:0];
            if (w_data[9] && w_strb[1])
              error_rejected <= 1'b0;
          end
          default: ;
        endcase
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      // Answer a read one edge after its address
      if (ar_take) begin
        ar_have <= 1'b1;
        ar_word <= s_axi_araddr[11:2];
      end
      if (ar_have) begin
        ar_have      <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= reg_value(ar_word);
        s_axi_rresp  <= known_address(ar_word) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      ar_room <= ~ar_have & ~ar_take & ~(s_axi_rvalid & ~s_axi_rready);

      // Copy the registers and start validation on a commit
      if (commit_now) begin
        copy_cell_id         <= cell_id;
        copy_crs_code        <= crs_code;
        copy_start_symbol    <= start_symbol;
        copy_csi_bitmap      <= csi_bitmap;
        copy_csi_subframes   <= csi_subframes;
        copy_set_enable      <= set_enable;
        copy_set_distributed <= set_distributed;
        copy_set_nprb_code   <= set_nprb_code;
        copy_set_nid         <= set_nid;
        copy_set0_prb        <= set0_prb;
        copy_set1_prb        <= set1_prb;
        copy_sfn             <= wr_value[9:0];
        copy_subframe        <= wr_value[19:16];
        busy                 <= 1'b1;
        v_state              <= V_CHECK;
        index0               <= 4'd0;
        index1               <= 4'd0;
        slot                 <= 5'd0;
      end

      // Check the fields and merge the PRB lists
      if (v_state == V_CHECK) begin
        if (fields_bad || clash || (!merge_done && order_bad)) begin
          v_state        <= V_IDLE;
          busy           <= 1'b0;
          rejected       <= 1'b1;
          error_rejected <= 1'b1;
        end else if (merge_done) begin
          v_state       <= V_FILL;
          index0        <= 4'd0;
          index1        <= 4'd0;
          slot          <= 5'd0;
          pending       <= record_base;
          pending_valid <= 1'b0;
        end else begin
          index0 <= index0 + {3'd0, take0};
          index1 <= index1 + {3'd0, take1};
          if (take0)
            last0 <= prb0;
          if (take1)
            last1 <= prb1;
        end
      end

      // Merge again and fill the slot table
      if (v_state == V_FILL) begin
        if (merge_done) begin
          v_state       <= V_IDLE;
          busy          <= 1'b0;
          rejected      <= 1'b0;
          pending_valid <= 1'b1;
          commit_time   <= {copy_sfn, 3'b000} + {3'b000, copy_sfn, 1'b0} + {10'd0, copy_subframe};
        end else begin
          index0 <= index0 + {3'd0, take0};
          index1 <= index1 + {3'd0, take1};
          slot   <= slot + 5'd1;

          // Write the slot entry and the set's slot field at constant positions, because a
          // variable part-select on the left was read differently by the two front ends.
          for (fill = 0; fill < 16; fill = fill + 1)
            if (slot[3:0] == fill[3:0])
              pending[`SLOT_BASE(fill) +: `SLOT_WIDTH] <= {prb_taken, idx_taken[2:0], take1, 1'b1};
          for (fill = 0; fill < 8; fill = fill + 1) begin
            if (take0 && index0[2:0] == fill[2:0])
              pending[`SET_BASE(0) + `SET_SLOT_LSB(fill) +: 4] <= slot[3:0];
            if (!take0 && index1[2:0] == fill[2:0])
              pending[`SET_BASE(1) + `SET_SLOT_LSB(fill) +: 4] <= slot[3:0];
          end
        end
      end

      // Promote the pending copy when a snapshot is taken in its window
      req_seen <= snap_req;
      req_time <= snap_req_time;
      snap_ack <= decide;
      if (decide && pending_valid && in_window) begin
        cfg_active    <= pending;
        pending_valid <= 1'b0;
      end
    end
  end

endmodule
