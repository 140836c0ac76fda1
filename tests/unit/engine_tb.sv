// MAC engine and egress unit test
`timescale 1ps / 1ps

module engine_tb;

  localparam int PERIOD = 943;
  localparam int ENGINES = 2;
  localparam int MAX_LINES = 64;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic key_load = 1'b0;
  logic [127:0] key_value = '0;
  logic [127:0] key;
  logic scan_unlock;

  logic [ENGINES-1:0] line_load = '0;
  logic line_half = 1'b0;
  logic [255:0] line_data = '0;
  logic [63:0] line_mask = '0;
  logic [45:0] line_addr = '0;
  logic [7:0] line_domain = '0;

  logic [ENGINES-1:0] eng_free;
  logic [ENGINES-1:0] eng_done;
  logic [ENGINES-1:0] eng_accept;
  logic [ENGINES-1:0] drain_sel;
  logic [693:0] chain [ENGINES+1];

  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [31:0] out_mask;
  logic [51:0] out_addr;
  logic [7:0] out_domain;
  logic [63:0] out_tag;
  logic out_last;
  logic ev_line_out;

  // Vectors
  logic [127:0] vec_key [MAX_LINES];
  logic [511:0] vec_data [MAX_LINES];
  logic [63:0] vec_mask [MAX_LINES];
  logic [45:0] vec_addr [MAX_LINES];
  logic [7:0] vec_domain [MAX_LINES];
  logic [63:0] vec_tag [MAX_LINES];
  int vec_count;

  // Expected lines in dispatch order
  int expect_queue [$];
  int lines_checked = 0;
  int lines_counted = 0;
  int errors = 0;
  int ready_percent = 100;
  int next_engine = 0;
  int cycles = 0;

  always #(PERIOD / 2) clk = ~clk;

  // Design under test
  wcb_key u_key (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .key_load    (key_load),
    .key_value   (key_value),
    .key         (key),
    .scan_unlock (scan_unlock)
  );

  assign chain[0] = '0;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    wcb_mac_engine u_engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .scan_enable (scan_enable),
      .scan_unlock (scan_unlock),
      .key         (key),
      .line_load   (line_load[e]),
      .line_half   (line_half),
      .line_data   (line_data),
      .line_mask   (line_mask),
      .line_addr   (line_addr),
      .line_domain (line_domain),
      .eng_free    (eng_free[e]),
      .eng_done    (eng_done[e]),
      .eng_accept  (eng_accept[e]),
      .drain_sel   (drain_sel[e]),
      .chain_in    (chain[e]),
      .chain_out   (chain[e+1])
    );
  end

  wcb_egress #(
    .ENGINES (ENGINES)
  ) u_egress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .eng_done    (eng_done),
    .eng_accept  (eng_accept),
    .drain_sel   (drain_sel),
    .chain       (chain[ENGINES]),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_mask    (out_mask),
    .out_addr    (out_addr),
    .out_domain  (out_domain),
    .out_tag     (out_tag),
    .out_last    (out_last),
    .ev_line_out (ev_line_out)
  );

  // Read the vectors
  task automatic read_vectors(input string path);
    int fd;
    int fields;
    string header;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(header, fd));
    vec_count = 0;
    while (vec_count < MAX_LINES) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h\n", vec_key[vec_count], vec_data[vec_count], vec_mask[vec_count],
                       vec_addr[vec_count], vec_domain[vec_count], vec_tag[vec_count]);
      if (fields != 6) begin
        break;
      end
      vec_count++;
    end
    $fclose(fd);
    if (vec_count < 4) begin
      $fatal(1, "%s holds %0d lines", path, vec_count);
    end
    $display("read %0d lines from %s", vec_count, path);
  endtask

  function automatic logic [511:0] zeroed(input logic [511:0] data, input logic [63:0] mask);
    for (int j = 0; j < 64; j++) begin
      zeroed[8*j +: 8] = mask[j] ? data[8*j +: 8] : 8'd0;
    end
  endfunction

  // Dispatch one line, the key loaded either in the cycle before half 0 or some cycles ahead
  // A line takes the key that the key register holds when it is dispatched (the specification's
  // interface, Key sideband), so with key_with_line the key is loaded in the last cycle that
  // reaches the line, and another key loaded in the dispatch and absorb cycles must not reach it.
  task automatic dispatch(input int line, input bit key_with_line, input bit load_key);
    int e;
    e = next_engine;
    next_engine = (next_engine + 1) % ENGINES;
    if (load_key && !key_with_line) begin
      key_load <= 1'b1;
      key_value <= vec_key[line];
      @(negedge clk);
      key_load <= 1'b0;
      key_value <= ~vec_key[line];
    end
    while (!eng_free[e]) begin
      @(negedge clk);
    end
    key_load <= load_key && key_with_line;
    key_value <= vec_key[line];
    @(negedge clk);
    line_load <= ENGINES'(1) << e;
    line_half <= 1'b0;
    line_data <= vec_data[line][255:0];
    line_mask <= vec_mask[line];
    line_addr <= vec_addr[line];
    line_domain <= vec_domain[line];
    // A key loaded in the dispatch cycle must not reach this line
    key_load <= load_key && key_with_line;
    key_value <= ~vec_key[line];
    expect_queue.push_back(line);
    @(negedge clk);
    line_half <= 1'b1;
    line_data <= vec_data[line][511:256];
    line_mask <= ~vec_mask[line];
    line_addr <= ~vec_addr[line];
    line_domain <= ~vec_domain[line];
    // A key loaded in the absorb cycle must not reach this line
    key_load <= key_with_line;
    key_value <= ~vec_key[line];
    @(negedge clk);
    line_load <= '0;
    line_data <= {8{32'hDEADBEEF}};
    key_load <= 1'b0;
  endtask

  task automatic wait_drained();
    int limit;
    limit = 0;
    while ((expect_queue.size() != 0 || lines_counted != lines_checked) && limit < 2000) begin
      @(negedge clk);
      limit++;
    end
    if (expect_queue.size() != 0) begin
      $error("%0d lines never left egress", expect_queue.size());
      errors++;
    end
  endtask

  // Randomize the sink
  always @(negedge clk) begin
    out_ready <= ($urandom_range(99) < ready_percent);
    cycles++;
    if (cycles > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog: %0d cycles", cycles);
    end
  end

  // Check every beat against the vectors
  logic held_valid = 1'b0;
  logic [255:0] held_data;
  logic [63:0] held_tag;
  logic held_last;
  int beat = 0;

  always @(posedge clk) begin
    if (rst_n && held_valid && (out_data !== held_data || out_tag !== held_tag || out_last !== held_last || !out_valid)) begin
      $error("payload changed while valid and not ready");
      errors++;
    end
    held_valid <= rst_n && out_valid && !out_ready;
    held_data <= out_data;
    held_tag <= out_tag;
    held_last <= out_last;

    if (!rst_n && out_valid) begin
      $error("out_valid high during reset");
      errors++;
    end

    if (ev_line_out) begin
      lines_counted++;
    end

    if (out_valid && out_ready) begin
      if (expect_queue.size() == 0) begin
        $error("unexpected beat at egress");
        errors++;
      end else begin
        int line;
        logic [511:0] data;
        line = expect_queue[0];
        data = zeroed(vec_data[line], vec_mask[line]);
        if (out_data !== (beat == 1 ? data[511:256] : data[255:0]) ||
            out_mask !== (beat == 1 ? vec_mask[line][63:32] : vec_mask[line][31:0]) ||
            out_addr !== {vec_addr[line], beat[0], 5'd0} ||
            out_domain !== vec_domain[line] ||
            out_last !== beat[0]) begin
          $error("line %0d beat %0d: payload mismatch (addr %h)", line, beat, out_addr);
          errors++;
        end
        if (out_tag !== vec_tag[line]) begin
          $error("line %0d beat %0d: tag %h, expected %h", line, beat, out_tag, vec_tag[line]);
          errors++;
        end
        if (beat == 1) begin
          void'(expect_queue.pop_front());
          lines_checked++;
          beat = 0;
        end else begin
          beat = 1;
        end
      end
    end
  end

  // Reset for two cycles
  task automatic core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    expect_queue.delete();
    beat = 0;
    next_engine = 0;
  endtask

  // Check that both engines hold a line before test-mode entry
  task automatic check_engines_loaded();
    if (gen_engine[0].u_engine.state === '0 || gen_engine[1].u_engine.state === '0) begin
      $error("engine state already zero before test mode");
      errors++;
    end
  endtask

  // Check the first capture edge of test mode
  task automatic check_capture_clear();
    if (scan_unlock !== 1'b1 || key !== '0) begin
      $error("scan_unlock not set or key visible after the capture edge");
      errors++;
    end
    if (gen_engine[0].u_engine.state !== '0 || gen_engine[0].u_engine.line_bytes !== '0 ||
        gen_engine[1].u_engine.state !== '0 || gen_engine[1].u_engine.line_bytes !== '0) begin
      $error("engine state or line buffer not cleared at the capture edge");
      errors++;
    end
  endtask

  initial begin
    string path;
    int normal_lines;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/engine_vectors.txt";
    end
    read_vectors(path);
    normal_lines = vec_count - 2;

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (key !== '0 || scan_unlock !== 1'b0) begin
      $error("key or scan_unlock not cleared by reset");
      errors++;
    end

    // Stream lines with the sink always ready
    $display("phase 1: %0d lines, sink ready", normal_lines / 2);
    for (int i = 0; i < normal_lines / 2; i++) begin
      dispatch(i, i % 2 == 0, 1'b1);
    end
    wait_drained();

    // Stream lines against back-pressure
    $display("phase 2: %0d lines, sink ready 30%%", normal_lines - normal_lines / 2);
    ready_percent = 30;
    for (int i = normal_lines / 2; i < normal_lines; i++) begin
      dispatch(i, i % 2 == 1, 1'b1);
    end
    wait_drained();
    ready_percent = 100;
    if (lines_counted != lines_checked) begin
      $error("ev_line_out counted %0d lines, egress sent %0d", lines_counted, lines_checked);
      errors++;
    end

    // Reset with lines in flight, then hash under the cleared key
    $display("phase 3: core reset with lines in flight");
    ready_percent = 0;
    dispatch(0, 1'b1, 1'b1);
    dispatch(1, 1'b1, 1'b1);
    dispatch(2, 1'b1, 1'b1);
    repeat (25) @(negedge clk);
    core_reset();
    ready_percent = 100;
    dispatch(normal_lines, 1'b0, 1'b0);
    wait_drained();

    // Clear an idle engine at the first capture edge of test mode
    // Enter test mode with scan_enable low, the engines idle behind closed clock gates
    $display("phase 4: test-mode entry with idle engines");
    check_engines_loaded();
    test_mode <= 1'b1;
    @(negedge clk);
    check_capture_clear();

    // Hash a line in test mode, where the key reads zero
    key_load <= 1'b1;
    key_value <= vec_key[0];
    @(negedge clk);
    key_load <= 1'b0;
    dispatch(normal_lines + 1, 1'b0, 1'b0);
    wait_drained();
    test_mode <= 1'b0;
    @(negedge clk);
    if (scan_unlock !== 1'b0 || key !== vec_key[0]) begin
      $error("scan_unlock or key wrong after test mode");
      errors++;
    end

    // Enter test mode with scan_enable already high
    $display("phase 5: test-mode entry while shifting");
    test_mode <= 1'b1;
    scan_enable <= 1'b1;
    repeat (3) @(negedge clk);
    if (scan_unlock !== 1'b0 || key !== '0) begin
      $error("scan_unlock set or key visible while shifting before capture");
      errors++;
    end
    scan_enable <= 1'b0;
    @(negedge clk);
    check_capture_clear();
    test_mode <= 1'b0;
    @(negedge clk);

    repeat (4) @(negedge clk);
    $display("lines checked %0d, errors %0d", lines_checked, errors);
    if (errors == 0 && lines_checked == normal_lines + 2) begin
      $display("ENGINE TEST PASS");
    end else begin
      $display("ENGINE TEST FAIL");
      $fatal(1, "engine test failed");
    end
    $finish;
  end

endmodule
