// CSR and pass-through unit test
`timescale 1ps / 100fs

module csr_tb;

  localparam int DRIVE = 100;
  localparam int SWEEP = 24;
  localparam int WAIT_LIMIT = 4000;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT        = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_INDEX    = 12'h010;
  localparam logic [11:0] ADDR_TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] ADDR_TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] ADDR_REVOKE_PAGE_LO = 12'h01C;
  localparam logic [11:0] ADDR_REVOKE_PAGE_HI = 12'h020;
  localparam logic [11:0] ADDR_CMD            = 12'h024;
  localparam logic [11:0] ADDR_TABLE_RDATA_LO = 12'h028;
  localparam logic [11:0] ADDR_TABLE_RDATA_HI = 12'h02C;
  localparam logic [11:0] ADDR_LOG_HEAD0      = 12'h030;
  localparam logic [11:0] ADDR_LOG_HEAD1      = 12'h034;
  localparam logic [11:0] ADDR_LOG_HEAD2      = 12'h038;
  localparam logic [11:0] ADDR_CNT_BEATS      = 12'h040;
  localparam logic [11:0] ADDR_CNT_LINES_OUT  = 12'h05C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] OP_TABLE_WRITE = 2'd0;
  localparam logic [1:0] OP_TABLE_READ  = 2'd1;
  localparam logic [1:0] OP_REVOKE      = 2'd2;
  localparam logic [1:0] OP_LOG_POP     = 2'd3;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_CMD_BUSY   = 1;
  localparam int STATUS_CMD_DONE   = 2;
  localparam int STATUS_LOG_VALID  = 3;
  localparam int STATUS_LOG_OVER   = 4;
  localparam int STATUS_CMD_ERROR  = 5;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic scan_enable;

  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic        cmd_req;
  logic [1:0]  cmd_op;
  logic [7:0]  cmd_set;
  logic        cmd_way;
  logic [63:0] cmd_entry;
  logic [39:0] cmd_page;
  logic        cmd_ack;
  logic        cmd_busy;
  logic [63:0] cmd_rdata;
  logic [15:0] timeout;
  logic        parity_invert;
  logic        core_ready;
  logic        log_valid;
  logic [2:0]  log_reason;
  logic [7:0]  log_domain;
  logic [15:0] log_req_id;
  logic [51:4] log_addr;
  logic        log_overflow;
  logic        ev_beat;
  logic        ev_drop;
  logic [2:0]  ev_drop_reason;
  logic        ev_line_out;

  logic [511:0] noc_in_data;
  logic [15:0]  noc_in_ctrl;
  logic [511:0] noc_out_data;
  logic [15:0]  noc_out_ctrl;

  int errors;

  wcb_csr dut (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_port_rst_n (core_rst_n),
    .scan_enable    (scan_enable),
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
    .axil_rresp     (axil_rresp),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_set        (cmd_set),
    .cmd_way        (cmd_way),
    .cmd_entry      (cmd_entry),
    .cmd_page       (cmd_page),
    .cmd_ack        (cmd_ack),
    .cmd_busy       (cmd_busy),
    .cmd_rdata      (cmd_rdata),
    .timeout        (timeout),
    .parity_invert  (parity_invert),
    .core_ready     (core_ready),
    .log_valid      (log_valid),
    .log_reason     (log_reason),
    .log_domain     (log_domain),
    .log_req_id     (log_req_id),
    .log_addr       (log_addr),
    .log_overflow   (log_overflow),
    .ev_beat        (ev_beat),
    .ev_drop        (ev_drop),
    .ev_drop_reason (ev_drop_reason),
    .ev_line_out    (ev_line_out)
  );

  wcb_passthrough u_passthrough (
    .clk      (core_clk),
    .in_data  (noc_in_data),
    .in_ctrl  (noc_in_ctrl),
    .out_data (noc_out_data),
    .out_ctrl (noc_out_ctrl)
  );

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(input logic [63:0] actual, input logic [63:0] expected, input string what);
    if (actual !== expected) begin
      fail($sformatf("%s: got %h, expected %h", what, actual, expected));
    end
  endtask

  // Generate core_clk and cfg_clk = core_clk / 2 with aligned rising edges
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #471.5;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #471.5;
      core_clk = 1'b0;
    end
  end

  // Stop a hung run
  initial begin
    #40ms;
    $display("ERROR: watchdog expired");
    $fatal(1, "csr_tb: watchdog");
  end

  // Model the core side with a sweep, commands and a busy hold
  int          stub_latency;
  bit          stub_hold;
  int          stub_left;
  int          ack_delay;
  int          ack_left;
  int          sweep_left;
  int          exec_count;
  int          finish_count;
  logic [1:0]  exec_op;
  logic [7:0]  exec_set;
  logic        exec_way;
  logic [63:0] exec_entry;
  logic [39:0] exec_page;
  logic [39:0] finish_page;
  logic [1:0]  finish_op;
  logic        stub_busy;
  logic        stub_ack;
  logic        stub_ready;
  logic        req_before;

  assign cmd_busy   = stub_busy;
  assign cmd_ack    = stub_ack;
  assign core_ready = stub_ready;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      stub_busy  <= 1'b0;
      stub_ack   <= 1'b0;
      stub_ready <= 1'b0;
      sweep_left <= SWEEP;
      cmd_rdata  <= {$urandom, $urandom};
    end else if (!stub_ready) begin
      if (sweep_left == 0) begin
        stub_ready <= 1'b1;
      end else begin
        sweep_left <= sweep_left - 1;
      end
    end else begin
      if (stub_ack && !cmd_req) begin
        if (ack_left == 0) begin
          stub_ack <= 1'b0;
        end else begin
          ack_left <= ack_left - 1;
        end
      end
      if (!stub_busy && !stub_ack && cmd_req) begin
        stub_busy <= 1'b1;
        stub_left <= stub_latency;
        exec_count = exec_count + 1;
        exec_op = cmd_op;
        exec_set = cmd_set;
        exec_way = cmd_way;
        exec_entry = cmd_entry;
        exec_page = cmd_page;
      end
      if (stub_busy) begin
        if (stub_left > 0) begin
          stub_left <= stub_left - 1;
        end else if (!stub_hold) begin
          stub_busy <= 1'b0;
          stub_ack <= 1'b1;
          ack_left <= ack_delay;
          finish_count = finish_count + 1;
          finish_page = exec_page;
          finish_op = exec_op;
          cmd_rdata <= {8'hA5, exec_set, 15'd0, exec_way, 8'h3C, 24'(finish_count)};
        end
      end
      if (!stub_ack && !(stub_busy && stub_left == 0)) begin
        cmd_rdata <= {$urandom, $urandom};
      end
    end
  end

  // Check the command handshake seen from the core
  always @(posedge core_clk) begin
    if (cmd_req && !req_before && (stub_ack || stub_busy) && core_rst_n) begin
      fail("request raised while the core still shows busy or ack");
    end
    if (cmd_req && (stub_busy || stub_ack) && core_rst_n && stub_ready) begin
      if (cmd_op !== exec_op || cmd_set !== exec_set || cmd_way !== exec_way || cmd_entry !== exec_entry
          || cmd_page !== exec_page) begin
        fail("command arguments changed while the request is raised");
      end
    end
    req_before <= cmd_req;
  end

  // Count events and model the pass-through
  int          count_beats;
  int          count_lines;
  int          count_drop [0:7];
  bit          events_on;
  logic [511:0] data_history [0:2];
  logic [15:0]  ctrl_stage1;
  logic [15:0]  ctrl_stage2;
  int          passthrough_checks;
  int          passthrough_cycles;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_beats = 0;
      count_lines = 0;
      for (int reason = 0; reason < 8; reason++) begin
        count_drop[reason] = 0;
      end
    end else begin
      if (ev_beat) begin
        count_beats++;
      end
      if (ev_line_out) begin
        count_lines++;
      end
      if (ev_drop) begin
        count_drop[ev_drop_reason]++;
      end
    end

    if (passthrough_cycles >= 2) begin
      if (noc_out_data !== data_history[1]) begin
        fail("pass-through data differs");
      end
      if (noc_out_ctrl !== ctrl_stage2) begin
        fail($sformatf("pass-through ctrl got %h, expected %h", noc_out_ctrl, ctrl_stage2));
      end
      passthrough_checks++;
    end
    data_history[1] = data_history[0];
    data_history[0] = noc_in_data;
    ctrl_stage2 = ctrl_stage1;
    ctrl_stage1 = noc_in_ctrl;
    passthrough_cycles++;
  end

  // Drive events and pass-through traffic
  always @(posedge core_clk) begin
    #DRIVE;
    noc_in_data = {16{$urandom}};
    noc_in_ctrl = 16'($urandom);
    if (events_on) begin
      ev_beat = ($urandom % 3) != 0;
      ev_drop = ($urandom % 2) != 0;
      ev_drop_reason = 3'($urandom);
      ev_line_out = ($urandom % 4) == 0;
    end else begin
      ev_beat = 1'b0;
      ev_drop = 1'b0;
      ev_drop_reason = 3'($urandom);
      ev_line_out = 1'b0;
    end
  end

  // Monitor AXI handshakes and the port-open rule
  int          write_fires;
  int          read_fires;
  int          write_responses;
  int          read_responses;
  logic [1:0]  last_bresp;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  bit          drain_expected;
  bit          port_may_open;
  int          cfg_cycle;
  int          cfg_reset_edges;
  int          core_reset_cfg_edges;
  int          last_write_fire_cycle;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
    end
    if (!core_rst_n) begin
      core_reset_cfg_edges++;
    end
    if (!cfg_rst_n && ((axil_awvalid && axil_awready) || (axil_arvalid && axil_arready))) begin
      fail("handshake at an edge with cfg_rst_n low");
    end
    if (axil_awready !== axil_wready) begin
      fail("awready and wready differ");
    end
    if (axil_awvalid && axil_awready && axil_wvalid && axil_wready) begin
      write_fires++;
      last_write_fire_cycle = cfg_cycle;
      if (!port_may_open) begin
        fail("write accepted while the core was in reset, sweeping or finishing an old command");
      end
    end
    if (axil_arvalid && axil_arready) begin
      read_fires++;
      if (!port_may_open) begin
        fail("read accepted while the core was in reset, sweeping or finishing an old command");
      end
    end
    if (axil_bvalid && axil_bready) begin
      write_responses++;
      last_bresp = axil_bresp;
    end
    if (axil_rvalid && axil_rready) begin
      read_responses++;
      last_rdata = axil_rdata;
      last_rresp = axil_rresp;
    end

    if (!cfg_rst_n) begin
      drain_expected = 1'b1;
    end else if (!stub_ack && !stub_busy) begin
      drain_expected = 1'b0;
    end
    port_may_open = cfg_rst_n && core_ready && core_rst_n && !drain_expected;
  end

  // Check ready gating by cfg_rst_n between edges
  always @(negedge core_clk) begin
    if (!cfg_rst_n && (axil_awready || axil_wready || axil_arready)) begin
      fail("AXI ready high while cfg_rst_n is low");
    end
  end

  // Step to the drive point after clock edges
  task automatic cfg_step(input int cycles = 1);
    repeat (cycles) @(posedge cfg_clk);
    #DRIVE;
  endtask

  task automatic core_step(input int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #DRIVE;
  endtask

  // AXI4-Lite write with response
  task automatic axi_write_resp(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output logic [1:0] resp);
    int start_fires;
    int start_responses;
    int waited;
    start_fires = write_fires;
    start_responses = write_responses;
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    while (write_fires == start_fires && waited < WAIT_LIMIT) begin
      cfg_step();
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("write to %h not accepted", addr));
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_awaddr = 12'($urandom);
    axil_wdata = $urandom;
    axil_wstrb = 4'($urandom);
    waited = 0;
    while (write_responses == start_responses && waited < WAIT_LIMIT) begin
      axil_bready = ($urandom % 3) != 0;
      cfg_step();
      waited++;
    end
    axil_bready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("write to %h got no response", addr));
    end
    resp = last_bresp;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    axi_write_resp(addr, data, 4'hF, resp);
    expect_equal(64'(resp), 64'(expected), $sformatf("write response at %h", addr));
  endtask

  // AXI4-Lite read
  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int start_fires;
    int start_responses;
    int waited;
    start_fires = read_fires;
    start_responses = read_responses;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    waited = 0;
    while (read_fires == start_fires && waited < WAIT_LIMIT) begin
      cfg_step();
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("read of %h not accepted", addr));
    end
    axil_arvalid = 1'b0;
    axil_araddr = 12'($urandom);
    waited = 0;
    while (read_responses == start_responses && waited < WAIT_LIMIT) begin
      axil_rready = ($urandom % 3) != 0;
      cfg_step();
      waited++;
    end
    axil_rready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("read of %h got no response", addr));
    end
    expect_equal(64'(last_rresp), 64'(OKAY), $sformatf("read response at %h", addr));
    data = last_rdata;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(addr, data);
    expect_equal(64'(data), 64'(expected), $sformatf("read of %h", addr));
  endtask

  // Keep reads and writes going until traffic stops, abandoning a transfer cut by a reset
  bit traffic_on;
  bit traffic_running;
  int traffic_done;

  task automatic background_traffic();
    int start;
    int resets;
    int waited;
    bit do_write;
    do_write = 1'b0;
    while (traffic_on) begin
      resets = cfg_reset_edges + core_reset_cfg_edges;
      if (do_write) begin
        start = write_fires;
        axil_awaddr = 12'h060;
        axil_wdata = $urandom;
        axil_wstrb = 4'hF;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        waited = 0;
        while (write_fires == start && waited < WAIT_LIMIT) begin
          cfg_step();
          waited++;
        end
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        start = write_responses;
        resets = cfg_reset_edges;
        waited = 0;
        while (write_responses == start && cfg_reset_edges == resets && waited < WAIT_LIMIT) begin
          axil_bready = ($urandom % 2) != 0;
          cfg_step();
          waited++;
        end
        axil_bready = 1'b0;
        if (write_responses != start) begin
          expect_equal(64'(last_bresp), 64'(OKAY), "background write response");
        end
      end else begin
        start = read_fires;
        axil_araddr = ADDR_ID;
        axil_arvalid = 1'b1;
        waited = 0;
        while (read_fires == start && waited < WAIT_LIMIT) begin
          cfg_step();
          waited++;
        end
        axil_arvalid = 1'b0;
        start = read_responses;
        resets = cfg_reset_edges;
        waited = 0;
        while (read_responses == start && cfg_reset_edges == resets && waited < WAIT_LIMIT) begin
          axil_rready = ($urandom % 2) != 0;
          cfg_step();
          waited++;
        end
        axil_rready = 1'b0;
        if (read_responses != start) begin
          expect_equal(64'(last_rdata), 64'h4E574342, "background read data");
        end
      end
      if (waited >= WAIT_LIMIT) begin
        fail("background transfer hung");
      end
      traffic_done++;
      do_write = !do_write;
    end
    traffic_running = 1'b0;
  endtask

  // Pulse a reset for a number of its own clock edges
  task automatic cfg_reset_pulse(input int cycles);
    cfg_rst_n = 1'b0;
    cfg_step(cycles);
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    core_step(cycles);
    core_rst_n = 1'b1;
  endtask

  // Wait until the stub core is ready after its sweep
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!stub_ready && waited < WAIT_LIMIT) begin
      core_step();
      waited++;
    end
    if (!stub_ready) begin
      fail("stub core never became ready");
    end
  endtask

  // Poll STATUS until CMD_DONE
  task automatic wait_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[STATUS_CMD_DONE] && polls < 200) begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end
    if (!status[STATUS_CMD_DONE]) begin
      fail("CMD_DONE never set");
    end
  endtask

  task automatic wait_stub(input logic busy_level);
    int waited;
    waited = 0;
    while (stub_busy !== busy_level && waited < WAIT_LIMIT) begin
      core_step();
      waited++;
    end
    if (stub_busy !== busy_level) begin
      fail("stub busy level not reached");
    end
  endtask

  // Set the revocation page
  task automatic set_page(input logic [39:0] page);
    axi_write(ADDR_REVOKE_PAGE_LO, page[31:0]);
    axi_write(ADDR_REVOKE_PAGE_HI, {24'd0, page[39:32]});
  endtask

  // Check the reset value of each cfg register
  task automatic check_cfg_reset_values();
    expect_read(ADDR_ID, 32'h4E574342);
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_TIMEOUT, 32'd512);
    expect_read(ADDR_TABLE_INDEX, 32'd0);
    expect_read(ADDR_TABLE_WDATA_LO, 32'd0);
    expect_read(ADDR_TABLE_WDATA_HI, 32'd0);
    expect_read(ADDR_REVOKE_PAGE_LO, 32'd0);
    expect_read(ADDR_REVOKE_PAGE_HI, 32'd0);
    expect_read(ADDR_CMD, 32'd0);
    expect_read(ADDR_TABLE_RDATA_LO, 32'd0);
    expect_read(ADDR_TABLE_RDATA_HI, 32'd0);
    expect_equal(64'(timeout), 64'd512, "timeout output after cfg reset");
    expect_equal(64'(parity_invert), 64'd0, "parity_invert output after cfg reset");
    expect_equal(64'(cmd_req), 64'd0, "cmd_req after cfg reset");
  endtask

  task automatic check_counters();
    expect_read(ADDR_CNT_BEATS, 32'(count_beats));
    for (int reason = 1; reason <= 6; reason++) begin
      expect_read(12'(ADDR_CNT_BEATS + 4 * reason), 32'(count_drop[reason]));
    end
    expect_read(ADDR_CNT_LINES_OUT, 32'(count_lines));
  endtask

  task automatic run_events(input int cycles);
    events_on = 1'b1;
    core_step(cycles);
    events_on = 1'b0;
    core_step(3);
  endtask

  logic [31:0] value;
  logic [31:0] status;
  logic [1:0]  resp;
  int          start_exec;
  int          start_finish;
  int          start_fire_cycle;
  int          start_reads;
  int          start_writes;
  bit          read_finished;
  bit          write_finished;

  initial begin
    errors = 0;
    passthrough_cycles = 0;
    passthrough_checks = 0;
    cfg_cycle = 0;
    traffic_on = 1'b0;
    exec_count = 0;
    finish_count = 0;
    stub_latency = 6;
    ack_delay = 0;
    stub_hold = 1'b0;
    events_on = 1'b0;
    scan_enable = 1'b0;
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_awaddr = '0;
    axil_araddr = '0;
    axil_wdata = '0;
    axil_wstrb = '0;
    log_valid = 1'b0;
    log_reason = '0;
    log_domain = '0;
    log_req_id = '0;
    log_addr = '0;
    log_overflow = 1'b0;

    // Apply both resets together
    $display("csr_tb: both resets at minimum length");
    cfg_step(3);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_step(4);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_step(2);
    core_rst_n = 1'b1;
    cfg_step(1);
    cfg_rst_n = 1'b1;
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h1, "STATUS after both resets");
    check_cfg_reset_values();
    check_counters();
    expect_read(ADDR_CNT_BEATS, 32'd0);

    // Read every register and unused addresses
    $display("csr_tb: register map");
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h1);
    expect_equal(64'(parity_invert), 64'd1, "parity_invert output");
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_CTRL, 32'h0);
    expect_equal(64'(parity_invert), 64'd0, "parity_invert output");
    axi_write(ADDR_TIMEOUT, 32'hFFFF_A5C3);
    expect_read(ADDR_TIMEOUT, 32'h0000_A5C3);
    expect_equal(64'(timeout), 64'hA5C3, "timeout output");
    axi_write(ADDR_TIMEOUT, 32'h0000_0000);
    expect_read(ADDR_TIMEOUT, 32'h0);
    expect_equal(64'(timeout), 64'h0, "timeout output");
    axi_write(ADDR_TABLE_INDEX, 32'hFFFF_FFFF);
    expect_read(ADDR_TABLE_INDEX, 32'h1FF);
    axi_write(ADDR_TABLE_INDEX, 32'h0000_01A7);
    expect_read(ADDR_TABLE_INDEX, 32'h1A7);
    axi_write(ADDR_TABLE_WDATA_LO, 32'hDEAD_BEEF);
    expect_read(ADDR_TABLE_WDATA_LO, 32'hDEAD_BEEF);
    axi_write(ADDR_TABLE_WDATA_HI, 32'hFFFF_FFFF);
    expect_read(ADDR_TABLE_WDATA_HI, 32'h7FFF_FFFF);
    axi_write(ADDR_TABLE_WDATA_HI, 32'h0123_4567);
    expect_read(ADDR_TABLE_WDATA_HI, 32'h0123_4567);
    axi_write(ADDR_REVOKE_PAGE_LO, 32'h89AB_CDEF);
    expect_read(ADDR_REVOKE_PAGE_LO, 32'h89AB_CDEF);
    axi_write(ADDR_REVOKE_PAGE_HI, 32'hFFFF_FF5A);
    expect_read(ADDR_REVOKE_PAGE_HI, 32'h5A);
    expect_read(ADDR_CMD, 32'd0);
    expect_read(12'h03C, 32'd0);
    expect_read(12'h060, 32'd0);
    expect_read(12'hFFC, 32'd0);
    expect_read(12'h005, 32'd0);
    expect_read(12'h404, 32'd0);

    // Ignore writes to read-only and unknown addresses
    $display("csr_tb: writes to read-only and unknown addresses");
    axi_write(ADDR_ID, 32'h1234_5678);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_TABLE_RDATA_LO, 32'hFFFF_FFFF);
    axi_write(ADDR_TABLE_RDATA_HI, 32'hFFFF_FFFF);
    axi_write(ADDR_LOG_HEAD0, 32'hFFFF_FFFF);
    axi_write(ADDR_CNT_BEATS, 32'hFFFF_FFFF);
    axi_write(12'h03C, 32'hFFFF_FFFF);
    axi_write(12'h005, 32'hFFFF_FFFF);
    axi_write(12'h805, 32'hFFFF_FFFF);
    axi_write(12'h40C, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, 32'h4E574342);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_TIMEOUT, 32'h0);
    expect_read(ADDR_TABLE_RDATA_LO, 32'h0);
    expect_read(ADDR_CNT_BEATS, 32'd0);
    expect_equal(64'(exec_count), 64'd0, "commands issued by stray writes");

    // Reject partial strobes
    $display("csr_tb: partial write strobes");
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write_resp(ADDR_TIMEOUT, 32'hFFFF_FFFF, 4'(strobe), resp);
      expect_equal(64'(resp), 64'(SLVERR), "response to a partial strobe");
    end
    axi_write_resp(ADDR_CTRL, 32'h1, 4'h7, resp);
    expect_equal(64'(resp), 64'(SLVERR), "response to a partial strobe");
    axi_write_resp(ADDR_CMD, 32'h2, 4'hE, resp);
    expect_equal(64'(resp), 64'(SLVERR), "response to a partial strobe on CMD");
    axi_write_resp(12'h060, 32'h2, 4'h1, resp);
    expect_equal(64'(resp), 64'(SLVERR), "response to a partial strobe at an unknown address");
    expect_read(ADDR_TIMEOUT, 32'h0);
    expect_read(ADDR_CTRL, 32'h0);
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h1, "STATUS after rejected writes");
    cfg_step(8);
    expect_equal(64'(exec_count), 64'd0, "command issued by a partial strobe");

    // Read the log head and status inputs
    $display("csr_tb: drop log head");
    log_valid = 1'b1;
    log_reason = 3'd5;
    log_domain = 8'hC3;
    log_req_id = 16'hBEEF;
    log_addr = 48'h9876_5432_10FE;
    log_overflow = 1'b1;
    expect_read(ADDR_LOG_HEAD0, {1'b1, 4'd0, 3'd5, 8'hC3, 16'hBEEF});
    expect_read(ADDR_LOG_HEAD1, 32'h5432_10FE);
    expect_read(ADDR_LOG_HEAD2, 32'h0000_9876);
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h19, "STATUS with log valid and overflow");
    log_valid = 1'b0;
    log_overflow = 1'b0;
    log_reason = 3'd2;
    log_domain = 8'h3C;
    log_req_id = 16'h0110;
    log_addr = 48'h0123_FEDC_BA98;
    expect_read(ADDR_LOG_HEAD0, {1'b0, 4'd0, 3'd2, 8'h3C, 16'h0110});
    expect_read(ADDR_LOG_HEAD1, 32'hFEDC_BA98);
    expect_read(ADDR_LOG_HEAD2, 32'h0000_0123);
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h1, "STATUS with log empty");

    // Count events
    $display("csr_tb: event counters");
    run_events(300);
    check_counters();
    expect_equal(64'(count_beats > 100 && count_drop[6] > 5 && count_lines > 30), 64'd1, "event mix");

    // Run each command
    $display("csr_tb: commands");
    axi_write(ADDR_TABLE_INDEX, 32'h0000_0155);
    axi_write(ADDR_TABLE_WDATA_LO, 32'hCAFE_F00D);
    axi_write(ADDR_TABLE_WDATA_HI, 32'hFFFF_FFFF);
    set_page(40'hA1_2345_6789);
    start_exec = exec_count;
    axi_write(ADDR_CMD, {30'h3FFF_FFFF, OP_TABLE_WRITE});
    wait_done();
    expect_equal(64'(exec_count - start_exec), 64'd1, "TABLE_WRITE executions");
    expect_equal(64'(exec_op), 64'(OP_TABLE_WRITE), "TABLE_WRITE op");
    expect_equal(64'(exec_set), 64'h55, "TABLE_WRITE set");
    expect_equal(64'(exec_way), 64'h1, "TABLE_WRITE way");
    expect_equal(exec_entry, 64'h01FF_FFFF_CAFE_F00D, "TABLE_WRITE entry");
    expect_equal(64'(exec_page), 64'hA1_2345_6789, "TABLE_WRITE page");
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h5, "STATUS after TABLE_WRITE");

    axi_write(ADDR_TABLE_INDEX, 32'h0000_00E2);
    start_exec = exec_count;
    axi_write(ADDR_CMD, {30'd0, OP_TABLE_READ});
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status[STATUS_CMD_DONE]), 64'd0, "CMD_DONE cleared by CMD");
    wait_done();
    expect_equal(64'(exec_op), 64'(OP_TABLE_READ), "TABLE_READ op");
    expect_equal(64'(exec_set), 64'hE2, "TABLE_READ set");
    expect_equal(64'(exec_way), 64'h0, "TABLE_READ way");
    expect_read(ADDR_TABLE_RDATA_LO, {8'h3C, 24'(finish_count)});
    expect_read(ADDR_TABLE_RDATA_HI, {8'hA5, 8'hE2, 16'd0});

    set_page(40'h5C_0F0F_3355);
    axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
    wait_done();
    expect_equal(64'(exec_op), 64'(OP_REVOKE), "REVOKE op");
    expect_equal(64'(exec_page), 64'h5C_0F0F_3355, "REVOKE page");
    expect_read(ADDR_TABLE_RDATA_LO, {8'h3C, 24'(finish_count - 1)});

    axi_write(ADDR_CMD, {30'd0, OP_LOG_POP});
    wait_done();
    expect_equal(64'(exec_op), 64'(OP_LOG_POP), "LOG_POP op");
    expect_equal(64'(exec_count - start_exec), 64'd3, "executions of three commands");

    // Reject CMD while busy and keep the arguments
    $display("csr_tb: CMD while busy");
    stub_hold = 1'b1;
    axi_write(ADDR_TABLE_INDEX, 32'h0000_0011);
    axi_write(ADDR_CMD, {30'd0, OP_TABLE_READ});
    wait_stub(1'b1);
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h3, "STATUS while busy");
    axi_write(ADDR_CMD, {30'd0, OP_REVOKE}, SLVERR);
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h23, "STATUS after CMD while busy");
    axi_write(ADDR_TABLE_INDEX, 32'h0000_0122);
    axi_write(ADDR_TABLE_WDATA_LO, 32'h1111_2222);
    axi_write(ADDR_TABLE_WDATA_HI, 32'h0000_3333);
    set_page(40'h77_6655_4433);
    cfg_step(20);
    expect_equal(64'(cmd_set), 64'h11, "cmd_set held while busy");
    stub_hold = 1'b0;
    wait_done();
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h25, "STATUS after completion with error");
    expect_equal(64'(exec_op), 64'(OP_TABLE_READ), "op of the busy command");
    expect_equal(64'(exec_set), 64'h11, "set of the busy command");
    axi_write(ADDR_CMD, {30'd0, OP_TABLE_WRITE});
    wait_done();
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h5, "CMD_ERROR cleared by the next command");
    expect_equal(64'(exec_set), 64'h22, "staged set");
    expect_equal(64'(exec_way), 64'h1, "staged way");
    expect_equal(exec_entry, 64'h0000_3333_1111_2222, "staged entry");
    expect_equal(64'(exec_page), 64'h77_6655_4433, "staged page");

    // Poll during a long command
    stub_latency = 40;
    axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status[STATUS_CMD_BUSY]), 64'd1, "CMD_BUSY during a command");
    wait_done();
    stub_latency = 6;

    // Reject CMD while the core still holds ack
    $display("csr_tb: slow ack release");
    ack_delay = 30;
    axi_write(ADDR_CMD, {30'd0, OP_LOG_POP});
    wait_done();
    start_exec = exec_count;
    axi_write(ADDR_CMD, {30'd0, OP_LOG_POP}, SLVERR);
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h27, "STATUS while ack is still high");
    ack_delay = 0;
    cfg_step(30);
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h25, "STATUS after ack fell");
    expect_equal(64'(exec_count - start_exec), 64'd0, "command taken while ack was high");

    // Reset the cfg domain alone while idle
    $display("csr_tb: cfg reset alone");
    run_events(50);
    axi_write(ADDR_TIMEOUT, 32'h0000_0077);
    axi_write(ADDR_CTRL, 32'h1);
    events_on = 1'b1;
    cfg_reset_pulse(2);
    start_fire_cycle = cfg_cycle;
    axi_write(ADDR_TABLE_INDEX, 32'h0000_0033);
    expect_equal(64'(last_write_fire_cycle - start_fire_cycle <= 2), 64'd1, "write in the first cycle after cfg reset");
    events_on = 1'b0;
    core_step(3);
    check_counters();
    expect_read(ADDR_TABLE_INDEX, 32'h33);
    axi_write(ADDR_TABLE_INDEX, 32'h0000_0000);
    check_cfg_reset_values();
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h1, "STATUS after cfg reset");

    // Reset the core domain alone while idle
    $display("csr_tb: core reset alone");
    axi_write(ADDR_TIMEOUT, 32'h0000_0099);
    axi_write(ADDR_CTRL, 32'h1);
    run_events(40);
    core_step(1);
    core_reset_pulse(2);
    expect_equal(64'(stub_ready), 64'd0, "stub sweeping after core reset");
    axi_write(ADDR_TABLE_INDEX, 32'h0000_0044);
    expect_equal(64'(stub_ready), 64'd1, "write waited for the sweep");
    expect_read(ADDR_TIMEOUT, 32'h99);
    expect_read(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CNT_BEATS, 32'd0);
    check_counters();
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status), 64'h1, "STATUS after core reset");

    // Reset the core domain at the other clock phase
    cfg_step(1);
    core_step(1);
    core_reset_pulse(2);
    axi_read(ADDR_TABLE_INDEX, value);
    expect_equal(64'(value), 64'h44, "TABLE_INDEX kept over core reset");

    // Pulse each reset under continuous traffic
    $display("csr_tb: resets under continuous traffic");
    traffic_on = 1'b1;
    traffic_running = 1'b1;
    traffic_done = 0;
    fork
      background_traffic();
    join_none
    for (int offset = 0; offset < 24; offset++) begin
      core_step(offset % 7 + 5);
      if (offset % 2 == 0) begin
        core_reset_pulse(2);
        wait_core_ready();
      end else begin
        cfg_reset_pulse(2);
      end
    end
    core_step(20);
    traffic_on = 1'b0;
    wait (!traffic_running);
    cfg_step(8);
    expect_equal(64'(traffic_done > 20), 64'd1, "transfers under resets");
    $display("csr_tb: %0d transfers under resets", traffic_done);

    // Reset the cfg domain while a revocation waits
    $display("csr_tb: cfg reset in mid-command");
    stub_hold = 1'b1;
    set_page(40'h00_0000_0AAA);
    start_exec = exec_count;
    start_finish = finish_count;
    axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
    wait_stub(1'b1);
    cfg_reset_pulse(2);
    expect_equal(64'(cmd_req), 64'd0, "request cleared by cfg reset");
    start_reads = read_responses;
    start_writes = write_fires;
    read_finished = 1'b0;
    write_finished = 1'b0;
    fork
      begin
        axi_read(ADDR_STATUS, status);
        read_finished = 1'b1;
      end
      begin
        cfg_step(1);
        axi_write(ADDR_REVOKE_PAGE_LO, 32'h0000_0BBB);
        write_finished = 1'b1;
      end
    join_none
    cfg_step(60);
    expect_equal(64'(read_responses - start_reads), 64'd0, "read held while the old command runs");
    expect_equal(64'(write_fires - start_writes), 64'd0, "write held while the old command runs");
    expect_equal(64'(axil_awready || axil_arready), 64'd0, "ready low while the old command runs");
    stub_hold = 1'b0;
    while (!read_finished || !write_finished) begin
      cfg_step();
    end
    expect_equal(64'(finish_count - start_finish), 64'd1, "old command finished before the port opened");
    expect_equal(64'(status), 64'h1, "STATUS after the old command finished");
    axi_write(ADDR_REVOKE_PAGE_HI, 32'h0);
    axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
    axi_read(ADDR_STATUS, status);
    expect_equal(64'(status[STATUS_CMD_DONE]), 64'd0, "new revocation not done at once");
    wait_done();
    expect_equal(64'(finish_page), 64'h00_0000_0BBB, "completion belongs to the new revocation");
    expect_equal(64'(exec_count - start_exec), 64'd2, "executions across cfg reset");

    // Reset the core domain while a revocation waits
    $display("csr_tb: core reset in mid-command");
    stub_hold = 1'b1;
    set_page(40'h00_0000_0CCC);
    start_exec = exec_count;
    start_finish = finish_count;
    axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
    wait_stub(1'b1);
    core_step(1);
    core_reset_pulse(2);
    expect_equal(64'(cmd_req), 64'd1, "request kept over core reset");
    wait_core_ready();
    wait_stub(1'b1);
    expect_equal(64'(exec_count - start_exec), 64'd2, "request executed again after the sweep");
    expect_equal(64'(exec_page), 64'h00_0000_0CCC, "page executed again");
    cfg_step(10);
    stub_hold = 1'b0;
    wait_done();
    expect_equal(64'(finish_count - start_finish), 64'd1, "one completion after core reset");

    // Sweep a core reset over every cycle of a command
    $display("csr_tb: core reset at each offset");
    for (int offset = 0; offset < 28; offset++) begin
      set_page(40'(offset + 40'h100));
      start_finish = finish_count;
      axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
      core_step(offset);
      core_reset_pulse(2);
      wait_done();
      expect_equal(64'(finish_page), 64'(offset + 40'h100), "page completed after core reset");
      expect_equal(64'(finish_count - start_finish >= 1), 64'd1, "completion after core reset");
      start_exec = exec_count;
      cfg_step(30);
      expect_equal(64'(exec_count - start_exec), 64'd0, "no stray execution after core reset");
      expect_equal(64'(cmd_req), 64'd0, "request dropped after completion");
    end

    // Sweep a cfg reset over every cycle of a command
    $display("csr_tb: cfg reset at each offset");
    for (int offset = 0; offset < 14; offset++) begin
      stub_latency = 12;
      set_page(40'(offset + 40'h200));
      axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
      cfg_step(offset);
      cfg_reset_pulse(2);
      stub_latency = 2;
      set_page(40'(offset + 40'h300));
      start_finish = finish_count;
      axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
      wait_done();
      expect_equal(64'(finish_page), 64'(offset + 40'h300), "completion belongs to the command after cfg reset");
      expect_equal(64'(finish_count - start_finish), 64'd1, "one completion after cfg reset");
    end
    stub_latency = 6;

    // Apply both resets in mid-traffic
    $display("csr_tb: both resets in mid-traffic");
    stub_hold = 1'b1;
    axi_write(ADDR_TIMEOUT, 32'h0000_0123);
    axi_write(ADDR_CMD, {30'd0, OP_REVOKE});
    wait_stub(1'b1);
    events_on = 1'b1;
    core_step(7);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_step(2);
    core_rst_n = 1'b1;
    cfg_step(1);
    cfg_rst_n = 1'b1;
    events_on = 1'b0;
    stub_hold = 1'b0;
    start_exec = exec_count;
    check_cfg_reset_values();
    check_counters();
    expect_equal(64'(exec_count - start_exec), 64'd0, "no execution after both resets");

    // Check that the pass-through ran
    $display("csr_tb: pass-through checked in %0d cycles", passthrough_checks);
    expect_equal(64'(passthrough_checks > 1000), 64'd1, "pass-through cycles");

    if (errors != 0) begin
      $display("csr_tb: FAIL with %0d errors", errors);
      $fatal(1, "csr_tb failed");
    end
    $display("csr_tb: PASS");
    $finish;
  end

endmodule
