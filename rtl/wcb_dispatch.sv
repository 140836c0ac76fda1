// Line dispatch to the MAC engines
module wcb_dispatch #(
  parameter int ENGINES = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rel_valid,
  input  logic [4:0]         rel_line,
  input  logic               rel_full,
  input  logic               rel_held,
  output logic               rel_pop,

  output logic               disp_steal,
  output logic [4:0]         disp_line,
  output logic               disp_read,
  output logic [4:0]         disp_read_line,
  output logic               disp_half,
  input  logic [63:0]        disp_mask_data,
  input  logic [255:0]       disp_line_data,
  input  logic [45:0]        disp_line_addr,
  input  logic [7:0]         disp_line_domain,

  input  logic [ENGINES-1:0] eng_free,
  output logic [ENGINES-1:0] line_load,
  output logic               line_half,
  output logic [255:0]       line_data,
  output logic [63:0]        line_mask,
  output logic [45:0]        line_addr,
  output logic [7:0]         line_domain
);

  typedef enum logic [1:0] {
    DispIdle,
    DispSteal,
    DispReady,
    DispHalf0
  } disp_state_t;

  disp_state_t        state_q;
  disp_state_t        state_next;
  logic [ENGINES-1:0] engine_q;
  logic               engine_ready;

  logic [4:0]         line_q;
  logic [4:0]         read_line_q;
  logic               steal_q;
  logic               read_q;
  logic               half_q;
  logic               mask_capture_q;
  logic [63:0]        mask_q;
  logic [45:0]        addr_q;
  logic [7:0]         domain_q;
  logic [ENGINES-1:0] load_q;
  logic               half1_q;

  // The next engine in strict round-robin order takes the line
  assign engine_ready = |(eng_free & engine_q);

  // A closed line leaves once no beat in S1 to S3 still holds it. A partial
  // line first reads its mask. Half 0 is read in every Ready cycle, so the
  // memory read enable never waits for the engine.
  always_comb begin
    state_next = state_q;
    case (state_q)
      DispIdle: begin
        if (rel_valid && !rel_held) begin
          state_next = rel_full ? DispReady : DispSteal;
        end
      end
      DispSteal: begin
        state_next = DispReady;
      end
      DispReady: begin
        if (engine_ready) begin
          state_next = DispHalf0;
        end
      end
      DispHalf0: begin
        state_next = DispIdle;
      end
      default: begin
        state_next = DispIdle;
      end
    endcase
  end

  // Register the memory controls and the engine strobes from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DispIdle;
      engine_q <= ENGINES'(1);
      steal_q <= 1'b0;
      read_q <= 1'b0;
      half_q <= 1'b0;
      mask_capture_q <= 1'b0;
      load_q <= '0;
      half1_q <= 1'b0;
    end else begin
      state_q <= state_next;
      steal_q <= state_next == DispSteal;
      read_q <= (state_next == DispReady) | (state_next == DispHalf0);
      half_q <= state_next == DispHalf0;
      mask_capture_q <= state_q == DispSteal;
      load_q <= ((state_next == DispHalf0) | (state_q == DispHalf0)) ? engine_q : '0;
      half1_q <= state_q == DispHalf0;
      if (state_q == DispHalf0) begin
        engine_q <= {engine_q[ENGINES-2:0], engine_q[ENGINES-1]};
      end
    end
  end

  // Take the head line while idle
  // Two copies are kept: line_q selects the entry fields and the mask
  // address, read_line_q drives the line memory read address alone.
  // Synthesis would merge the equal registers without the keep attribute.
  (* keep *)
  always_ff @(posedge clk) begin
    if (state_q == DispIdle) begin
      line_q <= rel_line;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (state_q == DispIdle) begin
      read_line_q <= rel_line;
    end
  end

  // Mask: all ones for a full line, else the word read in the steal cycle
  always_ff @(posedge clk) begin
    if (state_q == DispIdle) begin
      mask_q <= '1;
    end else if (mask_capture_q) begin
      mask_q <= disp_mask_data;
    end
  end

  // Register the entry fields while the line waits for its engine
  always_ff @(posedge clk) begin
    if (state_q == DispReady) begin
      addr_q <= disp_line_addr;
      domain_q <= disp_line_domain;
    end
  end

  // Line memory reads: half 0 in Ready, half 1 in Half0
  assign disp_steal = steal_q;
  assign disp_line = line_q;
  assign disp_read = read_q;
  assign disp_read_line = read_line_q;
  assign disp_half = half_q;

  // The line leaves the buffer with the read of half 1
  assign rel_pop = half_q;

  // Dispatch bus
  assign line_load = load_q;
  assign line_half = half1_q;
  assign line_data = disp_line_data;
  assign line_mask = mask_q;
  assign line_addr = addr_q;
  assign line_domain = domain_q;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((line_load & (line_load - 1'b1)) == '0)
        else $error("line loaded into two engines");
      assert ((engine_q & (engine_q - 1'b1)) == '0 && engine_q != '0)
        else $error("engine pointer not one-hot");
      assert (!(half1_q && state_q == DispHalf0))
        else $error("two halves on the dispatch bus in one cycle");
    end
  end

endmodule
