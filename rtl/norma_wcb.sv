// Norma-WCB write combiner
module norma_wcb #(
  parameter int ENGINES = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_byte_en,
  input  logic [51:0]  in_addr,
  input  logic [15:0]  in_req_id,
  input  logic [7:0]   in_domain,
  input  logic         in_fence,

  // Egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_mask,
  output logic [51:0]  out_addr,
  output logic [7:0]   out_domain,
  output logic [63:0]  out_tag,
  output logic         out_last,

  // NoC read-return pass-through
  input  logic [511:0] noc_rr_in_data,
  input  logic [15:0]  noc_rr_in_ctrl,
  output logic [511:0] noc_rr_out_data,
  output logic [15:0]  noc_rr_out_ctrl,

  // Key sideband
  input  logic         key_load,
  input  logic [127:0] key_value,

  // AXI4-Lite control
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  localparam int CHAIN_BITS = 694;

  // S0 beat
  logic         s0_valid;
  logic         s0_fence;
  logic         s0_malformed;
  logic [127:0] s0_data;
  logic [15:0]  s0_byte_en;
  logic [51:4]  s0_addr;
  logic [15:0]  s0_req_id;
  logic [7:0]   s0_domain;

  // S1 and S2 beats
  logic         s1_valid;
  logic         s1_fence;
  logic         s1_live;
  logic [45:0]  s1_line_addr;
  logic         s2_valid;
  logic         s2_fence;
  logic         s2_write;
  logic [51:4]  s2_addr;
  logic [15:0]  s2_byte_en;
  logic [127:0] s2_data;
  logic [7:0]   s2_domain;

  // Pipeline control
  logic         hold;
  logic         owner_hold;
  logic         fence_retire;
  logic         flush_start;
  logic [39:0]  flush_page;
  logic         flush_busy;

  // Release queue and line read
  logic         rel_valid;
  logic [4:0]   rel_line;
  logic         rel_full;
  logic         rel_held;
  logic         rel_pop;
  logic         disp_steal;
  logic [4:0]   disp_line;
  logic         disp_read;
  logic [4:0]   disp_read_line;
  logic         disp_half;
  logic [63:0]  disp_mask_data;
  logic [255:0] disp_line_data;
  logic [45:0]  disp_line_addr;
  logic [7:0]   disp_line_domain;

  // Line read bus to the engines
  logic [ENGINES-1:0] line_load;
  logic               line_half;
  logic [255:0]       line_data;
  logic [63:0]        line_mask;
  logic [45:0]        line_addr;
  logic [7:0]         line_domain;

  // Engines and merge chain
  logic [ENGINES-1:0]  eng_free;
  logic [ENGINES-1:0]  eng_done;
  logic [ENGINES-1:0]  eng_accept;
  logic [ENGINES-1:0]  drain_sel;
  logic [CHAIN_BITS-1:0] chain [ENGINES+1];
  logic [127:0]        key;
  logic                scan_unlock;

  // Commands and status
  logic         cmd_req;
  logic [1:0]   cmd_op;
  logic [7:0]   cmd_set;
  logic         cmd_way;
  logic [63:0]  cmd_entry;
  logic [39:0]  cmd_page;
  logic         cmd_ack;
  logic         cmd_busy;
  logic [63:0]  cmd_rdata;
  logic [15:0]  timeout;
  logic         parity_invert;
  logic         core_ready;
  logic         log_valid;
  logic [2:0]   log_reason;
  logic [7:0]   log_domain;
  logic [15:0]  log_req_id;
  logic [51:4]  log_addr;
  logic         log_overflow;
  logic         ev_beat;
  logic         ev_drop;
  logic [2:0]   ev_drop_reason;
  logic         ev_line_out;

  // Retime the core reset
  // The port reset reaches every core register, so one flip-flop stage gives its buffer tree a whole
  // cycle. Logic behind a handshake or the sweep sees the reset one cycle after the port. The key
  // register has no handshake, so it takes the port reset directly, and the ready outputs are gated
  // with the port reset. The pass-through has no reset.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // Scan outputs
  // The chains are stitched after global placement, so the RTL ties the outputs low.
  assign scan_out = '0;

  // Refuse beats from the first cycle of a core reset
  logic ingress_ready;

  assign in_ready = ingress_ready & core_rst_n;

  // Ingress stage
  wcb_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid),
    .in_ready     (ingress_ready),
    .in_data      (in_data),
    .in_byte_en   (in_byte_en),
    .in_addr      (in_addr),
    .in_req_id    (in_req_id),
    .in_domain    (in_domain),
    .in_fence     (in_fence),
    .core_ready   (core_ready),
    .hold         (hold),
    .fence_retire (fence_retire),
    .s0_valid     (s0_valid),
    .s0_fence     (s0_fence),
    .s0_malformed (s0_malformed),
    .s0_data      (s0_data),
    .s0_byte_en   (s0_byte_en),
    .s0_addr      (s0_addr),
    .s0_req_id    (s0_req_id),
    .s0_domain    (s0_domain),
    .ev_beat      (ev_beat)
  );

  // Ownership check
  wcb_owner u_owner (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .s0_valid       (s0_valid),
    .s0_fence       (s0_fence),
    .s0_malformed   (s0_malformed),
    .s0_data        (s0_data),
    .s0_byte_en     (s0_byte_en),
    .s0_addr        (s0_addr),
    .s0_req_id      (s0_req_id),
    .s0_domain      (s0_domain),
    .hold           (hold),
    .owner_hold     (owner_hold),
    .s1_valid       (s1_valid),
    .s1_fence       (s1_fence),
    .s1_live        (s1_live),
    .s1_line_addr   (s1_line_addr),
    .s2_valid       (s2_valid),
    .s2_fence       (s2_fence),
    .s2_write       (s2_write),
    .s2_addr        (s2_addr),
    .s2_byte_en     (s2_byte_en),
    .s2_data        (s2_data),
    .s2_domain      (s2_domain),
    .flush_start    (flush_start),
    .flush_page     (flush_page),
    .flush_busy     (flush_busy),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_set        (cmd_set),
    .cmd_way        (cmd_way),
    .cmd_entry      (cmd_entry),
    .cmd_page       (cmd_page),
    .parity_invert  (parity_invert),
    .cmd_busy       (cmd_busy),
    .cmd_ack        (cmd_ack),
    .cmd_rdata      (cmd_rdata),
    .core_ready     (core_ready),
    .log_valid      (log_valid),
    .log_reason     (log_reason),
    .log_domain     (log_domain),
    .log_req_id     (log_req_id),
    .log_addr       (log_addr),
    .log_overflow   (log_overflow),
    .ev_drop        (ev_drop),
    .ev_drop_reason (ev_drop_reason)
  );

  // Combine buffer
  wcb_combine u_combine (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .s0_valid         (s0_valid),
    .s0_fence         (s0_fence),
    .s0_line_addr     (s0_addr[51:6]),
    .s1_valid         (s1_valid),
    .s1_fence         (s1_fence),
    .s1_live          (s1_live),
    .s1_line_addr     (s1_line_addr),
    .s2_valid         (s2_valid),
    .s2_fence         (s2_fence),
    .s2_write         (s2_write),
    .s2_addr          (s2_addr),
    .s2_byte_en       (s2_byte_en),
    .s2_data          (s2_data),
    .s2_domain        (s2_domain),
    .owner_hold       (owner_hold),
    .hold             (hold),
    .fence_retire     (fence_retire),
    .flush_start      (flush_start),
    .flush_page       (flush_page),
    .flush_busy       (flush_busy),
    .timeout          (timeout),
    .rel_valid        (rel_valid),
    .rel_line         (rel_line),
    .rel_full         (rel_full),
    .rel_held         (rel_held),
    .rel_pop          (rel_pop),
    .disp_steal       (disp_steal),
    .disp_line        (disp_line),
    .disp_read        (disp_read),
    .disp_read_line   (disp_read_line),
    .disp_half        (disp_half),
    .disp_mask_data   (disp_mask_data),
    .disp_line_data   (disp_line_data),
    .disp_line_addr   (disp_line_addr),
    .disp_line_domain (disp_line_domain),
    .ev_line_out      (ev_line_out)
  );

  // Dispatch to the engines
  wcb_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rel_valid        (rel_valid),
    .rel_line         (rel_line),
    .rel_full         (rel_full),
    .rel_held         (rel_held),
    .rel_pop          (rel_pop),
    .disp_steal       (disp_steal),
    .disp_line        (disp_line),
    .disp_read        (disp_read),
    .disp_read_line   (disp_read_line),
    .disp_half        (disp_half),
    .disp_mask_data   (disp_mask_data),
    .disp_line_data   (disp_line_data),
    .disp_line_addr   (disp_line_addr),
    .disp_line_domain (disp_line_domain),
    .eng_free         (eng_free),
    .line_load        (line_load),
    .line_half        (line_half),
    .line_data        (line_data),
    .line_mask        (line_mask),
    .line_addr        (line_addr),
    .line_domain      (line_domain)
  );

  // Key register
  wcb_key u_key (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .key_load    (key_load),
    .key_value   (key_value),
    .key         (key),
    .scan_unlock (scan_unlock)
  );

  // MAC engines on the merge chain
  assign chain[0] = '0;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    wcb_mac_engine u_engine (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .test_mode   (test_mode),
      .scan_enable (scan_enable),
      .scan_unlock (scan_unlock),
      .key         (key),
      .line_load   (line_load[engine]),
      .line_half   (line_half),
      .line_data   (line_data),
      .line_mask   (line_mask),
      .line_addr   (line_addr),
      .line_domain (line_domain),
      .eng_free    (eng_free[engine]),
      .eng_done    (eng_done[engine]),
      .eng_accept  (eng_accept[engine]),
      .drain_sel   (drain_sel[engine]),
      .chain_in    (chain[engine]),
      .chain_out   (chain[engine+1])
    );
  end

  // Egress queue and serializer
  wcb_egress #(
    .ENGINES (ENGINES)
  ) u_egress (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_unlock (scan_unlock),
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

  // Read-return pass-through
  wcb_passthrough u_passthrough (
    .clk      (core_clk),
    .in_data  (noc_rr_in_data),
    .in_ctrl  (noc_rr_in_ctrl),
    .out_data (noc_rr_out_data),
    .out_ctrl (noc_rr_out_ctrl)
  );

  // Control and status registers
  wcb_csr u_csr (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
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

endmodule
