// Mutant sweep hooks for the testbench

//@ before "  // Report a failed check"
  // Output trace
  int trace_file;
  int trace_cycles;
  bit trace_written;
  logic [323:0] trace_last;

//@ before "  // Check one output beat against the case"
  // Write the outputs of every core cycle in which they change
  // A cycle without a line holds the values of the line before it.
  always @(negedge core_clk) begin
    if (trace_file != 0) begin
      if (!trace_written || trace_last != {desc_ready, wt_ready, ant_valid, ant_last, ant_prb, ant_symbol,
                                           ant_subcarrier, ant_data, s_axi_awready, s_axi_wready, s_axi_bvalid,
                                           s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp,
                                           scan_out})
        $fwrite(trace_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", core_cycle, desc_ready,
                wt_ready, ant_valid, ant_last, ant_prb, ant_symbol, ant_subcarrier, ant_data, s_axi_awready,
                s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp,
                scan_out);
      trace_last = {desc_ready, wt_ready, ant_valid, ant_last, ant_prb, ant_symbol, ant_subcarrier, ant_data,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
                    s_axi_rresp, scan_out};
      trace_written = 1'b1;
      trace_cycles = core_cycle;
    end
  end

  // Close the trace with the last cycle sampled
  final begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "end %0d\n", trace_cycles);
      $fclose(trace_file);
    end
  end

//@ before "  // Pulse the cfg reset during a drain and check the registers"
  // Hold core_rst_n low over a chosen number of edges at stepped offsets from the case start
  task automatic test_core_reset_sweep();
    string name;
    int edges;
    int first;
    int step;
    int last;
    int count;
    int beats_before;
    int beats_after;
    int drains_after;

    if (!$value$plusargs("cases=%s", name))
      name = "workload";
    if (!$value$plusargs("reset_edges=%d", edges))
      edges = 1;
    if (!$value$plusargs("reset_from=%d", first))
      first = 0;
    if (!$value$plusargs("reset_step=%d", step))
      step = 1;
    if (!$value$plusargs("reset_to=%d", last))
      last = first;
    if (edges < 1 || step < 1 || last < first)
      fatal($sformatf("core reset sweep: %0d edges from %0d to %0d in steps of %0d", edges, first, last, step));

    count = 0;
    for (int offset = first; offset <= last; offset += step) begin
      if (count > 0)
        reset_both();
      load_case(name);
      start_case(0);
      launch_axi();
      launch_weights();
      launch_descriptors();
      launch_ready(READY_HIGH);
      if (offset > 0)
        core_step(offset);

      // Pulse the reset and stop the drivers
      // Waiting for the descriptor driver also waits for the AXI records to release it, so the case is
      // configured before it is resent.
      beats_before = beats;
      $display("[%0d] %s: core_rst_n low over %0d edges, %0d cycles after the case start, %0d of %0d beats sent",
               core_cycle, name, edges, offset, beats_before, n_exp);
      core_rst_n = 1'b0;
      drivers_abort = 1'b1;
      core_step(edges);
      core_rst_n = 1'b1;
      while (!desc_done || !wt_done)
        core_step();
      drivers_abort = 1'b0;

      // Check that the stream stopped without ant_last
      core_step(4);
      beats_after = beats;
      drains_after = subframes_done;
      core_step(32);
      if (beats != beats_after)
        fail($sformatf("output beats went on after a core reset of %0d edges (%0d, then %0d of %0d)", edges,
                       beats_after, beats, n_exp));
      if (subframes_done != drains_after)
        fail($sformatf("ant_last sent after a core reset of %0d edges", edges));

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
      count++;
      $display("[%0d] %s: core reset of %0d edges at cycle %0d of the case: case resent and matched", core_cycle,
               name, edges, offset);
    end
    $display("[%0d] core reset sweep: %0d resets of %0d edges on %s", core_cycle, count, edges, name);
  endtask

//@ after "    int seed;"
    string text;
//@ before "    // Hold both domains in reset from the start"
    // Open the output trace
    trace_file = 0;
    trace_cycles = 0;
    trace_written = 1'b0;
    if ($value$plusargs("trace_outputs=%s", text)) begin
      trace_file = $fopen(text, "w");
      if (trace_file == 0)
        fatal($sformatf("cannot write the output trace %s", text));
      $fwrite(trace_file, "cycle desc_ready wt_ready ant_valid ant_last ant_prb ant_symbol ant_subcarrier ant_data %s\n",
              "s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp scan_out");
    end

//@ before "      "registers": begin"
      "core_reset_sweep": begin
        test_core_reset_sweep();
      end
