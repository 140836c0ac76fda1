// NoC read-return pass-through
module wcb_passthrough (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [15:0]  out_ctrl
);

  logic [511:0] stage1_data;
  logic [15:0]  stage1_ctrl;
  logic [511:0] stage2_data;
  logic [15:0]  stage2_ctrl;

  // Two stages, neither with a reset
  // The bus belongs to the NoC, so a reset of the block neither clears nor
  // stops it: the output is the input of two cycles before in every cycle.
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_ctrl <= in_ctrl;
    stage2_data <= stage1_data;
    stage2_ctrl <= stage1_ctrl;
  end

  assign out_data = stage2_data;
  assign out_ctrl = stage2_ctrl;

endmodule
