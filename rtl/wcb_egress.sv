// Egress queue and beat serializer
module wcb_egress #(
  parameter int ENGINES = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_enable,
  input  logic               scan_unlock,
  input  logic [ENGINES-1:0] eng_done,
  output logic [ENGINES-1:0] eng_accept,
  output logic [ENGINES-1:0] drain_sel,
  input  logic [693:0]       chain,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [255:0]       out_data,
  output logic [31:0]        out_mask,
  output logic [51:0]        out_addr,
  output logic [7:0]         out_domain,
  output logic [63:0]        out_tag,
  output logic               out_last,
  output logic               ev_line_out
);

  logic [ENGINES-1:0] drain_sel_reg;
  logic               space;
  logic               push;
  logic [1:0]         entry_valid;
  logic [1:0]         entry_valid_next;
  logic               write_index;
  logic               read_index;
  logic               entry0_clk;
  logic               entry1_clk;
  logic               tag0_clk;
  logic               tag1_clk;
  logic [693:0]       entry0;
  logic [693:0]       entry1;
  logic [693:0]       head;
  logic               head_valid;
  logic               beat_half;
  logic               load_beat;
  logic               pop;
  logic               out_valid_reg;
  logic               out_last_reg;
  logic               take;
  logic               test_clear;

  // Accept the line of the engine next in dispatch order
  assign eng_accept = drain_sel_reg & eng_done & {ENGINES{space}};
  assign push = |eng_accept;
  assign drain_sel = drain_sel_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_sel_reg <= ENGINES'(1);
    end else if (push) begin
      drain_sel_reg <= {drain_sel_reg[ENGINES-2:0], drain_sel_reg[ENGINES-1]};
    end
  end

  // Clear the tags on a capture edge in test mode
  // The tags come from the key, so their registers form key-derived scan
  // segments, which must hold no functional tag once the segments open.
  assign test_clear = test_mode & !scan_unlock;

  // Gate each queue entry on its own write
  // The line part of an entry (data, mask, address, domain) is loaded only on
  // the entry's own push. The tag part has a gate of its own, which the test
  // clear opens too, so that a capture edge clears the tags of the lines in
  // the queue and keeps their lines.
  wcb_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push & !write_index),
    .scan_enable (scan_enable),
    .gclk        (entry0_clk)
  );

  wcb_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push & write_index),
    .scan_enable (scan_enable),
    .gclk        (entry1_clk)
  );

  wcb_clock_gate u_tag0_gate (
    .clk         (clk),
    .enable      ((push & !write_index) | test_clear),
    .scan_enable (scan_enable),
    .gclk        (tag0_clk)
  );

  wcb_clock_gate u_tag1_gate (
    .clk         (clk),
    .enable      ((push & write_index) | test_clear),
    .scan_enable (scan_enable),
    .gclk        (tag1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0[629:0] <= chain[629:0];
  end

  always_ff @(posedge entry1_clk) begin
    entry1[629:0] <= chain[629:0];
  end

  always_ff @(posedge tag0_clk) begin
    entry0[693:630] <= test_clear ? 64'd0 : chain[693:630];
  end

  always_ff @(posedge tag1_clk) begin
    entry1[693:630] <= test_clear ? 64'd0 : chain[693:630];
  end

  // Select the head of the queue
  assign head = read_index ? entry1 : entry0;
  assign head_valid = entry_valid[read_index];

  // Load a beat when the output register is empty or being taken
  assign take = out_valid_reg & out_ready;
  assign load_beat = head_valid & (!out_valid_reg | out_ready);
  assign pop = load_beat & beat_half;

  // Track the queue occupancy
  always_comb begin
    entry_valid_next = entry_valid;
    if (push) begin
      entry_valid_next[write_index] = 1'b1;
    end
    if (pop) begin
      entry_valid_next[read_index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      space <= 1'b1;
      beat_half <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      space <= !(&entry_valid_next);
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      if (load_beat) begin
        beat_half <= !beat_half;
      end
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_reg <= 1'b0;
      out_last_reg <= 1'b0;
    end else begin
      out_valid_reg <= load_beat | (out_valid_reg & !out_ready);
      if (load_beat) begin
        out_last_reg <= beat_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      out_data <= beat_half ? head[511:256] : head[255:0];
      out_mask <= beat_half ? head[575:544] : head[543:512];
      out_addr <= {head[621:576], beat_half, 5'd0};
      out_domain <= head[629:622];
    end
  end

  always_ff @(posedge clk) begin
    if (test_clear) begin
      out_tag <= '0;
    end else if (load_beat) begin
      out_tag <= head[693:630];
    end
  end

  // Hold out_valid low during core reset
  assign out_valid = out_valid_reg & rst_n;
  assign out_last = out_last_reg;

  // Count the line once its last beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_line_out <= 1'b0;
    end else begin
      ev_line_out <= take & out_last_reg;
    end
  end

endmodule
