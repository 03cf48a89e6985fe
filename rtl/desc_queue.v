// Descriptor intake and framing

module desc_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        desc_valid,
  input  wire        desc_first,
  input  wire [63:0] desc_data,
  output wire        desc_ready,

  output wire        dram_enable,
  output wire        dram_write,
  output wire [5:0]  dram_addr,
  output wire [63:0] dram_wdata,

  input  wire        rd_en,
  input  wire [5:0]  rd_addr,

  input  wire [1:0]  wt_loaded,
  input  wire [1:0]  sf_busy,

  output reg         sf_open,
  output reg         sf_open_f,
  output wire [9:0]  half_count,
  output wire [1:0]  half_closed,
  output wire [1:0]  half_abort,
  output wire [27:0] half_time,
  output wire        collecting,

  output reg         err_overflow,
  output reg         err_framing,
  output reg         err_abort
);

  // Input buffer, entry 0 is the head
  reg        entry_valid [0:1];
  reg        entry_first [0:1];
  reg [63:0] entry_data  [0:1];

  // Framing state
  reg        collect_on;
  reg        cur_f;
  reg        next_f;
  reg [9:0]  cur_sfn;
  reg [3:0]  cur_subframe;
  reg        expect_payload;
  reg        payload_drop;
  reg        payload_last;

  // Per-half state
  reg [4:0]  count  [0:1];
  reg [1:0]  closed;
  reg [1:0]  aborted;
  reg [13:0] time_of [0:1];

  assign half_count  = {count[1], count[0]};
  assign half_closed = closed;
  assign half_abort  = aborted;
  assign half_time   = {time_of[1], time_of[0]};
  assign collecting  = collect_on;

  // Decode the head beat
  wire [63:0] head      = entry_data[0];
  wire        head_hdr  = entry_valid[0] & entry_first[0];
  wire        head_pay  = entry_valid[0] & ~entry_first[0];
  wire [3:0]  head_sf   = head[35:32];
  wire [9:0]  head_sfn  = head[45:36];
  wire        head_last = head[46];
  wire [13:0] head_time = {head_sfn, 3'b000} + {3'b000, head_sfn, 1'b0} + {10'd0, head_sf};

  wire        sf_bad    = head_sf > 4'd9;
  wire        same_time = (head_sfn == cur_sfn) && (head_sf == cur_subframe);
  wire [4:0]  cur_count = count[cur_f];
  wire        full      = cur_count[4];

  // Count an index as busy from the cycle its open pulse is out
  wire [1:0]  busy = sf_busy | ({sf_open_f, ~sf_open_f} & {2{sf_open}});

  // Hold a last header until the earlier subframe is done and its weights are in
  wire        hold_ok_cur  = ~busy[~cur_f] & wt_loaded[head_sf[0]];
  wire        hold_ok_next = ~busy[~next_f] & wt_loaded[head_sf[0]];
  wire        open_ok      = ~busy[next_f] & (~head_last | hold_ok_next);

  // Choose the head action
  reg         act_pop;
  reg         act_write;
  reg  [5:0]  act_addr;
  reg         act_open;
  reg         act_abort;
  reg         act_framing;
  reg         act_overflow;
  reg         act_header;
  reg         act_payload;
  reg         act_close;

  always @* begin
    act_pop      = 1'b0;
    act_write    = 1'b0;
    act_addr     = {cur_f, cur_count[3:0], 1'b0};
    act_open     = 1'b0;
    act_abort    = 1'b0;
    act_framing  = 1'b0;
    act_overflow = 1'b0;
    act_header   = 1'b0;
    act_payload  = 1'b0;
    act_close    = 1'b0;

    if (head_hdr) begin
      if (sf_bad) begin
        act_pop     = 1'b1;
        act_framing = 1'b1;
      end else if (collect_on && !same_time) begin
        act_abort = 1'b1;
      end else if (collect_on && full) begin
        if (!head_last || hold_ok_cur) begin
          act_pop      = 1'b1;
          act_overflow = 1'b1;
          act_header   = 1'b1;
        end
      end else if (collect_on) begin
        if ((!head_last || hold_ok_cur) && !rd_en) begin
          act_pop    = 1'b1;
          act_write  = 1'b1;
          act_header = 1'b1;
        end
      end else begin
        act_addr = {next_f, 5'd0};
        if (open_ok && !rd_en) begin
          act_pop    = 1'b1;
          act_write  = 1'b1;
          act_open   = 1'b1;
          act_header = 1'b1;
        end
      end
    end else if (head_pay) begin
      act_addr = {cur_f, cur_count[3:0], 1'b1};
      if (!expect_payload) begin
        act_pop     = 1'b1;
        act_framing = 1'b1;
      end else if (payload_drop) begin
        act_pop   = 1'b1;
        act_close = payload_last;
      end else if (!rd_en) begin
        act_pop     = 1'b1;
        act_write   = 1'b1;
        act_payload = 1'b1;
        act_close   = payload_last;
      end
    end

    // Flag a header that replaces one still waiting for its payload
    if (head_hdr && expect_payload && (act_pop || act_abort))
      act_framing = 1'b1;
  end

  // Drive the descriptor RAM, encoder reads first
  assign dram_enable = rd_en | act_write;
  assign dram_write  = ~rd_en;
  assign dram_addr   = rd_en ? rd_addr : act_addr;
  assign dram_wdata  = head;

  // Advance the input buffer
  wire       push = desc_valid & desc_ready;
  reg        next_valid [0:1];
  reg        next_first [0:1];
  reg [63:0] next_data  [0:1];

  always @* begin
    next_valid[0] = entry_valid[0];
    next_first[0] = entry_first[0];
    next_data[0]  = entry_data[0];
    next_valid[1] = entry_valid[1];
    next_first[1] = entry_first[1];
    next_data[1]  = entry_data[1];
    if (act_pop) begin
      next_valid[0] = entry_valid[1];
      next_first[0] = entry_first[1];
      next_data[0]  = entry_data[1];
      next_valid[1] = 1'b0;
    end
    if (push && !next_valid[0]) begin
      next_valid[0] = 1'b1;
      next_first[0] = desc_first;
      next_data[0]  = desc_data;
    end else if (push) begin
      next_valid[1] = 1'b1;
      next_first[1] = desc_first;
      next_data[1]  = desc_data;
    end
  end

  // Refuse beats while in reset, without waiting for an edge
  // The ready flop resets high, so the port takes a beat in the first cycle after the reset ends.
  reg  room;
  assign desc_ready = room & rst_n;

  // Refuse beats behind a waiting last header
  wire last_waiting = (next_valid[0] & next_first[0] & next_data[0][46]) |
                      (next_valid[1] & next_first[1] & next_data[1][46]);

  wire ready_next = ~(next_valid[0] & next_valid[1]) & ~last_waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_first[0] <= 1'b0;
      entry_data[0]  <= 64'd0;
      entry_valid[1] <= 1'b0;
      entry_first[1] <= 1'b0;
      entry_data[1]  <= 64'd0;
      room           <= 1'b1;
    end else begin
      entry_valid[0] <= next_valid[0];
      entry_first[0] <= next_first[0];
      entry_data[0]  <= next_data[0];
      entry_valid[1] <= next_valid[1];
      entry_first[1] <= next_first[1];
      entry_data[1]  <= next_data[1];
      room           <= ready_next;
    end
  end

  // Update framing and half state
  always @(posedge clk) begin
    if (!rst_n) begin
      collect_on     <= 1'b0;
      cur_f          <= 1'b0;
      next_f         <= 1'b0;
      cur_sfn        <= 10'd0;
      cur_subframe   <= 4'd0;
      expect_payload <= 1'b0;
      payload_drop   <= 1'b0;
      payload_last   <= 1'b0;
      count[0]       <= 5'd0;
      count[1]       <= 5'd0;
      closed         <= 2'b00;
      aborted        <= 2'b00;
      time_of[0]     <= 14'd0;
      time_of[1]     <= 14'd0;
      sf_open        <= 1'b0;
      sf_open_f      <= 1'b0;
      err_overflow   <= 1'b0;
      err_framing    <= 1'b0;
      err_abort      <= 1'b0;
    end else begin
      sf_open      <= act_open;
      err_overflow <= act_overflow;
      err_framing  <= act_framing;
      err_abort    <= act_abort;

      if (act_open) begin
        sf_open_f         <= next_f;
        cur_f             <= next_f;
        next_f            <= ~next_f;
        collect_on        <= 1'b1;
        cur_sfn           <= head_sfn;
        cur_subframe      <= head_sf;
        count[next_f]     <= 5'd0;
        closed[next_f]    <= 1'b0;
        aborted[next_f]   <= 1'b0;
        time_of[next_f]   <= head_time;
      end

      if (act_abort) begin
        collect_on       <= 1'b0;
        aborted[cur_f]   <= 1'b1;
        expect_payload   <= 1'b0;
      end

      if (act_header) begin
        expect_payload <= 1'b1;
        payload_drop   <= act_overflow;
        payload_last   <= head_last;
      end else if (act_pop && (head_pay || sf_bad)) begin
        expect_payload <= 1'b0;
      end

      if (act_payload)
        count[cur_f] <= cur_count + 5'd1;

      if (act_close) begin
        collect_on     <= 1'b0;
        closed[cur_f]  <= 1'b1;
      end
    end
  end

endmodule
