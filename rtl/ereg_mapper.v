// EREG mapper

`include "epdcch_cfg.vh"

module ereg_mapper (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_enable,

  input  wire [`CFG_WIDTH-1:0]  snap_cfg_0,
  input  wire [`CFG_WIDTH-1:0]  snap_cfg_1,
  input  wire [3:0]             snap_subframe_0,
  input  wire [3:0]             snap_subframe_1,

  input  wire                   job_valid,
  output reg                    job_ready,
  input  wire                   job_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                   job_abort,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                   job_f,
  input  wire                   job_set,
  input  wire [2:0]             job_al_code,
  input  wire [4:0]             job_ecce,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]            job_rnti,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire                   sym_valid,
  output reg                    sym_ready,
  input  wire [1:0]             sym_bits,
  output reg                    map_dci_done,

  output reg  [3:0]             wr_valid,
  input  wire [3:0]             wr_ready,
  output reg  [7:0]             wr_addr,
  output reg  [2:0]             wr_nibble,
  output reg  [3:0]             wr_code,
  input  wire                   queue_empty,

  output reg                    map_done,
  output reg                    map_done_f,

  input  wire [1:0]             occ_clear,
  output reg  [255:0]           occ_ereg_0,
  output reg  [255:0]           occ_ereg_1,
  output reg  [63:0]            occ_port_0,
  output reg  [63:0]            occ_port_1
);

  // Grid position helpers
  function is_dmrs_symbol;
    input [3:0] l;
    begin
      is_dmrs_symbol = (l == 4'd5) || (l == 4'd6) || (l == 4'd12) || (l == 4'd13);
    end
  endfunction

  function is_dmrs_subcarrier;
    input [3:0] k;
    begin
      is_dmrs_subcarrier = (k == 4'd0) || (k == 4'd1) || (k == 4'd5) || (k == 4'd6)
                        || (k == 4'd10) || (k == 4'd11);
    end
  endfunction

  // Position of subcarrier k among the symbol's non-DMRS elements
  function [3:0] position_in_symbol;
    input [3:0] k;
    input       dmrs_symbol;
    begin
      if (!dmrs_symbol)
        position_in_symbol = k;
      else if (k < 4'd5)
        position_in_symbol = k - 4'd2;
      else
        position_in_symbol = k - 4'd4;
    end
  endfunction

  function [2:0] mod6;
    input [8:0] x;
    reg   [3:0] digits;
    reg   [2:0] folded;
    reg   [1:0] mod3;
    begin
      digits = {2'b00, x[1:0]} + {2'b00, x[3:2]} + {2'b00, x[5:4]} + {2'b00, x[7:6]} + {3'b000, x[8]};
      folded = {1'b0, digits[1:0]} + {1'b0, digits[3:2]};
      case (folded)
        3'd0, 3'd3, 3'd6: mod3 = 2'd0;
        3'd1, 3'd4:       mod3 = 2'd1;
        default:          mod3 = 2'd2;
      endcase
      case ({mod3, x[0]})
        3'b000:  mod6 = 3'd0;
        3'b011:  mod6 = 3'd1;
        3'b100:  mod6 = 3'd2;
        3'b001:  mod6 = 3'd3;
        3'b010:  mod6 = 3'd4;
        default: mod6 = 3'd5;
      endcase
    end
  endfunction

  function is_crs;
    input [3:0] l;
    input [3:0] k;
    input [1:0] crs_code;
    input [2:0] shift6;
    input [2:0] shift6_plus3;
    input [1:0] shift3;
    reg   [2:0] k_mod6;
    reg   [1:0] k_mod3;
    begin
      k_mod6 = (k >= 4'd6) ? k[2:0] - 3'd6 : k[2:0];
      k_mod3 = (k_mod6 >= 3'd3) ? k_mod6[1:0] - 2'd3 : k_mod6[1:0];
      if (crs_code == 2'd0)
        is_crs = (((l == 4'd0) || (l == 4'd7)) && (k_mod6 == shift6))
              || (((l == 4'd4) || (l == 4'd11)) && (k_mod6 == shift6_plus3));
      else
        is_crs = (k_mod3 == shift3)
              && ((l == 4'd0) || (l == 4'd4) || (l == 4'd7) || (l == 4'd11)
                  || ((crs_code == 2'd2) && ((l == 4'd1) || (l == 4'd8))));
    end
  endfunction

  function is_csi;
    input [3:0]  l;
    input [3:0]  k;
    input [15:0] bitmap;
    reg   [127:0] table_kl;
    reg   [3:0]  k_top;
    reg   [3:0]  l_first;
    integer      b;
    begin
      // k' and l of each four-port configuration, bit 0 first
      table_kl = {4'd6, 4'd8,  4'd8, 4'd8,  4'd10, 4'd8,  4'd7, 4'd8,
                  4'd9, 4'd8,  4'd11, 4'd8, 4'd8, 4'd12, 4'd6, 4'd9,
                  4'd8, 4'd9,  4'd10, 4'd9, 4'd8, 4'd5,  4'd9, 4'd12,
                  4'd7, 4'd9,  4'd9, 4'd9,  4'd11, 4'd9, 4'd9, 4'd5};
      is_csi = 1'b0;
      for (b = 0; b < 16; b = b + 1) begin
        k_top = table_kl[8*b + 4 +: 4];
        l_first = table_kl[8*b +: 4];
        if (bitmap[b] && ((l == l_first) || (l == l_first + 4'd1))
            && ((k == k_top) || (k == k_top - 4'd6)))
          is_csi = 1'b1;
      end
    end
  endfunction

  // One-hot lowest set bit and its index
  function [11:0] lowest12;
    input [11:0] x;
    begin
      lowest12 = x & (~x + 12'd1);
    end
  endfunction

  function [3:0] encode12;
    input [11:0] onehot;
    integer      n;
    reg   [3:0]  index;
    begin
      encode12 = 4'd0;
      for (n = 0; n < 12; n = n + 1) begin
        index = n[3:0];
        if (onehot[n])
          encode12 = encode12 | index;
      end
    end
  endfunction

  function [2:0] encode8;
    input [7:0] onehot;
    integer     n;
    reg   [2:0] index;
    begin
      encode8 = 3'd0;
      for (n = 0; n < 8; n = n + 1) begin
        index = n[2:0];
        if (onehot[n])
          encode8 = encode8 | index;
      end
    end
  endfunction

  function [11:0] select_group;
    input [95:0] groups;
    input [7:0]  onehot;
    integer      n;
    begin
      select_group = 12'd0;
      for (n = 0; n < 8; n = n + 1)
        if (onehot[n])
          select_group = select_group | groups[12*n +: 12];
    end
  endfunction

  // Job register and control
  localparam M_IDLE   = 3'd0;
  localparam M_SETUP  = 3'd1;
  localparam M_MARK   = 3'd2;
  localparam M_WALK   = 3'd3;
  localparam M_FINISH = 3'd4;
  localparam M_END    = 3'd5;

  reg  [2:0]  state;
  reg         f_q;
  reg         set_q;
  reg  [2:0]  al_q;
  reg  [4:0]  ecce_q;
  reg  [1:0]  rnti_q;

  wire        job_take;

  assign job_take = job_valid && job_ready;

  // Select the job's configuration
  /* verilator lint_off UNUSEDSIGNAL */
  wire [`CFG_WIDTH-1:0] cfg;
  wire [`SET_WIDTH-1:0] set_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0]            nprb_code;
  wire                  distributed;
  wire [3:0]            subframe;
  wire [9:0]            csi_subframes;

  assign cfg = f_q ? snap_cfg_1 : snap_cfg_0;
  assign set_cfg = set_q ? cfg[`SET_BASE(1) +: `SET_WIDTH] : cfg[`SET_BASE(0) +: `SET_WIDTH];
  assign nprb_code = set_cfg[`SET_NPRB_LSB +: 2];
  assign distributed = set_cfg[`SET_DISTRIBUTED];
  assign subframe = f_q ? snap_subframe_1 : snap_subframe_0;
  assign csi_subframes = cfg[`CFG_CSI_SUBFRAMES];

  // Candidate EREGs of each entry
  // EREG g of entry e belongs to one ECCE n. The candidate holds n when n and the first ECCE agree
  // above the aggregation level's bits, because the first ECCE is a multiple of L.
  wire [127:0] candidate_next;
  wire [4:0]   level_mask;

  assign level_mask = ~((5'd1 << al_q) - 5'd1);

  genvar e;
  genvar gi;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      for (gi = 0; gi < 16; gi = gi + 1) begin : g_ereg
        wire [4:0] ecce_local;
        wire [4:0] ecce_dist2;
        wire [4:0] ecce_dist4;
        wire [4:0] ecce_dist8;
        reg  [4:0] ecce;

        assign ecce_local = 4 * e + (gi % 4);
        assign ecce_dist2 = 2 * (gi % 4) + ((e + 2 - ((gi / 4) % 2)) % 2);
        assign ecce_dist4 = 4 * (gi % 4) + ((e + 4 - (gi / 4)) % 4);
        assign ecce_dist8 = 8 * (gi % 4) + ((e + 8 - 2 * (gi / 4)) % 8);

        always @* begin
          if (!distributed)
            ecce = ecce_local;
          else if (nprb_code == 2'd0)
            ecce = ecce_dist2;
          else if (nprb_code == 2'd1)
            ecce = ecce_dist4;
          else
            ecce = ecce_dist8;
        end

        assign candidate_next[16*e + gi] = (((ecce ^ ecce_q) & level_mask) == 5'd0);
      end
    end
  endgenerate

  // Take the job constants
  reg  [127:0] candidate;
  reg  [7:0]   entry_valid;
  reg  [31:0]  entry_slot;
  reg          distributed_q;
  reg  [1:0]   local_port;
  reg  [2:0]   start_symbol;
  reg  [1:0]   crs_code;
  reg  [2:0]   shift6;
  reg  [2:0]   shift6_plus3;
  reg  [1:0]   shift3;
  reg  [15:0]  csi_bitmap;
  reg          csi_active;

  wire         candidate_clk;
  wire [1:0]   rnti_part;
  wire [7:0]   entry_valid_next;
  wire [31:0]  entry_slot_next;

  assign rnti_part = (al_q == 3'd0) ? 2'd0 : ((al_q == 3'd1) ? {1'b0, rnti_q[0]} : rnti_q[1:0]);
  assign entry_valid_next = (nprb_code == 2'd0) ? 8'h03 : ((nprb_code == 2'd1) ? 8'h0f : 8'hff);

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry_slot
      assign entry_slot_next[4*e +: 4] = set_cfg[`SET_SLOT_LSB(e) +: 4];
    end
  endgenerate

  clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      ((state == M_SETUP) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always @(posedge candidate_clk) begin
    if (!rst_n)
      candidate <= 128'd0;
    else
      candidate <= candidate_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
      entry_slot <= 32'd0;
      distributed_q <= 1'b0;
      local_port <= 2'd0;
      start_symbol <= 3'd0;
      crs_code <= 2'd0;
      shift6 <= 3'd0;
      shift6_plus3 <= 3'd0;
      shift3 <= 2'd0;
      csi_bitmap <= 16'd0;
      csi_active <= 1'b0;
    end else begin
      if (state == M_SETUP) begin
        entry_valid <= entry_valid_next;
        entry_slot <= entry_slot_next;
        distributed_q <= distributed;
        local_port <= ecce_q[1:0] + rnti_part;
        start_symbol <= cfg[`CFG_START_SYMBOL];
        crs_code <= cfg[`CFG_CRS_CODE];
        shift6 <= mod6(cfg[`CFG_CELL_ID]);
        csi_bitmap <= cfg[`CFG_CSI_BITMAP];
        csi_active <= csi_subframes[subframe];
      end
      shift6_plus3 <= (shift6 >= 3'd3) ? shift6 - 3'd3 : shift6 + 3'd3;
      shift3 <= (shift6 >= 3'd3) ? shift6[1:0] - 2'd3 : shift6[1:0];
    end
  end

  // Describe each subcarrier of the next symbol (builder stage A)
  reg         build_active;
  reg  [3:0]  build_symbol;
  reg  [4:0]  build_position;
  reg  [7:0]  build_base;

  reg         a_valid;
  reg  [7:0]  a_base;
  reg         a_last;
  reg  [47:0] a_ereg;
  reg  [11:0] a_parity;
  reg  [11:0] a_usable;

  reg         b_valid;
  wire        b_take;
  wire        a_to_b;
  wire        a_load;

  wire [47:0] ereg_next;
  wire [11:0] parity_next;
  wire [11:0] usable_next;
  wire        build_dmrs;

  assign build_dmrs = is_dmrs_symbol(build_symbol);
  // Stage B refills one cycle after the walker takes it, which keeps the walker's search out of the
  // builder's enables.
  assign a_to_b = a_valid && !b_valid;
  assign a_load = build_active && (!a_valid || a_to_b);

  genvar k;
  generate
    for (k = 0; k < 12; k = k + 1) begin : g_symbol
      wire [4:0] position;

      assign position = build_position + {1'b0, position_in_symbol(k, build_dmrs)};
      assign ereg_next[4*k +: 4] = position[3:0];
      assign parity_next[k] = position[4];
      assign usable_next[k] = !(build_dmrs && is_dmrs_subcarrier(k))
                           && !is_crs(build_symbol, k, crs_code, shift6, shift6_plus3, shift3)
                           && !(csi_active && is_csi(build_symbol, k, csi_bitmap));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      build_symbol <= 4'd0;
      build_position <= 5'd0;
      build_base <= 8'd0;
      a_valid <= 1'b0;
      a_base <= 8'd0;
      a_last <= 1'b0;
      a_ereg <= 48'd0;
      a_parity <= 12'd0;
      a_usable <= 12'd0;
    end else begin
      // Start at the first symbol after the control region
      if (state == M_MARK) begin
        build_active <= 1'b1;
        build_symbol <= {1'b0, start_symbol};
        build_position <= {start_symbol[2:0], 2'b00} + {start_symbol[1:0], 3'b000};
        build_base <= {3'b000, start_symbol, 2'b00} + {2'b00, start_symbol, 3'b000};
      end else if (a_load) begin
        build_symbol <= build_symbol + 4'd1;
        build_position <= build_position + (build_dmrs ? 5'd6 : 5'd12);
        build_base <= build_base + 8'd12;
        if (build_symbol == 4'd13)
          build_active <= 1'b0;
      end

      if (a_load) begin
        a_valid <= 1'b1;
        a_base <= build_base;
        a_last <= (build_symbol == 4'd13);
        a_ereg <= ereg_next;
        a_parity <= parity_next;
        a_usable <= usable_next;
      end else if (a_to_b) begin
        a_valid <= 1'b0;
      end
    end
  end

  // Build the symbol's membership mask (builder stage B)
  reg  [95:0] b_mask;
  reg  [7:0]  b_nonempty;
  reg  [11:0] b_parity;
  reg  [7:0]  b_base;
  reg         b_last;

  wire [95:0] mask_next;
  wire [7:0]  nonempty_next;
  wire        b_clk;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_mask_entry
      for (k = 0; k < 12; k = k + 1) begin : g_mask_bit
        assign mask_next[12*e + k] = a_usable[k] && entry_valid[e] && candidate[16*e + a_ereg[4*k +: 4]];
      end
      assign nonempty_next[e] = |mask_next[12*e +: 12];
    end
  endgenerate

  clock_gate u_gate_next_mask (
    .clk         (clk),
    .enable      (a_to_b | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  always @(posedge b_clk) begin
    if (!rst_n) begin
      b_mask <= 96'd0;
      b_nonempty <= 8'd0;
      b_parity <= 12'd0;
      b_base <= 8'd0;
      b_last <= 1'b0;
    end else begin
      b_mask <= mask_next;
      b_nonempty <= nonempty_next;
      b_parity <= a_parity;
      b_base <= a_base;
      b_last <= a_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else if (a_to_b)
      b_valid <= 1'b1;
    else if (b_take)
      b_valid <= 1'b0;
  end

  // Walk the mask
  // One element leaves each cycle, lowest pair and subcarrier first. The next group or the next
  // symbol's mask is loaded in the cycle that emits the current group's last element.
  reg  [11:0] current_bits;
  reg  [2:0]  current_entry;
  reg  [7:0]  pending;
  reg  [95:0] symbol_mask;
  reg  [11:0] symbol_parity;
  reg  [7:0]  symbol_base;
  reg         symbol_last;
  reg         walk_finished;
  reg  [3:0]  credits;

  wire        walk_go;
  wire [11:0] low_bit;
  wire [11:0] rest_bits;
  wire        reload;
  wire        emit;
  wire        emit_marker;
  wire [7:0]  pending_low;
  wire [7:0]  next_low;
  wire        symbol_clk;
  wire        fifo_pop;

  assign walk_go = (state == M_WALK) && (credits != 4'd0) && !walk_finished;
  assign low_bit = lowest12(current_bits);
  assign rest_bits = current_bits & ~low_bit;
  assign reload = (rest_bits == 12'd0);
  assign emit = walk_go && (current_bits != 12'd0);
  assign emit_marker = (state == M_WALK) && (credits != 4'd0) && walk_finished;
  assign pending_low = pending & (~pending + 8'd1);
  assign next_low = b_nonempty & (~b_nonempty + 8'd1);
  assign b_take = walk_go && reload && (pending == 8'd0) && !symbol_last && b_valid;

  clock_gate u_gate_symbol_mask (
    .clk         (clk),
    .enable      (b_take | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always @(posedge symbol_clk) begin
    if (!rst_n)
      symbol_mask <= 96'd0;
    else
      symbol_mask <= b_mask;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      current_bits <= 12'd0;
      current_entry <= 3'd0;
      pending <= 8'd0;
      symbol_parity <= 12'd0;
      symbol_base <= 8'd0;
      symbol_last <= 1'b0;
      walk_finished <= 1'b0;
    end else if (state == M_MARK) begin
      current_bits <= 12'd0;
      pending <= 8'd0;
      symbol_last <= 1'b0;
      walk_finished <= 1'b0;
    end else if (walk_go) begin
      if (!reload) begin
        current_bits <= rest_bits;
      end else if (pending != 8'd0) begin
        current_bits <= select_group(symbol_mask, pending_low);
        current_entry <= encode8(pending_low);
        pending <= pending & ~pending_low;
      end else if (symbol_last) begin
        current_bits <= 12'd0;
        walk_finished <= 1'b1;
      end else if (b_valid) begin
        current_bits <= select_group(b_mask, next_low);
        current_entry <= encode8(next_low);
        pending <= b_nonempty & ~next_low;
        symbol_parity <= b_parity;
        symbol_base <= b_base;
        symbol_last <= b_last;
      end else begin
        current_bits <= 12'd0;
      end
    end
  end

  // Locate the element in the grid
  reg         e1_valid;
  reg         e1_marker;
  reg  [2:0]  e1_entry;
  reg  [3:0]  e1_subcarrier;
  reg  [7:0]  e1_base;
  reg         e1_parity;

  reg         e2_valid;
  reg         e2_marker;
  reg  [3:0]  e2_slot;
  reg  [7:0]  e2_element;
  reg  [1:0]  e2_port;

  always @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_marker <= 1'b0;
      e1_entry <= 3'd0;
      e1_subcarrier <= 4'd0;
      e1_base <= 8'd0;
      e1_parity <= 1'b0;
      e2_valid <= 1'b0;
      e2_marker <= 1'b0;
      e2_slot <= 4'd0;
      e2_element <= 8'd0;
      e2_port <= 2'd0;
    end else begin
      e1_valid <= emit || emit_marker;
      e1_marker <= emit_marker;
      e1_entry <= current_entry;
      e1_subcarrier <= encode12(low_bit);
      e1_base <= symbol_base;
      e1_parity <= |(low_bit & symbol_parity);

      e2_valid <= e1_valid;
      e2_marker <= e1_marker;
      e2_slot <= entry_slot[4*e1_entry +: 4];
      e2_element <= e1_base + {4'd0, e1_subcarrier};
      e2_port <= distributed_q ? {e1_parity, 1'b0} : local_port;
    end
  end

  // Queue the elements
  // The walker spends a credit per element, so the eight entries cover the loop from the walker to the
  // output stage and back.
  reg  [135:0] fifo;
  reg  [3:0]   fifo_write;
  reg  [3:0]   fifo_read;
  reg  [6:0]   e2_base;
  wire [16:0]  fifo_entry;
  wire [16:0]  fifo_head;
  wire        fifo_any;

  always @* begin
    case (e2_slot[3:2])
      2'd0:    e2_base = 7'd0;
      2'd1:    e2_base = 7'd21;
      2'd2:    e2_base = 7'd42;
      default: e2_base = 7'd63;
    endcase
  end

  assign fifo_entry = {e2_marker, e2_slot, e2_port, e2_base + {2'd0, e2_element[7:3]}, e2_element[2:0]};
  assign fifo_any = (fifo_write != fifo_read);

  reg [16:0] head_select;
  integer    n;

  always @* begin
    head_select = 17'd0;
    for (n = 0; n < 8; n = n + 1)
      if (fifo_read[2:0] == n[2:0])
        head_select = head_select | fifo[17*n +: 17];
  end

  assign fifo_head = head_select;

  genvar q;
  generate
    for (q = 0; q < 8; q = q + 1) begin : g_fifo
      always @(posedge clk) begin
        if (!rst_n)
          fifo[17*q +: 17] <= 17'd0;
        else if (e2_valid && (fifo_write[2:0] == q))
          fifo[17*q +: 17] <= fifo_entry;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      credits <= 4'd8;
    end else begin
      if (e2_valid)
        fifo_write <= fifo_write + 4'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 4'd1;
      credits <= credits - {3'd0, emit || emit_marker} + {3'd0, fifo_pop};
    end
  end

  // Pair the head with a symbol and write it
  reg  [1:0]  symbol_count;
  reg  [1:0]  symbol_head;
  reg  [1:0]  symbol_tail;
  wire        head_marker;
  wire [3:0]  head_slot;
  wire [1:0]  head_port;
  wire        out_free;
  wire        take_element;
  wire        take_marker;
  wire        symbol_push;
  wire [1:0]  symbol_count_next;

  // Keep a local copy of the write request
  // wr_valid runs to the bank queues in the grid channel, and in run r13 its long wire also carried the
  // handshake back into this unit. The copy keeps the local handshake off that wire.
  reg         wr_pending;
  reg  [1:0]  wr_bank;

  assign head_marker = fifo_head[16];
  assign head_slot = fifo_head[15:12];
  assign head_port = fifo_head[11:10];
  assign out_free = !wr_pending || wr_ready[wr_bank];
  assign take_element = fifo_any && !head_marker && (symbol_count != 2'd0) && out_free;
  assign take_marker = fifo_any && head_marker && out_free;
  assign fifo_pop = take_element || take_marker;
  assign symbol_push = sym_valid && sym_ready;
  assign symbol_count_next = take_marker ? 2'd0
                           : symbol_count + {1'b0, symbol_push} - {1'b0, take_element};

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'd0;
      wr_pending <= 1'b0;
      wr_bank <= 2'd0;
      wr_addr <= 8'd0;
      wr_nibble <= 3'd0;
      wr_code <= 4'd0;
      symbol_count <= 2'd0;
      symbol_head <= 2'd0;
      symbol_tail <= 2'd0;
      sym_ready <= 1'b0;
      map_dci_done <= 1'b0;
    end else begin
      if (take_element) begin
        wr_valid <= 4'd1 << head_slot[1:0];
        wr_pending <= 1'b1;
        wr_bank <= head_slot[1:0];
        wr_addr <= {f_q, fifo_head[9:3]};
        wr_nibble <= fifo_head[2:0];
        wr_code <= {head_port, symbol_head};
      end else if (out_free) begin
        wr_valid <= 4'd0;
        wr_pending <= 1'b0;
      end

      // Keep two symbols and drop the rest at the DCI's end
      symbol_count <= symbol_count_next;
      if (take_element) begin
        symbol_head <= (symbol_count == 2'd2) ? symbol_tail : sym_bits;
        if (symbol_push)
          symbol_tail <= sym_bits;
      end else if (symbol_push) begin
        if (symbol_count == 2'd0)
          symbol_head <= sym_bits;
        else
          symbol_tail <= sym_bits;
      end
      sym_ready <= !take_marker && (symbol_count_next != 2'd2);
      map_dci_done <= take_marker;
    end
  end

  // Update the occupancy records
  // EREG bits are set one entry a cycle while the DCI starts, port bits as its elements are written.
  reg        occ_active;
  reg  [2:0] occ_entry;
  wire [3:0] occ_slot;
  wire       occ_write;

  assign occ_slot = entry_slot[4*occ_entry +: 4];
  assign occ_write = occ_active && entry_valid[occ_entry];

  always @(posedge clk) begin
    if (!rst_n) begin
      occ_active <= 1'b0;
      occ_entry <= 3'd0;
    end else if (state == M_MARK) begin
      occ_active <= 1'b1;
      occ_entry <= 3'd0;
    end else if (occ_active) begin
      occ_entry <= occ_entry + 3'd1;
      if (occ_entry == 3'd7)
        occ_active <= 1'b0;
    end
  end

  // Register the selected entry ahead of the decode
  // Selecting the slot and candidate word, decoding the slot and setting 512 record bits did not fit one
  // cycle after placement, so the selection is registered with its own half bit, and the job end waits for
  // the last write to land.
  reg         occ_write_q;
  reg         occ_half_q;
  reg  [3:0]  occ_slot_q;
  reg  [15:0] occ_word_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      occ_write_q <= 1'b0;
      occ_half_q <= 1'b0;
      occ_slot_q <= 4'd0;
      occ_word_q <= 16'd0;
    end else begin
      occ_write_q <= occ_write;
      occ_half_q <= f_q;
      occ_slot_q <= occ_slot;
      occ_word_q <= candidate[16*occ_entry +: 16];
    end
  end

  wire [255:0] ereg_set;

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_occ_slot
      assign ereg_set[16*s +: 16] = (occ_write_q && (occ_slot_q == s)) ? occ_word_q : 16'd0;
    end
  endgenerate

  reg         port_write;
  reg         port_half;
  reg  [5:0]  port_index;
  wire [63:0] port_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_half <= 1'b0;
      port_index <= 6'd0;
    end else begin
      port_write <= take_element;
      port_half <= f_q;
      port_index <= {head_slot, head_port};
    end
  end

  assign port_set = port_write ? (64'd1 << port_index) : 64'd0;

  // Job sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= M_IDLE;
      job_ready <= 1'b0;
      f_q <= 1'b0;
      set_q <= 1'b0;
      al_q <= 3'd0;
      ecce_q <= 5'd0;
      rnti_q <= 2'd0;
      map_done <= 1'b0;
      map_done_f <= 1'b0;
    end else begin
      map_done <= 1'b0;
      case (state)
        M_IDLE: begin
          job_ready <= 1'b1;
          if (job_take) begin
            job_ready <= 1'b0;
            f_q <= job_f;
            set_q <= job_set;
            al_q <= job_al_code;
            ecce_q <= job_ecce;
            rnti_q <= job_rnti[1:0];
            state <= job_end ? M_END : M_SETUP;
          end
        end
        M_SETUP:  state <= M_MARK;
        M_MARK:   state <= M_WALK;
        M_WALK: begin
          if (emit_marker)
            state <= M_FINISH;
        end
        M_FINISH: begin
          if (take_marker) begin
            state <= M_IDLE;
            job_ready <= 1'b1;
          end
        end
        default: begin
          if (queue_empty && !wr_pending && !fifo_any && !occ_active && !occ_write_q && !port_write) begin
            map_done <= 1'b1;
            map_done_f <= f_q;
            state <= M_IDLE;
            job_ready <= 1'b1;
          end
        end
      endcase
    end
  end


  always @(posedge clk) begin
    if (!rst_n) begin
      occ_ereg_0 <= 256'd0;
      occ_ereg_1 <= 256'd0;
      occ_port_0 <= 64'd0;
      occ_port_1 <= 64'd0;
    end else begin
      if (occ_clear[0])
        occ_ereg_0 <= 256'd0;
      else if (!occ_half_q)
        occ_ereg_0 <= occ_ereg_0 | ereg_set;

      if (occ_clear[1])
        occ_ereg_1 <= 256'd0;
      else if (occ_half_q)
        occ_ereg_1 <= occ_ereg_1 | ereg_set;

      if (occ_clear[0])
        occ_port_0 <= 64'd0;
      else if (!port_half)
        occ_port_0 <= occ_port_0 | port_set;

      if (occ_clear[1])
        occ_port_1 <= 64'd0;
      else if (port_half)
        occ_port_1 <= occ_port_1 | port_set;
    end
  end

endmodule
