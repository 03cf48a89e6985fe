// Gold sequence generator

module gold_seq #(
  parameter BITS = 2
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            load,
  input  wire [30:0]     c_init,
  input  wire            step,
  output wire [BITS-1:0] bits
);

  localparam JUMP = 1600;

  // Run x1 from its fixed start through the jump
  function [30:0] x1_after_jump;
    input integer steps;
    integer n;
    reg [30:0] state;
    begin
      state = 31'd1;
      for (n = 0; n < steps; n = n + 1)
        state = {state[3] ^ state[0], state[30:1]};
      x1_after_jump = state;
    end
  endfunction

  // Build the x2 jump matrix, row i as a mask over c_init
  function [31*31-1:0] x2_jump_matrix;
    input integer steps;
    integer n;
    integer i;
    reg [31*31-1:0] rows;
    reg [30:0] feedback;
    begin
      for (i = 0; i < 31; i = i + 1)
        rows[31*i +: 31] = 31'd1 << i;
      for (n = 0; n < steps; n = n + 1) begin
        feedback = rows[31*3 +: 31] ^ rows[31*2 +: 31] ^ rows[31*1 +: 31] ^ rows[0 +: 31];
        rows = {feedback, rows[31*31-1:31]};
      end
      x2_jump_matrix = rows;
    end
  endfunction

  localparam [30:0]        X1_LOAD = x1_after_jump(JUMP);
  localparam [31*31-1:0]   X2_JUMP = x2_jump_matrix(JUMP);

  reg [30:0] x1;
  reg [30:0] x2;

  // Extend both registers by BITS terms
  reg  [BITS+30:0] x1_ext;
  reg  [BITS+30:0] x2_ext;
  integer k;

  always @* begin
    x1_ext = {{BITS{1'b0}}, x1};
    x2_ext = {{BITS{1'b0}}, x2};
    for (k = 31; k < BITS + 31; k = k + 1) begin
      x1_ext[k] = x1_ext[k-28] ^ x1_ext[k-31];
      x2_ext[k] = x2_ext[k-28] ^ x2_ext[k-29] ^ x2_ext[k-30] ^ x2_ext[k-31];
    end
  end

  // Jump x2 from c_init
  reg [30:0] x2_load;
  integer row;

  always @* begin
    for (row = 0; row < 31; row = row + 1)
      x2_load[row] = ^(X2_JUMP[31*row +: 31] & c_init);
  end

  // Load or advance the registers
  always @(posedge clk) begin
    if (!rst_n) begin
      x1 <= 31'd0;
      x2 <= 31'd0;
    end else if (load) begin
      x1 <= X1_LOAD;
      x2 <= x2_load;
    end else if (step) begin
      x1 <= x1_ext[BITS+30:BITS];
      x2 <= x2_ext[BITS+30:BITS];
    end
  end

  assign bits = x1_ext[BITS-1:0] ^ x2_ext[BITS-1:0];

endmodule
