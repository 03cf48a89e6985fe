// Rate matching and scrambling

module symbol_source (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        job_valid,
  input  wire        job_ready,
  input  wire        job_end,
  input  wire        job_f,
  input  wire [3:0]  job_dci,
  input  wire [6:0]  job_k,
  input  wire [3:0]  job_subframe,
  input  wire [8:0]  job_nid,

  input  wire        cw_valid,
  input  wire        cw_f,
  input  wire [7:0]  cw_addr,
  input  wire [31:0] cw_data,

  output wire        cram0_enable,
  output wire        cram0_write,
  output wire [7:0]  cram0_addr,
  output wire [31:0] cram0_wdata,
  output wire [31:0] cram0_bmask,
  input  wire [31:0] cram0_rdata,
  output wire        cram1_enable,
  output wire        cram1_write,
  output wire [7:0]  cram1_addr,
  output wire [31:0] cram1_wdata,
  output wire [31:0] cram1_bmask,
  input  wire [31:0] cram1_rdata,

  output reg         sym_valid,
  input  wire        sym_ready,
  output reg  [1:0]  sym_bits,
  input  wire        map_dci_done
);

  // Queue of DCI jobs, entry 0 is the DCI being sent
  reg        queue_valid [0:1];
  reg [24:0] queue_job   [0:1];

  wire        push = job_valid & job_ready & ~job_end;
  wire        pop  = map_dci_done & queue_valid[0];
  wire [24:0] job_word = {job_f, job_dci, job_k, job_subframe, job_nid};

  wire        head_f        = queue_job[0][24];
  wire [3:0]  head_dci      = queue_job[0][23:20];
  wire [6:0]  head_k        = queue_job[0][19:13];
  wire [12:0] head_c_init   = queue_job[0][12:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      queue_job[0]   <= 25'd0;
      queue_job[1]   <= 25'd0;
    end else if (pop) begin
      queue_valid[0] <= queue_valid[1] | push;
      queue_job[0]   <= queue_valid[1] ? queue_job[1] : job_word;
      queue_valid[1] <= queue_valid[1] & push;
      queue_job[1]   <= job_word;
    end else if (push && !queue_valid[0]) begin
      queue_valid[0] <= 1'b1;
      queue_job[0]   <= job_word;
    end else if (push) begin
      queue_valid[1] <= 1'b1;
      queue_job[1]   <= job_word;
    end
  end

  // Sizes of the circular buffer
  wire [7:0]  total_bits = {1'b0, head_k} + {head_k, 1'b0};
  wire [3:0]  total_words = (total_bits[4:0] == 5'd0) ? {1'b0, total_bits[7:5]} : {1'b0, total_bits[7:5]} + 4'd1;
  wire [5:0]  tail_bits  = (total_bits[4:0] == 5'd0) ? 6'd32 : {1'b0, total_bits[4:0]};

  reg         running;
  reg         cur_f;
  reg  [3:0]  cur_dci;
  reg  [3:0]  word_count;
  reg  [5:0]  last_bits;
  reg  [3:0]  word_ptr;
  reg  [63:0] bit_buf;
  reg  [6:0]  fill;
  reg  [1:0]  pend_valid;
  reg  [5:0]  pend_bits [0:1];

  wire        start = ~running & queue_valid[0] & ~map_dci_done;

  // Scrambling sequence
  wire [1:0]  gold_bits;
  wire        take = running & ~map_dci_done & (fill >= 7'd2) & (~sym_valid | sym_ready);

  gold_seq #(.BITS(2)) u_gold (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (start),
    .c_init ({18'd0, head_c_init}),
    .step   (take),
    .bits   (gold_bits)
  );

  // Request the next word while the buffer has room for it
  wire [6:0]  committed  = fill + (pend_valid[0] ? {1'b0, pend_bits[0]} : 7'd0) +
                                  (pend_valid[1] ? {1'b0, pend_bits[1]} : 7'd0);
  wire        write_hit  = cw_valid & (cw_f == cur_f);
  wire        read_issue = running & ~map_dci_done & (committed <= 7'd32) & ~write_hit;
  wire        read_last  = (word_ptr == word_count - 4'd1);
  wire [5:0]  read_bits  = read_last ? last_bits : 6'd32;
  wire [7:0]  read_addr  = {cur_dci, word_ptr};

  // Share the coded RAM ports, encoder writes first
  assign cram0_enable = (cw_valid & ~cw_f) | (read_issue & ~cur_f);
  assign cram0_write  = cw_valid & ~cw_f;
  assign cram0_addr   = (cw_valid & ~cw_f) ? cw_addr : read_addr;
  assign cram0_wdata  = cw_data;
  assign cram0_bmask  = 32'hffffffff;
  assign cram1_enable = (cw_valid & cw_f) | (read_issue & cur_f);
  assign cram1_write  = cw_valid & cw_f;
  assign cram1_addr   = (cw_valid & cw_f) ? cw_addr : read_addr;
  assign cram1_wdata  = cw_data;
  assign cram1_bmask  = 32'hffffffff;

  // Append arriving words behind the unread bits
  wire [31:0] arrive_word = cur_f ? cram1_rdata : cram0_rdata;
  wire [31:0] arrive_mask = (pend_bits[1] == 6'd32) ? 32'hffffffff : ((32'd1 << pend_bits[1][4:0]) - 32'd1);
  wire        arrive      = pend_valid[1];
  wire [6:0]  fill_after  = fill - {4'd0, take, 1'b0};
  wire [63:0] shifted_buf = take ? {2'b00, bit_buf[63:2]} : bit_buf;

  // Shift the word by the fill before this cycle's take, then drop the two bits that a take consumes
  // The shift no longer waits for take, which arrives late from the mapper's handshake.
  wire [65:0] arrive_wide = {34'd0, arrive_word & arrive_mask} << fill[5:0];
  wire [63:0] arrive_bits = take ? arrive_wide[65:2] : arrive_wide[63:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      cur_f        <= 1'b0;
      cur_dci      <= 4'd0;
      word_count   <= 4'd0;
      last_bits    <= 6'd0;
      word_ptr     <= 4'd0;
      bit_buf      <= 64'd0;
      fill         <= 7'd0;
      pend_valid   <= 2'b00;
      pend_bits[0] <= 6'd0;
      pend_bits[1] <= 6'd0;
      sym_valid    <= 1'b0;
      sym_bits     <= 2'b00;
    end else if (map_dci_done) begin
      running    <= 1'b0;
      bit_buf    <= 64'd0;
      fill       <= 7'd0;
      pend_valid <= 2'b00;
      sym_valid  <= 1'b0;
    end else begin
      if (start) begin
        running    <= 1'b1;
        cur_f      <= head_f;
        cur_dci    <= head_dci;
        word_count <= total_words;
        last_bits  <= tail_bits;
        word_ptr   <= 4'd0;
      end

      // Track reads in flight for two cycles
      pend_valid   <= {pend_valid[0], read_issue};
      pend_bits[0] <= read_bits;
      pend_bits[1] <= pend_bits[0];
      if (read_issue)
        word_ptr <= read_last ? 4'd0 : word_ptr + 4'd1;

      // Consume two bits and append the arriving word
      if (arrive) begin
        bit_buf <= shifted_buf | arrive_bits;
        fill    <= fill_after + {1'b0, pend_bits[1]};
      end else begin
        bit_buf <= shifted_buf;
        fill    <= fill_after;
      end

      // Offer the scrambled symbol
      if (take) begin
        sym_valid <= 1'b1;
        sym_bits  <= bit_buf[1:0] ^ gold_bits;
      end else if (sym_ready) begin
        sym_valid <= 1'b0;
      end
    end
  end

endmodule
