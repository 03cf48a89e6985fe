// Precoder and drain sequencer

`include "epdcch_cfg.vh"

module precoder #(
  parameter LANES = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_enable,

  input  wire                   drain_start,
  input  wire                   drain_f,
  input  wire                   drain_abort,
  output reg                    drain_done,

  input  wire [`CFG_WIDTH-1:0]  snap_cfg_0,
  input  wire [`CFG_WIDTH-1:0]  snap_cfg_1,
  input  wire [3:0]             snap_subframe_0,
  input  wire [3:0]             snap_subframe_1,

  input  wire [255:0]           occ_ereg_0,
  input  wire [255:0]           occ_ereg_1,
  input  wire [63:0]            occ_port_0,
  input  wire [63:0]            occ_port_1,

  output reg  [3:0]             rd_valid,
  output reg  [7:0]             rd_addr,
  input  wire [31:0]            rd_data0,
  input  wire [31:0]            rd_data1,
  input  wire [31:0]            rd_data2,
  input  wire [31:0]            rd_data3,

  input  wire                   dmrs_ready,
  output wire [3:0]             dmrs_slot,
  input  wire [23:0]            dmrs_row,

  output reg                    wr_cache_valid,
  output reg                    wr_cache_buffer,
  output reg  [7:0]             wr_cache_addr,
  input  wire                   wr_cache_rvalid,
  input  wire [55:0]            wr_cache_data,

  output wire                   ant_valid,
  input  wire                   ant_ready,
  output wire [255:0]           ant_data,
  output wire [6:0]             ant_prb,
  output wire [3:0]             ant_symbol,
  output wire [3:0]             ant_subcarrier,
  output wire                   ant_last
);

  localparam PASSES = 8 / LANES;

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

  // Select the draining subframe's configuration
  // Fields are picked per slot before the subframe index selects between the two snapshots, which keeps
  // the fanout of f_q small.
  reg         f_q;
  wire [15:0] slot_valid;
  wire [39:0] cell_cfg;

  assign cell_cfg = f_q ? snap_cfg_1[39:0] : snap_cfg_0[39:0];

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_slot_valid
      assign slot_valid[g] = f_q ? snap_cfg_1[`SLOT_BASE(g) + `SLOT_VALID] : snap_cfg_0[`SLOT_BASE(g) + `SLOT_VALID];
    end
  endgenerate

  // Drain state
  localparam D_IDLE  = 3'd0;
  localparam D_FIND  = 3'd1;
  localparam D_INDEX = 3'd2;
  localparam D_FETCH = 3'd3;
  localparam D_LOAD  = 3'd4;
  localparam D_RUN   = 3'd5;

  reg  [2:0]  drain_state;
  reg  [3:0]  first_slot;
  reg  [2:0]  start_symbol;
  reg  [1:0]  crs_code;
  reg  [8:0]  cell_id;
  reg  [2:0]  shift6;
  reg  [2:0]  shift6_plus3;
  reg  [1:0]  shift3;
  reg  [15:0] csi_bitmap;
  reg         csi_active;

  wire        adv;
  wire        elem_adv;
  reg         phase;
  wire        stage_clk;
  wire        tag_clk;
  wire        last_beat;
  wire [4:0]  first_valid;
  wire [9:0]  csi_subframes;

  // Find the first valid slot after a given one
  function [4:0] next_valid;
    input [15:0] valid;
    input [3:0]  after;
    input        from_start;
    integer      n;
    reg   [3:0]  index;
    begin
      next_valid = 5'd0;
      for (n = 15; n >= 0; n = n - 1) begin
        index = n[3:0];
        if (valid[n] && (from_start || (index > after)))
          next_valid = {1'b1, index};
      end
    end
  endfunction

  assign first_valid = next_valid(slot_valid, 4'd0, 1'b1);
  assign csi_subframes = cell_cfg[`CFG_CSI_SUBFRAMES];

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= D_IDLE;
      drain_done <= 1'b0;
      f_q <= 1'b0;
      first_slot <= 4'd0;
      start_symbol <= 3'd0;
      crs_code <= 2'd0;
      cell_id <= 9'd0;
      shift6 <= 3'd0;
      shift6_plus3 <= 3'd0;
      shift3 <= 2'd0;
      csi_bitmap <= 16'd0;
      csi_active <= 1'b0;
      wr_cache_buffer <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      shift6 <= mod6(cell_id);
      shift6_plus3 <= (shift6 >= 3'd3) ? shift6 - 3'd3 : shift6 + 3'd3;
      shift3 <= (shift6 >= 3'd3) ? shift6[1:0] - 2'd3 : shift6[1:0];
      case (drain_state)
        D_IDLE: begin
          if (drain_start) begin
            f_q <= drain_f;
            if (drain_abort)
              drain_done <= 1'b1;
            else
              drain_state <= D_FIND;
          end
        end
        D_FIND: begin
          first_slot <= first_valid[3:0];
          start_symbol <= cell_cfg[`CFG_START_SYMBOL];
          crs_code <= cell_cfg[`CFG_CRS_CODE];
          cell_id <= cell_cfg[`CFG_CELL_ID];
          csi_bitmap <= cell_cfg[`CFG_CSI_BITMAP];
          csi_active <= csi_subframes[f_q ? snap_subframe_1 : snap_subframe_0];
          wr_cache_buffer <= f_q ? snap_subframe_1[0] : snap_subframe_0[0];
          if (first_valid[4]) begin
            drain_state <= D_INDEX;
          end else begin
            drain_state <= D_IDLE;
            drain_done <= 1'b1;
          end
        end
        D_INDEX: drain_state <= D_FETCH;
        D_FETCH: drain_state <= D_LOAD;
        D_LOAD:  drain_state <= D_RUN;
        default: begin
          if (last_beat) begin
            drain_state <= D_IDLE;
            drain_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Fetch the next slot's rows ahead of its first element
  // The rows are needed only when the sequencer reaches the slot, so the index and the rows take a
  // register each.
  reg  [4:0]  s0_next;
  reg  [3:0]  fetch_slot;
  reg  [15:0] fetch_occ_row;
  reg  [3:0]  fetch_port_row;
  reg  [6:0]  fetch_prb;
  reg  [6:0]  prb_select_0;
  reg  [6:0]  prb_select_1;
  integer     n;

  always @* begin
    prb_select_0 = 7'd0;
    prb_select_1 = 7'd0;
    for (n = 0; n < 16; n = n + 1) begin
      if (fetch_slot == n[3:0]) begin
        prb_select_0 = prb_select_0 | snap_cfg_0[`SLOT_BASE(n) + `SLOT_PRB_LSB +: 7];
        prb_select_1 = prb_select_1 | snap_cfg_1[`SLOT_BASE(n) + `SLOT_PRB_LSB +: 7];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_slot <= 4'd0;
      fetch_occ_row <= 16'd0;
      fetch_port_row <= 4'd0;
      fetch_prb <= 7'd0;
    end else begin
      fetch_slot <= (drain_state == D_RUN) ? s0_next[3:0] : first_slot;
      fetch_occ_row <= f_q ? occ_ereg_1[16*fetch_slot +: 16] : occ_ereg_0[16*fetch_slot +: 16];
      fetch_port_row <= f_q ? occ_port_1[4*fetch_slot +: 4] : occ_port_0[4*fetch_slot +: 4];
      fetch_prb <= f_q ? prb_select_1 : prb_select_0;
    end
  end

  // Step through the drain order (stage 0)
  reg         s0_valid;
  reg         s0_wait;
  reg  [3:0]  s0_slot;
  reg  [7:0]  s0_element;
  reg  [3:0]  s0_symbol;
  reg  [3:0]  s0_subcarrier;
  reg  [3:0]  s0_ereg;
  reg  [15:0] s0_occ_row;
  reg  [3:0]  s0_port_row;
  reg  [6:0]  s0_prb;

  wire        s0_last_slot;
  wire        s0_slot_end;
  wire        load_slot;
  wire        next_full;

  assign s0_last_slot = ~s0_next[4];
  assign s0_slot_end = (s0_element == 8'd167);
  assign load_slot = (drain_state == D_LOAD)
                  || (elem_adv && s0_valid && s0_slot_end && !s0_last_slot);
  assign dmrs_slot = s0_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_wait <= 1'b0;
      s0_slot <= 4'd0;
      s0_element <= 8'd0;
      s0_symbol <= 4'd0;
      s0_subcarrier <= 4'd0;
      s0_ereg <= 4'd0;
      s0_occ_row <= 16'd0;
      s0_port_row <= 4'd0;
      s0_prb <= 7'd0;
      s0_next <= 5'd0;
    end else begin
      s0_next <= next_valid(slot_valid, s0_slot, 1'b0);

      if (load_slot) begin
        s0_slot <= fetch_slot;
        s0_element <= 8'd0;
        s0_symbol <= 4'd0;
        s0_subcarrier <= 4'd0;
        s0_ereg <= 4'd0;
        s0_occ_row <= fetch_occ_row;
        s0_port_row <= fetch_port_row;
        s0_prb <= fetch_prb;
        s0_valid <= next_full && dmrs_ready;
        s0_wait <= !(next_full && dmrs_ready);
      end else if (s0_wait) begin
        if (next_full && dmrs_ready) begin
          s0_valid <= 1'b1;
          s0_wait <= 1'b0;
        end
      end else if (elem_adv && s0_valid) begin
        if (s0_slot_end) begin
          s0_valid <= 1'b0;
        end else begin
          s0_element <= s0_element + 8'd1;
          if (s0_subcarrier == 4'd11) begin
            s0_subcarrier <= 4'd0;
            s0_symbol <= s0_symbol + 4'd1;
          end else begin
            s0_subcarrier <= s0_subcarrier + 4'd1;
          end
          if (!(is_dmrs_symbol(s0_symbol) && is_dmrs_subcarrier(s0_subcarrier)))
            s0_ereg <= s0_ereg + 4'd1;
        end
      end

      if (drain_state == D_IDLE) begin
        s0_valid <= 1'b0;
        s0_wait <= 1'b0;
      end
    end
  end

  // Issue grid reads
  // The next word is read as the sequencer passes nibble 6 of the current word, so it reaches the read
  // register just as its nibble 0 enters stage 1. Stage 2 keeps a copy of each word from its nibble 0
  // on, so a stall never loses the word that the next read replaces.
  wire       read_next;
  wire       s0_word_end;
  wire [3:0] read_slot;
  wire [4:0] read_word;
  reg  [6:0] read_base;

  assign s0_word_end = (s0_element == 8'd166);
  assign read_next = elem_adv && s0_valid && (s0_element[2:0] == 3'd6) && !(s0_word_end && s0_last_slot);
  assign read_slot = (drain_state == D_LOAD) ? first_slot : (s0_word_end ? s0_next[3:0] : s0_slot);
  assign read_word = ((drain_state == D_LOAD) || s0_word_end) ? 5'd0 : s0_element[7:3] + 5'd1;

  always @* begin
    case (read_slot[3:2])
      2'd0:    read_base = 7'd0;
      2'd1:    read_base = 7'd21;
      2'd2:    read_base = 7'd42;
      default: read_base = 7'd63;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 4'd0;
      rd_addr <= 8'd0;
    end else begin
      if ((drain_state == D_LOAD) || read_next) begin
        rd_valid <= 4'd1 << read_slot[1:0];
        rd_addr <= {f_q, read_base + {2'd0, read_word}};
      end else begin
        rd_valid <= 4'd0;
      end
    end
  end

  // Clock the element stages and the tag stages
  // The stall reaches these registers through two gate enables instead of a few hundred multiplexers.
  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (elem_adv | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (adv | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  // Classify the element (stage 1)
  reg        s1_valid;
  reg  [1:0] s1_bank;
  reg  [2:0] s1_nibble;
  reg        s1_slot_first;
  reg        s1_last;
  reg  [6:0] s1_prb;
  reg  [3:0] s1_symbol;
  reg  [3:0] s1_subcarrier;
  reg        s1_dmrs;
  reg        s1_group;
  reg        s1_sign_i;
  reg        s1_sign_q;
  reg        s1_cover;
  reg        s1_use_a;
  reg        s1_use_b;
  reg        s1_data_use;

  wire [1:0] dmrs_l;
  wire [1:0] dmrs_m;
  reg  [1:0] dmrs_pair;
  wire       s0_dmrs;
  wire       s0_group;
  wire       s0_excluded;

  assign dmrs_l = {s0_symbol[3], (s0_symbol == 4'd6) || (s0_symbol == 4'd13)};
  assign dmrs_m = (s0_subcarrier < 4'd5) ? 2'd0 : ((s0_subcarrier < 4'd10) ? 2'd1 : 2'd2);
  // Pick the sign pair of l' and m' from the slot's DMRS row
  integer row_l;
  integer row_m;

  always @* begin
    dmrs_pair = 2'b00;
    for (row_l = 0; row_l < 4; row_l = row_l + 1)
      for (row_m = 0; row_m < 3; row_m = row_m + 1)
        if ((dmrs_l == row_l[1:0]) && (dmrs_m == row_m[1:0]))
          dmrs_pair = dmrs_pair | dmrs_row[6*row_l + 2*row_m +: 2];
  end
  assign s0_dmrs = is_dmrs_symbol(s0_symbol) && is_dmrs_subcarrier(s0_subcarrier);
  assign s0_group = (s0_subcarrier == 4'd0) || (s0_subcarrier == 4'd5) || (s0_subcarrier == 4'd10);
  assign s0_excluded = (s0_symbol < {1'b0, start_symbol})
                    || is_crs(s0_symbol, s0_subcarrier, crs_code, shift6, shift6_plus3, shift3)
                    || (csi_active && is_csi(s0_symbol, s0_subcarrier, csi_bitmap));

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_bank <= 2'd0;
      s1_nibble <= 3'd0;
      s1_slot_first <= 1'b0;
      s1_last <= 1'b0;
      s1_prb <= 7'd0;
      s1_symbol <= 4'd0;
      s1_subcarrier <= 4'd0;
      s1_dmrs <= 1'b0;
      s1_group <= 1'b0;
      s1_sign_i <= 1'b0;
      s1_sign_q <= 1'b0;
      s1_cover <= 1'b0;
      s1_use_a <= 1'b0;
      s1_use_b <= 1'b0;
      s1_data_use <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_bank <= s0_slot[1:0];
      s1_nibble <= s0_element[2:0];
      s1_slot_first <= (s0_element == 8'd0);
      s1_last <= s0_slot_end && s0_last_slot;
      s1_prb <= s0_prb;
      s1_symbol <= s0_symbol;
      s1_subcarrier <= s0_subcarrier;
      s1_dmrs <= s0_dmrs;
      s1_group <= s0_group;
      s1_sign_i <= dmrs_pair[0];
      s1_sign_q <= dmrs_pair[1];
      s1_cover <= dmrs_l[0] ^ dmrs_m[0] ^ s0_prb[0];
      s1_use_a <= s0_group ? s0_port_row[2] : s0_port_row[0];
      s1_use_b <= s0_group ? s0_port_row[3] : s0_port_row[1];
      s1_data_use <= s0_occ_row[s0_ereg] && !s0_excluded;
    end
  end

  // Form the two port terms (edge 2)
  // The lanes register the terms, stage 2 here keeps the tag and the word copy.
  reg         s2_valid;
  reg  [15:0] s2_tag;
  reg  [31:0] word_copy;

  reg  [31:0] bank_word;
  wire [3:0]  code;
  reg  [1:0]  term_port0;
  reg         term_neg_i0;
  reg         term_neg_q0;
  reg         term_use0;
  reg  [1:0]  term_port1;
  reg         term_neg_i1;
  reg         term_neg_q1;
  reg         term_use1;

  always @* begin
    case (s1_bank)
      2'd0:    bank_word = rd_data0;
      2'd1:    bank_word = rd_data1;
      2'd2:    bank_word = rd_data2;
      default: bank_word = rd_data3;
    endcase
  end

  assign code = (s1_nibble == 3'd0) ? bank_word[3:0] : word_copy[4*s1_nibble +: 4];

  always @* begin
    if (s1_dmrs) begin
      term_port0 = {s1_group, 1'b0};
      term_neg_i0 = s1_sign_i;
      term_neg_q0 = s1_sign_q;
      term_use0 = s1_valid && s1_use_a;
      term_port1 = {s1_group, 1'b1};
      term_neg_i1 = s1_sign_i ^ s1_cover;
      term_neg_q1 = s1_sign_q ^ s1_cover;
      term_use1 = s1_valid && s1_use_b;
    end else begin
      term_port0 = code[3:2];
      term_neg_i0 = code[0];
      term_neg_q0 = code[1];
      term_use0 = s1_valid && s1_data_use;
      term_port1 = 2'd0;
      term_neg_i1 = 1'b0;
      term_neg_q1 = 1'b0;
      term_use1 = 1'b0;
    end
  end

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tag <= 16'd0;
      word_copy <= 32'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_tag <= {s1_last, s1_prb, s1_symbol, s1_subcarrier};
      if (s1_valid && (s1_nibble == 3'd0))
        word_copy <= bank_word;
    end
  end

  // Load the weight cache
  // The next half fills as a shift register and the current half copies it at a slot change. The copy
  // happens on the edge that brings the slot's first element into stage 2, because stage 3 still uses
  // the old weights for the previous element on that edge.
  reg  [16*60-1:0] cache_next;
  reg  [16*60-1:0] cache_current;
  wire [59:0]      cache_word;
  reg  [4:0]       next_count;
  reg              load_active;
  reg  [3:0]       load_slot_index;
  reg  [3:0]       load_word;
  wire             switch;
  wire             start_load;
  wire             next_clk;
  wire             current_clk;

  assign switch = elem_adv && s1_valid && s1_slot_first;
  assign start_load = (drain_state == D_LOAD) || (switch && !s0_last_slot);
  assign next_full = next_count[4];

  // Store each weight as WI - WQ and WI + WQ
  // The lanes would otherwise form these in edge 3 behind the weight select. Here four adders serve
  // every weight as its word enters.
  function [29:0] sum_difference;
    input [27:0] weight;
    reg   [14:0] w_i;
    reg   [14:0] w_q;
    reg   [14:0] sum;
    reg   [14:0] diff;
    begin
      w_i = {weight[13], weight[13:0]};
      w_q = {weight[27], weight[27:14]};
      sum = w_i + w_q;
      diff = w_i - w_q;
      sum_difference = {sum, diff};
    end
  endfunction

  assign cache_word = {sum_difference(wr_cache_data[55:28]), sum_difference(wr_cache_data[27:0])};

  clock_gate u_gate_next (
    .clk         (clk),
    .enable      (wr_cache_rvalid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  clock_gate u_gate_current (
    .clk         (clk),
    .enable      (switch | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always @(posedge next_clk) begin
    if (!rst_n)
      cache_next <= {16*60{1'b0}};
    else
      cache_next <= {cache_word, cache_next[16*60-1:60]};
  end

  always @(posedge current_clk) begin
    if (!rst_n)
      cache_current <= {16*60{1'b0}};
    else
      cache_current <= cache_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      next_count <= 5'd0;
      load_active <= 1'b0;
      load_slot_index <= 4'd0;
      load_word <= 4'd0;
      wr_cache_valid <= 1'b0;
      wr_cache_addr <= 8'd0;
    end else begin
      wr_cache_valid <= 1'b0;
      if (start_load) begin
        load_active <= 1'b1;
        load_slot_index <= (drain_state == D_LOAD) ? first_slot : s0_next[3:0];
        load_word <= 4'd0;
      end else if (load_active) begin
        wr_cache_valid <= 1'b1;
        wr_cache_addr <= {load_slot_index, load_word};
        load_word <= load_word + 4'd1;
        if (load_word == 4'd15)
          load_active <= 1'b0;
      end

      if (switch || (drain_state == D_IDLE))
        next_count <= 5'd0;
      else if (wr_cache_rvalid)
        next_count <= next_count + 5'd1;
    end
  end

  // Pace the lanes
  // At four lanes each element stays two cycles in stage 2, lower antennas first.
  assign elem_adv = adv && ((PASSES == 1) || phase);

  reg         s3_valid;
  reg  [15:0] s3_tag;
  wire        lane_enable;

  assign lane_enable = adv && (s1_valid || s2_valid || s3_valid);

  always @(posedge tag_clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      s3_valid <= 1'b0;
      s3_tag <= 16'd0;
    end else begin
      if (PASSES == 2)
        phase <= ~phase;
      s3_valid <= s2_valid;
      s3_tag <= s2_tag;
    end
  end

  // Lanes (edges 3 and 4)
  wire [255:0] lane_result;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_lane
      wire [PASSES*4*30-1:0] lane_weights;
      wire [PASSES*32-1:0]   result;
      genvar p;

      for (p = 0; p < PASSES * 4; p = p + 1) begin : g_weight
        assign lane_weights[30*p +: 30] = cache_current[30*(8*(p % 4) + g + LANES*(p / 4)) +: 30];
      end

      precoder_lane #(.PASSES(PASSES)) u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .enable      (lane_enable),
        .load        (elem_adv),
        .port0       (term_port0),
        .neg_i0      (term_neg_i0),
        .neg_q0      (term_neg_q0),
        .use0        (term_use0),
        .port1       (term_port1),
        .neg_i1      (term_neg_i1),
        .neg_q1      (term_neg_q1),
        .use1        (term_use1),
        .weights     (lane_weights),
        .result      (result)
      );

      assign lane_result[32*g +: 32] = result[31:0];
      if (PASSES == 2) begin : g_upper
        assign lane_result[32*(g + 4) +: 32] = result[63:32];
      end
    end
  endgenerate

  // Assemble the beat
  wire         beat_valid;
  wire [271:0] beat;

  generate
    if (PASSES == 1) begin : g_beat_one
      reg        s4_valid;
      reg [15:0] s4_tag;

      always @(posedge tag_clk) begin
        if (!rst_n) begin
          s4_valid <= 1'b0;
          s4_tag <= 16'd0;
        end else begin
          s4_valid <= s3_valid;
          s4_tag <= s3_tag;
        end
      end

      assign beat_valid = s4_valid;
      assign beat = {s4_tag, lane_result};
    end else begin : g_beat_two
      reg s3_phase;

      always @(posedge tag_clk) begin
        if (!rst_n)
          s3_phase <= 1'b0;
        else
          s3_phase <= phase;
      end

      assign beat_valid = s3_valid && s3_phase;
      assign beat = {s3_tag, lane_result};
    end
  endgenerate

  // Output register (edge 5) and skid buffer
  // ant_ready only steers these registers. The pipeline sees it one cycle late through skid_valid,
  // and the skid buffer takes the one beat that arrives in that cycle. Both data registers sit behind
  // clock gates, so ant_ready drives a gate enable instead of 272 multiplexers.
  reg         out_valid;
  reg [271:0] out_beat;
  reg         skid_valid;
  reg [271:0] skid_beat;
  wire        out_free;
  wire        out_load;
  wire        skid_load;
  wire        out_clk;
  wire        skid_clk;

  assign adv = ~skid_valid;
  assign out_free = ~out_valid | ant_ready;
  assign out_load = out_free & (skid_valid | beat_valid);
  assign skid_load = ~skid_valid & beat_valid;
  assign last_beat = out_valid && ant_ready && out_beat[271];

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge out_clk) begin
    if (!rst_n)
      out_beat <= 272'd0;
    else
      out_beat <= skid_valid ? skid_beat : beat;
  end

  always @(posedge skid_clk) begin
    if (!rst_n)
      skid_beat <= 272'd0;
    else
      skid_beat <= beat;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  assign ant_valid = out_valid;
  assign ant_data = out_beat[255:0];
  assign ant_subcarrier = out_beat[259:256];
  assign ant_symbol = out_beat[263:260];
  assign ant_prb = out_beat[270:264];
  assign ant_last = out_beat[271];

endmodule
