// MAC engine
module wcb_mac_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic         scan_unlock,
  input  logic [127:0] key,
  input  logic         line_load,
  input  logic         line_half,
  input  logic [255:0] line_data,
  input  logic [63:0]  line_mask,
  input  logic [45:0]  line_addr,
  input  logic [7:0]   line_domain,
  output logic         eng_free,
  output logic         eng_done,
  input  logic         eng_accept,
  input  logic         drain_sel,
  input  logic [693:0] chain_in,
  output logic [693:0] chain_out
);

  localparam logic [63:0] IV = 64'h80200C0C00400000;
  localparam logic [4:0] LAST_ROUND_CYCLE = 5'd18;
  localparam logic [4:0] B2_CYCLE = 5'd6;
  localparam logic [4:0] B3_CYCLE = 5'd12;

  // Compute one Ascon-p round
  function automatic logic [319:0] ascon_round(input logic [319:0] s, input logic [7:0] c);
    logic [63:0] x0;
    logic [63:0] x1;
    logic [63:0] x2;
    logic [63:0] x3;
    logic [63:0] x4;
    logic [63:0] t0;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    logic [63:0] t4;
    x0 = s[63:0];
    x1 = s[127:64];
    x2 = s[191:128];
    x3 = s[255:192];
    x4 = s[319:256];

    // Add the round constant
    x2[7:0] = x2[7:0] ^ c;

    // Apply the S-box, bitsliced
    x0 = x0 ^ x4;
    x4 = x4 ^ x3;
    x2 = x2 ^ x1;
    t0 = x0 ^ (~x1 & x2);
    t1 = x1 ^ (~x2 & x3);
    t2 = x2 ^ (~x3 & x4);
    t3 = x3 ^ (~x4 & x0);
    t4 = x4 ^ (~x0 & x1);
    t1 = t1 ^ t0;
    t0 = t0 ^ t4;
    t3 = t3 ^ t2;
    t2 = ~t2;

    // Apply the linear layer
    x0 = t0 ^ {t0[18:0], t0[63:19]} ^ {t0[27:0], t0[63:28]};
    x1 = t1 ^ {t1[60:0], t1[63:61]} ^ {t1[38:0], t1[63:39]};
    x2 = t2 ^ {t2[0], t2[63:1]} ^ {t2[5:0], t2[63:6]};
    x3 = t3 ^ {t3[9:0], t3[63:10]} ^ {t3[16:0], t3[63:17]};
    x4 = t4 ^ {t4[6:0], t4[63:7]} ^ {t4[40:0], t4[63:41]};
    return {x4, x3, x2, x1, x0};
  endfunction

  // Compute the constant of round r within p12
  function automatic logic [7:0] round_constant(input logic [3:0] round);
    return 8'hF0 - {4'd0, round} * 8'h0F;
  endfunction

  logic         active;
  logic         done;
  logic [4:0]   cycle;
  logic [2:0]   pair;
  logic [2:0]   pair_next;
  logic [7:0]   constant_even;
  logic [7:0]   constant_odd;
  logic         absorb_b2;
  logic         absorb_b3;
  logic         load_first;
  logic         load_second;
  logic         run;
  logic         test_clear;
  logic         engine_clk;

  logic [511:0] line_bytes;
  logic [63:0]  line_byte_mask;
  logic [45:0]  line_address;
  logic [7:0]   line_trust_domain;
  logic [255:0] first_half;
  logic [255:0] second_half;

  logic [319:0] state;
  logic [319:0] state_start;
  logic [255:0] block;
  logic [319:0] first_round;
  logic [319:0] second_round;
  logic [319:0] state_next;
  logic         chain_select;

  // Decode the dispatch strobe and the test clear
  assign load_first = line_load & !line_half;
  assign load_second = line_load & line_half;
  assign run = active & !done;
  assign test_clear = test_mode & !scan_unlock;

  // Sequence one line through the three permutations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      cycle <= '0;
    end else if (load_first) begin
      active <= 1'b1;
      cycle <= 5'd1;
    end else if (run) begin
      cycle <= cycle + 5'd1;
      done <= (cycle == LAST_ROUND_CYCLE);
    end else if (done && eng_accept) begin
      active <= 1'b0;
      done <= 1'b0;
    end
  end

  assign eng_done = done;
  assign eng_free = (!active & !line_load) | (done & eng_accept);

  // Register the absorb selects and round constants a cycle ahead
  assign pair_next = (load_first || pair == 3'd5) ? 3'd0 : pair + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
      constant_even <= '0;
      constant_odd <= '0;
      absorb_b2 <= 1'b0;
      absorb_b3 <= 1'b0;
    end else begin
      if (load_first || run) begin
        pair <= pair_next;
        constant_even <= round_constant({pair_next, 1'b0});
        constant_odd <= round_constant({pair_next, 1'b1});
      end
      absorb_b2 <= run & (cycle == B2_CYCLE - 5'd1);
      absorb_b3 <= run & (cycle == B3_CYCLE - 5'd1);
    end
  end

  // Gate the engine clock
  wcb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | line_load | test_clear),
    .scan_enable (scan_enable),
    .gclk        (engine_clk)
  );

  // Zero unwritten bytes at load
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      first_half[8*j +: 8] = line_data[8*j +: 8] & {8{line_mask[j]}};
      second_half[8*j +: 8] = line_data[8*j +: 8] & {8{line_byte_mask[32+j]}};
    end
  end

  // Capture the line buffer
  always_ff @(posedge engine_clk) begin
    if (test_clear) begin
      line_bytes <= '0;
      line_byte_mask <= '0;
      line_address <= '0;
      line_trust_domain <= '0;
    end else begin
      if (load_first) begin
        line_bytes[255:0] <= first_half;
        line_byte_mask <= line_mask;
        line_address <= line_addr;
        line_trust_domain <= line_domain;
      end
      if (load_second) begin
        line_bytes[511:256] <= second_half;
      end
    end
  end

  // Absorb the key and bytes 0 to 15 at load
  assign state_start = {IV, first_half[127:64], first_half[63:0], key};

  // Select B2 or B3
  // The block is absorbed at the end of the last round pair of the previous permutation, so that
  // the select fanout runs beside the rounds and adds one XOR to the state path.
  assign block[63:0] = ({64{absorb_b2}} & line_bytes[191:128]) | ({64{absorb_b3}} & line_bytes[447:384]);
  assign block[127:64] = ({64{absorb_b2}} & line_bytes[255:192]) | ({64{absorb_b3}} & line_bytes[511:448]);
  assign block[191:128] = ({64{absorb_b2}} & line_bytes[319:256]) | ({64{absorb_b3}} & line_byte_mask);
  assign block[255:192] = ({64{absorb_b2}} & line_bytes[383:320]) | ({64{absorb_b3}} & {10'd0, line_trust_domain, line_address});

  // Compute two rounds and absorb
  assign first_round = ascon_round(state, constant_even);
  assign second_round = ascon_round(first_round, constant_odd);
  assign state_next = second_round ^ {64'd0, block};

  // Update the state
  always_ff @(posedge engine_clk) begin
    if (test_clear) begin
      state <= '0;
    end else if (load_first) begin
      state <= state_start;
    end else begin
      state <= state_next;
    end
  end

  // Merge the finished line into the chain
  assign chain_select = drain_sel & done;
  assign chain_out = chain_in | ({694{chain_select}} & {state[63:0], line_trust_domain, line_address, line_byte_mask, line_bytes});

  // Check the dispatch protocol
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!load_first || !active);
      assert (!load_second || (active && cycle == 5'd1));
      assert (!eng_accept || done);
    end
  end

endmodule
