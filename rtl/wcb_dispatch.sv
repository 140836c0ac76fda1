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

  localparam int EngineBits = $clog2(ENGINES);

  typedef enum logic [2:0] {
    DispIdle,
    DispSteal,
    DispMask,
    DispReady,
    DispHalf0
  } disp_state_t;

  disp_state_t           state_q;
  logic [4:0]            line_q;
  logic                  full_q;
  logic [63:0]           mask_q;
  logic [EngineBits-1:0] engine_q;
  logic                  half1_q;
  logic [EngineBits-1:0] half1_engine_q;

  logic                  engine_ready;
  logic                  start;
  logic                  read_half0;

  // The next engine in strict round-robin order takes the line
  assign engine_ready = eng_free[engine_q];

  // A closed line leaves once no beat in S1 to S3 still holds it
  assign start = (state_q == DispIdle) & rel_valid & ~rel_held;
  assign read_half0 = (start & rel_full & engine_ready)
                    | (((state_q == DispMask) | (state_q == DispReady)) & engine_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DispIdle;
      engine_q <= '0;
      half1_q <= 1'b0;
      half1_engine_q <= '0;
      full_q <= 1'b0;
      line_q <= 5'd0;
    end else begin
      half1_q <= 1'b0;
      case (state_q)
        DispIdle: begin
          if (start) begin
            line_q <= rel_line;
            full_q <= rel_full;
            if (!rel_full) begin
              state_q <= DispSteal;
            end else if (engine_ready) begin
              state_q <= DispHalf0;
            end else begin
              state_q <= DispReady;
            end
          end
        end
        DispSteal: begin
          state_q <= DispMask;
        end
        DispMask: begin
          state_q <= engine_ready ? DispHalf0 : DispReady;
        end
        DispReady: begin
          if (engine_ready) begin
            state_q <= DispHalf0;
          end
        end
        DispHalf0: begin
          state_q <= DispIdle;
          half1_q <= 1'b1;
          half1_engine_q <= engine_q;
          engine_q <= (engine_q == EngineBits'(ENGINES - 1)) ? '0 : engine_q + 1'b1;
        end
        default: begin
          state_q <= DispIdle;
        end
      endcase
    end
  end

  // Mask word read in the steal cycle, captured one cycle later
  always_ff @(posedge clk) begin
    if (state_q == DispMask) begin
      mask_q <= disp_mask_data;
    end
  end

  // Line memory reads: half 0 when the engine is ready, half 1 next
  assign disp_steal = state_q == DispSteal;
  assign disp_line = line_q;
  assign disp_read = read_half0 | (state_q == DispHalf0);
  assign disp_read_line = (state_q == DispIdle) ? rel_line : line_q;
  assign disp_half = state_q == DispHalf0;

  // The line leaves the buffer with the read of half 1
  assign rel_pop = state_q == DispHalf0;

  // Dispatch bus
  for (genvar e = 0; e < ENGINES; e++) begin : gen_load
    assign line_load[e] = ((state_q == DispHalf0) & (engine_q == EngineBits'(e)))
                        | (half1_q & (half1_engine_q == EngineBits'(e)));
  end

  assign line_half = half1_q;
  assign line_data = disp_line_data;
  assign line_mask = full_q ? {64{1'b1}} : mask_q;
  assign line_addr = disp_line_addr;
  assign line_domain = disp_line_domain;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((line_load & (line_load - 1'b1)) == '0)
        else $error("line loaded into two engines");
      assert (!(half1_q && state_q == DispHalf0))
        else $error("two halves on the dispatch bus in one cycle");
    end
  end

endmodule
