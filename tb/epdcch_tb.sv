// EPDCCH top-level testbench

`timescale 1ns/1ps

module epdcch_tb;

  // Case file limits
  localparam int MAX_AXI = 4096;
  localparam int MAX_WEIGHTS = 16384;
  localparam int MAX_DESC = 4096;
  localparam int MAX_BEATS = 65536;

  // Run limits
  localparam int MISMATCH_LIMIT = 5;
  localparam int ERROR_LIMIT = 20;
  localparam int CYCLES_PER_SUBFRAME = 20000;
  localparam int RUN_CYCLE_LIMIT = 500000;
  localparam int QUIET_CYCLES = 200;
  localparam int AXI_TIMEOUT = 4000;
  localparam int POLL_LIMIT = 40000;

  // Output ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CELL = 12'h004;
  localparam logic [11:0] REG_CSI = 12'h008;
  localparam logic [11:0] REG_SET0 = 12'h010;
  localparam logic [11:0] REG_SET0_PRB_A = 12'h014;
  localparam logic [11:0] REG_SET0_PRB_B = 12'h018;
  localparam logic [11:0] REG_SET1 = 12'h020;
  localparam logic [11:0] REG_SET1_PRB_A = 12'h024;
  localparam logic [11:0] REG_SET1_PRB_B = 12'h028;
  localparam logic [11:0] REG_COMMIT = 12'h030;
  localparam logic [11:0] REG_COMMIT_STAT = 12'h034;
  localparam logic [11:0] REG_STATUS = 12'h040;
  localparam logic [11:0] REG_ERROR = 12'h044;
  localparam logic [11:0] REG_COUNT = 12'h048;

  // Register values and field masks
  localparam logic [31:0] ID_VALUE = 32'h4550_4443;
  localparam logic [31:0] CELL_DEFAULT = 32'h0000_2000;
  localparam logic [31:0] CELL_MASK = 32'h0000_77FF;
  localparam logic [31:0] CSI_MASK = 32'h03FF_FFFF;
  localparam logic [31:0] SET_MASK = 32'h01FF_000F;
  localparam logic [31:0] PRB_MASK = 32'h7F7F_7F7F;
  localparam logic [31:0] COMMIT_MASK = 32'h000F_03FF;
  localparam logic [31:0] ERROR_ALL = 32'h0000_03FF;
  localparam logic [31:0] ERROR_CORE = 32'h0000_01FF;
  localparam int ERROR_EMPTY = 8;
  localparam int ERROR_REJECTED = 9;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Clocks and resets
  real period_ns;
  real skew_ns;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  // Descriptor port
  logic desc_valid;
  wire desc_ready;
  logic desc_first;
  logic [63:0] desc_data;

  // Weight port
  logic wt_valid;
  wire wt_ready;
  logic wt_last;
  logic [8:0] wt_addr;
  logic [63:0] wt_data;

  // Antenna stream
  wire ant_valid;
  logic ant_ready;
  wire [255:0] ant_data;
  wire [6:0] ant_prb;
  wire [3:0] ant_symbol;
  wire [3:0] ant_subcarrier;
  wire ant_last;

  // AXI4-Lite port
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // Test port
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Device under test
`ifdef BENCH_LANES
  epdcch #(.LANES(`BENCH_LANES)) dut (
`else
  epdcch dut (
`endif
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_first     (desc_first),
    .desc_data      (desc_data),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .wt_last        (wt_last),
    .wt_addr        (wt_addr),
    .wt_data        (wt_data),
    .ant_valid      (ant_valid),
    .ant_ready      (ant_ready),
    .ant_data       (ant_data),
    .ant_prb        (ant_prb),
    .ant_symbol     (ant_symbol),
    .ant_subcarrier (ant_subcarrier),
    .ant_last       (ant_last),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case data
  string case_root;
  string case_name;
  logic [31:0] meta_mem [0:7];
  logic [47:0] axi_mem [0:MAX_AXI-1];
  logic [75:0] wt_mem [0:MAX_WEIGHTS-1];
  logic [67:0] desc_mem [0:MAX_DESC-1];
  logic [271:0] exp_mem [0:MAX_BEATS-1];
  logic [31:0] sticky_mem [0:1];
  int n_axi;
  int n_wt;
  int n_desc;
  int n_exp;
  int n_producing;
  int n_closing;
  int last_drain_start;
  int case_wait_cycles;
  bit has_sticky;
  logic [13:0] last_time;

  // Outputs sampled before the inputs move
  logic [323:0] early_outputs;
  logic [2:0] early_controls;

  // Samples taken half a cycle before each rising edge
  logic s_core_rst_n;
  logic s_cfg_rst_n;
  logic s_desc_valid;
  logic s_desc_ready;
  logic s_desc_first;
  logic [63:0] s_desc_data;
  logic s_wt_valid;
  logic s_wt_ready;
  logic s_ant_valid;
  logic s_ant_ready;
  logic [271:0] s_ant_beat;
  logic s_awvalid;
  logic s_awready;
  logic s_wvalid;
  logic s_wready;
  logic s_bvalid;
  logic s_bready;
  logic [1:0] s_bresp;
  logic s_arvalid;
  logic s_arready;
  logic s_rvalid;
  logic s_rready;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;

  // Core monitor state
  int core_cycle;
  bit core_checks;
  logic core_q1;
  logic core_q2;
  logic core_q3;
  bit ant_waiting;
  logic [271:0] ant_held;
  int beats;
  int desc_taken;
  int wt_taken;
  bit header_last;
  bit last_desc_seen;
  int last_desc_cycle;
  bit in_drain;
  int drain_first_cycle;
  int drain_beats;
  int prev_beat_cycle;
  bit spacing_clean;
  int subframes_done;
  int mismatch_count;

  // Run figures
  int max_drain;
  int max_latency;
  int min_gap;
  bit ready_always_high;

  // Configuration monitor state
  int cfg_cycle;
  bit cfg_checks;
  logic cfg_q1;
  logic cfg_q2;
  logic cfg_q3;
  bit b_waiting;
  logic [1:0] b_held;
  bit r_waiting;
  logic [33:0] r_held;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;

  // Case control
  bit case_active;
  int case_cycles;
  int case_bound;
  bit drivers_abort;
  bit axi_abort;
  bit ready_stop;
  int release_count;
  int hold_points [0:63];
  int n_holds;
  bit desc_started;
  bit axi_done;
  bit wt_done;
  bit desc_done;
  bit ready_done;
  bit poll_stop;
  bit poll_done;
  logic [3:0] status_seen;
  int poll_beats;
  logic [13:0] case_times [0:63];
  int n_times;
  bit axi_random;
  bit gaps_random;
  int axi_index;
  int wt_sent;
  int desc_sent;
  int hold_after;
  int hold_cycles;
  bit check_snapshot_time;
  logic [31:0] count_base;

  // AXI requests
  bit axi_pending;
  bit axi_request_write;
  logic [11:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  bit axi_request_now;
  logic [31:0] axi_reply_data;
  logic [1:0] axi_reply_response;

  // Run control
  string test_name;
  int unsigned rng_state;
  int error_count;

  // Report a failed check
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at cycle %0d (case %s): %s", core_cycle, case_name, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("Stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stop the run at once
  function automatic void fatal(string message);
    $display("ERROR at cycle %0d (case %s): %s", core_cycle, case_name, message);
    $display("State: %0d of %0d beats, %0d of %0d descriptor beats sent, %0d of %0d weight words sent, AXI record %0d of %0d",
             beats, n_exp, desc_sent, n_desc, wt_sent, n_wt, axi_index, n_axi);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Draw from the bench's own generator
  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Tell whether an address is in the register table
  function automatic bit in_table(logic [11:0] address);
    case (address)
      REG_ID, REG_CELL, REG_CSI, REG_SET0, REG_SET0_PRB_A, REG_SET0_PRB_B, REG_SET1, REG_SET1_PRB_A,
      REG_SET1_PRB_B, REG_COMMIT, REG_COMMIT_STAT, REG_STATUS, REG_ERROR, REG_COUNT:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Print every field that differs from the expected beat
  function automatic void report_mismatch(int index, logic [271:0] expected, logic [271:0] actual);
    mismatch_count++;
    $display("MISMATCH case %s beat %0d (drain %0d, beat %0d of it) at cycle %0d: expected PRB %0d symbol %0d subcarrier %0d",
             case_name, index, subframes_done, drain_beats, core_cycle, expected[270:264], expected[263:260],
             expected[259:256]);
    if (expected[271] != actual[271])
      $display("  ant_last: expected %0d, got %0d", expected[271], actual[271]);
    if (expected[270:264] != actual[270:264])
      $display("  ant_prb: expected %0d, got %0d", expected[270:264], actual[270:264]);
    if (expected[263:260] != actual[263:260])
      $display("  ant_symbol: expected %0d, got %0d", expected[263:260], actual[263:260]);
    if (expected[259:256] != actual[259:256])
      $display("  ant_subcarrier: expected %0d, got %0d", expected[259:256], actual[259:256]);
    for (int a = 0; a < 8; a++) begin
      if (expected[32*a +: 16] != actual[32*a +: 16])
        $display("  antenna %0d I: expected %0d, got %0d", a, $signed(expected[32*a +: 16]),
                 $signed(actual[32*a +: 16]));
      if (expected[32*a+16 +: 16] != actual[32*a+16 +: 16])
        $display("  antenna %0d Q: expected %0d, got %0d", a, $signed(expected[32*a+16 +: 16]),
                 $signed(actual[32*a+16 +: 16]));
    end
    if (mismatch_count >= MISMATCH_LIMIT)
      fatal($sformatf("stopping after %0d mismatching beats", mismatch_count));
  endfunction

  // Sample outputs early in each core cycle, before the inputs move
  always @(posedge core_clk) begin
    #(skew_ns / 2.0);
    early_outputs = {desc_ready, wt_ready, ant_valid, ant_last, ant_prb, ant_symbol, ant_subcarrier, ant_data,
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                     s_axi_rdata, s_axi_rresp, scan_out};
    early_controls = {core_rst_n, cfg_rst_n, test_mode};
  end

  // Sample ports in the middle of each core cycle
  always @(negedge core_clk) begin
    if (core_checks && cfg_checks && early_controls == {core_rst_n, cfg_rst_n, test_mode} &&
        early_outputs != {desc_ready, wt_ready, ant_valid, ant_last, ant_prb, ant_symbol, ant_subcarrier, ant_data,
                          s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                          s_axi_rdata, s_axi_rresp, scan_out})
      fail("an output changed after the inputs moved within a cycle, so an input reaches an output directly");
    s_core_rst_n = core_rst_n;
    s_cfg_rst_n = cfg_rst_n;
    s_desc_valid = desc_valid;
    s_desc_ready = desc_ready;
    s_desc_first = desc_first;
    s_desc_data = desc_data;
    s_wt_valid = wt_valid;
    s_wt_ready = wt_ready;
    s_ant_valid = ant_valid;
    s_ant_ready = ant_ready;
    s_ant_beat = {ant_last, ant_prb, ant_symbol, ant_subcarrier, ant_data};
    s_awvalid = s_axi_awvalid;
    s_awready = s_axi_awready;
    s_wvalid = s_axi_wvalid;
    s_wready = s_axi_wready;
    s_bvalid = s_axi_bvalid;
    s_bready = s_axi_bready;
    s_bresp = s_axi_bresp;
    s_arvalid = s_axi_arvalid;
    s_arready = s_axi_arready;
    s_rvalid = s_axi_rvalid;
    s_rready = s_axi_rready;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;
  end

  // Check one output beat against the case
  task automatic take_beat();
    int gap;
    int drain;
    int latency;

    if (beats >= n_exp) begin
      fail($sformatf("unexpected output beat %0d (case expects %0d): PRB %0d symbol %0d subcarrier %0d last %0d",
                     beats, n_exp, s_ant_beat[270:264], s_ant_beat[263:260], s_ant_beat[259:256], s_ant_beat[271]));
    end else if (s_ant_beat != exp_mem[beats]) begin
      report_mismatch(beats, exp_mem[beats], s_ant_beat);
    end

    if (in_drain && spacing_clean) begin
      gap = core_cycle - prev_beat_cycle;
      if (gap < min_gap)
        min_gap = gap;
    end
    if (!in_drain) begin
      in_drain = 1'b1;
      drain_first_cycle = core_cycle;
      drain_beats = 0;
    end
    prev_beat_cycle = core_cycle;
    spacing_clean = 1'b1;
    beats++;
    drain_beats++;

    if (s_ant_beat[271]) begin
      drain = core_cycle - drain_first_cycle + 1;
      if (drain > max_drain)
        max_drain = drain;
      if (last_desc_seen) begin
        latency = core_cycle - last_desc_cycle;
        if (latency > max_latency)
          max_latency = latency;
        $display("[%0d] %s: drain %0d done, %0d beats checked in it, %0d in the case; drain %0d cycles, latency %0d cycles",
                 core_cycle, case_name, subframes_done, drain_beats, beats, drain, latency);
      end else begin
        $display("[%0d] %s: drain %0d done, %0d beats checked in it, %0d in the case; drain %0d cycles",
                 core_cycle, case_name, subframes_done, drain_beats, beats, drain);
      end
      last_desc_seen = 1'b0;
      subframes_done++;
      in_drain = 1'b0;
    end
  endtask

  // Core domain monitor
  always @(posedge core_clk) begin
    core_cycle++;

    // Check refusal while the core domain is held in reset
    if (core_checks && !core_q2 && !test_mode) begin
      if (s_desc_ready)
        fail("desc_ready high while the core domain is held in reset");
      if (s_wt_ready)
        fail("wt_ready high while the core domain is held in reset");
      if (!core_q3 && s_ant_valid)
        fail("ant_valid high while the core domain is held in reset");
    end

    // Check that an offered beat is held until taken
    if (core_checks && ant_waiting && s_core_rst_n && core_q1 && core_q2 && core_q3) begin
      if (!s_ant_valid)
        fail("ant_valid fell before ant_ready took the beat");
      else if (s_ant_beat != ant_held)
        fail("output beat changed while ant_valid was high and ant_ready low");
    end
    ant_waiting = s_ant_valid && !s_ant_ready;
    ant_held = s_ant_beat;

    // Count descriptor and weight transfers
    if (core_checks && s_desc_valid && s_desc_ready) begin
      desc_taken++;
      if (s_desc_first) begin
        header_last = s_desc_data[46] && s_desc_data[35:32] <= 4'd9;
      end else begin
        if (header_last) begin
          last_desc_cycle = core_cycle;
          last_desc_seen = 1'b1;
          if (in_drain)
            fail("last descriptor of a subframe taken while an earlier subframe was still draining");
        end
        header_last = 1'b0;
      end
    end
    if (core_checks && s_wt_valid && s_wt_ready)
      wt_taken++;

    // Check output beats
    if (core_checks && !s_ant_ready) begin
      spacing_clean = 1'b0;
      ready_always_high = 1'b0;
    end
    if (core_checks && s_ant_valid && s_ant_ready)
      take_beat();

    // Watch the case and the run
    if (case_active) begin
      case_cycles++;
      if (case_cycles > case_bound)
        fatal($sformatf("watchdog: case %s did not finish within %0d cycles", case_name, case_bound));
    end
    if (core_cycle > RUN_CYCLE_LIMIT)
      fatal("watchdog: run cycle limit reached");

    // Follow the reset synchronizer
    core_q3 = core_q2;
    core_q2 = core_q1;
    core_q1 = s_core_rst_n;
    if (core_cycle >= 4)
      core_checks = 1'b1;
  end

  // Configuration domain monitor
  always @(posedge cfg_clk) begin
    cfg_cycle++;

    // Check refusal while the cfg domain is held in reset
    if (cfg_checks && !cfg_q2 && !test_mode) begin
      if (s_awready)
        fail("s_axi_awready high while the cfg domain is held in reset");
      if (s_wready)
        fail("s_axi_wready high while the cfg domain is held in reset");
      if (s_arready)
        fail("s_axi_arready high while the cfg domain is held in reset");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end

    // Check that responses are held until taken
    if (cfg_checks && s_cfg_rst_n && cfg_q1 && cfg_q2 && cfg_q3) begin
      if (b_waiting && (!s_bvalid || s_bresp != b_held))
        fail("write response changed before s_axi_bready took it");
      if (r_waiting && (!s_rvalid || {s_rdata, s_rresp} != r_held))
        fail("read response changed before s_axi_rready took it");
    end
    b_waiting = s_bvalid && !s_bready;
    b_held = s_bresp;
    r_waiting = s_rvalid && !s_rready;
    r_held = {s_rdata, s_rresp};

    // Match responses with requests
    if (cfg_checks && cfg_q2) begin
      if (s_awvalid && s_awready)
        aw_count++;
      if (s_wvalid && s_wready)
        w_count++;
      if (s_arvalid && s_arready)
        ar_count++;
      if (s_bvalid && s_bready) begin
        b_count++;
        if (b_count > aw_count || b_count > w_count)
          fail("write response without a write");
      end
      if (s_rvalid && s_rready) begin
        r_count++;
        if (r_count > ar_count)
          fail("read response without a read");
      end
    end

    // Follow the reset synchronizer
    cfg_q3 = cfg_q2;
    cfg_q2 = cfg_q1;
    cfg_q1 = s_cfg_rst_n;
    if (cfg_cycle >= 4)
      cfg_checks = 1'b1;
  end

  // Wait for the next core edge and step past it
  task automatic core_step(int count = 1);
    repeat (count) @(posedge core_clk);
    #(skew_ns);
  endtask

  // Wait for the next cfg edge and step past it
  task automatic cfg_step(int count = 1);
    repeat (count) @(posedge cfg_clk);
    #(skew_ns);
  endtask

  // Carry out one write on the bus
  task automatic bus_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response, input bit now);
    int aw_delay;
    int w_delay;
    int b_delay;
    int ticks;
    bit aw_done;
    bit w_done;

    aw_delay = 0;
    w_delay = 0;
    b_delay = 0;
    if (axi_random) begin
      aw_delay = random_word() % 3;
      w_delay = random_word() % 3;
      b_delay = random_word() % 3;
    end
    if (!now)
      cfg_step();
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
    s_axi_bready = (b_delay == 0);
    aw_done = 1'b0;
    w_done = 1'b0;
    ticks = 0;
    response = RESP_SLVERR;

    // Send address and data
    while (!(aw_done && w_done)) begin
      if (!aw_done && ticks >= aw_delay)
        s_axi_awvalid = 1'b1;
      if (!w_done && ticks >= w_delay)
        s_axi_wvalid = 1'b1;
      @(posedge cfg_clk);
      if (s_awvalid && s_awready)
        aw_done = 1'b1;
      if (s_wvalid && s_wready)
        w_done = 1'b1;
      #(skew_ns);
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      ticks++;
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (ticks > AXI_TIMEOUT)
        fatal($sformatf("AXI write to 0x%03h not taken", address));
    end

    // Take the response
    ticks = 0;
    forever begin
      if (ticks >= b_delay)
        s_axi_bready = 1'b1;
      @(posedge cfg_clk);
      if (s_bvalid && s_bready) begin
        response = s_bresp;
        break;
      end
      #(skew_ns);
      ticks++;
      if (axi_abort) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (ticks > AXI_TIMEOUT)
        fatal($sformatf("no write response for 0x%03h", address));
    end
    #(skew_ns);
    s_axi_bready = 1'b0;
  endtask

  // Carry out one read on the bus
  task automatic bus_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int r_delay;
    int ticks;

    r_delay = axi_random ? random_word() % 3 : 0;
    cfg_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (r_delay == 0);
    value = 32'h0;
    response = RESP_SLVERR;
    ticks = 0;

    // Send the address
    forever begin
      @(posedge cfg_clk);
      if (s_arvalid && s_arready)
        break;
      #(skew_ns);
      ticks++;
      if (ticks > AXI_TIMEOUT)
        fatal($sformatf("AXI read of 0x%03h not taken", address));
    end
    #(skew_ns);
    s_axi_arvalid = 1'b0;

    // Take the data
    ticks = 0;
    forever begin
      if (ticks >= r_delay)
        s_axi_rready = 1'b1;
      @(posedge cfg_clk);
      if (s_rvalid && s_rready) begin
        value = s_rdata;
        response = s_rresp;
        break;
      end
      #(skew_ns);
      ticks++;
      if (ticks > AXI_TIMEOUT)
        fatal($sformatf("no read response for 0x%03h", address));
    end
    #(skew_ns);
    s_axi_rready = 1'b0;
  endtask

  // Serve AXI requests one at a time
  initial begin : axi_server
    logic [31:0] value;
    logic [1:0] response;

    @(posedge core_clk);
    forever begin
      wait (axi_pending);
      if (axi_request_write)
        bus_write(axi_request_address, axi_request_data, axi_request_strobe, response, axi_request_now);
      else
        bus_read(axi_request_address, value, response);
      axi_reply_data = value;
      axi_reply_response = response;
      axi_pending = 1'b0;
    end
  end

  // Write one register
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response, input bit now = 1'b0);
    if (axi_pending)
      fatal("AXI port requested twice");
    axi_request_write = 1'b1;
    axi_request_address = address;
    axi_request_data = value;
    axi_request_strobe = strobe;
    axi_request_now = now;
    axi_pending = 1'b1;
    wait (!axi_pending);
    response = axi_reply_response;
  endtask

  // Read one register
  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    if (axi_pending)
      fatal("AXI port requested twice");
    axi_request_write = 1'b0;
    axi_request_address = address;
    axi_request_now = 1'b0;
    axi_pending = 1'b1;
    wait (!axi_pending);
    value = axi_reply_data;
    response = axi_reply_response;
  endtask

  // Write a register that must answer OKAY
  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, 4'hF, response);
    if (response != RESP_OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d", value, address, response));
  endtask

  // Read a register that must answer OKAY
  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  // Compare a register with its expected value under a mask
  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                     expected, mask));
  endtask

  // Return the configuration registers to their reset values
  task automatic restore_defaults();
    write_reg(REG_CELL, CELL_DEFAULT);
    write_reg(REG_CSI, 32'h0);
    write_reg(REG_SET0, 32'h0);
    write_reg(REG_SET0_PRB_A, 32'h0);
    write_reg(REG_SET0_PRB_B, 32'h0);
    write_reg(REG_SET1, 32'h0);
    write_reg(REG_SET1_PRB_A, 32'h0);
    write_reg(REG_SET1_PRB_B, 32'h0);
  endtask

  // Send one descriptor beat
  task automatic send_desc(input bit first, input logic [63:0] data);
    desc_first = first;
    desc_data = data;
    desc_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (s_desc_ready || drivers_abort)
        break;
    end
    #(skew_ns);
    desc_valid = 1'b0;
  endtask

  // Send one weight word
  task automatic send_weight(input logic [75:0] record);
    wt_last = record[73];
    wt_addr = record[72:64];
    wt_data = record[63:0];
    wt_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (s_wt_ready || drivers_abort)
        break;
    end
    #(skew_ns);
    wt_valid = 1'b0;
  endtask

  // Drive the descriptor records
  task automatic drive_descriptors();
    int hold;

    hold = 0;
    for (int i = 0; i < n_desc; i++) begin
      if (drivers_abort)
        break;
      while (hold < n_holds && i == hold_points[hold]) begin
        $display("[%0d] %s: descriptor driver held before beat %0d", core_cycle, case_name, i);
        while (release_count < hold + 2 && !drivers_abort)
          core_step();
        hold++;
      end
      if (gaps_random && random_word() % 4 == 0)
        core_step(1 + random_word() % 6);
      if (i == 0)
        desc_started = 1'b1;
      send_desc(desc_mem[i][64], desc_mem[i][63:0]);
      desc_sent = i + 1;
    end
    desc_done = 1'b1;
  endtask

  // Drive the weight records
  task automatic drive_weights();
    for (int i = 0; i < n_wt; i++) begin
      if (drivers_abort)
        break;
      if (gaps_random && random_word() % 8 == 0)
        core_step(1 + random_word() % 4);
      send_weight(wt_mem[i]);
      wt_sent = i + 1;
    end
    wt_done = 1'b1;
  endtask

  // Run the AXI records
  task automatic drive_axi();
    logic [3:0] kind;
    logic [11:0] address;
    logic [31:0] value;
    logic [1:0] response;
    bit now;

    now = 1'b0;

    for (int i = 0; i < n_axi; i++) begin
      if (axi_abort)
        break;
      kind = axi_mem[i][47:44];
      address = axi_mem[i][43:32];
      value = axi_mem[i][31:0];
      case (kind)
        4'd0: begin
          axi_write(address, value, 4'hF, response, now);
          if (!axi_abort && response != (in_table(address) ? RESP_OKAY : RESP_SLVERR))
            fail($sformatf("AXI record %0d: write to 0x%03h answered %0d", i, address, response));
          if (now)
            $display("[%0d] %s: write offered as cfg_rst_n rose was taken", core_cycle, case_name);
          now = 1'b0;
        end
        4'd1: begin
          while (beats < int'(value) && !axi_abort)
            core_step();
        end
        4'd2: begin
          core_step(int'(value));
        end
        4'd3: begin
          release_count++;
        end
        4'd4: begin
          cfg_step();
          $display("[%0d] %s: cfg_rst_n pulsed after %0d beats", core_cycle, case_name, beats);
          cfg_rst_n = 1'b0;
          cfg_step(4);
          cfg_rst_n = 1'b1;
          now = 1'b1;
        end
        4'd5: begin
          core_step();
          $display("[%0d] %s: core_rst_n pulsed after %0d beats", core_cycle, case_name, beats);
          core_rst_n = 1'b0;
          core_step(4);
          core_rst_n = 1'b1;
          core_step(3);
        end
        4'd6: begin
        end
        default: begin
          fail($sformatf("AXI record %0d has unknown kind %0d", i, kind));
        end
      endcase
      axi_index = i + 1;
    end
    release_count = 1 << 20;
    axi_done = 1'b1;
  endtask

  // Drive ant_ready for the case
  task automatic drive_ready(int mode);
    bit level;
    int length;

    ant_ready = 1'b1;
    level = 1'b1;
    if (mode == READY_RANDOM) begin
      while (!ready_stop) begin
        length = (random_word() % 4 == 0) ? 50 + random_word() % 400 : 1 + random_word() % 8;
        level = !level;
        ant_ready = level;
        for (int i = 0; i < length && !ready_stop; i++)
          core_step();
      end
    end else if (mode == READY_HOLD) begin
      while (beats < hold_after && !ready_stop)
        core_step();
      if (!ready_stop) begin
        $display("[%0d] %s: ant_ready held low for %0d cycles after %0d beats", core_cycle, case_name, hold_cycles,
                 beats);
        ant_ready = 1'b0;
        for (int i = 0; i < hold_cycles && !ready_stop; i++)
          core_step();
      end
    end
    ant_ready = 1'b1;
    ready_done = 1'b1;
  endtask

  // Read the case files
  task automatic load_case(input string name);
    string folder;
    int waits;

    case_name = name;
    folder = {case_root, "/", name, "/"};
    meta_mem[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.memh"}, meta_mem);
    if (meta_mem[0] == 32'hFFFF_FFFF)
      fatal($sformatf("case %s has no readable meta.memh in %s", name, folder));
    n_axi = meta_mem[0];
    n_wt = meta_mem[1];
    n_desc = meta_mem[2];
    n_exp = meta_mem[3];
    n_producing = meta_mem[4];
    if (n_axi > MAX_AXI || n_wt > MAX_WEIGHTS || n_desc > MAX_DESC || n_exp > MAX_BEATS)
      fatal($sformatf("case %s is larger than the bench's tables", name));
    if (n_axi > 0)
      $readmemh({folder, "axi.memh"}, axi_mem);
    if (n_wt > 0)
      $readmemh({folder, "wt.memh"}, wt_mem);
    if (n_desc > 0)
      $readmemh({folder, "desc.memh"}, desc_mem);
    if (n_exp > 0)
      $readmemh({folder, "expect.memh"}, exp_mem);
    sticky_mem[0] = 32'hFFFF_FFFF;
    sticky_mem[1] = 32'hFFFF_FFFF;
    $readmemh({folder, "sticky.memh"}, sticky_mem);
    has_sticky = (sticky_mem[0] != 32'hFFFF_FFFF);

    // Derive the subframe count, the last drain and the waits
    n_closing = 0;
    n_times = 0;
    last_time = 14'd0;
    for (int i = 0; i < n_desc; i++) begin
      if (desc_mem[i][64]) begin
        last_time = 14'(desc_mem[i][45:36] * 10 + desc_mem[i][35:32]);
        if (desc_mem[i][46])
          n_closing++;
        if (n_times < 64 && (n_times == 0 || case_times[n_times-1] != last_time)) begin
          case_times[n_times] = last_time;
          n_times++;
        end
      end
    end
    last_drain_start = 0;
    for (int i = 0; i + 1 < n_exp; i++) begin
      if (exp_mem[i][271])
        last_drain_start = i + 1;
    end
    waits = 0;
    n_holds = 0;
    for (int i = 0; i < n_axi; i++) begin
      if (axi_mem[i][47:44] == 4'd2)
        waits += int'(axi_mem[i][31:0]);
      if (axi_mem[i][47:44] == 4'd6 && n_holds < 64) begin
        hold_points[n_holds] = int'(axi_mem[i][31:0]);
        n_holds++;
      end
    end
    case_wait_cycles = waits;
    $display("[%0d] case %s: %0d AXI records, %0d weight words, %0d descriptor beats, %0d beats expected in %0d drains%s",
             core_cycle, name, n_axi, n_wt, n_desc, n_exp, n_producing, has_sticky ? ", sticky status checked" : "");
  endtask

  // Clear the per-case monitor state
  task automatic start_case(int extra_cycles);
    int subframes;

    subframes = (n_closing > n_producing) ? n_closing : n_producing;
    case_bound = CYCLES_PER_SUBFRAME * (subframes + 2) + case_wait_cycles + extra_cycles;
    case_cycles = 0;
    case_active = 1'b1;
    beats = 0;
    subframes_done = 0;
    in_drain = 1'b0;
    last_desc_seen = 1'b0;
    header_last = 1'b0;
    desc_taken = 0;
    wt_taken = 0;
    drivers_abort = 1'b0;
    axi_abort = 1'b0;
    ready_stop = 1'b0;
    release_count = 0;
    desc_started = 1'b0;
    axi_done = 1'b0;
    wt_done = 1'b0;
    desc_done = 1'b0;
    ready_done = 1'b0;
    poll_stop = 1'b0;
    poll_done = 1'b1;
    status_seen = 4'h0;
    poll_beats = 0;
    axi_index = 0;
    wt_sent = 0;
    desc_sent = 0;
  endtask

  // Start sampling STATUS
  task automatic launch_poll();
    poll_done = 1'b0;
    fork
      poll_status();
    join_none
  endtask

  // Start the AXI records
  task automatic launch_axi();
    fork
      drive_axi();
    join_none
  endtask

  // Start the weight records
  task automatic launch_weights();
    fork
      drive_weights();
    join_none
  endtask

  // Start the descriptors once the AXI records release them
  task automatic launch_descriptors();
    fork
      begin
        wait (release_count > 0);
        core_step();
        drive_descriptors();
      end
    join_none
  endtask

  // Start the ready pattern
  task automatic launch_ready(int mode);
    fork
      drive_ready(mode);
    join_none
  endtask

  // Wait until the case has sent and received everything
  task automatic wait_case_traffic();
    while (!(beats >= n_exp && axi_done && wt_done && desc_done))
      core_step();
    ready_stop = 1'b1;
    poll_stop = 1'b1;
    while (!ready_done || !poll_done)
      core_step();
  endtask

  // Sample STATUS while the case runs once the AXI records are done
  task automatic poll_status();
    logic [31:0] value;
    bit known;

    status_seen = 4'h0;
    while (!axi_done && !poll_stop)
      core_step();
    poll_beats = beats;
    while (!poll_stop) begin
      read_reg(REG_STATUS, value);
      status_seen |= value[3:0];
      known = (value[29:16] == 14'd0);
      for (int i = 0; i < n_times; i++)
        known |= (value[29:16] == case_times[i]);
      if (!known)
        fail($sformatf("STATUS last snapshot time %0d is no subframe of the case", value[29:16]));
      core_step(8);
    end
    poll_beats = beats - poll_beats;
    poll_done = 1'b1;
  endtask

  // Check ERROR and COUNT against the case
  task automatic check_sticky(input logic [31:0] error_mask);
    logic [31:0] value;
    logic [15:0] want_subframes;
    logic [15:0] want_dcis;
    int polls;

    want_subframes = count_base[15:0] + sticky_mem[1][15:0];
    want_dcis = count_base[31:16] + sticky_mem[1][31:16];
    polls = 0;
    forever begin
      read_reg(REG_COUNT, value);
      if (value[15:0] == want_subframes)
        break;
      core_step(16);
      polls += 16;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("COUNT subframes %0d never reached %0d", value[15:0], want_subframes));
        break;
      end
    end
    if (value != {want_dcis, want_subframes})
      fail($sformatf("COUNT reads 0x%08h (%0d DCIs, %0d subframes), expected %0d DCIs, %0d subframes", value,
                     value[31:16], value[15:0], want_dcis, want_subframes));
    read_reg(REG_ERROR, value);
    if ((value & error_mask) != (sticky_mem[0] & error_mask))
      fail($sformatf("ERROR reads 0x%03h, expected 0x%03h (mask 0x%03h)", value & ERROR_ALL, sticky_mem[0] & ERROR_ALL,
                     error_mask));
    else
      $display("[%0d] %s: ERROR 0x%03h and COUNT 0x%08h as expected", core_cycle, case_name, value & error_mask,
               {want_dcis, want_subframes});
  endtask

  // Close the case after its traffic
  task automatic finish_case(input logic [31:0] error_mask, input bit check_time);
    logic [31:0] value;
    logic [31:0] expected;

    wait_case_traffic();
    if (has_sticky)
      check_sticky(error_mask);
    core_step(QUIET_CYCLES);
    read_reg(REG_STATUS, value);
    if (value[2])
      fail($sformatf("STATUS 0x%08h shows a drain still active at the end of the case", value));
    if (check_time && n_desc > 0 && value[29:16] != last_time)
      fail($sformatf("STATUS last snapshot time %0d, expected %0d", value[29:16], last_time));
    if (check_time && value[3:0] != 4'h0)
      fail($sformatf("STATUS 0x%08h at the end of the case, expected no loaded buffer, drain or collection", value));
    if (check_time && poll_beats >= 300 && n_times > 0) begin
      expected = 32'h4;
      expected[case_times[n_times-1] % 2] = 1'b1;
      if (n_times > 1) begin
        expected[3] = 1'b1;
        expected[case_times[n_times-2] % 2] = 1'b1;
      end
      if ((status_seen & expected[3:0]) != expected[3:0])
        fail($sformatf("STATUS showed bits 0x%h over %0d beats, expected at least 0x%h", status_seen, poll_beats,
                       expected[3:0]));
    end
    $display("[%0d] case %s done: %0d of %0d beats checked in %0d drains, %0d descriptor beats and %0d weight words taken",
             core_cycle, case_name, beats, n_exp, subframes_done, desc_taken, wt_taken);
    case_active = 1'b0;
  endtask

  // Put every input at rest
  task automatic idle_inputs();
    desc_valid = 1'b0;
    desc_first = 1'b0;
    desc_data = 64'h0;
    wt_valid = 1'b0;
    wt_last = 1'b0;
    wt_addr = 9'h0;
    wt_data = 64'h0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b0;
  endtask

  // Reset both domains and release them separately
  task automatic reset_both();
    core_step();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    idle_inputs();
    core_step(8);
    cfg_rst_n = 1'b1;
    core_step(3);
    core_rst_n = 1'b1;
    core_step(8);
    count_base = 32'h0;
  endtask

  // Run one case from reset with every driver
  task automatic run_case(input string name, input int ready_mode, input bit first);
    if (!first)
      reset_both();
    load_case(name);
    start_case((ready_mode == READY_HOLD) ? hold_cycles : 0);
    launch_axi();
    launch_weights();
    launch_descriptors();
    launch_ready(ready_mode);
    launch_poll();
    finish_case(ERROR_ALL, check_snapshot_time);
  endtask

  // Split a comma-separated list
  function automatic void split_names(input string text, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Run a list of cases, each from reset
  task automatic run_cases(input string defaults, input int ready_mode);
    string text;
    string names[$];

    if (!$value$plusargs("cases=%s", text))
      text = defaults;
    split_names(text, names);
    foreach (names[i])
      run_case(names[i], ready_mode, i == 0);
  endtask

  // Wait until the final drain of the loaded case is half sent
  task automatic wait_mid_drain();
    int target;
    target = last_drain_start + (n_exp - last_drain_start) / 2;
    while (beats < target || !axi_done)
      core_step();
  endtask

  // Assert the core reset alone and wait until the drivers have stopped
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    drivers_abort = 1'b1;
    core_step(6);
    ready_stop = 1'b1;
    while (!ready_done || !desc_done || !wt_done)
      core_step();
    drivers_abort = 1'b0;
  endtask

  // Check the core status and set up the next case while the core is in reset
  task automatic core_reset_prepare(input string name);
    logic [31:0] value;

    read_reg(REG_COUNT, value);
    if (value != 32'h0)
      fail($sformatf("COUNT reads 0x%08h during the core reset", value));
    read_reg(REG_ERROR, value);
    if ((value & ERROR_CORE) != 32'h0)
      fail($sformatf("ERROR reads 0x%03h during the core reset", value));
    read_reg(REG_STATUS, value);
    if (value != 32'h0)
      fail($sformatf("STATUS reads 0x%08h during the core reset", value));
    write_reg(REG_ERROR, ERROR_ALL);
    restore_defaults();
    case_active = 1'b0;
    load_case(name);
    start_case(0);
    count_base = 32'h0;
    launch_axi();
    while (release_count == 0)
      core_step();
    core_step(2);
  endtask

  // Release the core reset with the first descriptor beat offered in the same cycle
  task automatic core_reset_release();
    $display("[%0d] %s: core_rst_n released with descriptor beat 0 (desc_first %0d) offered", core_cycle, case_name,
             desc_mem[0][64]);
    core_rst_n = 1'b1;
    fork
      drive_descriptors();
    join_none
    launch_weights();
    launch_ready(READY_HIGH);
  endtask

  // Reset the core while a last header waits in the descriptor input register
  task automatic test_reset_held_header();
    logic [63:0] header;
    logic [31:0] value;

    case_name = "held_header";
    header = 64'h0;
    header[31:25] = 7'd8;
    header[46] = 1'b1;

    // Hold a last header while no weight buffer is loaded
    send_desc(1'b1, header);
    for (int i = 0; i < 32; i++) begin
      core_step();
      if (desc_ready) begin
        fail("desc_ready high behind a last header whose weights are not loaded");
        break;
      end
    end
    expect_reg(REG_STATUS, 32'h0, 32'h0000_0003, "STATUS with a last header held");

    // Drop it with a core reset
    $display("[%0d] %s: core_rst_n asserted with a last header held in the input register", core_cycle, case_name);
    core_rst_n = 1'b0;
    core_step(6);
    core_rst_n = 1'b1;
    core_step(3);
    if (!desc_ready)
      fail("desc_ready low in the first cycle after the core reset, with nothing sent");

    // Check that the dropped header left no beat behind
    core_step(16);
    if (!desc_ready)
      fail("desc_ready low 16 cycles after the core reset, with nothing sent");
    read_reg(REG_ERROR, value);
    if ((value & ERROR_CORE) != 32'h0)
      fail($sformatf("ERROR reads 0x%03h after a core reset that dropped a held header, expected no core bit",
                     value & ERROR_CORE));
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset that dropped a held header");
    expect_reg(REG_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT after a core reset that dropped a held header");
    $display("[%0d] %s: the core reset dropped the held header without a trace", core_cycle, case_name);
  endtask

  // Pulse the core reset during a drain and between two descriptor beats
  task automatic test_core_reset(input string first_case, input string second_case, input string third_case);
    // Drop a held last header
    test_reset_held_header();

    // Run the first case into its last drain
    load_case(first_case);
    start_case(0);
    launch_axi();
    launch_weights();
    launch_descriptors();
    launch_ready(READY_HIGH);
    wait_mid_drain();

    // Reset the core in the middle of the drain
    $display("[%0d] %s: core_rst_n asserted after %0d of %0d beats", core_cycle, case_name, beats, n_exp);
    core_reset_begin();
    if (beats >= n_exp)
      fail("the last beat of the interrupted drain was sent after the core reset");
    $display("[%0d] %s: stream stopped after %0d of %0d beats without ant_last", core_cycle, case_name, beats, n_exp);

    // Run a fresh case whose first header comes with the release
    core_reset_prepare(second_case);
    core_reset_release();
    finish_case(ERROR_ALL, 1'b1);

    // Reset the core between a header and its payload
    load_case(third_case);
    if (desc_mem[0][64] || !desc_mem[1][64])
      fatal($sformatf("case %s must start with a lone payload beat and a header", third_case));
    start_case(0);
    desc_done = 1'b1;
    wt_done = 1'b1;
    ready_done = 1'b1;
    send_desc(1'b1, desc_mem[1][63:0]);
    core_step();
    $display("[%0d] %s: core_rst_n asserted after a header beat", core_cycle, case_name);
    core_reset_begin();

    // Run the case that starts with the orphaned payload beat
    core_reset_prepare(third_case);
    core_reset_release();
    finish_case(ERROR_ALL, 1'b1);
  endtask

  // Hold core_rst_n low over a single edge at points across a case
  task automatic test_short_core_reset(input string name);
    int delay [0:8];
    int at_beat [0:8];
    int beats_after;
    int drains_after;
    int first_header_cycle;

    // Reach intake, encoding, mapping, the drain that overlaps the next mapping, and the last drain
    delay[0] = 8;
    delay[1] = 60;
    delay[2] = 400;
    delay[3] = 1500;
    for (int i = 4; i < 9; i++)
      delay[i] = 0;
    for (int i = 0; i < 4; i++)
      at_beat[i] = 0;
    at_beat[4] = 40;
    at_beat[5] = 900;
    at_beat[6] = 2000;
    at_beat[7] = 2700;
    at_beat[8] = 4500;

    for (int step = 0; step < 9; step++) begin
      reset_both();
      load_case(name);
      start_case(0);
      launch_axi();
      launch_weights();
      launch_descriptors();
      launch_ready(READY_HIGH);
      while (!desc_started)
        core_step();
      first_header_cycle = core_cycle;
      core_step(delay[step]);
      while (beats < at_beat[step])
        core_step();

      // Pulse the reset over one edge and stop the drivers
      $display("[%0d] %s: core_rst_n low over one edge, %0d cycles after the first header, %0d of %0d beats sent",
               core_cycle, name, core_cycle - first_header_cycle, beats, n_exp);
      core_rst_n = 1'b0;
      drivers_abort = 1'b1;
      core_step();
      core_rst_n = 1'b1;
      while (!desc_done || !wt_done)
        core_step();
      drivers_abort = 1'b0;

      // Check that the stream stopped without ant_last
      core_step(4);
      beats_after = beats;
      drains_after = subframes_done;
      core_step(32);
      if (beats != beats_after || beats >= n_exp)
        fail($sformatf("output beats went on after a one-edge core reset (%0d, then %0d of %0d)", beats_after, beats,
                       n_exp));
      if (subframes_done != drains_after)
        fail("ant_last sent after a one-edge core reset");

      // Resend the whole case
      beats = 0;
      subframes_done = 0;
      desc_taken = 0;
      wt_taken = 0;
      in_drain = 1'b0;
      last_desc_seen = 1'b0;
      header_last = 1'b0;
      desc_done = 1'b0;
      wt_done = 1'b0;
      desc_sent = 0;
      wt_sent = 0;
      fork
        drive_descriptors();
      join_none
      launch_weights();
      finish_case(ERROR_ALL, 1'b1);
      $display("[%0d] %s: one-edge core reset %0d of 9: case resent and matched", core_cycle, name, step + 1);
    end
  endtask

  // Pulse the cfg reset during a drain and check the registers
  task automatic test_cfg_reset(input string first_case, input string second_case);
    logic [31:0] error_before;
    logic [31:0] count_before;
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] csi_value;

    // Run the first case into its last drain
    load_case(first_case);
    start_case(0);
    launch_axi();
    launch_weights();
    launch_descriptors();
    launch_ready(READY_HIGH);
    wait_mid_drain();
    read_reg(REG_ERROR, error_before);
    read_reg(REG_COUNT, count_before);

    // Assert the cfg reset alone
    cfg_step();
    $display("[%0d] %s: cfg_rst_n asserted after %0d of %0d beats", core_cycle, case_name, beats, n_exp);
    cfg_rst_n = 1'b0;
    cfg_step(4);

    // Release it with a write offered in the same cycle
    csi_value = 32'h0155_A5C3;
    cfg_rst_n = 1'b1;
    axi_write(REG_CSI, csi_value, 4'hF, response, 1'b1);
    if (response != RESP_OKAY)
      fail($sformatf("write offered as the cfg reset ended answered %0d", response));
    $display("[%0d] %s: write offered as cfg_rst_n rose was taken", core_cycle, case_name);

    // Check the registers against their defaults
    expect_reg(REG_CSI, csi_value, CSI_MASK, "CSI written after the cfg reset");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the cfg reset");
    expect_reg(REG_CELL, CELL_DEFAULT, 32'hFFFF_FFFF, "CELL default");
    expect_reg(REG_SET0, 32'h0, 32'hFFFF_FFFF, "SET0 default");
    expect_reg(REG_SET0_PRB_A, 32'h0, 32'hFFFF_FFFF, "SET0_PRB_A default");
    expect_reg(REG_SET0_PRB_B, 32'h0, 32'hFFFF_FFFF, "SET0_PRB_B default");
    expect_reg(REG_SET1, 32'h0, 32'hFFFF_FFFF, "SET1 default");
    expect_reg(REG_SET1_PRB_A, 32'h0, 32'hFFFF_FFFF, "SET1_PRB_A default");
    expect_reg(REG_SET1_PRB_B, 32'h0, 32'hFFFF_FFFF, "SET1_PRB_B default");
    expect_reg(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT default");
    expect_reg(REG_COMMIT_STAT, 32'h0, 32'hFFFF_FFFF, "COMMIT_STAT default");
    read_reg(REG_ERROR, value);
    if (value[ERROR_REJECTED])
      fail("ERROR commit-rejected bit survived the cfg reset");
    if ((value & error_before & ERROR_CORE) != (error_before & ERROR_CORE))
      fail($sformatf("ERROR core bits 0x%03h lost bits of 0x%03h over the cfg reset", value & ERROR_CORE,
                     error_before & ERROR_CORE));
    read_reg(REG_COUNT, value);
    if (value[15:0] < count_before[15:0])
      fail($sformatf("COUNT 0x%08h went back from 0x%08h over the cfg reset", value, count_before));
    $display("[%0d] %s: registers read back their defaults", core_cycle, case_name);

    // Let the drain in flight complete unchanged
    finish_case(ERROR_CORE, 1'b0);

    // Run the case with its own cfg reset
    run_case(second_case, READY_HIGH, 1'b0);
  endtask

  // Assert one reset at a chosen offset from the first descriptor
  task automatic test_reset_at_snapshot(input string name);
    int later [0:7];
    int offset;
    int span;
    int old_seen;
    int default_seen;
    logic [31:0] value;
    int polls;

    if (!$value$plusargs("span=%d", span))
      span = 16;
    old_seen = 0;
    default_seen = 0;

    // Reach into encoding, mapping and the drain after the snapshot edge
    later[0] = 24;
    later[1] = 48;
    later[2] = 96;
    later[3] = 160;
    later[4] = 240;
    later[5] = 400;
    later[6] = 600;
    later[7] = 900;

    // Sweep the cfg reset
    for (int step = 0; step < span + 8; step++) begin
      offset = (step < span) ? step : later[step - span];
      reset_both();
      load_case(name);
      if (n_closing != 1)
        fatal($sformatf("case %s must hold exactly one subframe", name));
      start_case(0);
      launch_axi();
      launch_weights();
      launch_descriptors();
      launch_ready(READY_HIGH);
      while (!desc_started)
        core_step();
      if (offset > 0)
        core_step(offset);
      axi_abort = 1'b1;
      cfg_rst_n = 1'b0;
      core_step(8);
      cfg_rst_n = 1'b1;
      while (!axi_done)
        core_step();
      axi_abort = 1'b0;

      // Wait for the subframe to complete
      polls = 0;
      forever begin
        read_reg(REG_COUNT, value);
        if (value[15:0] != 16'd0)
          break;
        core_step(32);
        polls += 32;
        if (polls > POLL_LIMIT)
          fatal("subframe never completed after a cfg reset at its start");
      end
      ready_stop = 1'b1;
      while (!ready_done || !desc_done || !wt_done)
        core_step();
      core_step(QUIET_CYCLES);

      // Accept the old configuration or the default, never a mixture
      read_reg(REG_COUNT, value);
      if (beats == n_exp && n_exp > 0) begin
        old_seen++;
        if (has_sticky && value != sticky_mem[1])
          fail($sformatf("cfg reset %0d cycles after the first header: COUNT 0x%08h, expected 0x%08h", offset, value,
                         sticky_mem[1]));
        read_reg(REG_ERROR, value);
        if (value[ERROR_EMPTY])
          fail($sformatf("cfg reset %0d cycles after the first header: beats sent but the empty-subframe bit set",
                         offset));
        $display("[%0d] %s: cfg reset %0d cycles after the first header: old configuration, %0d beats", core_cycle,
                 name, offset, beats);
      end else if (beats == 0) begin
        default_seen++;
        if (value[31:16] != 16'd0)
          fail($sformatf("cfg reset %0d cycles after the first header: no beats but %0d DCIs mapped", offset,
                         value[31:16]));
        read_reg(REG_ERROR, value);
        if (!value[ERROR_EMPTY])
          fail($sformatf("cfg reset %0d cycles after the first header: no beats but no empty-subframe bit", offset));
        $display("[%0d] %s: cfg reset %0d cycles after the first header: default configuration, no beats",
                 core_cycle, name, offset);
      end else begin
        fail($sformatf("cfg reset %0d cycles after the first header: %0d of %0d beats, a mixture", offset, beats,
                       n_exp));
      end
      case_active = 1'b0;
    end
    $display("[%0d] cfg reset sweep: %0d old, %0d default", core_cycle, old_seen, default_seen);
    if (old_seen == 0 || default_seen == 0)
      $display("NOTE: the cfg reset sweep did not cross the snapshot edge");

    // Sweep the core reset
    for (int step = 0; step < span + 8; step++) begin
      offset = (step < span) ? step : later[step - span];
      reset_both();
      load_case(name);
      start_case(0);
      launch_axi();
      launch_weights();
      launch_descriptors();
      launch_ready(READY_HIGH);
      while (!desc_started)
        core_step();
      if (offset > 0)
        core_step(offset);
      core_rst_n = 1'b0;
      drivers_abort = 1'b1;
      core_step(2);
      while (!desc_done || !wt_done)
        core_step();
      drivers_abort = 1'b0;
      core_step(6);
      beats = 0;
      in_drain = 1'b0;
      last_desc_seen = 1'b0;
      header_last = 1'b0;

      // Resend the whole subframe from the first cycle after the reset
      core_rst_n = 1'b1;
      desc_done = 1'b0;
      wt_done = 1'b0;
      desc_sent = 0;
      wt_sent = 0;
      fork
        drive_descriptors();
      join_none
      launch_weights();
      finish_case(ERROR_ALL, 1'b1);
      $display("[%0d] %s: core reset %0d cycles after the first header: subframe resent and matched", core_cycle,
               name, offset);
    end
  endtask

  // Offer a second request while the first response is held back
  task automatic test_outstanding();
    logic [31:0] data [0:1];
    int taken;
    int answered;
    int ticks;

    // Read ID and then CELL with rready low for a while
    cfg_step();
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    taken = 0;
    answered = 0;
    ticks = 0;
    while (answered < 2) begin
      @(posedge cfg_clk);
      if (s_arvalid && s_arready)
        taken++;
      if (s_rvalid && s_rready) begin
        data[answered] = s_rdata;
        answered++;
      end
      #(skew_ns);
      if (taken >= 1)
        s_axi_araddr = REG_CELL;
      s_axi_arvalid = (taken < 2);
      ticks++;
      s_axi_rready = (ticks >= 6);
      if (ticks > AXI_TIMEOUT)
        fatal("two reads in flight never completed");
    end
    s_axi_rready = 1'b0;
    if (data[0] != ID_VALUE || data[1] != CELL_DEFAULT)
      fail($sformatf("reads of ID and CELL with the first response held back returned 0x%08h and 0x%08h", data[0],
                     data[1]));

    // Write CSI and then SET1_PRB_B with bready low for a while
    cfg_step();
    s_axi_awaddr = REG_CSI;
    s_axi_wdata = 32'h0000_1234;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    taken = 0;
    answered = 0;
    ticks = 0;
    while (answered < 2) begin
      @(posedge cfg_clk);
      if (s_awvalid && s_awready)
        taken++;
      if (s_wvalid && s_wready)
        taken += 16;
      if (s_bvalid && s_bready)
        answered++;
      #(skew_ns);
      if (taken % 16 >= 1) begin
        s_axi_awaddr = REG_SET1_PRB_B;
        s_axi_awvalid = (taken % 16 < 2);
      end
      if (taken / 16 >= 1) begin
        s_axi_wdata = 32'h0102_0304;
        s_axi_wvalid = (taken / 16 < 2);
      end
      ticks++;
      s_axi_bready = (ticks >= 6);
      if (ticks > AXI_TIMEOUT)
        fatal("two writes in flight never completed");
    end
    s_axi_bready = 1'b0;
    expect_reg(REG_CSI, 32'h0000_1234, 32'hFFFF_FFFF, "CSI written with its response held back");
    expect_reg(REG_SET1_PRB_B, 32'h0102_0304, 32'hFFFF_FFFF, "SET1_PRB_B written behind it");
    write_reg(REG_CSI, 32'h0);
    write_reg(REG_SET1_PRB_B, 32'h0);
  endtask

  // Commit a configuration and return COMMIT_STAT once validated
  task automatic commit_config(input logic [31:0] cell_value, input logic [31:0] set0, input logic [31:0] set0_a,
                               input logic [31:0] set1, input logic [31:0] set1_a, input logic [31:0] set1_b,
                               output logic [31:0] status);
    int polls;

    write_reg(REG_CELL, cell_value);
    write_reg(REG_SET0, set0);
    write_reg(REG_SET0_PRB_A, set0_a);
    write_reg(REG_SET0_PRB_B, 32'h0);
    write_reg(REG_SET1, set1);
    write_reg(REG_SET1_PRB_A, set1_a);
    write_reg(REG_SET1_PRB_B, set1_b);
    write_reg(REG_COMMIT, 32'hFFF3_FC07);
    polls = 0;
    forever begin
      read_reg(REG_COMMIT_STAT, status);
      if (!status[1])
        break;
      polls++;
      if (polls > 200)
        fatal("COMMIT_STAT busy never cleared");
    end
  endtask

  // Check one commit outcome
  task automatic expect_commit(input string what, input bit rejected, input logic [31:0] cell_value,
                               input logic [31:0] set0, input logic [31:0] set0_a, input logic [31:0] set1,
                               input logic [31:0] set1_a, input logic [31:0] set1_b);
    logic [31:0] status;
    logic [31:0] value;

    write_reg(REG_ERROR, ERROR_ALL);
    commit_config(cell_value, set0, set0_a, set1, set1_a, set1_b, status);
    if (status[2] != rejected || !status[0])
      fail($sformatf("commit of %s: COMMIT_STAT 0x%08h, expected rejected %0d with a pending configuration", what,
                     status, rejected));
    read_reg(REG_ERROR, value);
    if (value[ERROR_REJECTED] != rejected)
      fail($sformatf("commit of %s: ERROR 0x%03h, expected commit-rejected %0d", what, value, rejected));
    $display("[%0d] registers: commit of %s %s", core_cycle, what, rejected ? "rejected" : "accepted");
  endtask

  // Check the register file at its ports
  task automatic test_registers();
    logic [11:0] rw_address [0:7];
    logic [31:0] rw_mask [0:7];
    logic [11:0] ro_address [0:3];
    logic [11:0] outside [0:7];
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] response;
    logic [31:0] cell_value;
    logic [31:0] set0;

    case_name = "registers";
    rw_address[0] = REG_CELL;
    rw_mask[0] = CELL_MASK;
    rw_address[1] = REG_CSI;
    rw_mask[1] = CSI_MASK;
    rw_address[2] = REG_SET0;
    rw_mask[2] = SET_MASK;
    rw_address[3] = REG_SET0_PRB_A;
    rw_mask[3] = PRB_MASK;
    rw_address[4] = REG_SET0_PRB_B;
    rw_mask[4] = PRB_MASK;
    rw_address[5] = REG_SET1;
    rw_mask[5] = SET_MASK;
    rw_address[6] = REG_SET1_PRB_A;
    rw_mask[6] = PRB_MASK;
    rw_address[7] = REG_SET1_PRB_B;
    rw_mask[7] = PRB_MASK;
    ro_address[0] = REG_ID;
    ro_address[1] = REG_COMMIT_STAT;
    ro_address[2] = REG_STATUS;
    ro_address[3] = REG_COUNT;
    outside[0] = 12'h00C;
    outside[1] = 12'h01C;
    outside[2] = 12'h02C;
    outside[3] = 12'h038;
    outside[4] = 12'h03C;
    outside[5] = 12'h04C;
    outside[6] = 12'h100;
    outside[7] = 12'hFFC;

    // Check the reset values
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_CELL, CELL_DEFAULT, 32'hFFFF_FFFF, "CELL default");
    for (int i = 1; i < 8; i++)
      expect_reg(rw_address[i], 32'h0, 32'hFFFF_FFFF, "default");
    expect_reg(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT default");
    expect_reg(REG_COMMIT_STAT, 32'h0, 32'hFFFF_FFFF, "COMMIT_STAT default");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS default");
    expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR default");
    expect_reg(REG_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT default");
    $display("[%0d] registers: reset values checked", core_cycle);

    // Check field masks and byte strobes
    for (int pass = 0; pass < 2; pass++) begin
      axi_random = (pass == 1);
      for (int i = 0; i < 8; i++) begin
        write_reg(rw_address[i], 32'hFFFF_FFFF);
        expect_reg(rw_address[i], rw_mask[i], 32'hFFFF_FFFF, "all ones written");
        write_reg(rw_address[i], 32'h0);
        expect_reg(rw_address[i], 32'h0, 32'hFFFF_FFFF, "zero written");
        expected = 32'h0;
        for (int b = 0; b < 4; b++) begin
          axi_write(rw_address[i], 32'hA5C3_5A3C, 4'(1 << b), response);
          if (response != RESP_OKAY)
            fail($sformatf("strobed write to 0x%03h answered %0d", rw_address[i], response));
          expected[8*b +: 8] = 8'(32'hA5C3_5A3C >> (8 * b));
          expect_reg(rw_address[i], expected & rw_mask[i], 32'hFFFF_FFFF, $sformatf("after byte strobe %0d", b));
        end
        write_reg(rw_address[i], (i == 0) ? CELL_DEFAULT : 32'h0);
      end
    end
    axi_random = 1'b0;
    $display("[%0d] registers: field masks and byte strobes checked", core_cycle);

    // Check that read-only registers ignore writes
    for (int i = 0; i < 4; i++) begin
      axi_write(ro_address[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != RESP_OKAY)
        fail($sformatf("write to read-only 0x%03h answered %0d", ro_address[i], response));
    end
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(REG_COMMIT_STAT, 32'h0, 32'hFFFF_FFFF, "COMMIT_STAT after a write");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    expect_reg(REG_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT after a write");

    // Check addresses outside the table
    for (int i = 0; i < 8; i++) begin
      axi_write(outside[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != RESP_SLVERR)
        fail($sformatf("write to unused 0x%03h answered %0d, expected SLVERR", outside[i], response));
      axi_read(outside[i], value, response);
      if (response != RESP_SLVERR)
        fail($sformatf("read of unused 0x%03h answered %0d, expected SLVERR", outside[i], response));
    end
    expect_reg(REG_CELL, CELL_DEFAULT, 32'hFFFF_FFFF, "CELL after writes outside the table");
    expect_reg(REG_SET0, 32'h0, 32'hFFFF_FFFF, "SET0 after writes outside the table");
    $display("[%0d] registers: read-only registers and unused addresses checked", core_cycle);
    test_outstanding();
    $display("[%0d] registers: requests offered behind held responses checked", core_cycle);

    // Check commit validation
    cell_value = 32'h0000_2205;
    set0 = 32'h0011_0001;
    expect_commit("a valid two-pair set", 1'b0, cell_value, set0, 32'h0000_140A, 32'h0, 32'h0, 32'h0);
    expect_commit("CRS code 3", 1'b1, 32'h0000_2605, set0, 32'h0000_140A, 32'h0, 32'h0, 32'h0);
    expect_commit("start symbol 0", 1'b1, 32'h0000_0205, set0, 32'h0000_140A, 32'h0, 32'h0, 32'h0);
    expect_commit("start symbol 5", 1'b1, 32'h0000_5205, set0, 32'h0000_140A, 32'h0, 32'h0, 32'h0);
    expect_commit("PRB count code 3", 1'b1, cell_value, 32'h0011_000D, 32'h0000_140A, 32'h0, 32'h0, 32'h0);
    expect_commit("a PRB entry of 100", 1'b1, cell_value, set0, 32'h0000_640A, 32'h0, 32'h0, 32'h0);
    expect_commit("equal PRB entries", 1'b1, cell_value, set0, 32'h0000_0A0A, 32'h0, 32'h0, 32'h0);
    expect_commit("descending PRB entries", 1'b1, cell_value, set0, 32'h0000_0A14, 32'h0, 32'h0, 32'h0);
    expect_commit("sets sharing PRB 20", 1'b1, cell_value, set0, 32'h0000_140A, 32'h0005_0001, 32'h0000_1E14, 32'h0);
    expect_commit("an eight-pair set reaching PRB 100", 1'b1, cell_value, set0, 32'h0000_140A, 32'h0005_000B,
                  32'h2120_1F1E, 32'h6424_2322);
    expect_commit("a disabled set holding bad entries", 1'b0, cell_value, set0, 32'h0000_140A, 32'h0005_000C,
                  32'h7F7F_7F7F, 32'h7F7F_7F7F);
    expect_commit("two valid sets", 1'b0, cell_value, set0, 32'h0000_140A, 32'h0005_000B, 32'h2120_1F1E,
                  32'h6324_2322);
    expect_reg(REG_COMMIT, 32'hFFF3_FC07 & COMMIT_MASK, 32'hFFFF_FFFF, "COMMIT after a commit");

    // Check that ERROR clears only where ones are written
    write_reg(REG_ERROR, ERROR_ALL);
    expect_commit("CRS code 3 again", 1'b1, 32'h0000_2605, set0, 32'h0000_140A, 32'h0, 32'h0, 32'h0);
    write_reg(REG_ERROR, 32'h0);
    expect_reg(REG_ERROR, 32'h0000_0200, ERROR_ALL, "ERROR after writing zero");
    write_reg(REG_ERROR, 32'h0000_0100);
    expect_reg(REG_ERROR, 32'h0000_0200, ERROR_ALL, "ERROR after clearing another bit");
    write_reg(REG_ERROR, 32'h0000_0200);
    expect_reg(REG_ERROR, 32'h0, ERROR_ALL, "ERROR after clearing bit 9");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the commits");
    $display("[%0d] registers: commit validation and ERROR clearing checked", core_cycle);

    // Check the weight-loaded status bits
    drivers_abort = 1'b0;
    core_step();
    send_weight({2'b00, 1'b0, 9'h003, 64'h0});
    send_weight({2'b00, 1'b1, 9'h004, 64'h0});
    core_step(4);
    expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS after the last weight of buffer 0");
    send_weight({2'b00, 1'b1, 9'h104, 64'h0});
    core_step(4);
    expect_reg(REG_STATUS, 32'h3, 32'hF, "STATUS after the last weight of buffer 1");
    $display("[%0d] registers: weight-loaded status bits checked", core_cycle);

    // Check that test mode bypasses both reset synchronizers
    write_reg(REG_CSI, 32'h0000_0055);
    test_mode = 1'b1;
    cfg_step();
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    if (s_desc_ready || s_wt_ready)
      fail("desc_ready or wt_ready still high on the second core edge of a reset in test mode");
    repeat (2) @(posedge core_clk);
    if (s_awready || s_wready || s_arready)
      fail("an AXI ready still high on the second cfg edge of a reset in test mode");
    #(skew_ns);
    cfg_step(2);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_step(2);
    test_mode = 1'b0;
    cfg_step(2);
    expect_reg(REG_CSI, 32'h0, 32'hFFFF_FFFF, "CSI after a cfg reset in test mode");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset in test mode");
    $display("[%0d] registers: reset bypass in test mode checked", core_cycle);
  endtask

  // Print the run's figures
  task automatic print_figures(input bit drain_and_lanes, input bit latency);
    if (drain_and_lanes && max_drain > 0) begin
      $display("FIGURE drain_cycles %0d", max_drain);
      if (min_gap > 0 && min_gap <= 8)
        $display("FIGURE lanes %0d", 8 / min_gap);
    end
    if (latency && ready_always_high && max_latency >= 0)
      $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // Main sequence
  initial begin : main
    int seed;

    // Set up the run
    axi_pending = 1'b0;
    period_ns = 7.44;
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 4.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E37_79B9 ^ seed;
    if (rng_state == 0)
      rng_state = 1;
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 6000;
    hold_after = 64;
    case_name = "none";
    error_count = 0;
    mismatch_count = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    core_checks = 1'b0;
    cfg_checks = 1'b0;
    core_q1 = 1'b0;
    core_q2 = 1'b0;
    core_q3 = 1'b0;
    cfg_q1 = 1'b0;
    cfg_q2 = 1'b0;
    cfg_q3 = 1'b0;
    ant_waiting = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    n_axi = 0;
    n_wt = 0;
    n_desc = 0;
    n_exp = 0;
    n_producing = 0;
    n_closing = 0;
    beats = 0;
    case_active = 1'b0;
    case_cycles = 0;
    case_bound = 0;
    spacing_clean = 1'b0;
    in_drain = 1'b0;
    max_drain = 0;
    max_latency = -1;
    min_gap = 1000000;
    ready_always_high = 1'b1;
    axi_random = 1'b0;
    gaps_random = 1'b0;
    check_snapshot_time = 1'b1;
    count_base = 32'h0;
    header_last = 1'b0;
    last_desc_seen = 1'b0;
    last_desc_cycle = 0;
    desc_taken = 0;
    wt_taken = 0;
    subframes_done = 0;
    drain_beats = 0;
    drain_first_cycle = 0;
    prev_beat_cycle = 0;
    release_count = 0;
    n_holds = 0;
    desc_started = 1'b0;
    axi_done = 1'b0;
    wt_done = 1'b0;
    desc_done = 1'b0;
    ready_done = 1'b0;
    ready_stop = 1'b0;
    poll_stop = 1'b0;
    poll_done = 1'b1;
    n_times = 0;
    axi_index = 0;
    wt_sent = 0;
    desc_sent = 0;
    drivers_abort = 1'b0;
    axi_abort = 1'b0;

    // Hold both domains in reset from the start
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    ant_ready = 1'b1;
    idle_inputs();
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
        #(period_ns / 2.0);
        core_clk = 1'b0;
      end
    join_none
    $display("Run %s, core_clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, period_ns, 2.0 * period_ns);
    core_step(8);
    cfg_rst_n = 1'b1;
    core_step(3);
    core_rst_n = 1'b1;
    core_step(8);

    // Run the selected test
    case (test_name)
      "workload": begin
        run_cases("workload", READY_HIGH);
        print_figures(1'b1, 1'b1);
      end
      "backpressure": begin
        gaps_random = 1'b1;
        axi_random = 1'b1;
        run_cases("al_sweep,commit_drain,weights_hold", READY_RANDOM);
      end
      "two_full": begin
        run_cases("two_full,frame_wrap", READY_HIGH);
        print_figures(1'b1, 1'b1);
      end
      "al_sweep": begin
        run_cases("al_sweep", READY_HIGH);
        print_figures(1'b0, 1'b1);
      end
      "slot_reuse": begin
        run_cases("slot_reuse,csi_rs", READY_HIGH);
        print_figures(1'b0, 1'b1);
      end
      "weights_ahead": begin
        run_cases("weights_ahead,weights_hold", READY_HOLD);
      end
      "commit": begin
        run_cases("commit_drain,commit_skip", READY_HIGH);
        print_figures(1'b0, 1'b1);
      end
      "errors": begin
        check_snapshot_time = 1'b0;
        run_cases("errors,empty", READY_HIGH);
      end
      "core_reset": begin
        test_core_reset("two_full", "csi_rs", "after_core_reset");
        test_short_core_reset("two_full");
      end
      "cfg_reset": begin
        test_cfg_reset("two_full", "cfg_reset_empty");
      end
      "reset_at_snapshot": begin
        test_reset_at_snapshot("after_core_reset");
      end
      "registers": begin
        test_registers();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Report the result
    core_step(4);
    $display("Run %s finished at cycle %0d with %0d errors and %0d mismatching beats", test_name, core_cycle,
             error_count, mismatch_count);
    if (error_count == 0 && mismatch_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
