// Top-level testbench of Norma-WCB
module norma_wcb_tb;
  import norma_wcb_tb_pkg::*;

  // Engine count of the design's default configuration
  localparam int Engines = 4;
  localparam int SweepCycles = 256;
  localparam int TimeoutSlack = 80;

  // Cycles from a timeout becoming due to the line's first egress beat, the dispatch and MAC of a full line included
  localparam int AgeSlack = 64;

  // A beat's verdict is registered once this many younger beats have been taken, since the skid buffer, S0 and S1
  // hold four beats at most. The cycles cover the edge after that and the lag of STATUS behind the core.
  localparam int VerdictBeats = 8;
  localparam int VerdictCycles = 8;

  // Clocks, resets and test
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Ingress
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [15:0] in_byte_en = '0;
  logic [51:0] in_addr = '0;
  logic [15:0] in_req_id = '0;
  logic [7:0] in_domain = '0;
  logic in_fence = 1'b0;

  // Egress
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [31:0] out_mask;
  logic [51:0] out_addr;
  logic [7:0] out_domain;
  logic [63:0] out_tag;
  logic out_last;

  // Pass-through
  logic [511:0] noc_rr_in_data = '0;
  logic [15:0] noc_rr_in_ctrl = '0;
  logic [511:0] noc_rr_out_data;
  logic [15:0] noc_rr_out_ctrl;

  // Key sideband
  logic key_load = 1'b0;
  logic [127:0] key_value = '0;

  // Control port
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  norma_wcb dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_byte_en     (in_byte_en),
    .in_addr        (in_addr),
    .in_req_id      (in_req_id),
    .in_domain      (in_domain),
    .in_fence       (in_fence),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_mask       (out_mask),
    .out_addr       (out_addr),
    .out_domain     (out_domain),
    .out_tag        (out_tag),
    .out_last       (out_last),
    .noc_rr_in_data (noc_rr_in_data),
    .noc_rr_in_ctrl (noc_rr_in_ctrl),
    .noc_rr_out_data(noc_rr_out_data),
    .noc_rr_out_ctrl(noc_rr_out_ctrl),
    .key_load       (key_load),
    .key_value      (key_value),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp)
  );

  // Values for the inputs, applied by the clock process at the drive point
  logic core_rst_n_drive = 1'b0;
  logic cfg_rst_n_drive = 1'b0;
  logic test_mode_drive = 1'b0;
  logic scan_enable_drive = 1'b0;
  logic [15:0] scan_in_drive = '0;
  logic in_valid_drive = 1'b0;
  logic [127:0] in_data_drive = '0;
  logic [15:0] in_byte_en_drive = '0;
  logic [51:0] in_addr_drive = '0;
  logic [15:0] in_req_id_drive = '0;
  logic [7:0] in_domain_drive = '0;
  logic in_fence_drive = 1'b0;
  logic out_ready_drive = 1'b0;
  logic [511:0] noc_rr_in_data_drive = '0;
  logic [15:0] noc_rr_in_ctrl_drive = '0;
  logic key_load_drive = 1'b0;
  logic [127:0] key_value_drive = '0;
  logic axil_awvalid_drive = 1'b0;
  logic [11:0] axil_awaddr_drive = '0;
  logic axil_wvalid_drive = 1'b0;
  logic [31:0] axil_wdata_drive = '0;
  logic [3:0] axil_wstrb_drive = '0;
  logic axil_bready_drive = 1'b0;
  logic axil_arvalid_drive = 1'b0;
  logic [11:0] axil_araddr_drive = '0;
  logic axil_rready_drive = 1'b0;

  // Run control
  string test_name = "";
  int unsigned seed = 1;
  int period_ps = 943;
  int delay_drive_ps = 235;
  int delay_fall_ps = 236;
  int delay_sample_ps = 354;
  int delay_edge_ps = 118;
  int cycle = 0;
  int cycle_limit = 100000;
  bit failed = 1'b0;
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  // Clock process handshake
  event driven_event;
  bit delays_ready = 1'b0;
  bit monitors_paused = 1'b0;

  // Reset tracking and port checks
  bit core_in_reset = 1'b1;
  bit cfg_in_reset = 1'b1;
  int core_reset_fall = 0;
  int core_reset_rise = -1000000;
  int cfg_reset_fall = 0;
  int epoch = 0;
  bit ready_watch = 1'b0;

  // Pass-through
  logic [511:0] passthrough_data_history [2];
  logic [15:0] passthrough_ctrl_history [2];
  int passthrough_count = 0;
  bit passthrough_watch = 1'b0;
  int passthrough_reset_cycles = 0;

  // Key model
  logic [127:0] key_register_model = '0;
  key_span_t key_timeline[$];
  bit key_load_request = 1'b0;
  logic [127:0] key_load_value = '0;

  // Ingress driver
  stimulus_t ingress_queue[$];
  bit ingress_presenting = 1'b0;
  int request_counter = 0;
  int fence_low_from = 0;
  int fence_low_until = -1;
  int fence_minimum_low = 0;
  int last_accept_cycle = 0;

  // Beat generation
  // Keep the last three values written to each byte. A new value differs from all three, so that every beat
  // changes its line and the scoreboard can tell where a line ends.
  logic [511:0] shadow0 [logic [45:0]];
  logic [511:0] shadow1 [logic [45:0]];
  logic [511:0] shadow2 [logic [45:0]];

  // Ownership table model
  logic [63:0] table_model [256][2];
  logic [31:0] ctrl_model = '0;
  logic [15:0] timeout_model = 16'd512;
  logic [31:0] index_model = '0;
  logic [31:0] wdata_lo_model = '0;
  logic [31:0] wdata_hi_model = '0;
  logic [31:0] revoke_lo_model = '0;
  logic [31:0] revoke_hi_model = '0;

  // Table command windows: beats that may read the old or the new entry
  bit window_open = 1'b0;
  int window_op = 0;
  int window_set = 0;
  int window_way = 0;
  logic [39:0] window_page = '0;
  logic [63:0] window_old [2];
  logic [63:0] window_new [2];
  logic [39:0] window_cleared_page [2];
  bit window_cleared_valid [2];
  bit cmd_outstanding = 1'b0;
  bit cmd_expect_busy = 1'b0;
  int cmd_op = 0;

  // Lines that must not leave after a revocation or ownership change
  forbid_t forbids[$];
  window_beat_t window_beats[$];

  // Scoreboard
  beat_record_t beats[$];
  line_record_t lines[$];
  int pending [logic [45:0]][$];
  int deferred [logic [45:0]][$];
  int lines_of [logic [45:0]][$];
  int candidates[$];
  int recent[$];
  logic [45:0] retry_lines[$];
  int expected_beats = 0;
  int drop_count [7];
  int unresolved = 0;
  int lines_out_count = 0;
  int fence_sequence = 0;
  int order_checked_upto = 0;
  int order_fence_max = 0;
  int full_order_last = -1;
  int allocation_order_last = -1;
  bit overflow_model = 1'b0;

  // Checks enabled by the running test
  bit full_order_check = 1'b0;
  bit allocation_order_check = 1'b0;
  bit partial_order_check = 1'b0;
  bit timeout_check = 1'b0;

  // Egress monitor
  int out_ready_mode = 0;
  int out_ready_percent = 50;
  bit egress_stall_previous = 1'b0;
  bit sampled_out_valid = 1'b0;
  bit egress_have_first = 1'b0;
  logic [255:0] egress_data_previous;
  logic [31:0] egress_mask_previous;
  logic [51:0] egress_addr_previous;
  logic [7:0] egress_domain_previous;
  logic [63:0] egress_tag_previous;
  logic egress_last_previous;
  line_record_t egress_line;
  bit egress_capture = 1'b0;
  egress_beat_t captured[$];

  // AXI4-Lite master
  axi_op_t axi_queue[$];
  axi_op_t axi_current;
  bit axi_active = 1'b0;
  bit axi_address_done = 1'b0;
  int axi_issued = 0;
  int axi_ready_percent = 100;
  logic [1:0] axi_expected_response = 2'b00;
  bit axi_write_stall = 1'b0;
  bit axi_read_stall = 1'b0;
  logic [1:0] axi_bresp_previous;
  logic [31:0] axi_rdata_previous;
  logic [1:0] axi_rresp_previous;
  bit axi_finished [int];
  bit axi_aborted [int];
  logic [31:0] axi_read_data [int];
  int axi_handshake_cycle [int];
  int axi_complete_cycle [int];
  int last_read_handshake = 0;
  int last_read_complete = 0;

  // Requests of the test thread, served at the drive point
  bit cmd_done_request = 1'b0;
  int cmd_done_cycle = 0;
  int narrow_request_cycle = -1;
  bit window_end_request = 1'b0;
  bit window_end_apply = 1'b0;
  bit settle_request = 1'b0;
  bit settle_allow_overflow = 1'b0;
  int settle_read_count = 0;
  logic [95:0] log_entries[$];

  // Shared state of the tests
  logic [39:0] pages [8];
  logic [7:0] domains [8];
  logic [39:0] stray_page;

  // Control port timing
  int write_latency = 1;

  // Bench procedures
  // Keep them as static class methods, so that each is compiled once instead of being inlined at every call.
  // Locals of the tasks are static, because this Verilator loses an automatic local that is written inside a
  // loop with a timing control and read after it. No task is re-entered.
  class bench;

    static function void fail(string message);
      if (!failed) begin
        $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
      end
      failed = 1'b1;
      $finish;
    endfunction

    static function void note(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    // Random numbers, independent of the simulator's own generator
    static function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    static function int random_below(int limit);
      logic [31:0] value;
      value = random_word();
      return int'(value % 32'(limit));
    endfunction

    static function bit random_percent(int percent);
      return random_below(100) < percent;
    endfunction

    static function logic [127:0] random_128();
      return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // Wait until just before the drive point of the next core cycle
    static task tick();
      @(driven_event);
    endtask

    static task wait_cycles(int count);
      repeat (count) tick();
    endtask

    static task wait_until_cycle(int target);
      while (cycle < target) tick();
    endtask

    // Align to the start of a cfg_clk cycle
    static task align_cfg();
      if (cycle % 2 != 0) tick();
    endtask

    static function void drive_all();
      key_load_drive = key_load_request;
      key_value_drive = key_load_request ? key_load_value : random_128();
      key_load_request = 1'b0;
      scan_in_drive = '0;
      serve_requests();
      ingress_step();
      egress_ready_drive();
      if (cycle % 2 == 0) begin
        axi_drive();
      end
      passthrough_drive();
    endfunction

    static function void sample_all();
      // take a beat at the edge that first samples core_rst_n low before the scoreboard forgets its line
      if (!core_rst_n && !core_in_reset && !monitors_paused) begin
        egress_sample(1'b1);
      end
      reset_tracking();
      retry_resolved();
      if (ready_watch) ready_reset_check();
      port_reset_checks();
      if (passthrough_watch) passthrough_reset_check();
      passthrough_check();
      if (!monitors_paused) begin
        egress_sample();
        ingress_sample();
        if (cycle % 2 == 1) begin
          axi_sample();
        end
      end
      if (egress_capture && out_valid === 1'b1 && out_ready) egress_record();
      key_sample();
    endfunction

    static function void reset_tracking();
      if (!core_rst_n) begin
        if (!core_in_reset) begin
          core_in_reset = 1'b1;
          core_reset_fall = cycle;
          scoreboard_core_reset();
        end
      end else if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_reset_rise = cycle;
      end
      if (!cfg_rst_n) begin
        if (!cfg_in_reset) begin
          cfg_in_reset = 1'b1;
          cfg_reset_fall = cycle;
        end
        if (cycle % 2 == 1) begin
          csr_model_reset();
        end
      end else begin
        cfg_in_reset = 1'b0;
      end
    endfunction

    static function bit core_sweeping();
      return !core_in_reset && (cycle - core_reset_rise) < SweepCycles;
    endfunction

    static function void port_reset_checks();
      bit core_side_down;
      // out_valid may still be high in the cycle in which core_rst_n falls, since no edge has sampled it yet
      if (core_in_reset || core_sweeping()) begin
        if (in_ready !== 1'b0 || (out_valid !== 1'b0 && !(core_in_reset && cycle == core_reset_fall))) begin
          fail($sformatf("in_ready %b out_valid %b (core_rst_n fell in cycle %0d) %s", in_ready, out_valid, core_reset_fall,
                         core_in_reset ? "while core_rst_n is low"
                                       : $sformatf("%0d cycles after core_rst_n rose, during the table sweep", cycle - core_reset_rise)));
        end
      end
      if (cfg_in_reset) begin
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
          fail("AXI ready output high while cfg_rst_n is low");
        end
        if (cycle - cfg_reset_fall >= 2 && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)) begin
          fail("AXI response valid after a cfg_clk edge in reset");
        end
      end

      // allow the cfg side a few cycles to see core_ready fall
      core_side_down = (cycle - core_reset_fall >= 6) && (core_in_reset || core_sweeping());
      if (core_side_down && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)) begin
        fail("AXI ready output high while the core is in reset or sweeping the table");
      end
    endfunction

    // Readies of the control port from the first cfg_clk edge that samples core_rst_n low to the end of the sweep
    // A sample in an odd cycle comes before a cfg_clk edge. That first cfg_clk edge may still take a transfer,
    // so the check starts with the cfg_clk edge after it.
    static function void ready_reset_check();
      if (cycle % 2 == 0 || cycle <= core_reset_fall + 1 || !(core_in_reset || core_sweeping())) return;
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
        fail($sformatf("AXI readies aw %b w %b ar %b at the cfg_clk edge %0d core cycles after the first edge that sampled core_rst_n low (%0s), before the table sweep ended",
                       axil_awready, axil_wready, axil_arready, cycle - core_reset_fall,
                       (core_reset_fall % 2 == 1) ? "a cfg_clk edge" : "a core_clk edge between cfg_clk edges"));
      end
    endfunction

    // The control word is never zero, so that a stage cleared by a reset shows at the output
    static function void passthrough_drive();
      logic [31:0] word;
      for (int w = 0; w < 16; w++) begin
        noc_rr_in_data_drive[32*w +: 32] = random_word();
      end
      word = random_word();
      noc_rr_in_ctrl_drive = (word[15:0] == 16'h0) ? 16'h0001 : word[15:0];
    endfunction

    // Compare the pass-through for the directed reset test
    // It runs ahead of the monitor below, which makes the same compare, so that the first failure is reported
    // with the timing of the core reset.
    static function void passthrough_reset_check();
      if (passthrough_count < 2) return;
      if (noc_rr_out_ctrl !== passthrough_ctrl_history[1] || noc_rr_out_data !== passthrough_data_history[1]) begin
        fail($sformatf("pass-through across a core reset: noc_rr_out_ctrl %h (data word 0 %h) %0d cycles after core_rst_n fell in cycle %0d (cfg_rst_n %b), expected the input of two cycles before, %h (%h)",
                       noc_rr_out_ctrl, noc_rr_out_data[63:0], cycle - core_reset_fall, core_reset_fall, cfg_rst_n,
                       passthrough_ctrl_history[1], passthrough_data_history[1][63:0]));
      end
      if (core_in_reset && cfg_rst_n) passthrough_reset_cycles++;
    endfunction

    static function void passthrough_check();
      logic [15:0] expected_ctrl;
      // every flip-flop is a scan flip-flop in the netlist, the pass-through stages too, so a scan
      // shift replaces their contents; the check starts again three cycles after the shift, one
      // more than the two stages need
      if (scan_enable || scan_enable_drive) begin
        passthrough_count = -1;
      end
      if (passthrough_count >= 2) begin
        // no stage has a reset, so the control word passes through every reset of the block
        expected_ctrl = passthrough_ctrl_history[1];
        if (noc_rr_out_data !== passthrough_data_history[1]) begin
          fail($sformatf("pass-through data is not the input of two cycles before (word 0 seen %h expected %h)",
                         noc_rr_out_data[63:0], passthrough_data_history[1][63:0]));
        end
        if (noc_rr_out_ctrl !== expected_ctrl) begin
          fail($sformatf("pass-through ctrl seen %h expected %h (input two cycles before %h, core_rst_n last fell in cycle %0d and rose in %0d)",
                         noc_rr_out_ctrl, expected_ctrl, passthrough_ctrl_history[1], core_reset_fall, core_reset_rise));
        end
      end
      passthrough_data_history[1] = passthrough_data_history[0];
      passthrough_ctrl_history[1] = passthrough_ctrl_history[0];
      passthrough_data_history[0] = noc_rr_in_data;
      passthrough_ctrl_history[0] = noc_rr_in_ctrl;
      passthrough_count++;
    endfunction

    static function void key_sample();
      logic [127:0] effective;
      key_span_t span;
      effective = test_mode ? 128'h0 : key_register_model;
      if (key_timeline.size() == 0 || key_timeline[key_timeline.size() - 1].key != effective) begin
        span.from_cycle = cycle;
        span.key = effective;
        key_timeline.push_back(span);
      end
      if (key_load && core_rst_n) begin
        key_register_model = key_value;
      end
    endfunction

    static function void load_key(logic [127:0] key);
      key_load_request = 1'b1;
      key_load_value = key;
    endfunction

    // Check a tag against every key in force between two cycles
    static function bit tag_matches(line_record_t line, int first_cycle, int last_cycle, output string tried);
      int span_end;
      logic [63:0] expected;
      tried = "";
      if (last_cycle < first_cycle) last_cycle = first_cycle;
      for (int i = 0; i < key_timeline.size(); i++) begin
        span_end = (i + 1 < key_timeline.size()) ? key_timeline[i + 1].from_cycle - 1 : cycle;
        if (span_end >= first_cycle && key_timeline[i].from_cycle <= last_cycle) begin
          expected = line_mac(key_timeline[i].key, line.data, line.mask, line.line_address, line.domain);
          if (expected == line.tag) return 1'b1;
          tried = {tried, $sformatf(" %h", expected)};
        end
      end
      return 1'b0;
    endfunction

    static function void ingress_apply();
      beat_t beat;
      if (ingress_presenting) begin
        beat = ingress_queue[0].beat;
        in_valid_drive = 1'b1;
        in_data_drive = beat.data;
        in_byte_en_drive = beat.byte_enable;
        in_addr_drive = beat.address;
        in_req_id_drive = beat.request;
        in_domain_drive = beat.domain;
        in_fence_drive = beat.fence;
      end else begin
        in_valid_drive = 1'b0;
        in_data_drive = random_128();
        in_byte_en_drive = random_word();
        in_addr_drive = {random_word(), random_word()};
        in_req_id_drive = random_word();
        in_domain_drive = random_word();
        in_fence_drive = random_word() & 1;
      end
    endfunction

    // Count down the head's gap once a cycle, then present it
    static function void ingress_step();
      begin
        if (!ingress_presenting && ingress_queue.size() > 0) begin
          if (ingress_queue[0].gap > 0) begin
            ingress_queue[0].gap--;
          end else begin
            ingress_presenting = 1'b1;
            if (!ingress_queue[0].beat.fence) begin
              ingress_queue[0].beat.data = make_data(ingress_queue[0].beat.address[51:6], int'(ingress_queue[0].beat.address[5:4]),
                                                     ingress_queue[0].beat.byte_enable);
            end
          end
        end
      end
      ingress_apply();
    endfunction

    static function void send(beat_t beat, int gap = 0);
      stimulus_t stimulus;
      stimulus.beat = beat;
      stimulus.gap = gap;
      ingress_queue.push_back(stimulus);
    endfunction

    static function void ingress_flush();
      ingress_queue.delete();
      ingress_presenting = 1'b0;
    endfunction

    static function bit ingress_idle();
      return ingress_queue.size() == 0 && !ingress_presenting;
    endfunction

    static task wait_ingress_idle(int limit = 20000);
      static int start;
      start = cycle;
      while (!ingress_idle()) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("ingress did not accept the queued beats within %0d cycles (%0d left)", limit, ingress_queue.size()));
          return;
        end
      end
    endtask

    static function void ingress_sample();
      if (in_valid && in_ready) begin
        if (!ingress_presenting) begin
          fail("bench: beat accepted while none was presented");
        end else begin
          record_accept(ingress_queue[0].beat);
          void'(ingress_queue.pop_front());
          ingress_presenting = 1'b0;
          last_accept_cycle = cycle;
        end
      end
      if (cycle >= fence_low_from && cycle <= fence_low_until && in_ready === 1'b1) begin
        fail($sformatf("in_ready high %0d cycles after a fence was accepted while its lines drain",
                       cycle - fence_low_from + 1));
      end
    endfunction

    static function logic [127:0] make_data(logic [45:0] line, int quarter, logic [15:0] byte_enable);
      logic [511:0] last0, last1, last2;
      logic [127:0] data;
      logic [7:0] value;
      int position;
      last0 = shadow0.exists(line) ? shadow0[line] : '0;
      last1 = shadow1.exists(line) ? shadow1[line] : '0;
      last2 = shadow2.exists(line) ? shadow2[line] : '0;
      data = random_128();
      for (int j = 0; j < 16; j++) begin
        if (byte_enable[j]) begin
          position = 8 * (16 * quarter + j);
          value = data[8*j +: 8];
          while (value == last0[position +: 8] || value == last1[position +: 8] || value == last2[position +: 8]) begin
            value = value + 8'd37;
          end
          data[8*j +: 8] = value;
          last2[position +: 8] = last1[position +: 8];
          last1[position +: 8] = last0[position +: 8];
          last0[position +: 8] = value;
        end
      end
      shadow0[line] = last0;
      shadow1[line] = last1;
      shadow2[line] = last2;
      return data;
    endfunction

    static function logic [51:0] page_address(logic [39:0] page, int line, int quarter);
      return {page, 6'(line), 2'(quarter), 4'b0};
    endfunction

    static function beat_t data_beat(logic [51:0] address, logic [15:0] byte_enable, logic [7:0] domain);
      beat_t beat;
      beat.address = address;
      beat.byte_enable = byte_enable;
      beat.domain = domain;
      beat.fence = 1'b0;
      beat.request = 16'(request_counter);
      request_counter++;
      beat.data = '0;
      return beat;
    endfunction

    static function beat_t fence_beat(bit noisy = 1'b0);
      beat_t beat;
      beat = '0;
      if (noisy) begin
        beat.data = random_128();
        beat.byte_enable = random_word();
        beat.address = {random_word(), random_word()};
        beat.request = random_word();
        beat.domain = random_word();
      end
      beat.fence = 1'b1;
      return beat;
    endfunction

    // Byte enables with at least one byte and at least one byte clear
    static function logic [15:0] partial_enable();
      logic [15:0] enable;
      enable = random_word();
      if (enable == 16'h0) enable = 16'h0001;
      if (enable == 16'hFFFF) enable = 16'h7FFF;
      return enable;
    endfunction

    static function logic [63:0] table_entry(logic [39:0] page, logic [7:0] domain, logic [15:0] bitmap, bit valid);
      return {1'b0, 6'b0, valid, bitmap, domain, page[39:8]};
    endfunction

    static function logic [63:0] stored_word(logic [63:0] entry, bit invert);
      logic [63:0] word;
      word = {1'b0, 6'b0, entry[56:0]};
      word[63] = (^word[62:0]) ^ invert;
      return word;
    endfunction

    static function int verdict_with(beat_t beat, logic [63:0] way0, logic [63:0] way1);
      bit hit0, hit1;
      logic [63:0] entry;
      if (beat.address[3:0] != 4'h0) return ReasonMalformed;
      if ((^way0) || (^way1)) return ReasonParity;
      hit0 = way0[56] && way0[31:0] == beat.address[51:20];
      hit1 = way1[56] && way1[31:0] == beat.address[51:20];
      if (!hit0 && !hit1) return ReasonMiss;
      entry = hit0 ? way0 : way1;
      if (entry[39:32] != beat.domain) return ReasonDomain;
      if (!entry[40 + int'(beat.address[11:8])]) return ReasonSubpage;
      return 0;
    endfunction

    static function void csr_model_reset();
      ctrl_model = '0;
      timeout_model = 16'd512;
      index_model = '0;
      wdata_lo_model = '0;
      wdata_hi_model = '0;
      revoke_lo_model = '0;
      revoke_hi_model = '0;
      cmd_outstanding = 1'b0;
    endfunction

    static function bit window_flushes(beat_t beat);
      for (int i = 0; i < 2; i++) begin
        if (window_cleared_valid[i] && beat.address[51:12] == window_cleared_page[i]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Outcomes a beat can have besides its old verdict. The command writes the new word in one table cycle
    // (REVOKE writes the cleared word), and a beat of a flushed page that fails its check before completion is
    // logged as revoked.
    static function int window_extra(beat_t beat);
      int extra;
      extra = 1 << verdict_with(beat, window_new[0], window_new[1]);
      if (window_flushes(beat)) extra |= 1 << ReasonRevoked;
      return extra;
    endfunction

    // Track a beat of a flushed page accepted while the command runs; a drop under the new word is logged as
    // revoked until completion
    static function void window_track(int index);
      window_beat_t entry;
      int old_reason;
      if (!window_flushes(beats[index].beat)) return;
      old_reason = verdict_with(beats[index].beat, window_old[0], window_old[1]);
      entry.index = index;
      entry.new_reason = verdict_with(beats[index].beat, window_new[0], window_new[1]);
      if (entry.new_reason != 0 && entry.new_reason != old_reason) window_beats.push_back(entry);
    endfunction

    static function void window_compute();
      window_old[0] = table_model[window_set][0];
      window_old[1] = table_model[window_set][1];
      window_new = window_old;
      window_cleared_valid[0] = 1'b0;
      window_cleared_valid[1] = 1'b0;
      if (window_op == OpTableWrite) begin
        window_new[window_way] = stored_word({wdata_hi_model, wdata_lo_model}, ctrl_model[0]);
        window_cleared_page[0] = {window_old[window_way][31:0], 8'(window_set)};
        window_cleared_valid[0] = window_old[window_way][56];
        window_cleared_page[1] = {wdata_lo_model, 8'(window_set)};
        window_cleared_valid[1] = wdata_hi_model[24];
      end else begin
        window_cleared_page[0] = window_page;
        window_cleared_valid[0] = 1'b1;
        for (int w = 0; w < 2; w++) begin
          if (window_old[w][56] && window_old[w][31:0] == window_page[39:8]) window_new[w] = '0;
        end
      end
    endfunction

    static function void window_begin(int op);
      int owner;
      window_open = 1'b1;
      window_op = op;
      if (op == OpTableWrite) begin
        window_set = int'(index_model[7:0]);
        window_way = int'(index_model[8]);
      end else begin
        window_page = {revoke_hi_model[7:0], revoke_lo_model};
        window_set = int'(window_page[7:0]);
      end
      window_compute();

      // widen the beats that may still be ahead of the table read
      window_beats.delete();
      foreach (recent[i]) begin
        if (beats[recent[i]].epoch == epoch && int'(beats[recent[i]].beat.address[19:12]) == window_set
            && beats[recent[i]].allowed != (1 << ReasonMalformed)) begin
          widen(recent[i], window_extra(beats[recent[i]].beat));
        end
      end

      // the owner of a flushed page in the new table may send lines again once the command completes
      for (int i = 0; i < 2; i++) begin
        owner = admitted_domain(window_cleared_page[i], window_new[0], window_new[1]);
        if (window_cleared_valid[i] && owner >= 0) forbid_regrant(window_cleared_page[i], 8'(owner));
      end
    endfunction

    // Domain that a table set admits for a page, or -1
    static function int admitted_domain(logic [39:0] page, logic [63:0] way0, logic [63:0] way1);
      if ((^way0) || (^way1)) return -1;
      if (way0[56] && way0[31:0] == page[39:8]) return int'(way0[39:32]);
      if (way1[56] && way1[31:0] == page[39:8]) return int'(way1[39:32]);
      return -1;
    endfunction

    // Apply the command's table change; no line of a flushed page may leave after completion
    // unless its domain owns the page in the new table.
    static function void window_end(bit apply, int completed_cycle = -1);
      logic [255:0] domains;
      int owner;
      if (!window_open) return;
      window_open = 1'b0;
      window_beats.delete();
      if (!apply) return;
      table_model[window_set][0] = window_new[0];
      table_model[window_set][1] = window_new[1];
      for (int i = 0; i < 2; i++) begin
        if (window_cleared_valid[i]) begin
          domains = '1;
          owner = admitted_domain(window_cleared_page[i], window_new[0], window_new[1]);
          if (owner >= 0) domains[owner] = 1'b0;
          forbid_add(window_cleared_page[i], domains, completed_cycle < 0 ? cycle : completed_cycle);
        end
      end
    endfunction

    static function void forbid_add(logic [39:0] page, logic [255:0] domains, int from_cycle);
      forbid_t record;
      record.page = page;
      record.domains = domains;
      record.from_cycle = from_cycle;
      forbids.push_back(record);
    endfunction

    static function void forbid_regrant(logic [39:0] page, logic [7:0] domain);
      for (int i = forbids.size() - 1; i >= 0; i--) begin
        if (forbids[i].page == page) begin
          forbids[i].domains[domain] = 1'b0;
          if (forbids[i].domains == '0) forbids.delete(i);
        end
      end
    endfunction

    // A flushing command completes only after its lines have left egress, so the check has no slack
    static function void forbid_check(line_record_t line);
      logic [39:0] page;
      page = line.line_address[45:6];
      foreach (forbids[i]) begin
        if (forbids[i].page == page && forbids[i].domains[line.domain] && line.last_cycle > forbids[i].from_cycle) begin
          fail($sformatf("line %h of domain %h (beats taken at cycles %0d and %0d) left after the command that flushed its page had completed (STATUS read at cycle %0d)",
                         line.line_address, line.domain, line.cycle, line.last_cycle, forbids[i].from_cycle));
        end
      end
    endfunction

    // Rule out the new-entry verdict of window beats whose verdicts were registered before a STATUS read that
    // still showed the command running
    static function void window_narrow(int read_cycle);
      int index, reason;
      logic [45:0] line;
      for (int i = window_beats.size() - 1; i >= 0; i--) begin
        index = window_beats[i].index;
        reason = window_beats[i].new_reason;
        if (index + VerdictBeats >= beats.size()) continue;
        if (beats[index + VerdictBeats].accept_cycle + VerdictCycles >= read_cycle) continue;
        window_beats.delete(i);
        if (beats[index].epoch != epoch || beats[index].outcome >= 0 || !beats[index].allowed[reason]) continue;
        beats[index].allowed = beats[index].allowed & ~(1 << reason);
        line = beats[index].beat.address[51:6];
        if (reason == 0 && pending.exists(line)) begin
          foreach (pending[line][k]) begin
            if (pending[line][k] == index) begin
              pending[line].delete(k);
              break;
            end
          end
          retry_lines.push_back(line);
        end
        if (count_ones(beats[index].allowed) == 1) resolve(index, lowest_reason(beats[index].allowed));
      end
    endfunction

    static function int count_ones(int value);
      int count;
      count = 0;
      for (int i = 0; i < 8; i++) begin
        if (value[i]) count++;
      end
      return count;
    endfunction

    static function string reasons_text(int allowed);
      string text;
      text = "";
      for (int r = 0; r < 7; r++) begin
        if (allowed[r]) text = {text, (text == "") ? "" : " or ", (r == 0) ? "pass" : $sformatf("reason %0d", r)};
      end
      return text;
    endfunction

    static function int lowest_reason(int allowed);
      for (int r = 0; r < 8; r++) begin
        if (allowed[r]) return r;
      end
      return -1;
    endfunction

    static function void insert_pending(logic [45:0] line, int index);
      int position;
      position = pending[line].size();
      while (position > 0 && pending[line][position - 1] > index) position--;
      if (position < pending[line].size() && pending[line][position] == index) return;
      pending[line].insert(position, index);
    endfunction

    static function void insert_candidate(int index);
      int position;
      position = candidates.size();
      while (position > 0 && candidates[position - 1] > index) position--;
      if (position < candidates.size() && candidates[position] == index) return;
      candidates.insert(position, index);
    endfunction

    static function void record_accept(beat_t beat);
      beat_record_t record;
      int index;
      int reason;
      logic [45:0] line;
      index = beats.size();
      record.beat = beat;
      record.accept_cycle = cycle;
      record.epoch = epoch;
      record.fence_sequence = fence_sequence;
      record.settled = 1'b0;
      if (beat.fence) begin
        record.allowed = 1;
        record.outcome = 0;
        beats.push_back(record);
        fence_sequence++;
        fence_low_from = cycle + 1;
        fence_low_until = cycle + ((fence_minimum_low > 2) ? fence_minimum_low : 2);
        fence_minimum_low = 0;
        return;
      end
      expected_beats++;
      reason = verdict_with(beat, table_model[beat.address[19:12]][0], table_model[beat.address[19:12]][1]);
      record.allowed = 1 << reason;
      if (reason != ReasonMalformed && window_open && int'(beat.address[19:12]) == window_set) begin
        record.allowed |= window_extra(beat);
      end
      record.outcome = (count_ones(record.allowed) == 1) ? reason : -1;
      beats.push_back(record);
      if (reason != ReasonMalformed && window_open && int'(beat.address[19:12]) == window_set) window_track(index);
      if (record.outcome > 0) drop_count[record.outcome]++;
      if (record.outcome < 0) unresolved++;
      line = beat.address[51:6];
      if (record.allowed[0] && beat.byte_enable != 16'h0) pending[line].push_back(index);
      if (record.allowed != 1) candidates.push_back(index);
      recent.push_back(index);
      if (recent.size() > 8) void'(recent.pop_front());
    endfunction

    static function void widen(int index, int extra);
      int old_allowed, new_allowed;
      logic [45:0] line;
      if (beats[index].settled) return;
      old_allowed = beats[index].allowed;
      new_allowed = old_allowed | extra;
      if (new_allowed == old_allowed) return;
      if (beats[index].outcome > 0) drop_count[beats[index].outcome]--;
      if (beats[index].outcome >= 0) unresolved++;
      beats[index].outcome = -1;
      beats[index].allowed = new_allowed;
      line = beats[index].beat.address[51:6];
      if (!old_allowed[0] && new_allowed[0] && beats[index].beat.byte_enable != 16'h0) insert_pending(line, index);
      if (old_allowed == 1) insert_candidate(index);
    endfunction

    static function void resolve(int index, int outcome);
      logic [45:0] line;
      if (beats[index].outcome >= 0) return;
      if (!beats[index].allowed[outcome]) begin
        fail($sformatf("beat req %h addr %h ended with outcome %0d, expected %s",
                       beats[index].beat.request, beats[index].beat.address, outcome, reasons_text(beats[index].allowed)));
      end
      beats[index].outcome = outcome;
      beats[index].settled = 1'b1;
      unresolved--;
      line = beats[index].beat.address[51:6];
      if (outcome > 0) begin
        drop_count[outcome]++;
        if (pending.exists(line)) begin
          foreach (pending[line][i]) begin
            if (pending[line][i] == index) begin
              pending[line].delete(i);
              break;
            end
          end
        end
      end
      retry_lines.push_back(line);
    endfunction

    // Match lines held back by an unresolved beat, in the clock process
    static function void retry_resolved();
      while (retry_lines.size() > 0) retry_deferred(retry_lines.pop_front());
    endfunction

    static function void retry_deferred(logic [45:0] line);
      while (deferred.exists(line) && deferred[line].size() > 0) begin
        if (!try_match(deferred[line][0])) break;
        void'(deferred[line].pop_front());
      end
    endfunction

    static function string describe_beat(int index);
      beat_record_t record;
      record = beats[index];
      return $sformatf("req %h addr %h q%0d en %h dom %h accepted %0d outcome %0d fence %0d",
                       record.beat.request, record.beat.address, record.beat.address[5:4], record.beat.byte_enable,
                       record.beat.domain, record.accept_cycle, record.outcome, record.fence_sequence);
    endfunction

    static function string describe_mismatch(line_record_t line);
      string text;
      logic [511:0] data;
      logic [63:0] mask;
      beat_record_t record;
      int quarter;
      text = $sformatf("line %h domain %h left at cycle %0d with mask %h does not match the beats pending for it:",
                       line.line_address, line.domain, line.cycle, line.mask);
      data = '0;
      mask = '0;
      if (pending.exists(line.line_address)) begin
        foreach (pending[line.line_address][k]) begin
          if (k >= 8) break;
          record = beats[pending[line.line_address][k]];
          quarter = int'(record.beat.address[5:4]);
          for (int j = 0; j < 16; j++) begin
            if (record.beat.byte_enable[j]) begin
              data[8*(16*quarter + j) +: 8] = record.beat.data[8*j +: 8];
              mask[16*quarter + j] = 1'b1;
            end
          end
          text = {text, $sformatf("\n    beat %s -> mask %h", describe_beat(pending[line.line_address][k]), mask)};
        end
      end
      for (int b = 0; b < 64; b++) begin
        if (line.mask[b] && mask[b] && data[8*b +: 8] != line.data[8*b +: 8]) begin
          text = {text, $sformatf("\n    first data difference at byte %0d: seen %h, last writer so far %h", b,
                                  line.data[8*b +: 8], data[8*b +: 8])};
          break;
        end
      end
      return text;
    endfunction

    // Match an egress line with the oldest pending beats of its address
    static function bit try_match(int index);
      line_record_t line;
      logic [45:0] address;
      logic [511:0] data;
      logic [63:0] mask;
      beat_record_t record;
      int quarter;
      int count;
      int first_fence;
      line = lines[index];
      address = line.line_address;
      if (!pending.exists(address) || pending[address].size() == 0) begin
        fail($sformatf("line %h domain %h mask %h left at cycle %0d with no accepted beat pending for it",
                       address, line.domain, line.mask, line.cycle));
        return 1'b1;
      end
      data = '0;
      mask = '0;
      count = 0;
      first_fence = beats[pending[address][0]].fence_sequence;
      for (int k = 0; k < pending[address].size(); k++) begin
        record = beats[pending[address][k]];
        if (record.outcome < 0) return 1'b0;
        if (record.beat.domain != line.domain) break;
        if (record.fence_sequence != first_fence) break;
        quarter = int'(record.beat.address[5:4]);
        for (int j = 0; j < 16; j++) begin
          if (record.beat.byte_enable[j]) begin
            data[8*(16*quarter + j) +: 8] = record.beat.data[8*j +: 8];
            mask[16*quarter + j] = 1'b1;
          end
        end
        if ((mask & ~line.mask) != 64'h0) break;
        if (mask == line.mask && data == line.data) begin
          count = k + 1;
          break;
        end
      end
      if (count == 0) begin
        fail(describe_mismatch(line));
        return 1'b1;
      end
      lines[index].matched = 1'b1;
      lines[index].first_beat = pending[address][0];
      lines[index].last_beat = pending[address][count - 1];
      lines[index].beat_count = count;
      lines[index].fence_sequence = first_fence;
      repeat (count) void'(pending[address].pop_front());
      line_checks(index);
      return 1'b1;
    endfunction

    static function void line_checks(int index);
      line_record_t line;
      string tried;
      int first_accept, last_accept;
      line = lines[index];
      first_accept = beats[line.first_beat].accept_cycle;
      last_accept = beats[line.last_beat].accept_cycle;

      // tag with a key in force while the line was dispatched
      if (!tag_matches(line, last_accept, line.cycle - 16, tried)) begin
        fail($sformatf("line %h left at cycle %0d with tag %h; tags of the keys in force from cycle %0d to %0d:%s",
                       line.line_address, line.cycle, line.tag, last_accept, line.cycle - 16, tried));
      end

      // timeout release window of a partial line
      if (line.timeout_check >= 0 && line.mask != '1) begin
        if (line.timeout_check == 0) begin
          fail($sformatf("partial line %h left at cycle %0d while TIMEOUT is 0", line.line_address, line.cycle));
        end else if (line.cycle <= first_accept + line.timeout_check) begin
          fail($sformatf("partial line %h left at cycle %0d, before its age passed TIMEOUT %0d (first beat at %0d)",
                         line.line_address, line.cycle, line.timeout_check, first_accept));
        end else if (line.cycle > first_accept + line.timeout_check + TimeoutSlack) begin
          fail($sformatf("partial line %h left at cycle %0d, more than %0d cycles after its timeout (TIMEOUT %0d, first beat at %0d)",
                         line.line_address, line.cycle, TimeoutSlack, line.timeout_check, first_accept));
        end
      end

      // release order of full lines and of capacity releases
      if (line.full_order && line.mask == '1) begin
        if (line.last_beat < full_order_last) begin
          fail($sformatf("full line %h left out of completion order (completed by %s)", line.line_address,
                         describe_beat(line.last_beat)));
        end
        full_order_last = line.last_beat;
      end
      if (line.allocation_order) begin
        if (line.first_beat < allocation_order_last) begin
          fail($sformatf("line %h left out of allocation order (allocated by %s)", line.line_address,
                         describe_beat(line.first_beat)));
        end
        allocation_order_last = line.first_beat;
      end
    endfunction

    static function void line_arrived(line_record_t line);
      int index;
      logic [45:0] address;
      index = lines.size();
      address = line.line_address;
      line.last_cycle = cycle;
      line.epoch = epoch;
      line.matched = 1'b0;
      line.first_beat = -1;
      line.last_beat = -1;
      line.beat_count = 0;
      line.fence_sequence = 0;
      line.full_order = full_order_check;
      line.allocation_order = allocation_order_check || (partial_order_check && line.mask != '1);
      line.timeout_check = timeout_check ? int'(timeout_model) : -1;
      lines.push_back(line);
      lines_out_count++;
      lines_of[address].push_back(index);
      forbid_check(line);
      if (deferred.exists(address) && deferred[address].size() > 0) begin
        deferred[address].push_back(index);
      end else if (!try_match(index)) begin
        deferred[address].push_back(index);
      end
    endfunction

    // Fence order: no line with younger beats before a line with older ones
    static function void order_checks();
      while (order_checked_upto < lines.size()) begin
        if (!lines[order_checked_upto].matched) break;
        if (lines[order_checked_upto].epoch == epoch) begin
          if (lines[order_checked_upto].fence_sequence < order_fence_max) begin
            fail($sformatf("line %h with beats from before fence %0d left after a line with beats from after it",
                           lines[order_checked_upto].line_address, order_fence_max));
          end
          order_fence_max = lines[order_checked_upto].fence_sequence;
        end
        order_checked_upto++;
      end
    endfunction

    static function void scoreboard_core_reset();
      epoch++;
      pending.delete();
      deferred.delete();
      lines_of.delete();
      candidates.delete();
      recent.delete();
      expected_beats = 0;
      foreach (drop_count[r]) drop_count[r] = 0;
      unresolved = 0;
      lines_out_count = 0;
      fence_sequence = 0;
      order_checked_upto = lines.size();
      order_fence_max = 0;
      full_order_last = -1;
      allocation_order_last = -1;
      overflow_model = 1'b0;
      forbids.delete();
      window_beats.delete();
      for (int s = 0; s < 256; s++) begin
        table_model[s][0] = '0;
        table_model[s][1] = '0;
      end
      if (window_open) window_compute();
      egress_have_first = 1'b0;
      egress_stall_previous = 1'b0;
      key_register_model = '0;
      fence_low_until = -1;
    endfunction

    static function void egress_ready_drive();
      case (out_ready_mode)
        0: out_ready_drive = 1'b1;
        1: out_ready_drive = 1'b0;
        2: out_ready_drive = random_percent(out_ready_percent);
        default: out_ready_drive = (cycle % 7) == 0;
      endcase
    endfunction

    static function void egress_beat();
      for (int b = 0; b < 32; b++) begin
        if (!out_mask[b] && out_data[8*b +: 8] != 8'h00) begin
          fail($sformatf("egress byte %0d of %h is %h with its mask bit clear", b, out_addr, out_data[8*b +: 8]));
        end
      end
      if (!egress_have_first) begin
        if (out_last) fail($sformatf("out_last set on the first beat of line %h", out_addr[51:6]));
        if (out_addr[5:0] != 6'h00) fail($sformatf("first egress beat address %h is not line aligned", out_addr));
        egress_line.data = '0;
        egress_line.data[255:0] = out_data;
        egress_line.mask = '0;
        egress_line.mask[31:0] = out_mask;
        egress_line.line_address = out_addr[51:6];
        egress_line.domain = out_domain;
        egress_line.tag = out_tag;
        egress_line.cycle = cycle;
        egress_have_first = 1'b1;
      end else begin
        if (!out_last) fail($sformatf("second beat of line %h without out_last", egress_line.line_address));
        if (out_addr != {egress_line.line_address, 6'h20}) begin
          fail($sformatf("second beat address %h does not follow line %h", out_addr, egress_line.line_address));
        end
        if (out_domain != egress_line.domain || out_tag != egress_line.tag) begin
          fail($sformatf("domain or tag differ between the beats of line %h", egress_line.line_address));
        end
        egress_line.data[511:256] = out_data;
        egress_line.mask[63:32] = out_mask;
        egress_have_first = 1'b0;
        line_arrived(egress_line);
      end
    endfunction

    static function void egress_sample(bit reset_edge = 1'b0);
      if (core_in_reset) begin
        egress_stall_previous = 1'b0;
        egress_have_first = 1'b0;
        return;
      end
      if (egress_stall_previous) begin
        if (out_valid !== 1'b1) begin
          if (!reset_edge) fail("out_valid fell before out_ready accepted the beat");
        end else if (out_data !== egress_data_previous || out_mask !== egress_mask_previous || out_addr !== egress_addr_previous
                     || out_domain !== egress_domain_previous || out_tag !== egress_tag_previous || out_last !== egress_last_previous) begin
          fail($sformatf("egress payload changed while out_valid was high and out_ready low (address %h to %h)",
                         egress_addr_previous, out_addr));
        end
      end
      if (out_valid === 1'b1 && out_ready) begin
        egress_beat();
      end
      egress_stall_previous = out_valid === 1'b1 && !out_ready;
      sampled_out_valid = out_valid === 1'b1;
      egress_data_previous = out_data;
      egress_mask_previous = out_mask;
      egress_addr_previous = out_addr;
      egress_domain_previous = out_domain;
      egress_tag_previous = out_tag;
      egress_last_previous = out_last;
    endfunction

    static function void egress_record();
      egress_beat_t beat;
      beat.data = out_data;
      beat.mask = out_mask;
      beat.address = out_addr;
      beat.domain = out_domain;
      beat.tag = out_tag;
      beat.last = out_last;
      captured.push_back(beat);
    endfunction

    static function void axi_abort_all();
      if (axi_active) begin
        axi_finished[axi_current.serial] = 1'b1;
        axi_aborted[axi_current.serial] = 1'b1;
      end
      foreach (axi_queue[i]) begin
        axi_finished[axi_queue[i].serial] = 1'b1;
        axi_aborted[axi_queue[i].serial] = 1'b1;
      end
      axi_queue.delete();
      axi_active = 1'b0;
      axi_write_stall = 1'b0;
      axi_read_stall = 1'b0;
    endfunction

    // Drive the master at the start of a cfg_clk cycle
    static function void axi_drive();
      if (!cfg_rst_n_drive) begin
        axi_abort_all();
      end
      if (cfg_rst_n_drive && !axi_active && axi_queue.size() > 0) begin
        axi_current = axi_queue.pop_front();
        axi_active = 1'b1;
        axi_address_done = 1'b0;
      end
      axil_awvalid_drive = 1'b0;
      axil_wvalid_drive = 1'b0;
      axil_arvalid_drive = 1'b0;
      axil_awaddr_drive = random_word();
      axil_wdata_drive = random_word();
      axil_wstrb_drive = random_word();
      axil_araddr_drive = random_word();
      if (axi_active && axi_current.write && !axi_address_done) begin
        axil_awvalid_drive = 1'b1;
        axil_awaddr_drive = axi_current.address;
        if (axi_current.write_delay > 0) begin
          axi_current.write_delay--;
        end else begin
          axil_wvalid_drive = 1'b1;
          axil_wdata_drive = axi_current.data;
          axil_wstrb_drive = axi_current.strobe;
        end
      end else if (axi_active && !axi_current.write && !axi_address_done) begin
        axil_arvalid_drive = 1'b1;
        axil_araddr_drive = axi_current.address;
      end
      axil_bready_drive = random_percent(axi_ready_percent);
      axil_rready_drive = random_percent(axi_ready_percent);
    endfunction

    static function void axi_complete(logic [31:0] data);
      axi_finished[axi_current.serial] = 1'b1;
      axi_complete_cycle[axi_current.serial] = cycle;
      axi_read_data[axi_current.serial] = data;
      axi_active = 1'b0;
    endfunction

    // Sample the slave before a cfg_clk edge
    static function void axi_sample();
      bit address_taken, data_taken;
      if (cfg_in_reset) begin
        axi_write_stall = 1'b0;
        axi_read_stall = 1'b0;
        return;
      end
      if (axi_write_stall && (axil_bvalid !== 1'b1 || axil_bresp !== axi_bresp_previous)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (axi_read_stall && (axil_rvalid !== 1'b1 || axil_rdata !== axi_rdata_previous || axil_rresp !== axi_rresp_previous)) begin
        fail("rvalid, rdata or rresp changed before rready");
      end
      axi_write_stall = axil_bvalid === 1'b1 && !axil_bready;
      axi_read_stall = axil_rvalid === 1'b1 && !axil_rready;
      axi_bresp_previous = axil_bresp;
      axi_rdata_previous = axil_rdata;
      axi_rresp_previous = axil_rresp;

      // responses
      if (axil_bvalid === 1'b1) begin
        if (!axi_active || !axi_current.write || !axi_address_done) begin
          fail("write response without an accepted write");
        end else if (axil_bready) begin
          if (axil_bresp !== axi_expected_response) begin
            fail($sformatf("write of %h to %h answered %0d, expected %0d", axi_current.data, axi_current.address,
                           axil_bresp, axi_expected_response));
          end
          axi_complete('0);
        end
      end
      if (axil_rvalid === 1'b1) begin
        if (!axi_active || axi_current.write || !axi_address_done) begin
          fail("read response without an accepted read");
        end else if (axil_rready) begin
          if (axil_rresp !== 2'b00) fail($sformatf("read of %h answered %0d", axi_current.address, axil_rresp));
          axi_complete(axil_rdata);
        end
      end

      // address and data handshakes
      if (axi_active && axi_current.write && !axi_address_done) begin
        address_taken = axil_awvalid && axil_awready === 1'b1;
        data_taken = axil_wvalid && axil_wready === 1'b1;
        if (address_taken != data_taken) begin
          fail($sformatf("AW and W of the write to %h were not accepted together", axi_current.address));
        end
        if (address_taken) begin
          axi_address_done = 1'b1;
          axi_handshake_cycle[axi_current.serial] = cycle;
          write_landed();
        end
      end
      if (axi_active && !axi_current.write && !axi_address_done && axil_arvalid && axil_arready === 1'b1) begin
        axi_address_done = 1'b1;
        axi_handshake_cycle[axi_current.serial] = cycle;
      end
    endfunction

    // Mirror a register write taken at this edge
    static function void write_landed();
      logic [31:0] data;
      axi_expected_response = 2'b00;
      data = axi_current.data;
      if (axi_current.strobe != 4'hF) begin
        axi_expected_response = 2'b10;
        return;
      end
      case (axi_current.address)
        RegCtrl: ctrl_model = data;
        RegTimeout: timeout_model = data[15:0];
        RegTableIndex: index_model = data;
        RegTableWdataLo: wdata_lo_model = data;
        RegTableWdataHi: wdata_hi_model = data;
        RegRevokeLo: revoke_lo_model = data;
        RegRevokeHi: revoke_hi_model = data;
        RegCmd: begin
          if (cmd_expect_busy) begin
            axi_expected_response = 2'b10;
          end else begin
            if (cmd_outstanding) fail("bench: CMD written while a command is outstanding");
            cmd_outstanding = 1'b1;
            cmd_op = int'(data[1:0]);
            if (cmd_op == OpTableWrite || cmd_op == OpRevoke) window_begin(cmd_op);
          end
        end
        default: ;
      endcase
    endfunction

    static function int axi_start(bit write, logic [11:0] address, logic [31:0] data = '0,
                                     logic [3:0] strobe = 4'hF, int write_delay = 0);
      axi_op_t op;
      op.write = write;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      op.write_delay = write_delay;
      op.serial = axi_issued;
      axi_issued++;
      axi_queue.push_back(op);
      return op.serial;
    endfunction

    static task axi_wait(int serial, int limit = 4000);
      static int start;
      start = cycle;
      while (!axi_finished.exists(serial)) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("AXI transfer to %h not finished within %0d cycles", axi_current.address, limit));
          return;
        end
      end
    endtask

    static task csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      static int serial;
      serial = axi_start(1'b1, address, data, strobe, random_percent(10) ? 1 : 0);
      axi_wait(serial);
      if (axi_aborted.exists(serial)) fail($sformatf("bench: write to %h aborted by a cfg reset", address));
    endtask

    static task csr_read(logic [11:0] address, output logic [31:0] data);
      static int serial;
      serial = axi_start(1'b0, address);
      axi_wait(serial);
      if (axi_aborted.exists(serial)) fail($sformatf("bench: read of %h aborted by a cfg reset", address));
      data = axi_read_data.exists(serial) ? axi_read_data[serial] : '0;
      last_read_handshake = axi_handshake_cycle.exists(serial) ? axi_handshake_cycle[serial] : cycle;
      last_read_complete = axi_complete_cycle.exists(serial) ? axi_complete_cycle[serial] : cycle;
    endtask

    static task csr_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      static logic [31:0] data;
      csr_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
      end
    endtask

    // Poll STATUS until the command completes
    static task cmd_wait_done(output logic [31:0] status, input int limit = 20000);
      static int start;
      static logic [31:0] value;
      start = cycle;
      forever begin
        csr_read(RegStatus, value);
        if (value[StatusCmdDone]) break;
        narrow_request_cycle = last_read_handshake;
        if (cycle - start > limit) begin
          fail($sformatf("command %0d not done within %0d cycles (STATUS %h)", cmd_op, limit, value));
          break;
        end
      end
      cmd_done_observed(last_read_complete);
      status = value;
    endtask

    static function void cmd_done_observed(int completed_cycle);
      cmd_done_request = 1'b1;
      cmd_done_cycle = completed_cycle;
    endfunction

    static task cmd_run(int op);
      static logic [31:0] status;
      csr_write(RegCmd, op);
      cmd_wait_done(status);
    endtask

    static task table_write(int set, int way, logic [63:0] entry);
      csr_write(RegTableIndex, {23'h0, 1'(way), 8'(set)});
      csr_write(RegTableWdataLo, entry[31:0]);
      csr_write(RegTableWdataHi, entry[63:32]);
      cmd_run(OpTableWrite);
    endtask

    static task grant(logic [39:0] page, logic [7:0] domain, logic [15:0] bitmap = 16'hFFFF, int way = 0);
      table_write(int'(page[7:0]), way, table_entry(page, domain, bitmap, 1'b1));
    endtask

    static task revoke(logic [39:0] page);
      csr_write(RegRevokeLo, page[31:0]);
      csr_write(RegRevokeHi, {24'h0, page[39:32]});
      cmd_run(OpRevoke);
    endtask

    static task table_read(int set, int way, output logic [63:0] word);
      static logic [31:0] low, high;
      csr_write(RegTableIndex, {23'h0, 1'(way), 8'(set)});
      cmd_run(OpTableRead);
      csr_read(RegTableRdataLo, low);
      csr_read(RegTableRdataHi, high);
      word = {high, low};
    endtask

    static task table_check(int set, int way);
      static logic [63:0] word;
      table_read(set, way, word);
      if (word !== table_model[set][way]) begin
        fail($sformatf("TABLE_READ of set %0d way %0d gives %h, expected %h", set, way, word, table_model[set][way]));
      end
    endtask

    static task set_timeout(int value);
      csr_write(RegTimeout, 32'(value));
    endtask

    // Drop log, counters and drain points
    static function void log_match(logic [31:0] head0, logic [31:0] head1, logic [31:0] head2);
      int reason;
      logic [7:0] domain;
      logic [15:0] request;
      logic [47:0] address;
      int index;
      beat_record_t record;
      reason = int'(head0[26:24]);
      domain = head0[23:16];
      request = head0[15:0];
      address = {head2[15:0], head1};
      while (candidates.size() > 0) begin
        index = candidates[0];
        record = beats[index];
        if (record.epoch != epoch) begin
          void'(candidates.pop_front());
          continue;
        end
        if (record.beat.request == request && record.beat.address[51:4] == address && record.beat.domain == domain) begin
          void'(candidates.pop_front());
          if (reason == 0 || reason > 6 || !record.allowed[reason]) begin
            fail($sformatf("drop log gives reason %0d for beat %s, expected %s", reason, describe_beat(index),
                           reasons_text(record.allowed)));
          end else if (record.outcome < 0) begin
            resolve(index, reason);
          end else if (record.outcome != reason) begin
            fail($sformatf("drop log gives reason %0d for beat %s", reason, describe_beat(index)));
          end
          beats[index].settled = 1'b1;
          return;
        end
        if (record.outcome > 0) begin
          fail($sformatf("drop of beat %s missing from the drop log (head holds req %h reason %0d)", describe_beat(index),
                         request, reason));
          return;
        end
        if (record.outcome < 0) begin
          if (!record.allowed[0]) begin
            fail($sformatf("beat %s must be dropped but the drop log skips it", describe_beat(index)));
            return;
          end
          resolve(index, 0);
        end
        void'(candidates.pop_front());
      end
      fail($sformatf("drop log entry (reason %0d domain %h req %h addr %h) matches no accepted beat", reason, domain, request,
                     {address, 4'h0}));
    endfunction

    // Settle the beats that the drained log no longer holds
    static function void settle_candidates(bit allow_overflow, int read_count);
      int cutoff;
      int index;
      cutoff = cycle - 64;
      while (candidates.size() > 0 && beats[candidates[0]].accept_cycle < cutoff) begin
        index = candidates.pop_front();
        if (beats[index].epoch != epoch || beats[index].outcome == 0) continue;
        if (beats[index].outcome < 0) begin
          if (beats[index].allowed[0] && (read_count < 8 || !allow_overflow)) begin
            resolve(index, 0);
          end else if (!beats[index].allowed[0] && read_count < 8) begin
            fail($sformatf("beat %s has no drop log entry, so it passed, expected %s", describe_beat(index),
                           reasons_text(beats[index].allowed)));
          end else begin
            fail($sformatf("fate of beat %s cannot be told from the drop log", describe_beat(index)));
          end
          continue;
        end
        if (!allow_overflow || read_count < 8) begin
          fail($sformatf("drop of beat %s (reason %0d) missing from the drop log", describe_beat(index), beats[index].outcome));
        end
        overflow_model = 1'b1;
      end
    endfunction

    static function void serve_requests();
      logic [95:0] entry;
      if (narrow_request_cycle >= 0) begin
        if (window_open) window_narrow(narrow_request_cycle);
        narrow_request_cycle = -1;
      end
      if (cmd_done_request) begin
        if (cmd_outstanding && (cmd_op == OpTableWrite || cmd_op == OpRevoke)) window_end(1'b1, cmd_done_cycle);
        cmd_outstanding = 1'b0;
        cmd_done_request = 1'b0;
      end
      if (window_end_request) begin
        window_end(window_end_apply);
        window_end_request = 1'b0;
      end
      while (log_entries.size() > 0) begin
        entry = log_entries.pop_front();
        log_match(entry[31:0], entry[63:32], entry[95:64]);
      end
      if (settle_request) begin
        settle_candidates(settle_allow_overflow, settle_read_count);
        settle_request = 1'b0;
      end
    endfunction

    static function void request_window_end(bit apply);
      window_end_request = 1'b1;
      window_end_apply = apply;
    endfunction

    // Read and pop the drop log until empty, then settle the beats it no longer holds
    static task drain_log(bit allow_overflow = 1'b0);
      static logic [31:0] head0, head1, head2, status;
      static int read_count;
      read_count = 0;
      forever begin
        csr_read(RegLogHead0, head0);
        if (!head0[31]) break;
        csr_read(RegLogHead1, head1);
        csr_read(RegLogHead2, head2);
        log_entries.push_back({head2, head1, head0});
        read_count++;
        cmd_run(OpLogPop);
        if (read_count > 40) begin
          fail("drop log does not empty");
          return;
        end
      end
      settle_request = 1'b1;
      settle_allow_overflow = allow_overflow;
      settle_read_count = read_count;
      tick();
      csr_read(RegStatus, status);
      if (status[StatusLogValid]) fail("STATUS.LOG_VALID set after the drop log was read empty");
      if (status[StatusLogOverflow] != overflow_model) begin
        fail($sformatf("STATUS.LOG_OVERFLOW is %0d, expected %0d", status[StatusLogOverflow], overflow_model));
      end
    endtask

    static task check_counters();
      csr_expect(RegCntBeats, 32'(expected_beats));
      for (int r = 1; r <= 6; r++) begin
        csr_expect(12'h044 + 12'(4 * (r - 1)), 32'(drop_count[r]));
      end
      csr_expect(RegCntLinesOut, 32'(lines_out_count));
    endtask

    static task wait_egress_quiet(int quiet = 64, int limit = 20000);
      static int count;
      static int start;
      count = 0;
      start = cycle;
      while (count < quiet) begin
        tick();
        if (sampled_out_valid || !ingress_idle()) count = 0;
        else count++;
        if (cycle - start > limit) begin
          fail($sformatf("egress not quiet within %0d cycles", limit));
          return;
        end
      end
    endtask

    static task wait_lines(int target, int limit = 20000);
      static int start;
      start = cycle;
      while (lines.size() < target) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("only %0d of %0d lines left egress within %0d cycles", lines.size(), target, limit));
          return;
        end
      end
    endtask

    // Close every open line with a fence and let egress drain
    static task flush_all();
      out_ready_mode = 0;
      send(fence_beat());
      wait_ingress_idle();
      wait_egress_quiet();
    endtask

    static task check_drained();
      tick();
      if (unresolved != 0) fail($sformatf("bench: %0d beats unresolved at a drain point", unresolved));
      foreach (pending[address]) begin
        if (pending[address].size() > 0) begin
          fail($sformatf("bytes of beat %s never left egress", describe_beat(pending[address][0])));
          return;
        end
      end
      foreach (deferred[address]) begin
        if (deferred[address].size() > 0) begin
          fail($sformatf("line %h left egress but was never matched", address));
          return;
        end
      end
    endtask

    static task checkpoint(string label, bit allow_overflow = 1'b0);
      flush_all();
      drain_log(allow_overflow);
      check_drained();
      order_checks();
      check_counters();
      note($sformatf("%s: %0d lines, %0d beats, drops %0d/%0d/%0d/%0d/%0d/%0d checked", label, lines_out_count, expected_beats,
                     drop_count[1], drop_count[2], drop_count[3], drop_count[4], drop_count[5], drop_count[6]));
    endtask

    static task wait_core_ready();
      static logic [31:0] status;
      static int start;
      start = cycle;
      forever begin
        csr_read(RegStatus, status);
        if (status[StatusCoreReady]) break;
        if (cycle - start > 2000) begin
          fail("STATUS.CORE_READY not set after reset");
          return;
        end
      end
    endtask

    // Hold both resets from time zero and release them with a new key
    static task bring_up(logic [127:0] key);
      core_rst_n_drive = 1'b0;
      cfg_rst_n_drive = 1'b0;
      wait_cycles(4);
      core_rst_n_drive = 1'b1;
      cfg_rst_n_drive = 1'b1;
      load_key(key);
      wait_core_ready();
    endtask

    static task core_reset(int length, logic [127:0] key);
      core_rst_n_drive = 1'b0;
      wait_cycles(length);
      core_rst_n_drive = 1'b1;
      load_key(key);
    endtask

    static task cfg_reset(int length);
      align_cfg();
      cfg_rst_n_drive = 1'b0;
      wait_cycles(2 * length);
      cfg_rst_n_drive = 1'b1;
    endtask

    static function logic [39:0] new_page(int set);
      return {random_word(), 8'(set)};
    endfunction

    // Beats of full-line streams, interleaved, with every byte enabled
    static function void stream_lines(int streams, int lines_per_stream, logic [39:0] pages[8], logic [7:0] domains[8],
                                         int drop_percent, logic [39:0] stray_page);
      int order [8][4];
      int swap, other, page;
      for (int g = 0; g < lines_per_stream; g++) begin
        for (int s = 0; s < streams; s++) begin
          for (int j = 0; j < 4; j++) order[s][j] = j;
          for (int j = 3; j > 0; j--) begin
            other = random_below(j + 1);
            swap = order[s][j];
            order[s][j] = order[s][other];
            order[s][other] = swap;
          end
        end
        for (int j = 0; j < 4; j++) begin
          for (int s = 0; s < streams; s++) begin
            page = (2 * s + g / 64) % 8;
            send(data_beat(page_address(pages[page], g % 64, order[s][j]), 16'hFFFF, domains[page]));
            if (random_percent(drop_percent)) begin
              if (random_percent(50)) send(data_beat(page_address(stray_page, random_below(64), random_below(4)), 16'hFFFF, 8'h01));
              else send(data_beat(page_address(pages[page], random_below(64), random_below(4)), 16'hFFFF, domains[page] ^ 8'h80));
            end
          end
        end
      end
    endfunction

    static task check_stream_lines(int first, int count);
      for (int i = first; i < first + count; i++) begin
        if (!lines[i].matched || lines[i].beat_count != 4 || lines[i].mask != '1) begin
          fail($sformatf("stream line %h left with %0d beats and mask %h, expected one full line per four beats",
                         lines[i].line_address, lines[i].beat_count, lines[i].mask));
          return;
        end
      end
    endtask

    // Grant eight pages in distinct sets to distinct domains
    static task grant_pages();
      for (int p = 0; p < 8; p++) begin
        pages[p] = new_page(16 + 29 * p);
        domains[p] = 8'(37 * p + 5);
        grant(pages[p], domains[p]);
      end
      stray_page = new_page(250);
    endtask

    static task regrant_pages();
      for (int p = 0; p < 8; p++) grant(pages[p], domains[p]);
    endtask

    // Random beats over the granted pages
    static function void random_traffic(int count, int line_span, int full_percent, int drop_percent, int gap_percent,
                                           logic [7:0] page_mask = 8'hFF);
      int page, quarter;
      logic [15:0] enable;
      beat_t beat;
      if (page_mask == 8'h00) return;
      for (int i = 0; i < count; i++) begin
        page = random_below(8);
        while (!page_mask[page]) page = (page + 1) % 8;
        quarter = random_below(4);
        enable = random_percent(full_percent) ? 16'hFFFF : partial_enable();
        beat = data_beat(page_address(pages[page], random_below(line_span), quarter), enable, domains[page]);
        if (random_percent(drop_percent)) begin
          case (random_below(4))
            0: beat.domain = beat.domain ^ 8'h40;
            1: beat.address[51:20] = ~beat.address[51:20];
            2: beat.address[3:0] = 4'(1 + random_below(15));
            default: beat.byte_enable = 16'h0;
          endcase
        end
        send(beat, random_percent(gap_percent) ? random_below(4) : 0);
      end
    endfunction

    // Workload: sustained full-line streams
    static task test_workload();
      static int first, window_first, window_last, cycles;
      static real rate;
      bring_up(random_128());
      grant_pages();

      // measure four interleaved streams at one beat a cycle
      note("four interleaved full-line streams, 384 lines");
      full_order_check = 1'b1;
      first = lines.size();
      stream_lines(4, 96, pages, domains, 0, stray_page);
      wait_lines(first + 384);
      check_stream_lines(first, 384);
      window_first = first + 64;
      window_last = first + 320;
      cycles = lines[window_last].cycle - lines[window_first].cycle;
      rate = 64.0 * real'(window_last - window_first) / real'(cycles);
      note($sformatf("lines %0d to %0d of the stream left in %0d cycles", window_first - first, window_last - first - 1, cycles));
      $display("FIGURE line_bytes_per_cycle %0.3f", rate);
      $display("FIGURE mac_engines %0d", Engines);
      if (rate < 3.2 * real'(Engines) - 0.001) begin
        fail($sformatf("full-line streams leave at %0.3f B/cycle, below 3.2 B/cycle for each of %0d engines", rate, Engines));
      end

      // one, two and three streams with dropped beats in between
      for (int streams = 1; streams <= 3; streams++) begin
        note($sformatf("%0d full-line streams with dropped beats between", streams));
        wait_egress_quiet(32);
        first = lines.size();
        stream_lines(streams, 24, pages, domains, 25, stray_page);
        wait_lines(first + 24 * streams);
        wait_egress_quiet(32);
        if (lines.size() != first + 24 * streams) fail($sformatf("%0d lines for %0d full input lines", lines.size() - first, 24 * streams));
        check_stream_lines(first, 24 * streams);
      end
      full_order_check = 1'b0;
      checkpoint("workload", 1'b1);
    endtask

    // Partial lines and timeout
    static task test_timeout();
      static logic [39:0] page;
      static logic [7:0] domain;
      static logic [45:0] address, other;
      static int first, accept, line, count, total;
      static logic [7:0] splits;
      bring_up(random_128());
      grant_pages();
      page = pages[0];
      domain = domains[0];
      line = 0;

      // partial lines leave once their age passes TIMEOUT
      note("partial lines at TIMEOUT 40 and 300");
      set_timeout(40);
      csr_expect(RegTimeout, 40);
      timeout_check = 1'b1;
      for (int i = 0; i < 8; i++) send(data_beat(page_address(page, line + i, random_below(3)), partial_enable(), domain), random_below(8));
      wait_ingress_idle();
      wait_cycles(40 + TimeoutSlack + 10);
      for (int i = 0; i < 8; i++) begin
        address = page_address(page, line + i, 0) >> 6;
        if (!lines_of.exists(address) || lines_of[address].size() != 1) fail($sformatf("partial line %h did not leave once", address));
      end
      line += 8;
      set_timeout(300);
      for (int i = 0; i < 3; i++) send(data_beat(page_address(page, line + i, 1), partial_enable(), domain), 20);
      wait_ingress_idle();
      wait_cycles(300 + TimeoutSlack + 10);
      line += 3;

      // TIMEOUT 0 disables the timeout
      note("TIMEOUT 0 keeps partial lines open");
      set_timeout(0);
      count = lines.size();
      for (int i = 0; i < 5; i++) send(data_beat(page_address(page, line + i, 2), partial_enable(), domain), 3);
      wait_ingress_idle();
      wait_cycles(600);
      if (lines.size() != count) fail("a partial line left with TIMEOUT 0");
      timeout_check = 1'b0;
      flush_all();
      line += 5;

      // a lower TIMEOUT applies to a line already open
      note("TIMEOUT lowered under an open line");
      set_timeout(65535);
      count = lines.size();
      send(data_beat(page_address(page, line, 0), partial_enable(), domain));
      wait_ingress_idle();
      wait_cycles(200);
      if (lines.size() != count) fail("a partial line left early with TIMEOUT 65535");
      set_timeout(8);
      wait_cycles(60);
      if (lines.size() != count + 1) fail("the open line did not leave after TIMEOUT was lowered below its age");
      line++;
      checkpoint("timeout basics");

      // expiry swept over every stage of a same-line beat, with two more beats behind it
      note("timeout expiry swept over beats B, C and D of the same line");
      page = pages[1];
      domain = domains[1];
      set_timeout(24);
      timeout_check = 1'b1;
      splits = '0;
      for (int delta = -12; delta <= 12; delta++) begin
        line = delta + 12;
        address = page_address(page, line, 0) >> 6;
        send(data_beat(page_address(page, line, 0), partial_enable(), domain));
        wait_ingress_idle();
        accept = last_accept_cycle;
        wait_until_cycle(accept + 24 + delta);
        send(data_beat(page_address(page, line, (delta % 2 == 0) ? 0 : 1), partial_enable(), domain));
        send(data_beat(page_address(page, line, 2), partial_enable(), domain));
        send(data_beat(page_address(page, line, 1), partial_enable(), domain));
        wait_ingress_idle();
        wait_cycles(24 + TimeoutSlack + 10);
        count = lines_of.exists(address) ? lines_of[address].size() : 0;
        if (count < 1 || count > 2) fail($sformatf("beats A to D of line %h left in %0d lines", address, count));
        note($sformatf("expiry offset %0d: %0d line(s), first with %0d beats", delta, count,
                       count > 0 ? lines[lines_of[address][0]].beat_count : 0));
        if (count > 0) splits[lines[lines_of[address][0]].beat_count] = 1'b1;
      end

      // the close must have met B, C and D at every stage, so every split of A to D is seen
      if (splits[4:1] != 4'hF) fail($sformatf("the expiry sweep did not split beats A to D at every place (seen %b)", splits[4:1]));
      timeout_check = 1'b0;
      checkpoint("timeout sweep");

      // expiry swept over one lone beat of the line, passing or dropped, with idle cycles behind it
      note("timeout expiry swept over a lone beat of the same line");
      page = pages[4];
      domain = domains[4];
      timeout_check = 1'b1;
      for (int kind = 0; kind < 4; kind++) begin
        for (int delta = -6; delta <= 6; delta++) begin
          line = 8 * kind + delta + 6;
          address = page_address(page, line, 0) >> 6;
          count = lines.size();
          send(data_beat(page_address(page, line, 0), partial_enable(), domain));
          wait_ingress_idle();
          accept = last_accept_cycle;
          wait_until_cycle(accept + 24 + delta);
          case (kind)
            0: send(data_beat(page_address(page, line, 1), partial_enable(), domain));
            1: send(data_beat(page_address(page, line, 1), 16'h0, domain));
            2: send(data_beat(page_address(page, line, 1), partial_enable(), domain ^ 8'h01));
            default: send(data_beat(page_address(page, line, 1) | 52'h4, partial_enable(), domain));
          endcase
          wait_ingress_idle();
          wait_cycles(24 + TimeoutSlack + 10);
          if (!lines_of.exists(address) || lines_of[address].size() < 1) fail($sformatf("line %h did not leave", address));
          if (kind >= 2) drain_log();
        end
      end
      timeout_check = 1'b0;
      checkpoint("lone beat sweep");

      // one line rewritten at one beat a cycle for ten TIMEOUT periods
      note("one line rewritten for ten TIMEOUT periods");
      set_timeout(16);
      page = pages[2];
      domain = domains[2];
      address = page_address(page, 5, 0) >> 6;
      for (int i = 0; i < 160; i++) send(data_beat(page_address(page, 5, i % 4), 16'hFFFF, domain));
      wait_ingress_idle();
      wait_egress_quiet(40);
      total = 0;
      foreach (lines_of[address][k]) begin
        line = lines_of[address][k];
        total += lines[line].beat_count;
        if (lines[line].mask != '1 || lines[line].beat_count < 4 || lines[line].beat_count > 8) begin
          fail($sformatf("rewritten line left with %0d beats and mask %h", lines[line].beat_count, lines[line].mask));
        end
      end
      note($sformatf("160 full beats left in %0d lines", lines_of[address].size()));
      if (total != 160 || lines_of[address].size() < 20) fail($sformatf("160 beats left in %0d lines", lines_of[address].size()));

      // the same with a line that never fills: timeout releases continue
      timeout_check = 1'b1;
      address = page_address(page, 6, 0) >> 6;
      for (int i = 0; i < 160; i++) send(data_beat(page_address(page, 6, i % 2), partial_enable(), domain));
      wait_ingress_idle();
      wait_egress_quiet(40);
      foreach (lines_of[address][k]) begin
        if (lines[lines_of[address][k]].beat_count > 16 + 10) begin
          fail($sformatf("partial rewritten line held %0d beats with TIMEOUT 16", lines[lines_of[address][k]].beat_count));
        end
      end
      note($sformatf("160 partial beats left in %0d lines", lines_of[address].size()));
      if (lines_of[address].size() < 5) fail("a partial line rewritten every cycle was not released by its timeout");
      timeout_check = 1'b0;
      checkpoint("rewritten line");

      // a partial release stall between the allocating beat and a beat two behind
      note("partial release stall between beats A and B of one line");
      set_timeout(30);
      page = pages[3];
      domain = domains[3];
      for (int delta = -8; delta <= 8; delta++) begin
        line = 3 * (delta + 8);
        send(data_beat(page_address(page, line, 0), partial_enable(), domain));
        wait_ingress_idle();
        accept = last_accept_cycle;
        wait_until_cycle(accept + 30 + delta);
        address = page_address(page, line + 1, 0) >> 6;
        send(data_beat(page_address(page, line + 1, 0), partial_enable(), domain));
        send(data_beat(page_address(page, line + 2, 0), partial_enable(), domain));
        send(data_beat(page_address(page, line + 1, 1), partial_enable(), domain));
        wait_ingress_idle();
        wait_cycles(30 + TimeoutSlack + 10);
        if (!lines_of.exists(address) || lines_of[address].size() != 1 || lines[lines_of[address][0]].beat_count != 2) begin
          fail($sformatf("beats A and B of line %h did not leave as one line (offset %0d)", address, delta));
        end
      end
      checkpoint("release stall");
    endtask

    // Open one partial line with TIMEOUT 0, and write a TIMEOUT below its age once it is that old
    static task expect_prompt_timeout(int page_index, int age, int value);
      static logic [45:0] address;
      static int count, accept, serial, written;
      note($sformatf("TIMEOUT %0d written under a line open for %0d cycles", value, age));
      set_timeout(0);
      count = lines.size();
      address = page_address(pages[page_index], 9, 0) >> 6;
      send(data_beat(page_address(pages[page_index], 9, 1), partial_enable(), domains[page_index]));
      wait_ingress_idle();
      accept = last_accept_cycle;
      wait_until_cycle(accept + age);
      if (lines.size() != count) begin
        fail($sformatf("partial line %h left at cycle %0d while TIMEOUT is 0", address, lines[count].cycle));
      end
      align_cfg();
      serial = axi_start(1'b1, RegTimeout, 32'(value));
      axi_wait(serial);
      written = axi_handshake_cycle[serial];
      while (lines.size() == count && cycle <= written + AgeSlack) tick();
      if (lines.size() == count) begin
        fail($sformatf("partial line %h open for %0d cycles did not leave within %0d cycles of the write of TIMEOUT %0d at cycle %0d",
                       address, written - accept, AgeSlack, value, written));
      end else if (lines[count].cycle <= written) begin
        fail($sformatf("partial line %h left at cycle %0d, before TIMEOUT %0d was written at cycle %0d", address, lines[count].cycle,
                       value, written));
      end else begin
        note($sformatf("line left %0d cycles after the write of TIMEOUT", lines[count].cycle - written));
      end
    endtask

    // Timeout of lines open for more than 65,535 cycles
    static task test_timeout_age();
      static logic [45:0] address;
      static int count, accept;
      bring_up(random_128());
      grant_pages();

      // TIMEOUT at its maximum: the line leaves once it has been open for 65,536 cycles
      note("one partial line at TIMEOUT 65535");
      set_timeout(65535);
      count = lines.size();
      address = page_address(pages[0], 7, 0) >> 6;
      send(data_beat(page_address(pages[0], 7, 2), 16'h00FF, domains[0]));
      wait_ingress_idle();
      accept = last_accept_cycle;
      while (lines.size() == count && cycle <= accept + 65536 + AgeSlack) tick();
      if (lines.size() == count) begin
        fail($sformatf("partial line %h, its beat taken at cycle %0d, had not left %0d cycles later with TIMEOUT 65535", address, accept,
                       65536 + AgeSlack));
      end else if (lines[count].cycle <= accept + 65535) begin
        fail($sformatf("partial line %h left %0d cycles after its beat was taken, before its age passed TIMEOUT 65535", address,
                       lines[count].cycle - accept));
      end else begin
        note($sformatf("line left %0d cycles after its beat was taken", lines[count].cycle - accept));
      end

      // Lines open past one, two and three wraps of a 16-bit age and one wrap of a 17-bit age. Each TIMEOUT
      // lies above the wrapped age, so only the full age releases the line at once.
      expect_prompt_timeout(1, 65581, 300);
      expect_prompt_timeout(2, 131172, 300);
      expect_prompt_timeout(3, 140000, 10000);
      expect_prompt_timeout(4, 196700, 300);
      checkpoint("timeout age");
    endtask

    // Capacity release
    static task test_capacity();
      static logic [39:0] page;
      static logic [7:0] domain;
      static logic [45:0] address;
      static int count, first;
      bring_up(random_128());
      grant_pages();
      set_timeout(0);

      // forty partial lines: the oldest leave while thirty or more are open
      note("forty partial lines with TIMEOUT 0");
      allocation_order_check = 1'b1;
      count = lines.size();
      for (int i = 0; i < 40; i++) begin
        page = pages[i / 8];
        send(data_beat(page_address(page, i % 8, 0), partial_enable(), domains[i / 8]));
      end
      wait_ingress_idle();
      wait_egress_quiet(100);
      if (lines.size() - count != 11) fail($sformatf("%0d lines left for 40 open partial lines, expected 11", lines.size() - count));
      allocation_order_check = 1'b0;

      // beats to lines still open merge into them
      count = lines.size();
      for (int i = 11; i < 40; i++) begin
        send(data_beat(page_address(pages[i / 8], i % 8, 1), partial_enable(), domains[i / 8]));
      end
      wait_ingress_idle();
      wait_cycles(100);
      if (lines.size() != count) fail("a hit on an open line released a line");
      flush_all();
      for (int i = 0; i < 40; i++) begin
        address = page_address(pages[i / 8], i % 8, 0) >> 6;
        if (lines_of[address].size() != 1) fail($sformatf("line %h left %0d times", address, lines_of[address].size()));
      end
      checkpoint("capacity");

      // a capacity release stall between beats A and B of one line
      note("capacity release stall between beats A and B of one line");
      for (int variant = 0; variant < 4; variant++) begin
        for (int i = 0; i < 28; i++) send(data_beat(page_address(pages[i / 8], 8 + i % 8, 2), partial_enable(), domains[i / 8]));
        for (int i = 0; i < variant; i++) send(data_beat(page_address(pages[5], 20 + i, 2), partial_enable(), domains[5]));
        address = page_address(pages[6], 30, 0) >> 6;
        send(data_beat(page_address(pages[6], 30, 0), partial_enable(), domains[6]));
        send(data_beat(page_address(pages[7], 30, 0), partial_enable(), domains[7]));
        send(data_beat(page_address(pages[6], 30, 1), partial_enable(), domains[6]));
        wait_ingress_idle();
        wait_cycles(20);
        flush_all();
        if (lines_of[address].size() != 1 || lines[lines_of[address][0]].beat_count != 2) begin
          fail($sformatf("beats A and B of line %h did not leave as one line (variant %0d)", address, variant));
        end
        lines_of.delete(address);
      end
      checkpoint("capacity stall");

      // younger lines leave full, then capacity releases still take the oldest open line
      note("capacity releases in age order after younger lines left");
      for (int i = 0; i < 28; i++) begin
        send(data_beat(page_address(pages[i % 8], 40 + i / 8, 0), (i % 5 == 4) ? 16'hFFFF : partial_enable(), domains[i % 8]));
      end
      wait_ingress_idle();
      wait_cycles(20);
      for (int i = 4; i < 28; i += 5) begin
        for (int q = 1; q < 4; q++) send(data_beat(page_address(pages[i % 8], 40 + i / 8, q), 16'hFFFF, domains[i % 8]));
      end
      wait_ingress_idle();
      wait_egress_quiet(40);
      first = lines.size();
      for (int j = 0; j < 12; j++) send(data_beat(page_address(pages[j % 8], 50 + j / 8, 1), partial_enable(), domains[j % 8]));
      wait_ingress_idle();
      wait_egress_quiet(60);

      // 23 lines stay open and 12 more are allocated, so six of the oldest leave, skipping line 4
      if (lines.size() - first != 6) fail($sformatf("%0d capacity releases for 35 open lines, expected 6", lines.size() - first));
      count = 0;
      for (int i = 0; i < 28 && count < 6 && first + count < lines.size(); i++) begin
        if (i % 5 == 4) continue;
        address = page_address(pages[i % 8], 40 + i / 8, 0) >> 6;
        if (lines[first + count].line_address != address) begin
          fail($sformatf("capacity release %0d took line %h, the oldest open line was %h", count,
                         lines[first + count].line_address, address));
        end
        count++;
      end
      checkpoint("capacity age order");

      // capacity and timeout releases keep the age order while full lines leave from random places in it
      note("age order of partial lines with full lines closing anywhere in it");
      set_timeout(160);
      out_ready_mode = 2;
      out_ready_percent = 80;
      partial_order_check = 1'b1;
      count = 0;
      for (int round = 0; round < 40; round++) begin
        for (int i = 0; i < 1 + random_below(12); i++) begin
          send(data_beat(page_address(pages[count % 8], 16 + (count / 8) % 40, random_below(4)), partial_enable(),
                         domains[count % 8]), random_below(3));
          count++;
        end
        for (int i = 0; i < random_below(4); i++) begin
          first = count - 1 - random_below(count < 24 ? count : 24);
          for (int q = 0; q < 4; q++) begin
            send(data_beat(page_address(pages[first % 8], 16 + (first / 8) % 40, q), 16'hFFFF, domains[first % 8]));
          end
        end
        wait_ingress_idle();
        wait_cycles(random_below(40));
      end
      wait_cycles(160 + TimeoutSlack);
      wait_egress_quiet(40);
      partial_order_check = 1'b0;
      set_timeout(0);
      out_ready_mode = 0;
      checkpoint("age order with full lines");

      // every slot holds a full line while egress is blocked
      note("all slots filled with full lines under back-pressure");
      out_ready_mode = 1;
      first = lines.size();
      stream_lines(1, 48, pages, domains, 0, stray_page);
      wait_cycles(400);
      out_ready_mode = 0;
      wait_lines(first + 48);
      check_stream_lines(first, 48);

      // four interleaved streams after every slot has held a full line
      note("four interleaved full-line streams over reused slots");
      full_order_check = 1'b1;
      wait_egress_quiet(32);
      first = lines.size();
      stream_lines(4, 32, pages, domains, 0, stray_page);
      wait_lines(first + 128);
      check_stream_lines(first, 128);
      full_order_check = 1'b0;
      checkpoint("slot reuse");

      // no free line: allocation stalls and nothing is lost
      note("capacity releases that cannot be dispatched");
      out_ready_mode = 1;
      for (int i = 0; i < 60; i++) begin
        send(data_beat(page_address(pages[i % 8], 32 + i / 8, 3), partial_enable(), domains[i % 8]));
      end
      wait_cycles(600);
      if (ingress_idle()) fail("ingress accepted 60 new lines with egress blocked and no line free");
      out_ready_mode = 0;
      wait_ingress_idle();

      // mixed hits, allocations and releases with random back-pressure
      note("random partial and full lines over 64 addresses");
      out_ready_mode = 2;
      out_ready_percent = 50;
      random_traffic(600, 8, 30, 0, 20);
      wait_ingress_idle();
      checkpoint("capacity mixed");
    endtask

    // Fences
    static task test_fence();
      static int open_counts [4] = '{0, 1, 5, 20};
      static int count, page;
      static logic [45:0] address;
      bring_up(random_128());
      grant_pages();
      set_timeout(0);

      // open lines, a fence, then beats to the same lines right behind it
      foreach (open_counts[n]) begin
        note($sformatf("fence over %0d open lines", open_counts[n]));
        for (int i = 0; i < open_counts[n]; i++) begin
          send(data_beat(page_address(pages[i % 8], i / 8, 0), partial_enable(), domains[i % 8]));
        end
        wait_ingress_idle();
        wait_cycles(10);
        fence_minimum_low = open_counts[n];
        send(fence_beat(n % 2 == 1));
        for (int i = 0; i < open_counts[n]; i++) begin
          send(data_beat(page_address(pages[i % 8], i / 8, 1), partial_enable(), domains[i % 8]));
        end
        wait_ingress_idle();
        flush_all();
        for (int i = 0; i < open_counts[n]; i++) begin
          address = page_address(pages[i % 8], i / 8, 0) >> 6;
          if (lines_of[address].size() != 2) fail($sformatf("line %h left %0d times around a fence", address, lines_of[address].size()));
          lines_of.delete(address);
        end
        order_checks();
      end
      checkpoint("fence over open lines");

      // fences back to back and fences with noisy fields
      note("fences back to back");
      for (int i = 0; i < 3; i++) send(fence_beat(1'b1));
      random_traffic(40, 4, 30, 0, 0);
      for (int i = 0; i < 3; i++) send(fence_beat(1'b1));
      random_traffic(40, 4, 30, 0, 0);
      wait_ingress_idle();
      checkpoint("fences back to back");

      // a fence under back-pressure retires once its lines are closed
      note("fence with egress blocked");
      out_ready_mode = 1;
      for (int i = 0; i < 8; i++) send(data_beat(page_address(pages[i], 9, 2), partial_enable(), domains[i]));
      wait_ingress_idle();
      fence_minimum_low = 8;
      send(fence_beat());
      for (int i = 0; i < 8; i++) send(data_beat(page_address(pages[i], 9, 3), partial_enable(), domains[i]));
      wait_ingress_idle();
      wait_cycles(200);
      out_ready_mode = 0;
      wait_egress_quiet();
      order_checks();

      // fences inside full-line streams and random traffic with back-pressure
      note("fences within streams under random back-pressure");
      out_ready_mode = 2;
      out_ready_percent = 60;
      set_timeout(100);
      for (int round = 0; round < 12; round++) begin
        random_traffic(30, 16, 50, 10, 10);
        send(fence_beat(random_percent(50)), random_below(3));
      end
      wait_ingress_idle();
      checkpoint("fences in traffic", 1'b1);
    endtask

    // Measure from valid to handshake of a register write
    static task measure_write_latency(logic [11:0] address, logic [31:0] data);
      static int serial, start;
      wait_cycles(4);
      align_cfg();
      start = cycle;
      serial = axi_start(1'b1, address, data);
      axi_wait(serial);
      write_latency = axi_handshake_cycle[serial] - start;
      note($sformatf("control port write handshake %0d cycles after valid", write_latency));
    endtask

    // Start a CMD write at one cycle and send beats from another
    static task command_with_beats(int op, int command_cycle, int beat_cycle, beat_t beats_to_send[$], int gap,
                                      output int serial);
      static int last;
      static int started;
      started = -1;
      last = (command_cycle > beat_cycle) ? command_cycle : beat_cycle;
      while (cycle <= last) begin
        if (cycle == command_cycle) started = axi_start(1'b1, RegCmd, 32'(op));
        if (cycle == beat_cycle) begin
          foreach (beats_to_send[i]) send(beats_to_send[i], i == 0 ? 0 : gap);
        end
        if (cycle < last) tick();
        else last = -1;
      end
      axi_wait(started);
      serial = started;
    endtask

    // Queue beats to a page of another set, so that the beats ahead of them reach their verdict
    static function void push_trailing(int page_index, int line_base);
      for (int i = 0; i < VerdictBeats; i++) begin
        send(data_beat(page_address(pages[page_index], line_base + i / 4, i % 4), partial_enable(), domains[page_index]));
      end
    endfunction

    static function int find_beat(int request);
      for (int i = beats.size() - 1; i >= 0; i--) begin
        if (beats[i].epoch == epoch && !beats[i].beat.fence && beats[i].beat.request == 16'(request)) return i;
      end
      return -1;
    endfunction

    // Keep egress blocked with full lines in every engine and in the egress queue
    static task block_egress(logic [39:0] page, logic [7:0] domain, int base);
      out_ready_mode = 1;
      for (int g = 0; g < 12; g++) begin
        for (int q = 0; q < 4; q++) send(data_beat(page_address(page, base + g, q), 16'hFFFF, domain));
      end
      wait_ingress_idle();
      wait_cycles(60);
    endtask

    static task test_revoke();
      static logic [39:0] page_p, page_q;
      static logic [7:0] domain_p, domain_q, domain_new;
      static logic [31:0] status;
      static beat_t burst[$];
      static int offsets [8] = '{-6, -3, 0, 2, 4, 6, 9, 14};
      static int serial, command_cycle, request_b, index_b, revoked_seen, target, count;
      static logic [7:0] granted;
      bring_up(random_128());
      grant_pages();
      set_timeout(65535);
      page_p = pages[0];
      domain_p = domains[0];
      page_q = pages[1];
      domain_q = domains[1];
      measure_write_latency(RegRevokeLo, page_p[31:0]);
      csr_write(RegRevokeHi, {24'h0, page_p[39:32]});

      // revocation swept around a beat that hits an open line of the page
      note("revocation swept from -10 to +12 cycles around a beat to the page");
      revoked_seen = 0;
      for (int offset = -10; offset <= 12; offset++) begin
        send(data_beat(page_address(page_p, 0, 0), partial_enable(), domain_p));
        send(data_beat(page_address(page_p, 1, 1), partial_enable(), domain_p));
        send(data_beat(page_address(page_q, offset + 10, 0), partial_enable(), domain_q));
        wait_ingress_idle();
        wait_cycles(12);
        align_cfg();
        command_cycle = cycle + 16;
        request_b = request_counter;
        burst.delete();
        burst.push_back(data_beat(page_address(page_p, 0, 2), partial_enable(), domain_p));
        command_with_beats(OpRevoke, command_cycle, command_cycle + write_latency + offset, burst, 0, serial);
        push_trailing(2, 50);
        cmd_wait_done(status);
        wait_cycles(60);
        send(data_beat(page_address(page_p, 2, 0), partial_enable(), domain_p));
        wait_ingress_idle();
        wait_cycles(70);
        drain_log();
        index_b = find_beat(request_b);
        if (index_b < 0) begin
          fail("bench: swept beat not found");
        end else begin
          note($sformatf("beat %0d cycles from the CMD handshake: outcome %0d", beats[index_b].accept_cycle - axi_handshake_cycle[serial],
                         beats[index_b].outcome));
          if (beats[index_b].outcome == ReasonRevoked) revoked_seen++;
        end
        flush_all();
        grant(page_p, domain_p);
      end
      if (revoked_seen == 0) fail("no offset of the revocation sweep dropped the beat as revoked");
      checkpoint("revocation sweep");

      // slots freed by a revocation are taken by other lines; later commands must not wait for them
      note("commands with other lines open in the slots of a revoked page");
      send(data_beat(page_address(page_p, 4, 0), partial_enable(), domain_p));
      send(data_beat(page_address(page_p, 5, 0), partial_enable(), domain_p));
      wait_ingress_idle();
      wait_cycles(10);
      revoke(page_p);
      wait_egress_quiet(40);
      for (int i = 0; i < 3; i++) send(data_beat(page_address(page_q, 40 + i, 1), partial_enable(), domain_q));
      wait_ingress_idle();
      count = lines.size();
      wait_cycles(100);
      csr_write(RegRevokeLo, pages[5][31:0]);
      csr_write(RegRevokeHi, {24'h0, pages[5][39:32]});
      csr_write(RegCmd, OpRevoke);
      cmd_wait_done(status, 300);
      csr_write(RegTableIndex, {24'h0, pages[6][7:0]});
      csr_write(RegTableWdataLo, pages[6][39:8]);
      csr_write(RegTableWdataHi, {7'h0, 1'b1, 16'hFFFF, domains[6]});
      csr_write(RegCmd, OpTableWrite);
      cmd_wait_done(status, 300);
      wait_cycles(100);
      if (lines.size() != count) fail("an open line of another page left after the revocation that freed its slot");
      grant(page_p, domain_p);
      grant(pages[5], domains[5]);
      checkpoint("commands beside open lines");

      // ownership change of a page whose partial line is open
      note("table write giving a page with an open line to another domain");
      domain_new = domain_p ^ 8'h5A;
      foreach (offsets[k]) begin
        send(data_beat(page_address(page_p, 3, 0), partial_enable(), domain_p));
        wait_ingress_idle();
        wait_cycles(10);
        csr_write(RegTableIndex, {24'h0, page_p[7:0]});
        csr_write(RegTableWdataLo, page_p[39:8]);
        csr_write(RegTableWdataHi, {7'h0, 1'b1, 16'hFFFF, domain_new});
        align_cfg();
        command_cycle = cycle + 8;
        burst.delete();
        for (int i = 0; i < 6; i++) burst.push_back(data_beat(page_address(page_p, 3, 1 + i % 2), partial_enable(), domain_new));
        command_with_beats(OpTableWrite, command_cycle, command_cycle + write_latency + offsets[k], burst, 1, serial);
        push_trailing(2, 50);
        cmd_wait_done(status);
        send(data_beat(page_address(page_p, 3, 2), partial_enable(), domain_new));
        wait_ingress_idle();
        wait_cycles(70);
        drain_log();
        flush_all();
        grant(page_p, domain_p);
      end
      checkpoint("ownership change");

      // table writes while traffic flows to the other pages
      note("table writes during traffic");
      granted = 8'hFF;
      for (int step = 0; step < 6; step++) begin
        target = 2 + step % 4;
        random_traffic(60, 8, 40, 0, 30, granted & ~(8'h1 << target));
        for (int i = 0; i < 4; i++) send(data_beat(page_address(pages[target], i, random_below(4)), partial_enable(), domains[target]), 3);
        case (step)
          0: begin
            grant(pages[target], domains[target], 16'h0F0F);
            granted[target] = 1'b0;
          end
          1: begin
            domains[target] = domains[target] ^ 8'h33;
            grant(pages[target], domains[target]);
          end
          2: begin
            table_write(int'(pages[target][7:0]), 0, table_entry(pages[target], domains[target], 16'hFFFF, 1'b0));
            granted[target] = 1'b0;
          end
          3: begin
            revoke(pages[target]);
            granted[target] = 1'b0;
          end
          4: grant(new_page(int'(pages[target][7:0])), 8'h99, 16'hFFFF, 1);
          default: table_check(int'(pages[target][7:0]), 0);
        endcase
        wait_ingress_idle();
        wait_cycles(70);
        drain_log();
      end
      regrant_pages();
      checkpoint("table writes in traffic");

      // a revocation held by blocked egress across a cfg reset
      note("revocation pending across a cfg reset");
      block_egress(pages[4], domains[4], 0);
      send(data_beat(page_address(page_p, 10, 0), partial_enable(), domain_p));
      send(data_beat(page_address(page_p, 11, 1), partial_enable(), domain_p));
      wait_ingress_idle();
      wait_cycles(10);
      csr_write(RegRevokeLo, page_p[31:0]);
      csr_write(RegRevokeHi, {24'h0, page_p[39:32]});
      csr_write(RegCmd, OpRevoke);
      wait_cycles(40);
      csr_read(RegStatus, status);
      if (status[StatusCmdDone] || !status[StatusCmdBusy]) begin
        fail($sformatf("STATUS %h while a revocation waits for its lines to be dispatched", status));
      end
      cmd_expect_busy = 1'b1;
      csr_write(RegCmd, OpLogPop);
      cmd_expect_busy = 1'b0;
      csr_read(RegStatus, status);
      if (!status[StatusCmdError]) fail("STATUS.CMD_ERROR not set by a CMD write while busy");
      cfg_reset(2);
      serial = axi_start(1'b0, RegId);
      wait_cycles(200);
      if (axi_finished.exists(serial)) begin
        fail("control port took a transfer after a cfg reset while a revocation with lines inside was still running");
      end
      out_ready_mode = 0;
      axi_wait(serial);
      if (axi_read_data[serial] !== IdValue) fail($sformatf("ID reads %h", axi_read_data[serial]));
      request_window_end(1'b1);
      csr_read(RegStatus, status);
      if (status[StatusCmdDone]) fail("STATUS.CMD_DONE set after a cfg reset for a command written before it");
      set_timeout(65535);
      table_check(int'(page_p[7:0]), 0);

      // a new revocation right after must not take the old completion
      note("revocation after the cfg reset");
      block_egress(pages[4], domains[4], 12);
      send(data_beat(page_address(page_q, 20, 0), partial_enable(), domain_q));
      send(data_beat(page_address(page_q, 21, 3), partial_enable(), domain_q));
      wait_ingress_idle();
      wait_cycles(10);
      csr_write(RegRevokeLo, page_q[31:0]);
      csr_write(RegRevokeHi, {24'h0, page_q[39:32]});
      csr_write(RegCmd, OpRevoke);
      repeat (5) begin
        wait_cycles(30);
        csr_read(RegStatus, status);
        if (status[StatusCmdDone]) fail("revocation reported done while its lines are still inside");
      end
      out_ready_mode = 0;
      cmd_wait_done(status);
      wait_egress_quiet();
      regrant_pages();

      // a revocation pending across a core reset completes after the sweep
      note("revocation pending across a core reset");
      block_egress(pages[4], domains[4], 24);
      send(data_beat(page_address(page_p, 30, 0), partial_enable(), domain_p));
      send(data_beat(page_address(page_p, 31, 2), partial_enable(), domain_p));
      wait_ingress_idle();
      wait_cycles(10);
      csr_write(RegRevokeLo, page_p[31:0]);
      csr_write(RegRevokeHi, {24'h0, page_p[39:32]});
      csr_write(RegCmd, OpRevoke);
      wait_cycles(40);
      core_reset(8, random_128());
      out_ready_mode = 0;
      cmd_wait_done(status, 4000);
      regrant_pages();
      random_traffic(200, 8, 40, 0, 20);
      wait_ingress_idle();
      checkpoint("revocation across resets");
    endtask

    // Write the table operands of one entry and start its TABLE_WRITE without waiting
    static task table_write_operands(int set, int way, logic [63:0] entry);
      csr_write(RegTableIndex, {23'h0, 1'(way), 8'(set)});
      csr_write(RegTableWdataLo, entry[31:0]);
      csr_write(RegTableWdataHi, entry[63:32]);
    endtask

    // Poll STATUS while egress is held and require the command to keep running
    static task expect_cmd_waiting(int polls, string what);
      static logic [31:0] status;
      repeat (polls) begin
        wait_cycles(40);
        csr_read(RegStatus, status);
        if (status[StatusCmdDone] || !status[StatusCmdBusy]) begin
          fail($sformatf("STATUS %h at cycle %0d: command done while %s", status, last_read_handshake, what));
        end
        narrow_request_cycle = last_read_handshake;
      end
    endtask

    static function bit line_left_by(logic [45:0] address, int bound);
      if (!lines_of.exists(address)) return 1'b0;
      foreach (lines_of[address][k]) begin
        if (lines[lines_of[address][k]].last_cycle <= bound) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Flush of lines deep in the age order, then timeout of the rest
    // The first beat of line i is taken about seven cycles after that of line i - 1, so that the timeout
    // releases come no faster than the engines take lines and each stays within TimeoutSlack.
    static task flush_deep_lines(logic [39:0] page_p, logic [7:0] domain_p);
      static int open_counts [7] = '{9, 12, 15, 20, 27, 29, 28};
      static logic [31:0] flushed [7] = '{32'h80, 32'h608, 32'h2000, 32'h40000, 32'h2000000, 32'hA000000, 32'h4000100};
      static logic [45:0] opened[$];
      static logic [31:0] status;
      static logic [39:0] page;
      static logic [7:0] domain;
      static int first, flushed_count, kept, done_cycle, oldest_kept, youngest_kept;
      set_timeout(700);
      for (int variant = 0; variant < 7; variant++) begin
        note($sformatf("%0s of a page with lines at age positions %h of %0d open lines", (variant % 2 == 0) ? "REVOKE" : "TABLE_WRITE",
                       flushed[variant], open_counts[variant]));
        first = lines.size();
        opened.delete();
        flushed_count = 0;
        oldest_kept = -1;
        youngest_kept = -1;

        // open the lines oldest first, one partial beat each
        for (int i = 0; i < open_counts[variant]; i++) begin
          if (flushed[variant][i]) begin
            page = page_p;
            domain = domain_p;
            flushed_count++;
          end else begin
            page = pages[1 + i % 7];
            domain = domains[1 + i % 7];
            if (oldest_kept < 0) oldest_kept = i;
            youngest_kept = i;
          end
          opened.push_back(page_address(page, 32 + i, 0) >> 6);
          send(data_beat(page_address(page, 32 + i, i % 4), partial_enable(), domain), (i == 0) ? 0 : 6);
        end
        wait_ingress_idle();
        wait_cycles(10);
        if (lines.size() != first) fail($sformatf("%0d lines left before any release was due", lines.size() - first));

        // flush the page with egress blocked
        out_ready_mode = 1;
        if (variant % 2 == 0) begin
          csr_write(RegRevokeLo, page_p[31:0]);
          csr_write(RegRevokeHi, {24'h0, page_p[39:32]});
        end else begin
          table_write_operands(int'(page_p[7:0]), 0, table_entry(page_p, domain_p ^ 8'h3C, 16'hFFFF, 1'b1));
        end
        csr_write(RegCmd, (variant % 2 == 0) ? OpRevoke : OpTableWrite);
        expect_cmd_waiting(2, "the flushed lines wait in egress with out_ready low");
        out_ready_mode = 0;
        cmd_wait_done(status);
        done_cycle = last_read_complete;

        // check that only the flushed lines left, each before CMD_DONE was read
        foreach (opened[i]) begin
          if (flushed[variant][i] && !line_left_by(opened[i], done_cycle)) begin
            fail($sformatf("CMD_DONE read at cycle %0d before flushed line %h at age position %0d of %0d had left egress",
                           done_cycle, opened[i], i, open_counts[variant]));
          end
        end
        if (lines.size() - first != flushed_count) begin
          fail($sformatf("%0d lines left by CMD_DONE, expected the %0d flushed lines alone", lines.size() - first, flushed_count));
        end

        // time out the rest and two new lines, oldest first, after more beats merge into them
        timeout_check = 1'b1;
        allocation_order_check = 1'b1;
        allocation_order_last = -1;
        send(data_beat(page_address(pages[1 + oldest_kept % 7], 32 + oldest_kept, 1), partial_enable(), domains[1 + oldest_kept % 7]));
        send(data_beat(page_address(pages[1 + youngest_kept % 7], 32 + youngest_kept, 2), partial_enable(),
                       domains[1 + youngest_kept % 7]), 3);
        for (int j = 0; j < 2; j++) begin
          opened.push_back(page_address(pages[1 + j], 62 + j, 0) >> 6);
          send(data_beat(page_address(pages[1 + j], 62 + j, 3), partial_enable(), domains[1 + j]), 5);
        end
        wait_ingress_idle();
        kept = open_counts[variant] - flushed_count + 2;
        wait_lines(first + open_counts[variant] + 2, 700 + TimeoutSlack + 8 * kept + 200);
        wait_egress_quiet(40);
        foreach (opened[i]) begin
          if (!lines_of.exists(opened[i]) || lines_of[opened[i]].size() != 1) begin
            fail($sformatf("line %h opened at age position %0d left %0d times", opened[i], i,
                           lines_of.exists(opened[i]) ? lines_of[opened[i]].size() : 0));
          end
          lines_of.delete(opened[i]);
        end
        timeout_check = 1'b0;
        allocation_order_check = 1'b0;
        note($sformatf("%0d flushed lines left by cycle %0d, %0d more by timeout in age order", flushed_count, done_cycle, kept));
        drain_log();
        grant(page_p, domain_p);
      end
      set_timeout(65535);
      checkpoint("deep flush");
    endtask

    // Flushing commands and egress, and one page held by two domains
    static task test_flush();
      static logic [39:0] page_p, page_q, line_page, page_d;
      static logic [7:0] domain_p, domain_q, line_domain, domain_0, domain_1;
      static logic [31:0] status;
      static logic [45:0] address;
      static beat_t burst[$];
      static int offsets [14] = '{-4, -2, 0, 1, 2, 3, 4, 5, 6, 8, 11, 16, 24, 40};
      static int serial, command_cycle, request_p, index, set, done_cycle;
      bring_up(random_128());
      grant_pages();
      page_p = pages[0];
      domain_p = domains[0];
      page_q = pages[1];
      domain_q = domains[1];
      measure_write_latency(RegTableIndex, 32'h0);

      // a line released by timeout before the command must leave egress before CMD_DONE
      note("flushing commands behind a timed-out line held in egress");
      set_timeout(8);
      for (int variant = 0; variant < 4; variant++) begin
        line_page = (variant % 2 == 0) ? page_p : page_q;
        line_domain = (variant % 2 == 0) ? domain_p : domain_q;
        address = page_address(line_page, 10 + variant, 0) >> 6;
        out_ready_mode = 1;
        send(data_beat(page_address(line_page, 10 + variant, random_below(4)), partial_enable(), line_domain));
        wait_ingress_idle();
        wait_cycles(60);
        if (variant < 2) begin
          csr_write(RegRevokeLo, page_p[31:0]);
          csr_write(RegRevokeHi, {24'h0, page_p[39:32]});
          csr_write(RegCmd, OpRevoke);
        end else begin
          table_write_operands(int'(page_p[7:0]), 0, table_entry(page_p, domain_p ^ 8'h3C, 16'hFFFF, 1'b1));
          csr_write(RegCmd, OpTableWrite);
        end

        // a beat of the flushed page while the command waits is dropped as revoked
        wait_cycles(20);
        request_p = request_counter;
        send(data_beat(page_address(page_p, 20 + variant, 0), partial_enable(), domain_p));
        push_trailing(2, 50);
        wait_ingress_idle();
        expect_cmd_waiting(6, $sformatf("the line %h released by timeout waits in egress with out_ready low", address));
        out_ready_mode = 0;
        cmd_wait_done(status);
        done_cycle = last_read_complete;
        if (!line_left_by(address, done_cycle)) begin
          fail($sformatf("CMD_DONE read at cycle %0d before the last beat of line %h, released by timeout before the command, was taken",
                         done_cycle, address));
        end
        wait_cycles(70);
        drain_log();
        index = find_beat(request_p);
        if (index < 0 || beats[index].outcome != ReasonRevoked) begin
          fail($sformatf("beat of the flushed page sent while the command waited ended with outcome %0d, expected %0d",
                         index < 0 ? -1 : beats[index].outcome, ReasonRevoked));
        end
        note($sformatf("variant %0d: line %h left at cycle %0d, CMD_DONE read at %0d", variant, address,
                       lines[lines_of[address][0]].last_cycle, done_cycle));
        grant(page_p, domain_p);
      end
      set_timeout(65535);
      checkpoint("commands behind egress");

      // flush lines deep in the age order with 9 to 29 lines open
      flush_deep_lines(page_p, domain_p);

      // way 0 (P, D0) and way 1 (P, D1): a D0 line is open when way 0 is invalidated, then D1 beats follow
      note("one page in both ways: way 0 invalidated under an open line of its domain");
      set = 200;
      page_d = new_page(set);
      domain_0 = 8'hA1;
      domain_1 = 8'hB6;
      grant(page_d, domain_1, 16'hFFFF, 1);
      for (int round = 0; round < 2; round++) begin
        foreach (offsets[k]) begin
          grant(page_d, domain_0, 16'hFFFF, 0);
          address = page_address(page_d, k, 0) >> 6;
          send(data_beat(page_address(page_d, k, 0), partial_enable(), domain_0));
          wait_ingress_idle();
          wait_cycles(10);
          table_write_operands(set, 0, table_entry(page_d, domain_0, 16'hFFFF, 1'b0));
          if (round == 1) out_ready_mode = 1;
          align_cfg();
          command_cycle = cycle + 8;
          burst.delete();
          burst.push_back(data_beat(page_address(page_d, k, 1), partial_enable(), domain_1));
          burst.push_back(data_beat(page_address(page_d, k, 0), partial_enable(), domain_1));
          command_with_beats(OpTableWrite, command_cycle, command_cycle + write_latency + offsets[k] + 20 * round, burst, 2,
                             serial);
          push_trailing(2, 50);
          if (round == 1) begin
            wait_cycles(60);
            out_ready_mode = 0;
          end
          cmd_wait_done(status);
          send(data_beat(page_address(page_d, k, 2), partial_enable(), domain_1));
          wait_ingress_idle();
          wait_cycles(70);
          drain_log();
          flush_all();
          note($sformatf("offset %0d: %0d line(s) of %h", offsets[k] + 20 * round,
                         lines_of.exists(address) ? lines_of[address].size() : 0, address));
          lines_of.delete(address);
        end
      end
      checkpoint("way 0 invalidated");

      // way 1 (P, D1) while D1 and D0 beats stream, then way 0 is written with (P, D0)
      note("one page in both ways: way 0 written while way 1's domain streams");
      set = 201;
      page_d = new_page(set);
      grant(page_d, domain_1, 16'hFFFF, 1);
      foreach (offsets[k]) begin
        table_write_operands(set, 0, table_entry(page_d, domain_0, 16'hFFFF, 1'b1));
        for (int i = 0; i < 2; i++) send(data_beat(page_address(page_d, 2 * k + i, 3), partial_enable(), domain_1));
        wait_ingress_idle();
        align_cfg();
        command_cycle = cycle + 8;
        burst.delete();
        for (int i = 0; i < 6; i++) begin
          burst.push_back(data_beat(page_address(page_d, 2 * k + i % 2, i % 3), partial_enable(), (i % 2 == 0) ? domain_1 : domain_0));
        end
        command_with_beats(OpTableWrite, command_cycle, command_cycle + write_latency + offsets[k] - 6, burst, 2, serial);
        push_trailing(2, 50);
        cmd_wait_done(status);
        send(data_beat(page_address(page_d, 2 * k, 3), partial_enable(), domain_0));
        wait_ingress_idle();
        wait_cycles(70);
        drain_log();
        flush_all();
        table_write(set, 0, 64'h0);
      end
      checkpoint("way 0 written over way 1");

      // random beats of both domains across repeated ownership flips of the duplicated page
      note("ownership flips of a page held in both ways");
      out_ready_mode = 2;
      out_ready_percent = 70;
      for (int step = 0; step < 8; step++) begin
        for (int i = 0; i < 4; i++) begin
          send(data_beat(page_address(page_d, random_below(4), random_below(4)), partial_enable(),
                         random_percent(50) ? domain_0 : domain_1), random_below(4));
        end
        table_write_operands(set, 0, table_entry(page_d, domain_0, 16'hFFFF, step % 2 == 0));
        csr_write(RegCmd, OpTableWrite);
        cmd_wait_done(status);
        wait_ingress_idle();
        wait_cycles(70);
        drain_log();
      end
      table_write(set, 0, 64'h0);
      checkpoint("ownership flips", 1'b1);
    endtask

    // Drop reasons, drop log, counters and registers
    static task test_drops();
      static logic [31:0] value;
      static logic [39:0] page_r, page_w, page_other;
      static int command_cycle, serial, attempt;
      static logic [31:0] status;
      static beat_t burst[$];
      bring_up(random_128());

      // registers
      note("register access with a slow response channel");
      axi_ready_percent = 50;
      csr_expect(RegId, IdValue);
      csr_expect(RegStatus, 32'h1, 32'h3F);
      csr_expect(RegCtrl, 32'h0, 32'h1);
      csr_expect(RegTimeout, 32'd512, 32'hFFFF);
      csr_write(RegCtrl, 32'h1);
      csr_expect(RegCtrl, 32'h1, 32'h1);
      csr_write(RegCtrl, 32'h0);
      csr_expect(RegCtrl, 32'h0, 32'h1);
      value = random_word();
      csr_write(RegTimeout, value);
      csr_expect(RegTimeout, value, 32'hFFFF);
      csr_write(RegTimeout, 32'h1234, 4'h3);
      csr_expect(RegTimeout, value, 32'hFFFF);
      value = random_word();
      csr_write(RegTableIndex, value);
      csr_expect(RegTableIndex, value, 32'h1FF);
      value = random_word();
      csr_write(RegTableWdataLo, value);
      csr_expect(RegTableWdataLo, value);
      value = random_word();
      csr_write(RegTableWdataHi, value);
      csr_expect(RegTableWdataHi, value, 32'h7FFFFFFF);
      value = random_word();
      csr_write(RegRevokeLo, value);
      csr_expect(RegRevokeLo, value);
      value = random_word();
      csr_write(RegRevokeHi, value);
      csr_expect(RegRevokeHi, value, 32'hFF);
      csr_expect(12'h03C, 32'h0);
      csr_expect(12'h060, 32'h0);
      csr_expect(12'h800, 32'h0);
      csr_expect(12'hFFC, 32'h0);
      csr_write(12'h060, random_word());
      csr_write(12'hFFC, random_word());
      csr_write(RegCtrl, 32'h1, 4'h1);
      csr_expect(RegCtrl, 32'h0, 32'h1);
      csr_write(RegTimeout, 32'd512);

      axi_ready_percent = 100;

      // two ways of one set and a sub-page bitmap
      grant_pages();
      grant(pages[1], domains[1], 16'h00FF);
      page_w = new_page(int'(pages[0][7:0]));
      grant(page_w, 8'h77, 16'hFFFF, 1);
      table_check(int'(pages[0][7:0]), 0);
      table_check(int'(pages[0][7:0]), 1);
      table_check(3, 0);
      table_check(3, 1);

      // one drop of each reason with passing beats between
      note("miss, domain, sub-page and malformed drops");
      page_other = new_page(int'(pages[0][7:0]));
      send(data_beat(page_address(pages[0], 0, 0), partial_enable(), domains[0]));
      send(data_beat(page_address(page_other, 0, 0), partial_enable(), domains[0]));
      send(data_beat(page_address(stray_page, 1, 1), partial_enable(), 8'h01));
      send(data_beat(page_address(pages[0], 0, 1), partial_enable(), domains[0] ^ 8'h01));
      send(data_beat(page_address(page_w, 4, 1), partial_enable(), 8'h78));
      send(data_beat(page_address(page_w, 4, 2), partial_enable(), 8'h77));
      send(data_beat(page_address(pages[1], 40, 0), partial_enable(), domains[1]));
      send(data_beat(page_address(pages[1], 4, 0), partial_enable(), domains[1]));
      send(data_beat(page_address(pages[0], 2, 0) | 52'h8, 16'hFFFF, domains[0]));
      send(data_beat(page_address(pages[0], 3, 0), 16'h0, domains[0]));
      send(data_beat(page_address(stray_page, 2, 0) | 52'h1, 16'h0, 8'h01));
      wait_ingress_idle();
      wait_cycles(70);
      drain_log();
      checkpoint("drop reasons");

      // parity error forced by CTRL.PARITY_INVERT on a table write
      note("parity drops");
      page_r = new_page(77);
      csr_write(RegCtrl, 32'h1);
      grant(page_r, 8'h44);
      csr_write(RegCtrl, 32'h0);
      table_check(77, 0);
      send(data_beat(page_address(page_r, 0, 0), partial_enable(), 8'h44));
      send(data_beat(page_address(new_page(77), 0, 0), partial_enable(), 8'h44));
      send(data_beat(page_address(page_r, 1, 0) | 52'h4, partial_enable(), 8'h44));
      wait_ingress_idle();
      wait_cycles(70);
      drain_log();
      grant(page_r, 8'h44);
      table_check(77, 0);
      send(data_beat(page_address(page_r, 2, 0), partial_enable(), 8'h44));
      wait_ingress_idle();
      checkpoint("parity");

      // beats of a page in flight when its entry is cleared
      note("revoked drops");
      attempt = 0;
      while (drop_count[ReasonRevoked] == 0 && attempt < 6) begin
        csr_write(RegRevokeLo, pages[2][31:0]);
        csr_write(RegRevokeHi, {24'h0, pages[2][39:32]});
        align_cfg();
        command_cycle = cycle + 8;
        burst.delete();
        for (int i = 0; i < 8; i++) burst.push_back(data_beat(page_address(pages[2], i, 0), partial_enable(), domains[2]));
        command_with_beats(OpRevoke, command_cycle, command_cycle - 2 + 4 * attempt, burst, 0, serial);
        push_trailing(3, 50);
        cmd_wait_done(status);
        wait_ingress_idle();
        wait_cycles(70);
        drain_log();
        grant(pages[2], domains[2]);
        attempt++;
      end
      if (drop_count[ReasonRevoked] == 0) fail("no beat in flight at a revocation was dropped as revoked");
      checkpoint("revoked drops");

      // beats of the other way of the set pass while a revocation clears way 0
      note("beats of another page of the set during a revocation");
      csr_write(RegRevokeLo, pages[0][31:0]);
      csr_write(RegRevokeHi, {24'h0, pages[0][39:32]});
      align_cfg();
      command_cycle = cycle + 8;
      burst.delete();
      for (int i = 0; i < 10; i++) burst.push_back(data_beat(page_address(page_w, 8 + i, 0), partial_enable(), 8'h77));
      command_with_beats(OpRevoke, command_cycle, command_cycle - 4, burst, 0, serial);
      cmd_wait_done(status);
      wait_ingress_idle();
      wait_cycles(70);
      drain_log();
      grant(pages[0], domains[0]);

      // beats of a page pass while its entry is read
      note("beats of a page during a table read");
      csr_write(RegTableIndex, {24'h0, pages[3][7:0]});
      align_cfg();
      command_cycle = cycle + 8;
      burst.delete();
      for (int i = 0; i < 10; i++) burst.push_back(data_beat(page_address(pages[3], 8 + i, 0), partial_enable(), domains[3]));
      command_with_beats(OpTableRead, command_cycle, command_cycle - 4, burst, 0, serial);
      cmd_wait_done(status);
      wait_ingress_idle();
      wait_cycles(70);
      drain_log();

      // TABLE_RDATA keeps the last TABLE_READ word through other commands
      note("TABLE_RDATA after other commands");
      table_check(int'(pages[3][7:0]), 0);
      grant(pages[4], domains[4]);
      revoke(stray_page);
      cmd_run(OpLogPop);
      csr_expect(RegTableRdataLo, table_model[pages[3][7:0]][0][31:0]);
      csr_expect(RegTableRdataHi, table_model[pages[3][7:0]][0][63:32]);
      checkpoint("commands with beats in flight");

      // more drops than the log holds
      note("drop log overflow");
      for (int i = 0; i < 12; i++) send(data_beat(page_address(stray_page, i, 0), partial_enable(), 8'h01));
      wait_ingress_idle();
      wait_cycles(70);
      drain_log(1'b1);
      cmd_run(OpLogPop);
      csr_expect(RegStatus, 32'h11, 32'h18);
      send(data_beat(page_address(stray_page, 20, 0), partial_enable(), 8'h01));
      send(data_beat(page_address(pages[3], 20, 0), partial_enable(), domains[3] ^ 8'h10));
      wait_ingress_idle();
      wait_cycles(70);
      csr_expect(RegStatus, 32'h18, 32'h18);
      drain_log();
      checkpoint("drop log overflow");
    endtask

    // Egress back-pressure and key changes
    static task test_backpressure();
      static int first;
      bring_up(random_128());
      grant_pages();
      set_timeout(64);

      note("egress blocked for 600 cycles under full and partial traffic");
      out_ready_mode = 1;
      stream_lines(4, 16, pages, domains, 0, stray_page);
      random_traffic(100, 16, 30, 0, 10);
      wait_cycles(600);
      out_ready_mode = 0;
      wait_ingress_idle();
      checkpoint("long back-pressure");

      note("random back-pressure");
      out_ready_mode = 2;
      out_ready_percent = 30;
      random_traffic(800, 16, 40, 5, 20);
      wait_ingress_idle();
      out_ready_percent = 85;
      random_traffic(400, 16, 60, 0, 5);
      wait_ingress_idle();
      checkpoint("random back-pressure", 1'b1);

      note("single-cycle ready pulses");
      out_ready_mode = 3;
      stream_lines(2, 16, pages, domains, 0, stray_page);
      random_traffic(100, 16, 30, 0, 10);
      wait_ingress_idle();
      wait_cycles(300);
      checkpoint("ready pulses");

      note("key change between lines");
      load_key(random_128());
      wait_cycles(5);
      stream_lines(2, 8, pages, domains, 0, stray_page);
      random_traffic(30, 8, 0, 0, 0);
      wait_ingress_idle();
      checkpoint("new key");

      note("key changes while lines are in flight");
      out_ready_mode = 2;
      out_ready_percent = 70;
      stream_lines(4, 32, pages, domains, 0, stray_page);
      wait_cycles(60);
      load_key(random_128());
      tick();
      load_key(random_128());
      tick();
      wait_cycles(50);
      load_key(random_128());
      wait_ingress_idle();
      checkpoint("key changes in flight");
    endtask

    // Leave beats, fences, back-pressure and register transfers in flight, with a command among them
    static function void random_start_stimulus();
      int target;
      logic [63:0] entry;
      out_ready_mode = 2;
      out_ready_percent = 20 + random_below(80);
      axi_ready_percent = 40 + random_below(61);
      random_traffic(100 + random_below(200), 1 + random_below(16), random_below(80), random_below(20), random_below(30));
      if (random_percent(50)) send(fence_beat(1'b1), random_below(3));
      random_traffic(60, 4, 50, 0, 10);
      void'(axi_start(1'b1, RegTimeout, 32'(4 + random_below(60))));
      target = random_below(8);
      if (random_percent(50)) begin
        void'(axi_start(1'b1, RegRevokeLo, pages[target][31:0]));
        void'(axi_start(1'b1, RegRevokeHi, {24'h0, pages[target][39:32]}));
        void'(axi_start(1'b1, RegCmd, OpRevoke));
      end else begin
        entry = table_entry(pages[target], domains[target] ^ 8'h21, 16'hFFFF, 1'b1);
        void'(axi_start(1'b1, RegTableIndex, {24'h0, pages[target][7:0]}));
        void'(axi_start(1'b1, RegTableWdataLo, entry[31:0]));
        void'(axi_start(1'b1, RegTableWdataHi, entry[63:32]));
        void'(axi_start(1'b1, RegCmd, OpTableWrite));
      end
      void'(axi_start(1'b0, RegStatus));
      void'(axi_start(1'b0, RegCntBeats));
    endfunction

    // Resets
    static task test_resets();
      static logic [39:0] page;
      static logic [31:0] status;
      static logic [63:0] entry, word, previous;
      static logic [45:0] address;
      static int serial, length, table_set, skew, count;
      static string outcome, which_name;
      static bit delivered;

      // both resets at their minimum length from a random state, then a table write in the first cfg cycle
      note("both resets at minimum length from power-up");
      core_rst_n_drive = 1'b0;
      cfg_rst_n_drive = 1'b0;
      wait_cycles(2);
      core_rst_n_drive = 1'b1;
      load_key(random_128());
      wait_cycles(2);
      cfg_rst_n_drive = 1'b1;
      page = new_page(255);
      entry = table_entry(page, 8'h5A, 16'hFFFF, 1'b1);
      serial = axi_start(1'b1, RegTableIndex, 32'h0FF);
      axi_wait(serial);
      note($sformatf("TABLE_INDEX write from the first cfg cycle taken at cycle %0d, sweep ended at %0d",
                     axi_handshake_cycle[serial], core_reset_rise + SweepCycles));
      csr_write(RegTableWdataLo, entry[31:0]);
      csr_write(RegTableWdataHi, entry[63:32]);
      cmd_run(OpTableWrite);
      wait_until_cycle(core_reset_rise + 300);
      address = page_address(page, 0, 0) >> 6;
      send(data_beat(page_address(page, 0, 0), partial_enable(), 8'h5A));
      flush_all();
      if (!lines_of.exists(address)) fail("beat to the page written right after reset did not reach egress");
      grant_pages();
      checkpoint("power-up");

      // both resets at minimum length from random mid-traffic states, with a command and transfers in flight
      for (int start = 0; start < 3; start++) begin
        note($sformatf("both resets at minimum length from random mid-traffic state %0d", start));
        random_start_stimulus();
        length = 20 + random_below(400);
        for (int i = 0; i < length; i++) begin
          if (random_percent(2)) load_key(random_128());
          tick();
        end
        align_cfg();
        skew = random_below(2);
        note($sformatf("resets after %0d cycles, core_rst_n %0d cycle(s) after cfg_rst_n", length, skew));
        cfg_rst_n_drive = 1'b0;
        if (skew == 1) tick();
        core_rst_n_drive = 1'b0;
        ingress_flush();
        request_window_end(1'b0);
        wait_cycles(2);
        core_rst_n_drive = 1'b1;
        load_key(random_128());
        wait_cycles(2 - skew);
        cfg_rst_n_drive = 1'b1;
        axi_ready_percent = 100;
        out_ready_mode = 0;
        page = new_page(255);
        entry = table_entry(page, 8'h5A, 16'hFFFF, 1'b1);
        serial = axi_start(1'b1, RegTableIndex, 32'h0FF);
        axi_wait(serial);
        if (axi_handshake_cycle[serial] < core_reset_rise + SweepCycles) fail("register write taken during the table sweep");
        csr_write(RegTableWdataLo, entry[31:0]);
        csr_write(RegTableWdataHi, entry[63:32]);
        cmd_run(OpTableWrite);
        wait_until_cycle(core_reset_rise + 300);
        address = page_address(page, 0, 0) >> 6;
        send(data_beat(page_address(page, 0, 0), partial_enable(), 8'h5A));
        flush_all();
        if (!lines_of.exists(address)) fail("beat to the page written right after the resets did not reach egress");
        csr_expect(RegTimeout, 32'd512, 32'hFFFF);
        grant_pages();
        checkpoint("after resets from a random state");
      end

      // core reset in the cycle of an egress handshake; the beat taken at that edge counts as delivered
      for (int which = 0; which < 2; which++) begin
        note($sformatf("core reset while egress takes beat %0d of a line", which));
        set_timeout(0);
        out_ready_mode = 0;
        stream_lines(2, 8, pages, domains, 0, stray_page);
        count = 0;
        while (!(out_valid === 1'b1 && out_last === 1'(which))) begin
          tick();
          count++;
          if (count > 2000) begin
            fail("no egress beat to reset under");
            break;
          end
        end
        count = lines.size();
        core_rst_n_drive = 1'b0;
        ingress_flush();
        tick();
        delivered = lines.size() > count;
        if (delivered && (which == 0 || !lines[count].matched)) fail("line taken at the reset edge does not match its beats");
        if (delivered) note("line delivered by the beat taken at the edge that sampled core_rst_n low");
        wait_cycles(2);
        core_rst_n_drive = 1'b1;
        load_key(random_128());
        wait_core_ready();
        regrant_pages();
        checkpoint("reset at an egress handshake");
      end

      // core reset alone in mid-traffic, a beat and a register read waiting for its end
      for (int round = 0; round < 2; round++) begin
        note("core reset in mid-traffic");
        table_check(int'(pages[1][7:0]), 0);
        word = table_model[pages[1][7:0]][0];
        out_ready_mode = 2;
        out_ready_percent = 60;
        random_traffic(300, 16, 40, 0, 10);
        wait_cycles(150 + random_below(50));
        core_rst_n_drive = 1'b0;
        ingress_flush();
        send(data_beat(page_address(pages[0], 1, 0), partial_enable(), domains[0]));
        length = (round == 0) ? 2 + random_below(11) : 40;
        wait_cycles(length);
        core_rst_n_drive = 1'b1;
        load_key(random_128());
        serial = axi_start(1'b0, RegStatus);
        wait_ingress_idle();
        axi_wait(serial);

        // a read taken before the cfg side has seen core_ready fall may still show the core not ready
        if (axi_handshake_cycle[serial] >= core_reset_fall + 6 && !axi_read_data[serial][StatusCoreReady]) begin
          fail("STATUS read after the sweep does not show CORE_READY");
        end
        wait_core_ready();
        out_ready_mode = 0;
        wait_cycles(80);
        drain_log();
        check_counters();
        csr_expect(RegTableRdataLo, word[31:0]);
        csr_expect(RegTableRdataHi, word[63:32]);
        table_check(int'(pages[0][7:0]), 0);
        regrant_pages();
        random_traffic(100, 8, 40, 0, 10);
        wait_ingress_idle();
        checkpoint("after core reset");
      end

      // cfg reset alone in mid-traffic with a register read in flight
      note("cfg reset in mid-traffic");
      set_timeout(100);
      out_ready_mode = 2;
      out_ready_percent = 60;
      random_traffic(300, 16, 40, 0, 10);
      wait_cycles(100);
      serial = axi_start(1'b0, RegStatus);
      wait_cycles(random_below(4));
      cfg_reset(2 + random_below(5));
      serial = axi_start(1'b0, RegTimeout);
      axi_wait(serial, 40);
      if (axi_read_data[serial][15:0] !== 16'd512) fail("TIMEOUT not at its reset value after a cfg reset");
      csr_expect(RegCtrl, 32'h0, 32'h1);
      wait_ingress_idle();
      checkpoint("after cfg reset");

      // each reset alone and both together at minimum length in mid-traffic
      for (int round = 0; round < 2; round++) begin
        for (int which = 0; which < 3; which++) begin
          which_name = (which == 0) ? "core reset" : (which == 1) ? "cfg reset" : "both resets";
          note($sformatf("%s at minimum length in mid-traffic", which_name));
          out_ready_mode = 2;
          out_ready_percent = 50;
          random_traffic(200, 16, 40, 0, 10);
          wait_cycles(40 + random_below(120));
          align_cfg();
          if (which == 1) begin
            cfg_reset(2);
          end else begin
            core_rst_n_drive = 1'b0;
            if (which == 2) cfg_rst_n_drive = 1'b0;
            ingress_flush();
            wait_cycles(2);
            core_rst_n_drive = 1'b1;
            load_key(random_128());
            wait_cycles(2);
            cfg_rst_n_drive = 1'b1;
            regrant_pages();
            random_traffic(60, 8, 40, 0, 10);
          end
          wait_ingress_idle();
          checkpoint("after minimum reset");
        end
      end

      // core reset at each cycle of a table write command
      note("core reset at each cycle of a command transfer");
      table_set = 99;
      for (int offset = 0; offset < 24; offset++) begin
        entry = table_entry({random_word(), 8'(table_set)}, 8'(offset), 16'hFFFF, 1'b1);
        csr_write(RegTableIndex, table_set);
        csr_write(RegTableWdataLo, entry[31:0]);
        csr_write(RegTableWdataHi, entry[63:32]);
        align_cfg();
        serial = axi_start(1'b1, RegCmd, OpTableWrite);
        while (!axi_handshake_cycle.exists(serial)) tick();
        wait_until_cycle(axi_handshake_cycle[serial] + 1 + offset);
        core_reset(2, random_128());
        cmd_wait_done(status, 4000);
        table_read(table_set, 0, word);
        if (word !== 64'h0 && word !== stored_word(entry, 1'b0)) begin
          fail($sformatf("table word %h after a core reset during its write of %h", word, entry));
        end
        table_model[table_set][0] = word;
        if (offset == 0 && word === 64'h0) fail("table write pending at a core reset was not executed after the sweep");
        outcome = (word == 64'h0) ? "swept" : "written";
        note($sformatf("core reset %0d cycles after the CMD write: entry %s", offset, outcome));
      end

      // cfg reset at each cfg cycle of a table write command
      note("cfg reset at each cycle of a command transfer");
      previous = table_model[table_set][0];
      for (int offset = 0; offset < 12; offset++) begin
        entry = table_entry({random_word(), 8'(table_set)}, 8'(offset), 16'hFFFF, 1'b1);
        csr_write(RegTableIndex, table_set);
        csr_write(RegTableWdataLo, entry[31:0]);
        csr_write(RegTableWdataHi, entry[63:32]);
        align_cfg();
        serial = axi_start(1'b1, RegCmd, OpTableWrite);
        while (!axi_handshake_cycle.exists(serial)) tick();
        wait_until_cycle(axi_handshake_cycle[serial] + 1 + 2 * offset);
        cfg_reset(2);
        csr_read(RegStatus, status);
        if (status[StatusCmdDone]) fail("STATUS.CMD_DONE set after a cfg reset");
        request_window_end(1'b0);
        table_read(table_set, 0, word);
        if (word !== previous && word !== stored_word(entry, 1'b0)) begin
          fail($sformatf("table word %h after a cfg reset during its write of %h (before %h)", word, entry, previous));
        end
        table_model[table_set][0] = word;
        outcome = (word == previous) ? "kept" : "written";
        note($sformatf("cfg reset %0d cfg cycles after the CMD write: entry %s", offset, outcome));
        entry = table_entry({random_word(), 8'(table_set)}, 8'(offset + 100), 16'hFFFF, 1'b1);
        table_write(table_set, 0, entry);
        table_check(table_set, 0);
        previous = table_model[table_set][0];
      end
      regrant_pages();
      random_traffic(100, 8, 40, 0, 10);
      wait_ingress_idle();
      checkpoint("resets");
    endtask

    // Control port readies through a core reset, with a transfer waiting
    static task test_reset_readies();
      static logic [31:0] value;
      static int serial, start, first_low, taken, last;
      static string kind_name, edge_name, outcome;
      bring_up(random_128());
      ready_watch = 1'b1;
      for (int kind = 0; kind < 2; kind++) begin
        kind_name = (kind == 0) ? "read with axil_arvalid" : "write with axil_awvalid and axil_wvalid";
        note($sformatf("%s held, core reset of 2 cycles from 3 cycles before to 3 after the valids rise", kind_name));

        // raise the valids at the start of a cfg_clk cycle and drive core_rst_n low delta cycles from then
        for (int delta = -3; delta <= 3; delta++) begin
          value = random_word();
          align_cfg();
          start = cycle + 4;
          last = (delta + 2 > 0) ? start + delta + 2 : start;
          while (cycle < last) begin
            tick();
            if (cycle == start) serial = (kind == 0) ? axi_start(1'b0, RegId) : axi_start(1'b1, RegTimeout, value);
            if (cycle == start + delta) core_rst_n_drive = 1'b0;
            if (cycle == start + delta + 2) core_rst_n_drive = 1'b1;
          end
          load_key(random_128());
          axi_wait(serial, 1000);

          // check that no transfer was taken after the first cfg_clk edge of the reset until the sweep ended
          first_low = (core_reset_fall % 2 == 1) ? core_reset_fall + 1 : core_reset_fall + 2;
          taken = axi_handshake_cycle[serial] + 1;
          if (taken > first_low && taken <= core_reset_rise + SweepCycles) begin
            fail($sformatf("%s taken at the cfg_clk edge %0d core cycles after the first cfg_clk edge that sampled core_rst_n low, before the table sweep ended",
                           kind_name, taken - first_low));
          end
          if (kind == 0 && axi_read_data[serial] !== IdValue) fail($sformatf("ID reads %h across a core reset", axi_read_data[serial]));
          if (kind == 1) csr_expect(RegTimeout, value, 32'hFFFF);
          edge_name = (core_reset_fall % 2 == 1) ? "a cfg_clk edge" : "a core_clk edge between cfg_clk edges";
          outcome = (taken < first_low) ? "before the reset"
                  : (taken == first_low) ? "at the first cfg_clk edge of the reset"
                  : $sformatf("%0d cycles after the sweep", taken - (core_reset_rise + SweepCycles));
          note($sformatf("core_rst_n low %0d cycles from the valids, first sampled at %s: transfer taken %s", delta, edge_name,
                         outcome));
          wait_core_ready();
        end
      end
      ready_watch = 1'b0;

      // send traffic after the last reset
      grant_pages();
      random_traffic(100, 8, 40, 0, 10);
      wait_ingress_idle();
      checkpoint("readies through core resets");
    endtask

    // Pass-through across core resets in mid-traffic
    static task test_passthrough_reset();
      static int length;
      passthrough_watch = 1'b1;
      passthrough_reset_cycles = 0;
      bring_up(random_128());
      grant_pages();
      set_timeout(100);
      for (int round = 0; round < 4; round++) begin
        length = (round < 2) ? 2 : 5;
        out_ready_mode = 2;
        out_ready_percent = 60;
        random_traffic(150, 8, 40, 0, 10);
        wait_cycles(40 + random_below(60));
        align_cfg();
        if (round % 2 == 1) tick();
        note($sformatf("core reset of %0d cycles from cycle %0d, cfg_rst_n high", length, cycle));
        core_rst_n_drive = 1'b0;
        ingress_flush();
        wait_cycles(length);
        core_rst_n_drive = 1'b1;
        load_key(random_128());
        wait_core_ready();
        regrant_pages();
        random_traffic(40, 8, 40, 0, 10);
        wait_ingress_idle();
        checkpoint("after a core reset");
      end
      passthrough_watch = 1'b0;

      // check that every cycle of the core resets was compared
      if (passthrough_reset_cycles != 2 + 2 + 5 + 5) begin
        fail($sformatf("bench: pass-through compared in %0d cycles of core reset with cfg_rst_n high, expected 14", passthrough_reset_cycles));
      end
    endtask

    // Test mode
    static task test_testmode();
      static int count;
      bring_up(random_128());
      grant_pages();
      set_timeout(200);

      note("lines with the loaded key");
      stream_lines(2, 8, pages, domains, 0, stray_page);
      random_traffic(40, 8, 30, 0, 10);
      wait_ingress_idle();
      flush_all();

      // lines dispatched in test mode carry the tag of a zero key
      note("test mode entered with idle engines");
      test_mode_drive = 1'b1;
      wait_cycles(4);
      stream_lines(2, 8, pages, domains, 0, stray_page);
      random_traffic(40, 8, 30, 0, 10);
      wait_ingress_idle();
      flush_all();
      load_key(random_128());
      tick();
      stream_lines(1, 4, pages, domains, 0, stray_page);
      wait_ingress_idle();
      flush_all();

      // the loaded key is back once test mode falls
      note("test mode left");
      test_mode_drive = 1'b0;
      wait_cycles(4);
      stream_lines(2, 8, pages, domains, 0, stray_page);
      wait_ingress_idle();
      flush_all();

      // partial lines opened before test mode and released by timeout inside it
      note("timeout releases during test mode");
      random_traffic(20, 8, 0, 0, 0);
      wait_ingress_idle();
      wait_cycles(10);
      count = lines.size();
      test_mode_drive = 1'b1;
      wait_cycles(400);
      if (lines.size() == count) fail("no line released by timeout in test mode");
      test_mode_drive = 1'b0;
      wait_cycles(4);
      checkpoint("test mode");

      // scan shift with the function idle, then both resets before traffic resumes
      note("scan shift, then both resets");
      out_ready_mode = 1;
      test_mode_drive = 1'b1;
      wait_cycles(2);
      monitors_paused = 1'b1;
      scan_enable_drive = 1'b1;
      wait_cycles(40);
      scan_enable_drive = 1'b0;
      wait_cycles(2);
      test_mode_drive = 1'b0;
      align_cfg();
      core_rst_n_drive = 1'b0;
      cfg_rst_n_drive = 1'b0;
      axi_abort_all();
      wait_cycles(4);
      monitors_paused = 1'b0;
      core_rst_n_drive = 1'b1;
      cfg_rst_n_drive = 1'b1;
      load_key(random_128());
      wait_core_ready();
      regrant_pages();
      out_ready_mode = 0;
      stream_lines(2, 8, pages, domains, 0, stray_page);
      random_traffic(40, 8, 30, 0, 10);
      wait_ingress_idle();
      checkpoint("after scan shift");
    endtask

    // Test-mode entry with lines queued in egress
    // The capture edge clears out_tag under a beat that waits for out_ready, so the egress monitor is paused
    // and the beats are checked here.
    static task test_testmode_queue();
      static logic [45:0] address [10];
      static logic [511:0] data;
      static logic [63:0] expected_tag;
      static egress_beat_t first, second;
      static int count, quiet, cleared, found;
      static bit seen [10];
      bring_up(random_128());
      grant_pages();

      note("ten full lines held by egress back-pressure");
      out_ready_mode = 1;
      for (int line = 0; line < 10; line++) begin
        address[line] = page_address(pages[0], line, 0) >> 6;
        seen[line] = 1'b0;
        for (int q = 0; q < 4; q++) send(data_beat(page_address(pages[0], line, q), 16'hFFFF, domains[0]));
      end
      wait_ingress_idle();
      wait_cycles(100);
      if (out_valid !== 1'b1) fail("no egress beat waits for out_ready");

      // one capture edge, then out_ready two cycles later
      note("test mode entered with scan_enable low");
      monitors_paused = 1'b1;
      captured.delete();
      egress_capture = 1'b1;
      test_mode_drive = 1'b1;
      wait_cycles(2);
      out_ready_mode = 0;
      count = 0;
      quiet = 0;
      while (quiet < 64 && count < 2000) begin
        tick();
        quiet = (captured.size() == 0 || out_valid === 1'b1) ? 0 : quiet + 1;
        count++;
      end
      egress_capture = 1'b0;
      note($sformatf("%0d egress beats after the capture edge", captured.size()));

      // every line leaves as its two halves in order
      if (captured.size() % 2 != 0) fail($sformatf("%0d egress beats after the capture edge, an odd number", captured.size()));
      for (int i = 0; i + 1 < captured.size(); i += 2) begin
        first = captured[i];
        second = captured[i + 1];
        if (first.last || first.address[5:0] != 6'h00 || !second.last || second.address != {first.address[51:6], 6'h20}) begin
          fail($sformatf("egress beats %0d and %0d after the capture edge (address %h last %b, address %h last %b) are not the two halves of one line",
                         i, i + 1, first.address, first.last, second.address, second.last));
        end
      end

      // the two lines of the egress queue leave first, whole, with out_tag cleared
      for (int line = 0; line < 2; line++) begin
        if (captured.size() < 2 * line + 2) begin
          fail($sformatf("line %h, queued in egress at the capture edge, never left", address[line]));
          break;
        end
        first = captured[2 * line];
        second = captured[2 * line + 1];
        data = shadow0[address[line]];
        if (first.address[51:6] != address[line] || second.address[51:6] != address[line] || {second.data, first.data} != data
            || {second.mask, first.mask} != '1 || first.domain != domains[0] || second.domain != domains[0]) begin
          fail($sformatf("line %0d after the capture edge left as %h and %h, not as line %h queued in egress with its data",
                         line, first.address, second.address, address[line]));
        end
        if (first.tag != 64'h0 || second.tag != 64'h0) begin
          fail($sformatf("line %h queued in egress left with out_tag %h and %h after the capture edge", address[line], first.tag, second.tag));
        end
        seen[line] = 1'b1;
      end

      // A later line that carries bytes is another of the ten, whole, with the tag of the zero key. A line
      // that an engine held at the capture edge was cleared there, and may leave with no bytes.
      cleared = 0;
      for (int i = 4; i + 1 < captured.size(); i += 2) begin
        first = captured[i];
        second = captured[i + 1];
        if ({second.mask, first.mask} == 64'h0) begin
          if ({second.data, first.data} != '0) fail($sformatf("line %h left with no mask bit set and nonzero data", first.address[51:6]));
          cleared++;
          continue;
        end
        found = -1;
        for (int line = 2; line < 10; line++) begin
          if (address[line] == first.address[51:6]) found = line;
        end
        if (found < 0 || seen[found]) begin
          fail($sformatf("line %h left after the capture edge, not one of the ten or not for the first time", first.address[51:6]));
          break;
        end
        seen[found] = 1'b1;
        data = shadow0[address[found]];
        expected_tag = line_mac(128'h0, data, '1, address[found], domains[0]);
        if ({second.data, first.data} != data || {second.mask, first.mask} != '1 || first.tag != expected_tag) begin
          fail($sformatf("line %h left in test mode with mask %h and tag %h, expected its data, a full mask and tag %h",
                         address[found], {second.mask, first.mask}, first.tag, expected_tag));
        end
      end
      note($sformatf("the two queued lines left whole with out_tag 0, then %0d cleared and %0d whole lines", cleared,
                     captured.size() / 2 - 2 - cleared));

      // leave test mode through both resets
      note("test mode left, both resets");
      test_mode_drive = 1'b0;
      wait_cycles(2);
      align_cfg();
      core_rst_n_drive = 1'b0;
      cfg_rst_n_drive = 1'b0;
      wait_cycles(4);
      monitors_paused = 1'b0;
      core_rst_n_drive = 1'b1;
      cfg_rst_n_drive = 1'b1;
      load_key(random_128());
      wait_core_ready();
      grant_pages();
      stream_lines(2, 4, pages, domains, 0, stray_page);
      random_traffic(40, 8, 30, 0, 10);
      wait_ingress_idle();
      checkpoint("after test-mode entry");
    endtask

    // Random mixed run
    static task test_random();
      static logic [7:0] granted;
      static int kind, target, action, episodes, values [4];
      bring_up(random_128());
      grant_pages();
      granted = 8'hFF;
      set_timeout(16 + random_below(200));
      episodes = 70;
      for (int episode = 0; episode < episodes; episode++) begin
        kind = random_below(100);
        if (kind < 45) begin
          random_traffic(20 + random_below(150), 1 + random_below(12), random_below(60), random_below(12), random_below(40));
          if (random_percent(20)) send(fence_beat(random_percent(50)), random_below(3));
        end else if (kind < 55) begin
          out_ready_mode = random_percent(30) ? 0 : 2;
          out_ready_percent = 20 + random_below(80);
          axi_ready_percent = random_percent(50) ? 100 : 40 + random_below(60);
        end else if (kind < 62) begin
          values = '{0, 1 + random_below(3), 4 + random_below(300), 65535};
          set_timeout(values[random_below(4)]);
        end else if (kind < 67) begin
          load_key(random_128());
        end else if (kind < 80) begin
          // table command with beats in flight to its page
          wait_ingress_idle();
          out_ready_mode = 0;
          wait_egress_quiet(40);
          drain_log(1'b1);
          target = random_below(8);
          action = random_below(6);
          note($sformatf("table command %0d on page %0d", action, target));
          random_traffic(40, 8, 40, 0, 30, granted & ~(8'h1 << target));
          for (int i = 0; i < 4; i++) send(data_beat(page_address(pages[target], i, random_below(4)), partial_enable(), domains[target]), 4);
          case (action)
            0: begin
              revoke(pages[target]);
              granted[target] = 1'b0;
            end
            1: begin
              domains[target] = domains[target] + 8'd1;
              grant(pages[target], domains[target]);
              granted[target] = 1'b1;
            end
            2: begin
              grant(pages[target], domains[target], 16'h0FF0);
              granted[target] = 1'b0;
            end
            3: begin
              grant(pages[target], domains[target]);
              granted[target] = 1'b1;
            end
            4: begin
              table_write(int'(pages[target][7:0]), 0, table_entry(pages[target], domains[target], 16'hFFFF, 1'b0));
              granted[target] = 1'b0;
            end
            default: table_check(int'(pages[target][7:0]), 0);
          endcase
          wait_ingress_idle();
          wait_cycles(70);
          drain_log(1'b1);
        end else if (kind < 86) begin
          wait_ingress_idle();
          flush_all();
          drain_log(1'b1);
          check_drained();
          order_checks();
          check_counters();
          note("drain point checked");
        end else if (kind < 93) begin
          for (int i = 0; i < 1 + random_below(3); i++) send(fence_beat(random_percent(50)), random_below(2));
        end else begin
          wait_cycles(random_below(200));
        end
      end
      wait_ingress_idle();
      checkpoint("random", 1'b1);
    endtask

  endclass

  // Clock generation, sampling before each edge and driving after it
  initial begin
    wait (delays_ready);
    #((delay_drive_ps - 1) * 1ps);
    ->driven_event;
    #(1ps);
    bench::drive_all();
    apply_inputs();
    forever begin
      #(delay_fall_ps * 1ps);
      core_clk = 1'b0;
      #(delay_sample_ps * 1ps);
      bench::sample_all();
      #(delay_edge_ps * 1ps);
      cycle++;
      core_clk = 1'b1;
      cfg_clk = (cycle % 2) == 0;
      #((delay_drive_ps - 1) * 1ps);
      if (cycle > cycle_limit) begin
        bench::fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      end
      ->driven_event;
      #(1ps);
      bench::drive_all();
      apply_inputs();
    end
  end

  // Drive the inputs from module code only. Verilator left the design's combinational logic behind an input
  // stale when the input was written from a class method.
  function automatic void apply_inputs();
    core_rst_n = core_rst_n_drive;
    cfg_rst_n = cfg_rst_n_drive;
    test_mode = test_mode_drive;
    scan_enable = scan_enable_drive;
    scan_in = scan_in_drive;
    in_valid = in_valid_drive;
    in_data = in_data_drive;
    in_byte_en = in_byte_en_drive;
    in_addr = in_addr_drive;
    in_req_id = in_req_id_drive;
    in_domain = in_domain_drive;
    in_fence = in_fence_drive;
    out_ready = out_ready_drive;
    noc_rr_in_data = noc_rr_in_data_drive;
    noc_rr_in_ctrl = noc_rr_in_ctrl_drive;
    key_load = key_load_drive;
    key_value = key_value_drive;
    axil_awvalid = axil_awvalid_drive;
    axil_awaddr = axil_awaddr_drive;
    axil_wvalid = axil_wvalid_drive;
    axil_wdata = axil_wdata_drive;
    axil_wstrb = axil_wstrb_drive;
    axil_bready = axil_bready_drive;
    axil_arvalid = axil_arvalid_drive;
    axil_araddr = axil_araddr_drive;
    axil_rready = axil_rready_drive;
  endfunction

  // Run selection
  // A run may name several tests, separated by commas. They run in that order, each from its own bring-up,
  // so that a test added to a run leaves the stimulus of the tests before it unchanged.

  initial begin
    real period_ns;
    string chain;
    string names[$];
    int start;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("test=%s", chain)) chain = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 64'h0) random_state = 64'h1;
    delay_drive_ps = period_ps / 4;
    delay_fall_ps = period_ps / 2 - delay_drive_ps;
    delay_sample_ps = period_ps - period_ps / 8 - period_ps / 2;
    delay_edge_ps = period_ps / 8;
    foreach (drop_count[r]) drop_count[r] = 0;
    for (int s = 0; s < 256; s++) begin
      table_model[s][0] = '0;
      table_model[s][1] = '0;
    end

    // split the list of tests
    start = 0;
    for (int i = 0; i <= chain.len(); i++) begin
      if (i == chain.len() || chain[i] == ",") begin
        names.push_back(chain.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = names[0];

    $display("norma_wcb_tb: test %s seed %0d core_clk period %0d ps", chain, seed, period_ps);
    delays_ready = 1'b1;
    @(driven_event);
    foreach (names[n]) begin
      test_name = names[n];
      case (test_name)
        "workload": begin
          cycle_limit = cycle + 30000;
          bench::test_workload();
        end
        "timeout": begin
          cycle_limit = cycle + 60000;
          bench::test_timeout();
        end
        "timeout_age": begin
          cycle_limit = cycle + 640000;
          bench::test_timeout_age();
        end
        "capacity": begin
          cycle_limit = cycle + 40000;
          bench::test_capacity();
        end
        "fence": begin
          cycle_limit = cycle + 40000;
          bench::test_fence();
        end
        "revoke": begin
          cycle_limit = cycle + 80000;
          bench::test_revoke();
        end
        "drops": begin
          cycle_limit = cycle + 40000;
          bench::test_drops();
        end
        "flush": begin
          cycle_limit = cycle + 60000;
          bench::test_flush();
        end
        "backpressure": begin
          cycle_limit = cycle + 40000;
          bench::test_backpressure();
        end
        "resets": begin
          cycle_limit = cycle + 80000;
          bench::test_resets();
        end
        "reset_readies": begin
          cycle_limit = cycle + 20000;
          bench::test_reset_readies();
        end
        "passthrough_reset": begin
          cycle_limit = cycle + 20000;
          bench::test_passthrough_reset();
        end
        "testmode": begin
          cycle_limit = cycle + 20000;
          bench::test_testmode();
        end
        "testmode_queue": begin
          cycle_limit = cycle + 10000;
          bench::test_testmode_queue();
        end
        "random": begin
          cycle_limit = cycle + 80000;
          bench::test_random();
        end
        default: bench::fail($sformatf("unknown test %s", test_name));
      endcase
      if (failed) break;
      bench::note($sformatf("passed at cycle %0d", cycle));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Stop a run whose cycles no longer advance
  initial begin
    int last_cycle;
    last_cycle = -1;
    forever begin
      #(20000 * 943 * 1ps);
      if (cycle == last_cycle) bench::fail("watchdog: no core cycle advanced");
      last_cycle = cycle;
    end
  end

endmodule
