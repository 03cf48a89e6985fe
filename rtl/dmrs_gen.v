// DMRS sign table for the draining subframe

`include "epdcch_cfg.vh"

module dmrs_gen (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   start,
  input  wire                   start_f,
  input  wire [`CFG_WIDTH-1:0]  snap_cfg_0,
  input  wire [`CFG_WIDTH-1:0]  snap_cfg_1,
  input  wire [3:0]             snap_subframe_0,
  input  wire [3:0]             snap_subframe_1,

  output reg                    ready,
  input  wire [3:0]             slot,
  output wire [23:0]            row
);

  // Each step covers 30 sequence bits, so a block of 660 bits (one l') takes 22 steps and the six
  // bits of PRB n_PRB sit at offset 6 (n_PRB mod 5) of step n_PRB / 5.
  localparam STEP_BITS = 30;
  localparam STEPS_PER_BLOCK = 22;

  localparam S_IDLE = 2'd0;
  localparam S_MUL  = 2'd1;
  localparam S_LOAD = 2'd2;
  localparam S_STEP = 2'd3;

  reg  [1:0]             state;
  reg                    f_q;
  reg  [1:0]             count;
  reg  [13:0]            product0;
  reg  [13:0]            product1;
  reg  [4:0]             step_index;
  reg  [6:0]             step_prb;
  reg  [1:0]             block;
  reg                    last_step;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [`CFG_WIDTH-1:0]  cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]             subframe;
  wire [3:0]             factor;
  wire [9:0]             base0;
  wire [9:0]             base1;
  wire [STEP_BITS-1:0]   bits0;
  wire [STEP_BITS-1:0]   bits1;
  wire                   gold_load;
  wire                   gold_step;

  assign cfg = f_q ? snap_cfg_1 : snap_cfg_0;
  assign subframe = f_q ? snap_subframe_1 : snap_subframe_0;
  assign factor = subframe + 4'd1;
  assign base0 = {cfg[`SET_BASE(0) + `SET_NID_LSB +: 9], 1'b1};
  assign base1 = {cfg[`SET_BASE(1) + `SET_NID_LSB +: 9], 1'b1};
  assign gold_load = (state == S_LOAD);
  assign gold_step = (state == S_STEP);

  // Walk both sets' sequences
  // The product (subframe + 1)(2 n_ID + 1) of c_init is formed by shift and add first.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      f_q <= 1'b0;
      count <= 2'd0;
      product0 <= 14'd0;
      product1 <= 14'd0;
      step_index <= 5'd0;
      step_prb <= 7'd0;
      block <= 2'd0;
      last_step <= 1'b0;
    end else if (start) begin
      // Restart on every start, so that a table from an unfinished walk is never marked ready
      state <= S_MUL;
      f_q <= start_f;
      count <= 2'd0;
      product0 <= 14'd0;
      product1 <= 14'd0;
      last_step <= 1'b0;
    end else begin
      last_step <= 1'b0;
      case (state)
        S_MUL: begin
          if (factor[count]) begin
            product0 <= product0 + ({4'd0, base0} << count);
            product1 <= product1 + ({4'd0, base1} << count);
          end
          count <= count + 2'd1;
          if (count == 2'd3)
            state <= S_LOAD;
        end
        S_LOAD: begin
          state <= S_STEP;
          step_index <= 5'd0;
          step_prb <= 7'd0;
          block <= 2'd0;
        end
        S_STEP: begin
          if (step_index == STEPS_PER_BLOCK - 1) begin
            step_index <= 5'd0;
            step_prb <= 7'd0;
            block <= block + 2'd1;
            if (block == 2'd3) begin
              state <= S_IDLE;
              last_step <= 1'b1;
            end
          end else begin
            step_index <= step_index + 5'd1;
            step_prb <= step_prb + 7'd5;
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  gold_seq #(.BITS(STEP_BITS)) u_gold0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (gold_load),
    .c_init ({1'b0, product0, 16'd2}),
    .step   (gold_step),
    .bits   (bits0)
  );

  gold_seq #(.BITS(STEP_BITS)) u_gold1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (gold_load),
    .c_init ({1'b0, product1, 16'd2}),
    .step   (gold_step),
    .bits   (bits1)
  );

  // Find the slots whose window lies in this step
  reg  [15:0]            match;
  reg  [47:0]            offset;
  reg  [15:0]            slot_set;
  reg  [STEP_BITS-1:0]   bits0_q;
  reg  [STEP_BITS-1:0]   bits1_q;
  reg  [1:0]             block_q;
  reg                    done_q;

  wire [15:0]            match_next;
  wire [47:0]            offset_next;
  wire [15:0]            slot_set_next;

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_match
      wire [6:0] prb;
      wire [6:0] distance;

      assign prb = cfg[`SLOT_BASE(s) + `SLOT_PRB_LSB +: 7];
      assign distance = prb - step_prb;
      assign match_next[s] = gold_step & cfg[`SLOT_BASE(s) + `SLOT_VALID] & (distance < 7'd5);
      assign offset_next[3*s +: 3] = distance[2:0];
      assign slot_set_next[s] = cfg[`SLOT_BASE(s) + `SLOT_SET];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      match <= 16'd0;
      offset <= 48'd0;
      slot_set <= 16'd0;
      bits0_q <= {STEP_BITS{1'b0}};
      bits1_q <= {STEP_BITS{1'b0}};
      block_q <= 2'd0;
      done_q <= 1'b0;
    end else begin
      match <= match_next;
      offset <= offset_next;
      slot_set <= slot_set_next;
      bits0_q <= bits0;
      bits1_q <= bits1;
      block_q <= block;
      done_q <= last_step & ~start;
    end
  end

  // Store six bits per slot and l'
  wire [383:0] table_flat;

  generate
    for (s = 0; s < 16; s = s + 1) begin : g_row
      wire [STEP_BITS-1:0] bits;
      reg  [5:0]           window;
      reg  [23:0]          entry;

      assign bits = slot_set[s] ? bits1_q : bits0_q;
      assign table_flat[24*s +: 24] = entry;

      always @* begin
        case (offset[3*s +: 3])
          3'd0:    window = bits[5:0];
          3'd1:    window = bits[11:6];
          3'd2:    window = bits[17:12];
          3'd3:    window = bits[23:18];
          default: window = bits[29:24];
        endcase
      end

      always @(posedge clk) begin
        if (!rst_n)
          entry <= 24'd0;
        else if (match[s]) begin
          case (block_q)
            2'd0:    entry[5:0] <= window;
            2'd1:    entry[11:6] <= window;
            2'd2:    entry[17:12] <= window;
            default: entry[23:18] <= window;
          endcase
        end
      end
    end
  endgenerate

  // Mark the table complete after the last step
  always @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (start)
      ready <= 1'b0;
    else if (done_q)
      ready <= 1'b1;
  end

  // Read the row of the precoder's slot
  reg [23:0] row_select;
  integer    n;

  always @* begin
    row_select = 24'd0;
    for (n = 0; n < 16; n = n + 1)
      if (slot == n[3:0])
        row_select = row_select | table_flat[24*n +: 24];
  end

  assign row = row_select;

endmodule
