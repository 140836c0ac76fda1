// MAC key and scan unlock flag
module wcb_key (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic         key_load,
  input  logic [127:0] key_value,
  output logic [127:0] key,
  output logic         scan_unlock
);

  logic [127:0] key_reg;
  logic [127:0] key_next;
  logic         scan_unlock_reg;

  // Load the key
  assign key_next = !rst_n ? '0 : key_load ? key_value : key_reg;

  always_ff @(posedge clk) begin
    key_reg <= key_next;
  end

  // Drive the key register, hidden in test mode
  assign key = test_mode ? '0 : key_reg;

  // Open the key-derived scan segments after one capture edge in test mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_unlock_reg <= 1'b0;
    end else begin
      scan_unlock_reg <= test_mode & (scan_unlock_reg | !scan_enable);
    end
  end

  // Hold the segments closed from the moment test_mode falls
  assign scan_unlock = scan_unlock_reg & test_mode;

endmodule
