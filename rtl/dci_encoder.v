// DCI encoder

`include "epdcch_cfg.vh"

module dci_encoder (
  input  wire                   clk,
  input  wire                   rst_n,

  output reg                    desc_rd_en,
  output reg  [5:0]             desc_rd_addr,
  input  wire [63:0]            desc_rdata,

  input  wire [1:0]             sf_busy,
  input  wire [9:0]             half_count,
  input  wire [1:0]             half_closed,
  input  wire [1:0]             half_abort,
  input  wire [27:0]            half_time,

  output reg                    sf_start,
  output reg                    sf_start_f,
  output reg  [13:0]            sf_start_time,
  output reg  [3:0]             sf_start_subframe,
  input  wire [1:0]             snap_valid,
  input  wire [`CFG_WIDTH-1:0]  snap_cfg_0,
  input  wire [`CFG_WIDTH-1:0]  snap_cfg_1,

  output reg                    cw_valid,
  output reg                    cw_f,
  output reg  [7:0]             cw_addr,
  output reg  [31:0]            cw_data,

  output reg                    job_valid,
  input  wire                   job_ready,
  output reg                    job_end,
  output reg                    job_abort,
  output reg                    job_f,
  output reg                    job_set,
  output reg  [2:0]             job_al_code,
  output reg  [4:0]             job_ecce,
  output reg  [15:0]            job_rnti,
  output reg  [3:0]             job_dci,
  output reg  [6:0]             job_k,
  output reg  [3:0]             job_subframe,
  output reg  [8:0]             job_nid,

  output reg  [4:0]             err_skip
);

  localparam [3:0] S_IDLE   = 4'd0;
  localparam [3:0] S_READ   = 4'd1;
  localparam [3:0] S_SNAP   = 4'd2;
  localparam [3:0] S_CHECK  = 4'd3;
  localparam [3:0] S_CRC    = 4'd4;
  localparam [3:0] S_ALIGN  = 4'd5;
  localparam [3:0] S_CONV   = 4'd6;
  localparam [3:0] S_EMIT   = 4'd7;
  localparam [3:0] S_FLUSH  = 4'd8;
  localparam [3:0] S_JOB    = 4'd9;
  localparam [3:0] S_END    = 4'd10;

  // Permute the interleaver columns
  // The pattern 1, 17, 9, 25, ... of the standard is the five-bit reversal of j XOR 16.
  function integer column_of;
    input integer j;
    integer flipped;
    integer bit_index;
    begin
      flipped   = j ^ 16;
      column_of = 0;
      for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
        column_of = 2 * column_of + ((flipped >> bit_index) & 1);
    end
  endfunction

  reg  [3:0]  state;
  reg  [1:0]  phase;
  reg         cur_f;
  reg  [4:0]  dci_n;
  reg  [1:0]  ended;
  reg         snap_asked;
  reg  [31:0] used0;
  reg  [31:0] used1;

  // Current half as seen from desc_queue
  wire [4:0]  avail     = cur_f ? half_count[9:5] : half_count[4:0];
  wire        half_done = cur_f ? half_closed[1] : half_closed[0];
  wire        half_ab   = cur_f ? half_abort[1] : half_abort[0];
  wire [13:0] half_t    = cur_f ? half_time[27:14] : half_time[13:0];
  wire        active    = sf_busy[cur_f] & ~ended[cur_f];
  wire        job_free  = ~job_valid | job_ready;

  // Header fields
  reg  [35:0] header;
  reg  [63:0] payload;
  wire [15:0] h_rnti     = header[15:0];
  wire        h_set      = header[16];
  wire [2:0]  h_al_code  = header[19:17];
  wire [4:0]  h_ecce     = header[24:20];
  wire [6:0]  h_length   = header[31:25];
  wire [3:0]  h_subframe = header[35:32];

  // Snapshot fields of the DCI's set
  wire [`CFG_WIDTH-1:0] snap = cur_f ? snap_cfg_1 : snap_cfg_0;
  wire        set_on    = snap[`SET_BASE(0) + `SET_WIDTH * h_set + `SET_ENABLE];
  wire [1:0]  nprb_code = snap[`SET_BASE(0) + `SET_WIDTH * h_set + `SET_NPRB_LSB +: 2];
  wire [8:0]  set_nid   = snap[`SET_BASE(0) + `SET_WIDTH * h_set + `SET_NID_LSB +: 9];

  // Check the candidate against its set
  wire [5:0]  ecce_total = (nprb_code == 2'd0) ? 6'd8 : (nprb_code == 2'd1) ? 6'd16 : 6'd32;
  wire [5:0]  level      = 6'd1 << h_al_code[2:0];
  wire [5:0]  ecce_end   = {1'b0, h_ecce} + level;
  wire        bad_set    = ~set_on;
  wire        bad_level  = (h_al_code > 3'd5) | (level > ecce_total);
  wire        bad_ecce   = ((h_ecce & (level[4:0] - 5'd1)) != 5'd0) | (ecce_end > ecce_total);
  wire        bad_length = (h_length == 7'd0) | (h_length > 7'd64);
  wire [31:0] level_ones = (h_al_code == 3'd5) ? 32'hffffffff : ((32'd1 << level[4:0]) - 32'd1);
  wire [31:0] span       = level_ones << h_ecce;

  reg  [3:0]  check_bits;
  reg  [31:0] check_span;

  wire [31:0] used_set    = h_set ? used1 : used0;
  wire        bad_overlap = (check_span & used_set) != 32'd0;

  reg  [4:0]  skip_code;
  always @* begin
    skip_code = 5'd0;
    if (check_bits[0])
      skip_code = 5'b00001;
    else if (check_bits[1])
      skip_code = 5'b00010;
    else if (check_bits[2])
      skip_code = 5'b00100;
    else if (bad_overlap)
      skip_code = 5'b01000;
    else if (check_bits[3])
      skip_code = 5'b10000;
  end

  // Mask the payload to its length
  wire [63:0] length_mask = (h_length[6]) ? {64{1'b1}} : ((64'd1 << h_length[5:0]) - 64'd1);

  // Build the CRC matrix, row i a mask over the 64 payload bits
  // Leading zeros of the right-aligned payload leave a cleared register unchanged, so all 64 bits are fed.
  function [16*64-1:0] crc_matrix;
    input integer width;
    integer column;
    integer n;
    reg [15:0] remainder;
    reg        feedback;
    begin
      crc_matrix = {16*64{1'b0}};
      for (column = 0; column < width; column = column + 1) begin
        remainder = 16'd0;
        for (n = width - 1; n >= 0; n = n - 1) begin
          feedback  = (n == column) ^ remainder[15];
          remainder = {remainder[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
        end
        for (n = 0; n < 16; n = n + 1)
          crc_matrix[width*n + column] = remainder[n];
      end
    end
  endfunction

  localparam [16*64-1:0] CRC_ROWS = crc_matrix(64);

  // Compute the CRC as one XOR tree per bit
  reg  [15:0] crc;
  integer     b;

  always @* begin
    for (b = 0; b < 16; b = b + 1)
      crc[b] = ^(payload & CRC_ROWS[64*b +: 64]);
  end

  // Code block c(0) .. c(K-1) and its interleaver sizes
  reg  [15:0] crc_masked;
  wire [79:0] block = {payload, crc_masked};
  reg  [6:0]  k_len;
  reg  [1:0]  rows;
  reg  [4:0]  dummies;

  wire [6:0]  k_next    = h_length + 7'd16;
  wire [1:0]  rows_next = (k_next <= 7'd32) ? 2'd1 : (k_next <= 7'd64) ? 2'd2 : 2'd3;
  wire [4:0]  nd_next   = 5'd0 - k_next[4:0];

  // Place c(k) at interleaver position N_D + k
  // Reversing the block puts c(K-1) at bit 79, so only three fixed shifts remain, one per row count.
  reg  [79:0] reversed;
  reg  [95:0] placed;
  integer     s;

  always @* begin
    for (s = 0; s < 80; s = s + 1)
      reversed[s] = block[79 - s];
    if (rows == 2'd3)
      placed = {reversed, 16'd0};
    else if (rows == 2'd2)
      placed = {32'd0, reversed[79:16]};
    else
      placed = {64'd0, reversed[79:48]};
  end

  // Extend six positions down with the wrapped tail c(K-6) .. c(K-1)
  // Bit q of the extension is interleaver position q - 6.
  reg  [101:0] ext_next;
  integer      q;
  integer      start;

  always @* begin
    start = {27'd0, dummies};
    for (q = 0; q < 102; q = q + 1) begin
      if (q >= start + 6)
        ext_next[q] = placed[q - 6];
      else if (q >= start)
        ext_next[q] = block[start + 5 - q];
      else
        ext_next[q] = 1'b0;
    end
  end

  // Encode one stream with the tail-biting convolutional code
  reg  [101:0] ext;
  reg  [1:0]   stream_next;
  reg  [95:0]  coded;
  integer      p;

  always @* begin
    for (p = 0; p < 96; p = p + 1)
      coded[p] = ext[p + 6] ^ ext[p + 4] ^ ext[p] ^
                 ((stream_next != 2'd0) & ext[p + 5]) ^
                 ((stream_next != 2'd2) & ext[p + 3]) ^
                 ((stream_next == 2'd2) & ext[p + 2]) ^
                 ((stream_next == 2'd0) & ext[p + 1]);
  end

  // Permute the columns of the stream's rows
  reg  [95:0] row_next;
  reg  [31:0] dummy_next;
  integer     r;
  integer     j;

  always @* begin
    for (r = 0; r < 3; r = r + 1)
      for (j = 0; j < 32; j = j + 1)
        row_next[32*r + j] = coded[32*r + column_of(j)];
    for (j = 0; j < 32; j = j + 1)
      dummy_next[j] = column_of(j) < dummies;
  end

  // Read two columns a cycle and pack their bits
  reg  [95:0] row_reg;
  reg  [31:0] dummy_cols;
  reg  [5:0]  emit_count;
  wire        stream_end = (emit_count[3:0] == 4'd15);

  always @* begin
    if (state == S_EMIT)
      stream_next = emit_count[5:4] + 2'd1;
    else
      stream_next = 2'd0;
  end

  wire [2:0]  col0_raw = {row_reg[64] & rows[1] & rows[0], row_reg[32] & rows[1], row_reg[0]};
  wire [2:0]  col1_raw = {row_reg[65] & rows[1] & rows[0], row_reg[33] & rows[1], row_reg[1]};
  wire [2:0]  col0_bits = dummy_cols[0] ? {1'b0, col0_raw[2:1]} : col0_raw;
  wire [2:0]  col1_bits = dummy_cols[1] ? {1'b0, col1_raw[2:1]} : col1_raw;
  wire [1:0]  col0_count = rows - {1'b0, dummy_cols[0]};
  wire [1:0]  col1_count = rows - {1'b0, dummy_cols[1]};
  wire [5:0]  pair_bits  = {3'd0, col0_bits} | ({3'd0, col1_bits} << col0_count);
  wire [2:0]  pair_count = {1'b0, col0_count} + {1'b0, col1_count};

  // Append packed bits to the word being built
  reg         group_valid;
  reg  [5:0]  group_bits;
  reg  [2:0]  group_count;
  reg  [31:0] acc;
  reg  [4:0]  fill;
  reg  [3:0]  word_index;

  wire [37:0] merged   = {6'd0, acc} | ({32'd0, group_bits} << fill);
  wire [5:0]  fill_sum = {1'b0, fill} + {3'd0, group_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      state             <= S_IDLE;
      phase             <= 2'd0;
      cur_f             <= 1'b0;
      dci_n             <= 5'd0;
      ended             <= 2'b00;
      snap_asked        <= 1'b0;
      used0             <= 32'd0;
      used1             <= 32'd0;
      header            <= 36'd0;
      payload           <= 64'd0;
      check_bits        <= 4'd0;
      check_span        <= 32'd0;
      crc_masked        <= 16'd0;
      ext               <= 102'd0;
      k_len             <= 7'd0;
      rows              <= 2'd0;
      dummies           <= 5'd0;
      row_reg           <= 96'd0;
      dummy_cols        <= 32'd0;
      emit_count        <= 6'd0;
      group_valid       <= 1'b0;
      group_bits        <= 6'd0;
      group_count       <= 3'd0;
      acc               <= 32'd0;
      fill              <= 5'd0;
      word_index        <= 4'd0;
      desc_rd_en        <= 1'b0;
      desc_rd_addr      <= 6'd0;
      sf_start          <= 1'b0;
      sf_start_f        <= 1'b0;
      sf_start_time     <= 14'd0;
      sf_start_subframe <= 4'd0;
      cw_valid          <= 1'b0;
      cw_f              <= 1'b0;
      cw_addr           <= 8'd0;
      cw_data           <= 32'd0;
      job_valid         <= 1'b0;
      job_end           <= 1'b0;
      job_abort         <= 1'b0;
      job_f             <= 1'b0;
      job_set           <= 1'b0;
      job_al_code       <= 3'd0;
      job_ecce          <= 5'd0;
      job_rnti          <= 16'd0;
      job_dci           <= 4'd0;
      job_k             <= 7'd0;
      job_subframe      <= 4'd0;
      job_nid           <= 9'd0;
      err_skip          <= 5'd0;
    end else begin
      desc_rd_en <= 1'b0;
      sf_start   <= 1'b0;
      cw_valid   <= 1'b0;
      err_skip   <= 5'd0;

      if (job_valid && job_ready)
        job_valid <= 1'b0;

      // Forget finished subframes once their index is released
      if (!sf_busy[0])
        ended[0] <= 1'b0;
      if (!sf_busy[1])
        ended[1] <= 1'b0;

      case (state)
        // Wait for a complete descriptor or the end of the subframe
        S_IDLE: begin
          if (active && (dci_n < avail)) begin
            state        <= S_READ;
            phase        <= 2'd0;
            desc_rd_en   <= 1'b1;
            desc_rd_addr <= {cur_f, dci_n[3:0], 1'b0};
          end else if (active && (half_done || half_ab)) begin
            state <= S_END;
          end
        end

        // Read header and payload, data two cycles behind the request
        S_READ: begin
          phase <= phase + 2'd1;
          if (phase == 2'd0) begin
            desc_rd_en   <= 1'b1;
            desc_rd_addr <= {cur_f, dci_n[3:0], 1'b1};
          end
          if (phase == 2'd2)
            header <= desc_rdata[35:0];
          if (phase == 2'd3) begin
            payload <= desc_rdata;
            state   <= S_SNAP;
            if (!snap_asked) begin
              snap_asked        <= 1'b1;
              sf_start          <= 1'b1;
              sf_start_f        <= cur_f;
              sf_start_time     <= half_t;
              sf_start_subframe <= h_subframe;
            end
          end
        end

        // Wait for the subframe's snapshot
        S_SNAP: begin
          payload <= payload & length_mask;
          if (snap_valid[cur_f] && !sf_start) begin
            state      <= S_CHECK;
            check_bits <= {bad_length, bad_ecce, bad_level, bad_set};
            check_span <= span;
          end
        end

        // Skip the DCI or encode it
        S_CHECK: begin
          if (skip_code != 5'd0) begin
            err_skip <= skip_code;
            dci_n    <= dci_n + 5'd1;
            state    <= S_IDLE;
          end else begin
            if (h_set)
              used1 <= used1 | check_span;
            else
              used0 <= used0 | check_span;
            state <= S_CRC;
          end
        end

        // Append the masked CRC to the payload
        S_CRC: begin
          crc_masked <= crc ^ h_rnti;
          k_len      <= k_next;
          rows       <= rows_next;
          dummies    <= nd_next;
          state      <= S_ALIGN;
        end

        S_ALIGN: begin
          ext   <= ext_next;
          state <= S_CONV;
        end

        S_CONV: begin
          row_reg     <= row_next;
          dummy_cols  <= dummy_next;
          emit_count  <= 6'd0;
          acc         <= 32'd0;
          fill        <= 5'd0;
          word_index  <= 4'd0;
          group_valid <= 1'b0;
          state       <= S_EMIT;
        end

        // Stream the three interleaved outputs, two columns a cycle
        S_EMIT: begin
          if (emit_count != 6'd48) begin
            if (stream_end)
              row_reg <= row_next;
            else
              row_reg <= {2'b00, row_reg[95:66], 2'b00, row_reg[63:34], 2'b00, row_reg[31:2]};
            dummy_cols  <= {dummy_cols[1:0], dummy_cols[31:2]};
            emit_count  <= emit_count + 6'd1;
            group_valid <= 1'b1;
            group_bits  <= pair_bits;
            group_count <= pair_count;
          end else begin
            group_valid <= 1'b0;
            state       <= S_FLUSH;
          end
          if (group_valid) begin
            if (fill_sum[5]) begin
              cw_valid   <= 1'b1;
              cw_f       <= cur_f;
              cw_addr    <= {dci_n[3:0], word_index};
              cw_data    <= merged[31:0];
              word_index <= word_index + 4'd1;
              acc        <= {26'd0, merged[37:32]};
            end else begin
              acc <= merged[31:0];
            end
            fill <= fill_sum[4:0];
          end
        end

        // Write the last partial word
        S_FLUSH: begin
          if (fill != 5'd0) begin
            cw_valid <= 1'b1;
            cw_f     <= cur_f;
            cw_addr  <= {dci_n[3:0], word_index};
            cw_data  <= acc;
          end
          state <= S_JOB;
        end

        // Hand the DCI on once the job register is free
        S_JOB: begin
          if (job_free) begin
            job_valid    <= 1'b1;
            job_end      <= 1'b0;
            job_abort    <= 1'b0;
            job_f        <= cur_f;
            job_set      <= h_set;
            job_al_code  <= h_al_code;
            job_ecce     <= h_ecce;
            job_rnti     <= h_rnti;
            job_dci      <= dci_n[3:0];
            job_k        <= k_len;
            job_subframe <= h_subframe;
            job_nid      <= set_nid;
            dci_n        <= dci_n + 5'd1;
            state        <= S_IDLE;
          end
        end

        // Close the subframe with its end job
        S_END: begin
          if (job_free) begin
            job_valid    <= 1'b1;
            job_end      <= 1'b1;
            job_abort    <= half_ab;
            job_f        <= cur_f;
            job_set      <= 1'b0;
            job_al_code  <= 3'd0;
            job_ecce     <= 5'd0;
            job_rnti     <= 16'd0;
            job_dci      <= 4'd0;
            job_k        <= 7'd0;
            job_subframe <= 4'd0;
            job_nid      <= 9'd0;
            ended[cur_f] <= 1'b1;
            cur_f        <= ~cur_f;
            dci_n        <= 5'd0;
            snap_asked   <= 1'b0;
            used0        <= 32'd0;
            used1        <= 32'd0;
            state        <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
