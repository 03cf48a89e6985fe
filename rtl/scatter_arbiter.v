// Grid bank queues and arbitration

module scatter_arbiter (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   wr_valid,
  output wire [3:0]   wr_ready,
  input  wire [7:0]   wr_addr,
  input  wire [2:0]   wr_nibble,
  input  wire [3:0]   wr_code,
  output reg          queue_empty,

  input  wire [3:0]   rd_valid,
  input  wire [7:0]   rd_addr,

  output wire [3:0]   grid_enable,
  output wire [3:0]   grid_write,
  output wire [31:0]  grid_addr,
  output wire [127:0] grid_wdata,
  output wire [127:0] grid_mask
);

  // Queue entry with a one-hot nibble
  localparam ENTRY = 8 + 8 + 4;

  wire [7:0]       nibble_onehot;
  wire [ENTRY-1:0] wr_entry;
  wire [3:0]       empty_next;

  assign nibble_onehot = 8'd1 << wr_nibble;
  assign wr_entry = {wr_addr, nibble_onehot, wr_code};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg  [ENTRY-1:0] head;
      reg  [ENTRY-1:0] tail;
      reg  [1:0]       count;
      reg              full;
      wire             push;
      wire             pop;
      wire [1:0]       count_next;
      wire [7:0]       head_onehot;
      wire [3:0]       head_code;

      assign wr_ready[b] = ~full;
      assign push = wr_valid[b] & ~full;
      assign pop = (count != 2'd0) & ~rd_valid[b];
      assign count_next = count + {1'b0, push} - {1'b0, pop};
      assign empty_next[b] = (count_next == 2'd0);

      assign head_onehot = head[11:4];
      assign head_code = head[3:0];

      // Drive the bank
      // A precoder read wins, and the head is written in the next free cycle.
      assign grid_enable[b] = rd_valid[b] | (count != 2'd0);
      assign grid_write[b] = ~rd_valid[b];
      assign grid_addr[8*b +: 8] = rd_valid[b] ? rd_addr : head[ENTRY-1 -: 8];
      assign grid_wdata[32*b +: 32] = {8{head_code}};
      assign grid_mask[32*b +: 32] = {{4{head_onehot[7]}}, {4{head_onehot[6]}},
                                      {4{head_onehot[5]}}, {4{head_onehot[4]}},
                                      {4{head_onehot[3]}}, {4{head_onehot[2]}},
                                      {4{head_onehot[1]}}, {4{head_onehot[0]}}};

      // Advance the two-entry queue
      always @(posedge clk) begin
        if (!rst_n) begin
          head <= {ENTRY{1'b0}};
          tail <= {ENTRY{1'b0}};
          count <= 2'd0;
          full <= 1'b0;
        end else begin
          count <= count_next;
          full <= (count_next == 2'd2);
          if (pop) begin
            if (count == 2'd2)
              head <= tail;
            else
              head <= wr_entry;
            if (push)
              tail <= wr_entry;
          end else if (push) begin
            if (count == 2'd0)
              head <= wr_entry;
            else
              tail <= wr_entry;
          end
        end
      end
    end
  endgenerate

  // Report all queues empty
  always @(posedge clk) begin
    if (!rst_n)
      queue_empty <= 1'b1;
    else
      queue_empty <= &empty_next;
  end

endmodule
