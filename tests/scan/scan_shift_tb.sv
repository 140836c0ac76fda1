// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [127:0] in_data = '0;
  logic [15:0]  in_byte_en = '0;
  logic [51:0]  in_addr = '0;
  logic [15:0]  in_req_id = '0;
  logic [7:0]   in_domain = '0;
  logic         in_fence = 1'b0;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [255:0] out_data;
  wire  [31:0]  out_mask;
  wire  [51:0]  out_addr;
  wire  [7:0]   out_domain;
  wire  [63:0]  out_tag;
  wire          out_last;
  logic [511:0] noc_rr_in_data = '0;
  logic [15:0]  noc_rr_in_ctrl = '0;
  wire  [511:0] noc_rr_out_data;
  wire  [15:0]  noc_rr_out_ctrl;
  logic         key_load = 1'b0;
  logic [127:0] key_value = '0;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 1'b1;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  logic         axil_rready = 1'b1;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  norma_wcb dut (.*);

  // Chain lengths, polarities and state probes from the netlist's chain file
  localparam int CHAINS = 16;
  int length [CHAINS];
  bit inverted [CHAINS];
  `include "scan_chain_sizes.svh"

  int failures = 0;
  bit shift_clocks = 1'b0;
  bit cfg_phase = 1'b0;
  int cycle_count = 0;

  // Print progress at once, since the output is read through a pipe
  task automatic note(input string text);
    $display("scan_shift: %s", text);
    $fflush();
  endtask

  // Test for X or Z without $isunknown, which Icarus gets wrong on an
  // array word's bit with variable indices
  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic fail(input string text);
    failures++;
    note({"FAIL ", text});
  endtask

  // Run one core_clk cycle
  // Both clocks run at 10 ns in shift. In functional mode cfg_clk is core_clk
  // divided by two with rising edges aligned. Inputs change only while both
  // clocks are low.
  task automatic tick();
    #5;
    core_clk = 1'b1;
    if (shift_clocks) begin
      cfg_clk = 1'b1;
    end else begin
      cfg_clk = !cfg_phase;
    end
    #5;
    core_clk = 1'b0;
    if (shift_clocks) begin
      cfg_clk = 1'b0;
    end
    cfg_phase = shift_clocks ? 1'b0 : !cfg_phase;
    cycle_count++;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // Switch between functional and shift clocking with cfg_clk low
  task automatic set_shift_clocks(input bit shift);
    if (!shift_clocks && cfg_phase) begin
      tick();
    end
    cfg_clk = 1'b0;
    shift_clocks = shift;
    cfg_phase = 1'b0;
  endtask

  // Write one control register
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    wait_cycles = 0;
    while (1) begin
      if (cfg_phase) begin
        tick();
      end
      #1;
      if (axil_awready && axil_wready) begin
        tick();
        break;
      end
      tick();
      if (++wait_cycles > 2000) begin
        fail($sformatf("AXI write of %h not taken", address));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    ticks(4);
  endtask

  // Record the cycle of every beat taken, counted from the end of reset
  localparam int BEATS = 24;
  int taken [BEATS];
  int taken_count = 0;
  int traffic_start = 0;

  // Send one full line in four beats
  task automatic send_line(input logic [51:0] address, input int seed);
    for (int quarter = 0; quarter < 4; quarter++) begin
      int wait_cycles;
      in_valid = 1'b1;
      in_addr = address + 52'(16 * quarter);
      in_byte_en = 16'hFFFF;
      in_domain = 8'h05;
      in_req_id = 16'(seed);
      in_data = {4{32'(seed * 4 + quarter) ^ 32'h5A3C_0F96}};
      wait_cycles = 0;
      while (1) begin
        #1;
        if (in_ready) begin
          if (taken_count < BEATS) begin
            taken[taken_count] = cycle_count - traffic_start;
          end
          taken_count++;
          tick();
          break;
        end
        tick();
        if (++wait_cycles > 2000) begin
          fail("ingress beat not taken");
          break;
        end
      end
    end
    in_valid = 1'b0;
  endtask

  // Reset both domains in functional mode
  task automatic reset_block();
    set_shift_clocks(1'b0);
    test_mode = 1'b0;
    scan_enable = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ticks(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ticks(4);
  endtask

  // Fill every chain with zeros so that no register is unknown
  // The unlock flag is clear after reset, so the key-derived segments pass
  // zeros on as well.
  task automatic preload_zeros();
    set_shift_clocks(1'b1);
    test_mode = 1'b1;
    scan_enable = 1'b1;
    scan_in = '0;
    ticks(MAX_LENGTH + 4);
    scan_enable = 1'b0;
    test_mode = 1'b0;
    set_shift_clocks(1'b0);
  endtask

  // Run traffic with a key so that engines and egress hold key-derived state
  // Lines are held in the block with out_ready low.
  localparam logic [51:0] PAGE = 52'h0_0000_0123_4000;

  // Drive every input to its idle value
  // A skid entry takes the ingress fields in every ready cycle, and ready_q
  // can be high after the preload, so the first reset edge stores whatever
  // the previous run left on the bus. Both runs must start from the same bus.
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = '0;
    in_byte_en = '0;
    in_addr = '0;
    in_req_id = '0;
    in_domain = '0;
    in_fence = 1'b0;
    out_ready = 1'b0;
    noc_rr_in_data = '0;
    noc_rr_in_ctrl = '0;
    key_load = 1'b0;
    key_value = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    scan_in = '0;
  endtask

  task automatic traffic(input logic [127:0] key);
    idle_inputs();
    clear_macros();
    reset_block();
    preload_zeros();
    reset_block();
    traffic_start = cycle_count;
    taken_count = 0;
    ticks(300);
    key_value = key;
    key_load = 1'b1;
    tick();
    key_load = 1'b0;
    key_value = '0;
    axil_write(12'h010, {24'd0, PAGE[19:12]});
    axil_write(12'h014, PAGE[51:20]);
    axil_write(12'h018, {7'd0, 1'b1, 16'hFFFF, 8'h05});
    axil_write(12'h024, 32'd0);
    ticks(40);
    for (int line = 0; line < 6; line++) begin
      send_line(PAGE + 52'(64 * line), line + 1);
    end
    ticks(120);
    if (taken_count != BEATS) begin
      fail($sformatf("%0d beats taken, expected %0d", taken_count, BEATS));
    end
    if (out_valid !== 1'b1) begin
      fail("no line reached egress, so the traffic holds no key-derived state");
    end
  endtask

  // Shift every chain out after test_mode and scan_enable rise together
  logic [MAX_LENGTH-1:0] stream_a [CHAINS];
  logic [MAX_LENGTH-1:0] stream_b [CHAINS];
  logic [KEY_FLOPS-1:0] key_state_a;
  logic [KEY_FLOPS-1:0] key_state_b;
  int taken_a [BEATS];

  logic [MAX_LENGTH-1:0] stream [CHAINS];

  task automatic unload();
    set_shift_clocks(1'b1);
    test_mode = 1'b1;
    scan_enable = 1'b1;
    scan_in = '0;
    for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][bit_index] = scan_out[chain];
      end
      tick();
    end
  endtask

  // Shift a pattern through every chain and compare what comes out
  // Bit t leaves scan_out after exactly length shifts, inverted when the
  // chain has an odd number of flip-flops.
  localparam int SHIFTS = 2 * MAX_LENGTH + 16;
  logic [SHIFTS-1:0] sent [CHAINS];
  logic [SHIFTS-1:0] seen [CHAINS];

  task automatic shift_pattern(input int shifts, input int seed);
    int state;
    state = seed;
    for (int bit_index = 0; bit_index < shifts; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state * 1103515245 + 12345;
        sent[chain][bit_index] = state[16];
        scan_in[chain] = state[16];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][bit_index] = scan_out[chain];
      end
      tick();
    end
  endtask

  function automatic int count_mismatches(input int chain, input int delay, input int first, input int last);
    int count;
    count = 0;
    for (int bit_index = first; bit_index < last; bit_index++) begin
      if (bit_index - delay >= 0 && seen[chain][bit_index] !== (sent[chain][bit_index - delay] ^ inverted[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic capture_edge();
    set_shift_clocks(1'b1);
    test_mode = 1'b1;
    scan_enable = 1'b0;
    tick();
    scan_enable = 1'b1;
  endtask

  logic [MAX_LENGTH-1:0] state [CHAINS];
  int differing;
  int mismatches;

  `include "scan_chain_info.svh"

  initial begin
    load_chain_info();
    note($sformatf("%0d chains, %0d to %0d flip-flops, %0d key-derived flip-flops", CHAINS,
             MIN_LENGTH, MAX_LENGTH, KEY_FLOPS));

    // Key independence: the same traffic with two keys
    note("traffic with key A");
    traffic(128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    key_state_a = key_state;
    for (int beat = 0; beat < BEATS; beat++) taken_a[beat] = taken[beat];
    unload();
    for (int chain = 0; chain < CHAINS; chain++) stream_a[chain] = stream[chain];
    note("traffic with key B");
    traffic(128'hF0E1_D2C3_B4A5_9687_7869_5A4B_3C2D_1E0F);
    key_state_b = key_state;
    unload();
    for (int chain = 0; chain < CHAINS; chain++) stream_b[chain] = stream[chain];
    differing = 0;
    for (int index = 0; index < KEY_FLOPS; index++) begin
      if (key_state_a[index] !== key_state_b[index]) differing++;
    end
    note($sformatf("%0d of %0d key-derived flip-flops differ between the keys before the shift", differing, KEY_FLOPS));

    // Check that the key leaves the ingress timing alone
    for (int beat = 0; beat < BEATS; beat++) begin
      if (taken_a[beat] != taken[beat]) begin
        fail($sformatf("beat %0d taken in cycle %0d with key A and %0d with key B", beat, taken_a[beat], taken[beat]));
        break;
      end
    end
    if (differing == 0) begin
      fail("the keys leave no difference in the key-derived flip-flops, so the key test proves nothing");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
        if (unknown(stream_a[chain][bit_index]) || unknown(stream_b[chain][bit_index])) begin
          fail($sformatf("chain %0d bit %0d unknown after traffic", chain, bit_index));
          break;
        end
        if (stream_a[chain][bit_index] !== stream_b[chain][bit_index]) begin
          fail($sformatf("chain %0d bit %0d differs between key A and key B", chain, bit_index));
          break;
        end
      end
    end
    note($sformatf("key test done, %0d failures so far", failures));

    // Flush: open the segments with one capture edge, then shift a pattern
    note("flush test");
    capture_edge();
    shift_pattern(SHIFTS, 7);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = count_mismatches(chain, length[chain], length[chain], SHIFTS);
      if (mismatches != 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong at a delay of %0d shifts", chain, mismatches,
                       SHIFTS - length[chain], length[chain]));
      end else if (count_mismatches(chain, length[chain] - 1, length[chain], SHIFTS) == 0
                   || count_mismatches(chain, length[chain] + 1, length[chain] + 1, SHIFTS) == 0) begin
        fail($sformatf("chain %0d: delay is not exactly %0d shifts", chain, length[chain]));
      end
    end
    note($sformatf("flush test done, %0d failures so far", failures));

    // Contents: capture, load a pattern, check every flip-flop, shift it out
    note("contents test");
    capture_edge();
    shift_pattern(MAX_LENGTH, 99);
    #1;
    read_chain_state();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int position = 0; position < length[chain]; position++) begin
        // Flip-flop p holds bit MAX_LENGTH-1-p inverted p+1 times
        if (state[chain][position] !== (sent[chain][MAX_LENGTH - 1 - position] ^ ~position[0])) begin
          if (mismatches == 0) begin
            fail($sformatf("chain %0d: flip-flop %0d holds %b", chain, position, state[chain][position]));
          end
          mismatches++;
        end
      end
      if (mismatches > 1) begin
        fail($sformatf("chain %0d: %0d flip-flops hold the wrong bit", chain, mismatches));
      end
    end
    for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][bit_index + MAX_LENGTH] = scan_out[chain];
      end
      scan_in = '0;
      tick();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = count_mismatches(chain, length[chain], MAX_LENGTH, MAX_LENGTH + length[chain]);
      if (mismatches != 0) begin
        fail($sformatf("chain %0d: %0d of %0d loaded bits wrong at scan_out", chain, mismatches, length[chain]));
      end
    end
    note($sformatf("contents test done, %0d failures so far", failures));

    note($sformatf("%0d cycles simulated", cycle_count));
    if (failures == 0) begin
      note("PASS");
    end else begin
      note($sformatf("FAIL (%0d failures)", failures));
    end
    $finish;
  end

endmodule
