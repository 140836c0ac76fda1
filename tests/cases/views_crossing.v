// Port crossing from core_clk into cfg_clk

module views_crossing (core_clk, cfg_clk, core_rst_n, in_valid, out_valid, axil_rvalid);
  input core_clk;
  input cfg_clk;
  input core_rst_n;
  input in_valid;
  output out_valid;
  output axil_rvalid;
  wire rst_buffered;
  wire valid_gated;
  wire valid_inverted;
  wire valid_next;
  wire valid_n;
  wire valid;
  wire ready_next;
  wire ready_n;

  // core_clk register four gates from the core reset
  BUFx2_ASAP7_75t_L u_rst_buffer (.A(core_rst_n), .Y(rst_buffered));
  AND2x2_ASAP7_75t_L u_valid_gate (.A(in_valid), .B(rst_buffered), .Y(valid_gated));
  INVx1_ASAP7_75t_L u_valid_invert (.A(valid_gated), .Y(valid_inverted));
  INVx1_ASAP7_75t_L u_valid_restore (.A(valid_inverted), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_L u_valid_reg (.CLK(core_clk), .D(valid_next), .QN(valid_n));
  INVx2_ASAP7_75t_L u_valid_out (.A(valid_n), .Y(valid));
  BUFx2_ASAP7_75t_L u_out_buffer (.A(valid), .Y(out_valid));

  // cfg_clk register one gate from the core reset
  INVx1_ASAP7_75t_L u_ready_invert (.A(core_rst_n), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_L u_ready_reg (.CLK(cfg_clk), .D(ready_next), .QN(ready_n));

  // cfg_clk output from both registers
  AND2x2_ASAP7_75t_L u_rvalid_gate (.A(ready_n), .B(valid), .Y(axil_rvalid));
endmodule
