// Subframe control and snapshots

`include "epdcch_cfg.vh"

module subframe_ctrl (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   sf_open,
  input  wire                   sf_open_f,
  output reg  [1:0]             sf_busy,
  input  wire [1:0]             half_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [27:0]            half_time,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire                   sf_start,
  input  wire                   sf_start_f,
  input  wire [13:0]            sf_start_time,
  input  wire [3:0]             sf_start_subframe,
  output reg  [1:0]             snap_valid,

  output reg                    snap_req,
  output reg  [13:0]            snap_req_time,
  input  wire                   snap_ack,
  input  wire [`CFG_WIDTH-1:0]  cfg_active,

  output reg  [`CFG_WIDTH-1:0]  snap_cfg_0,
  output reg  [`CFG_WIDTH-1:0]  snap_cfg_1,
  output reg  [13:0]            snap_time_0,
  output reg  [13:0]            snap_time_1,
  output reg  [3:0]             snap_subframe_0,
  output reg  [3:0]             snap_subframe_1,

  input  wire                   map_dci_done,
  input  wire                   map_done,
  input  wire                   map_done_f,
  output reg                    drain_start,
  output reg                    drain_f,
  output reg                    drain_abort,
  input  wire                   drain_done,
  output reg  [1:0]             wt_release,
  output reg  [1:0]             occ_clear,

  input  wire [1:0]             wt_loaded,
  input  wire                   collecting,
  input  wire                   err_overflow,
  input  wire                   err_framing,
  input  wire                   err_abort,
  input  wire [4:0]             err_skip,
  input  wire [8:0]             err_clear,
  output reg  [31:0]            core_status,
  output reg  [8:0]             core_error,
  output reg  [31:0]            core_count
);

  // Snapshot request
  reg        start_pending;
  reg        start_f;
  reg [3:0]  start_subframe;
  wire       capture   = snap_req & snap_ack;
  wire [1:0] capture_f = {start_f, ~start_f} & {2{capture}};

  always @(posedge clk) begin
    if (!rst_n) begin
      start_pending  <= 1'b0;
      start_f        <= 1'b0;
      start_subframe <= 4'd0;
      snap_req       <= 1'b0;
      snap_req_time  <= 14'd0;
    end else begin
      if (sf_start) begin
        start_pending  <= 1'b1;
        start_f        <= sf_start_f;
        start_subframe <= sf_start_subframe;
        snap_req_time  <= sf_start_time;
      end

      // Raise the request only after the previous acknowledge has dropped
      if (start_pending && !snap_req && !snap_ack)
        snap_req <= 1'b1;

      if (capture) begin
        snap_req      <= 1'b0;
        start_pending <= 1'b0;
      end
    end
  end

  // Gate the snapshot clocks, open during reset so the registers clear
  wire snap_clk_0;
  wire snap_clk_1;

  clock_gate u_snap_gate_0 (
    .clk         (clk),
    .enable      (capture_f[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk_0)
  );

  clock_gate u_snap_gate_1 (
    .clk         (clk),
    .enable      (capture_f[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk_1)
  );

  // Load the snapshots
  always @(posedge snap_clk_0) begin
    if (!rst_n) begin
      snap_cfg_0      <= {`CFG_WIDTH{1'b0}};
      snap_time_0     <= 14'd0;
      snap_subframe_0 <= 4'd0;
    end else begin
      snap_cfg_0      <= cfg_active;
      snap_time_0     <= snap_req_time;
      snap_subframe_0 <= start_subframe;
    end
  end

  always @(posedge snap_clk_1) begin
    if (!rst_n) begin
      snap_cfg_1      <= {`CFG_WIDTH{1'b0}};
      snap_time_1     <= 14'd0;
      snap_subframe_1 <= 4'd0;
    end else begin
      snap_cfg_1      <= cfg_active;
      snap_time_1     <= snap_req_time;
      snap_subframe_1 <= start_subframe;
    end
  end

  // Drain sequencing and release
  reg  [1:0]  mapped;
  reg         drain_active;
  reg         drain_next;
  reg  [13:0] last_snap_time;
  reg  [15:0] count_subframes;
  reg  [15:0] count_dcis;
  reg  [1:0]  release_f;
  reg         empty_event;

  wire        rel        = drain_done & drain_active;
  wire        rel_set0   = drain_f ? snap_cfg_1[`SET_BASE(0) + `SET_ENABLE] : snap_cfg_0[`SET_BASE(0) + `SET_ENABLE];
  wire        rel_set1   = drain_f ? snap_cfg_1[`SET_BASE(1) + `SET_ENABLE] : snap_cfg_0[`SET_BASE(1) + `SET_ENABLE];
  wire        rel_no_set = ~rel_set0 & ~rel_set1;
  wire        rel_parity = drain_f ? half_time[14] : half_time[0];

  always @* begin
    release_f = 2'b00;
    if (rel)
      release_f = drain_f ? 2'b10 : 2'b01;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sf_busy         <= 2'b00;
      snap_valid      <= 2'b00;
      mapped          <= 2'b00;
      drain_active    <= 1'b0;
      drain_next      <= 1'b0;
      drain_start     <= 1'b0;
      drain_f         <= 1'b0;
      drain_abort     <= 1'b0;
      wt_release      <= 2'b00;
      occ_clear       <= 2'b00;
      last_snap_time  <= 14'd0;
      count_subframes <= 16'd0;
      count_dcis      <= 16'd0;
      empty_event     <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      wt_release  <= 2'b00;
      occ_clear   <= release_f;
      empty_event <= 1'b0;

      // Free the index on the edge that also drops wt_loaded
      // weight_store clears wt_loaded on the edge that samples the wt_release pulse, so the index is freed on that
      // edge too, and desc_queue never sees a free index next to stale weights.
      if (sf_open)
        sf_busy[sf_open_f] <= 1'b1;
      if (occ_clear[0])
        sf_busy[0] <= 1'b0;
      if (occ_clear[1])
        sf_busy[1] <= 1'b0;

      if (capture) begin
        snap_valid[start_f] <= 1'b1;
        last_snap_time      <= snap_req_time;
      end

      if (map_dci_done)
        count_dcis <= count_dcis + 16'd1;

      if (map_done)
        mapped[map_done_f] <= 1'b1;

      // Start the next drain in order
      if (!drain_active && mapped[drain_next]) begin
        drain_start  <= 1'b1;
        drain_f      <= drain_next;
        drain_abort  <= half_abort[drain_next];
        drain_active <= 1'b1;
        drain_next   <= ~drain_next;
      end

      // Release the drained subframe
      if (rel) begin
        drain_active           <= 1'b0;
        snap_valid[drain_f]    <= 1'b0;
        mapped[drain_f]        <= 1'b0;
        wt_release[rel_parity] <= 1'b1;
        count_subframes        <= count_subframes + 16'd1;
        empty_event            <= ~drain_abort & rel_no_set;
      end
    end
  end

  // Keep the sticky errors, a set on the clearing edge wins
  reg  [8:0] clear_seen;
  wire [8:0] clear_now = err_clear & ~clear_seen;
  wire [8:0] err_set   = {empty_event, err_skip, err_abort, err_framing, err_overflow};

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_seen  <= 9'd0;
      core_error  <= 9'd0;
      core_status <= 32'd0;
      core_count  <= 32'd0;
    end else begin
      clear_seen  <= err_clear;
      core_error  <= (core_error & ~clear_now) | err_set;
      core_status <= {2'b00, last_snap_time, 12'd0, collecting, drain_active, wt_loaded};
      core_count  <= {count_dcis, count_subframes};
    end
  end

endmodule
