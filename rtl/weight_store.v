// Weight port and weight buffers

module weight_store (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        wt_valid,
  output wire        wt_ready,
  input  wire        wt_last,
  input  wire [8:0]  wt_addr,
  input  wire [63:0] wt_data,

  output reg  [1:0]  wt_loaded,
  input  wire [1:0]  wt_release,

  input  wire        wr_cache_valid,
  input  wire        wr_cache_buffer,
  input  wire [7:0]  wr_cache_addr,
  output wire        wr_cache_rvalid,
  output wire [55:0] wr_cache_data,

  output wire [1:0]  wram_enable,
  output wire [1:0]  wram_write,
  output wire [7:0]  wram_addr0,
  output wire [7:0]  wram_addr1,
  output wire [63:0] wram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] wram_rdata0,
  input  wire [63:0] wram_rdata1
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Input register
  reg        in_valid;
  reg        in_last;
  reg [8:0]  in_addr;
  reg [63:0] in_data;

  reg        room;
  wire       accept;
  wire       can_write;
  wire [1:0] write_buffer;
  wire [1:0] loaded_set;
  wire [1:0] loaded_next;
  wire       in_valid_next;
  wire       in_buffer_next;

  assign accept = wt_valid & wt_ready;
  assign can_write = in_valid & ~wt_loaded[in_addr[8]];
  assign write_buffer = {can_write & in_addr[8], can_write & ~in_addr[8]};
  assign loaded_set = in_last ? write_buffer : 2'b00;
  assign loaded_next = (wt_loaded | loaded_set) & ~wt_release;
  assign in_valid_next = accept | (in_valid & ~can_write);
  assign in_buffer_next = accept ? wt_addr[8] : in_addr[8];

  // Refuse beats while the core is in reset
  // The room flag resets to one and the reset itself holds wt_ready low, so the port takes nothing
  // from the edge on which the synchronized reset falls and takes a beat in the first cycle after it.
  assign wt_ready = room & rst_n;

  // Take a beat and hold it until its buffer is free
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_addr <= 9'd0;
      in_data <= 64'd0;
      wt_loaded <= 2'b00;
      room <= 1'b1;
    end else begin
      in_valid <= in_valid_next;
      if (accept) begin
        in_last <= wt_last;
        in_addr <= wt_addr;
        in_data <= wt_data;
      end
      wt_loaded <= loaded_next;
      room <= ~in_valid_next | ~loaded_next[in_buffer_next];
    end
  end

  // Return cache reads two cycles later
  reg [1:0] read_valid_pipe;
  reg [1:0] read_buffer_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid_pipe <= 2'b00;
      read_buffer_pipe <= 2'b00;
    end else begin
      read_valid_pipe <= {read_valid_pipe[0], wr_cache_valid};
      read_buffer_pipe <= {read_buffer_pipe[0], wr_cache_buffer};
    end
  end

  assign wr_cache_rvalid = read_valid_pipe[1];
  assign wr_cache_data = read_buffer_pipe[1] ? wram_rdata1[55:0] : wram_rdata0[55:0];

  // Drive the RAMs
  // A write only goes to a free buffer and a read only to a loaded one, so they never meet in one RAM.
  wire [1:0] read_buffer;

  assign read_buffer = {wr_cache_valid & wr_cache_buffer, wr_cache_valid & ~wr_cache_buffer};
  assign wram_enable = write_buffer | read_buffer;
  assign wram_write = write_buffer;
  assign wram_addr0 = write_buffer[0] ? in_addr[7:0] : wr_cache_addr;
  assign wram_addr1 = write_buffer[1] ? in_addr[7:0] : wr_cache_addr;
  assign wram_wdata = in_data;

endmodule
