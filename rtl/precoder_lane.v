// Precoder lane

module precoder_lane #(
  parameter PASSES = 1
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     test_enable,
  input  wire                     enable,
  input  wire                     load,

  input  wire [1:0]               port0,
  input  wire                     neg_i0,
  input  wire                     neg_q0,
  input  wire                     use0,
  input  wire [1:0]               port1,
  input  wire                     neg_i1,
  input  wire                     neg_q1,
  input  wire                     use1,

  input  wire [PASSES*4*30-1:0]   weights,

  output wire [PASSES*32-1:0]     result
);

  wire gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Rotate one weight by a QPSK sign pair
  // W (sI + j sQ) is (WI - WQ) + j (WI + WQ) turned by a multiple of 90 degrees. The cache holds the
  // difference and the sum of each weight, so the lane only swaps and negates them. A negation is
  // stored as the inverted value plus a carry that the sum stage adds.
  function [31:0] rotate;
    input [29:0] weight;
    input        neg_i;
    input        neg_q;
    input        use_term;
    reg   [14:0] sum;
    reg   [14:0] diff;
    reg   [14:0] val_i;
    reg   [14:0] val_q;
    begin
      diff = weight[14:0];
      sum = weight[29:15];
      val_i = (neg_i ^ neg_q) ? sum : diff;
      val_q = (neg_i ^ neg_q) ? diff : sum;
      if (use_term)
        rotate = {neg_q, val_q ^ {15{neg_q}}, neg_i, val_i ^ {15{neg_i}}};
      else
        rotate = 32'd0;
    end
  endfunction

  // Add two rotated terms and saturate
  function [15:0] add_sat;
    input [15:0] term0;
    input [15:0] term1;
    reg   [16:0] total;
    begin
      total = {{2{term0[14]}}, term0[14:0]} + {{2{term1[14]}}, term1[14:0]}
            + {16'd0, term0[15]} + {16'd0, term1[15]};
      if (total[16] != total[15])
        add_sat = total[16] ? 16'h8000 : 16'h7fff;
      else
        add_sat = total[15:0];
    end
  endfunction

  // Take the port terms (edge 2)
  // Every lane keeps its own copy, so that the weight selects fan out within the lane only.
  reg  [1:0]  term_port0;
  reg         term_neg_i0;
  reg         term_neg_q0;
  reg         term_use0;
  reg  [1:0]  term_port1;
  reg         term_neg_i1;
  reg         term_neg_q1;
  reg         term_use1;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      term_port0 <= 2'd0;
      term_neg_i0 <= 1'b0;
      term_neg_q0 <= 1'b0;
      term_use0 <= 1'b0;
      term_port1 <= 2'd0;
      term_neg_i1 <= 1'b0;
      term_neg_q1 <= 1'b0;
      term_use1 <= 1'b0;
    end else if (load) begin
      term_port0 <= port0;
      term_neg_i0 <= neg_i0;
      term_neg_q0 <= neg_q0;
      term_use0 <= use0;
      term_port1 <= port1;
      term_neg_i1 <= neg_i1;
      term_neg_q1 <= neg_q1;
      term_use1 <= use1;
    end
  end

  // Select the weights of this pass
  // At two passes each lane keeps its own pass flag, cleared when new terms load, so that the weight
  // selects do not hang on one register shared by all lanes.
  wire        pass;
  wire [2:0]  index0;
  wire [2:0]  index1;
  wire [29:0] weight0;
  wire [29:0] weight1;

  generate
    if (PASSES == 2) begin : g_two
      reg second;

      always @(posedge gated_clk) begin
        if (!rst_n)
          second <= 1'b0;
        else
          second <= ~load;
      end

      assign pass = second;
    end else begin : g_one
      assign pass = 1'b0;
    end
  endgenerate

  assign index0 = {pass, term_port0};
  assign index1 = {pass, term_port1};

  reg [29:0] weight0_select;
  reg [29:0] weight1_select;
  integer    n;

  always @* begin
    weight0_select = 30'd0;
    weight1_select = 30'd0;
    for (n = 0; n < PASSES * 4; n = n + 1) begin
      if (index0 == n[2:0])
        weight0_select = weight0_select | weights[30*n +: 30];
      if (index1 == n[2:0])
        weight1_select = weight1_select | weights[30*n +: 30];
    end
  end

  assign weight0 = weight0_select;
  assign weight1 = weight1_select;

  // Rotate the terms (edge 3)
  reg [31:0] term0;
  reg [31:0] term1;
  reg        pass_q;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      term0 <= 32'd0;
      term1 <= 32'd0;
      pass_q <= 1'b0;
    end else begin
      term0 <= rotate(weight0, term_neg_i0, term_neg_q0, term_use0);
      term1 <= rotate(weight1, term_neg_i1, term_neg_q1, term_use1);
      pass_q <= pass;
    end
  end

  // Sum the terms (edge 4)
  // At two passes the second antenna's sum skips this register and goes straight to the output register.
  wire [31:0] sum_d;
  reg  [31:0] sum_q;

  assign sum_d = {add_sat(term0[31:16], term1[31:16]), add_sat(term0[15:0], term1[15:0])};

  always @(posedge gated_clk) begin
    if (!rst_n)
      sum_q <= 32'd0;
    else if (PASSES == 1 || !pass_q)
      sum_q <= sum_d;
  end

  generate
    if (PASSES == 2) begin : g_result_two
      assign result = {sum_d, sum_q};
    end else begin : g_result_one
      assign result = sum_q;
    end
  endgenerate

endmodule
