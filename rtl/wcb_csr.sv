// Control and status registers
module wcb_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_port_rst_n,
  input  logic        scan_enable,

  // AXI4-Lite slave
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Command to the owner
  output logic        cmd_req,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_set,
  output logic        cmd_way,
  output logic [63:0] cmd_entry,
  output logic [39:0] cmd_page,
  input  logic        cmd_ack,
  input  logic        cmd_busy,
  input  logic [63:0] cmd_rdata,

  // Settings to the core
  output logic [15:0] timeout,
  output logic        parity_invert,

  // Core status and drop log head
  input  logic        core_ready,
  input  logic        log_valid,
  input  logic [2:0]  log_reason,
  input  logic [7:0]  log_domain,
  input  logic [15:0] log_req_id,
  input  logic [51:4] log_addr,
  input  logic        log_overflow,

  // Counter events
  input  logic        ev_beat,
  input  logic        ev_drop,
  input  logic [2:0]  ev_drop_reason,
  input  logic        ev_line_out
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT        = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_INDEX    = 12'h010;
  localparam logic [11:0] ADDR_TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] ADDR_TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] ADDR_REVOKE_PAGE_LO = 12'h01C;
  localparam logic [11:0] ADDR_REVOKE_PAGE_HI = 12'h020;
  localparam logic [11:0] ADDR_CMD            = 12'h024;
  localparam logic [11:0] ADDR_TABLE_RDATA_LO = 12'h028;
  localparam logic [11:0] ADDR_TABLE_RDATA_HI = 12'h02C;
  localparam logic [11:0] ADDR_LOG_HEAD0      = 12'h030;
  localparam logic [11:0] ADDR_LOG_HEAD1      = 12'h034;
  localparam logic [11:0] ADDR_LOG_HEAD2      = 12'h038;
  localparam logic [11:0] ADDR_CNT_BEATS      = 12'h040;
  localparam logic [11:0] ADDR_CNT_MALFORMED  = 12'h044;
  localparam logic [11:0] ADDR_CNT_REVOKED    = 12'h048;
  localparam logic [11:0] ADDR_CNT_PARITY     = 12'h04C;
  localparam logic [11:0] ADDR_CNT_MISS       = 12'h050;
  localparam logic [11:0] ADDR_CNT_DOMAIN     = 12'h054;
  localparam logic [11:0] ADDR_CNT_SUBPAGE    = 12'h058;
  localparam logic [11:0] ADDR_CNT_LINES_OUT  = 12'h05C;

  localparam logic [31:0] ID_VALUE     = 32'h4E574342;
  localparam logic [15:0] TIMEOUT_INIT = 16'd512;
  localparam logic [1:0]  OP_TABLE_READ = 2'd1;

  // Software-visible registers
  logic [30:0] entry_high;
  logic [31:0] entry_low;
  logic [7:0]  index_set;
  logic        index_way;
  logic [39:0] revoke_page;
  logic [56:0] cmd_entry_body;
  logic [63:0] table_rdata;
  logic        cmd_done;
  logic        cmd_error;
  logic        core_drain;

  // AXI channel state
  logic        write_ready;
  logic        read_ready;
  logic        write_error;
  logic [31:0] read_data;

  // Core-domain counters
  logic [31:0] beat_count;
  logic [31:0] line_count;
  logic [31:0] drop_count [1:6];

  logic        write_open;
  logic        read_open;
  logic        write_fire;
  logic        write_full;
  logic        write_accept;
  logic        read_fire;
  logic        cmd_pending;
  logic        cmd_write;
  logic        cmd_accept;
  logic        cmd_reject;
  logic        cmd_finish;
  logic        core_open;
  logic        bank_enable;
  logic        bank_clk;
  logic [31:0] read_value;

  // Gate AXI ready with the port reset
  assign write_open   = write_ready & cfg_rst_n;
  assign read_open    = read_ready & cfg_rst_n;
  assign axil_awready = write_open;
  assign axil_wready  = write_open;
  assign axil_arready = read_open;

  assign write_fire   = axil_awvalid & axil_wvalid & write_open;
  assign write_full   = axil_wstrb == 4'hF;
  assign write_accept = write_fire & write_full;
  assign read_fire    = axil_arvalid & read_open;

  // Decode command writes
  assign cmd_pending = cmd_req | cmd_ack | cmd_busy;
  assign cmd_write   = write_accept & (axil_awaddr == ADDR_CMD);
  assign cmd_accept  = cmd_write & ~cmd_pending;
  assign cmd_reject  = cmd_write & cmd_pending;
  assign cmd_finish  = cmd_req & cmd_ack;

  // Open the port only while the core can take a command
  // After a cfg reset the owner may still run a command whose request was cleared, so the port stays closed
  // until the owner reports neither busy nor ack, to avoid taking that completion for a new command.
  // core_port_rst_n is the core reset at the port, a core cycle ahead of core_rst_n, so the first cfg_clk
  // edge that samples the port low registers both readies low; core_ready then holds them low until the
  // sweep has ended.
  assign core_open = core_ready & core_port_rst_n & core_rst_n & (~core_drain | (~cmd_ack & ~cmd_busy));

  // Accept address and data together, answer from registers
  // Ready rises for one cycle after both valids are seen, so AW and W always complete at the same edge.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      axil_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= axil_awvalid & axil_wvalid & ~write_ready & ~axil_bvalid & core_open;
      if (write_fire) begin
        axil_bvalid <= 1'b1;
        write_error <= ~write_full | cmd_reject;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  assign axil_bresp = {write_error, 1'b0};

  // Accept a read and register its data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_ready  <= 1'b0;
      axil_rvalid <= 1'b0;
      read_data   <= '0;
    end else begin
      read_ready <= axil_arvalid & ~read_ready & ~axil_rvalid & core_open;
      if (read_fire) begin
        axil_rvalid <= 1'b1;
        read_data   <= read_value;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  assign axil_rdata = read_data;
  assign axil_rresp = 2'b00;

  // Gate the register bank clock
  assign bank_enable = write_accept | ~cfg_rst_n;

  wcb_clock_gate u_bank_gate (
    .clk         (cfg_clk),
    .enable      (bank_enable),
    .scan_enable (scan_enable),
    .gclk        (bank_clk)
  );

  // Update the software registers
  always_ff @(posedge bank_clk) begin
    if (!cfg_rst_n) begin
      parity_invert  <= 1'b0;
      timeout        <= TIMEOUT_INIT;
      index_set      <= '0;
      index_way      <= 1'b0;
      entry_low      <= '0;
      entry_high     <= '0;
      revoke_page    <= '0;
      cmd_op         <= '0;
      cmd_set        <= '0;
      cmd_way        <= 1'b0;
      cmd_entry_body <= '0;
      cmd_page       <= '0;
    end else begin
      if (write_accept && axil_awaddr == ADDR_CTRL) begin
        parity_invert <= axil_wdata[0];
      end
      if (write_accept && axil_awaddr == ADDR_TIMEOUT) begin
        timeout <= axil_wdata[15:0];
      end
      if (write_accept && axil_awaddr == ADDR_TABLE_INDEX) begin
        index_set <= axil_wdata[7:0];
        index_way <= axil_wdata[8];
      end
      if (write_accept && axil_awaddr == ADDR_TABLE_WDATA_LO) begin
        entry_low <= axil_wdata;
      end
      if (write_accept && axil_awaddr == ADDR_TABLE_WDATA_HI) begin
        entry_high <= axil_wdata[30:0];
      end
      if (write_accept && axil_awaddr == ADDR_REVOKE_PAGE_LO) begin
        revoke_page[31:0] <= axil_wdata;
      end
      if (write_accept && axil_awaddr == ADDR_REVOKE_PAGE_HI) begin
        revoke_page[39:32] <= axil_wdata[7:0];
      end

      // Copy the arguments so that they hold while the request is raised
      if (cmd_accept) begin
        cmd_op         <= axil_wdata[1:0];
        cmd_set        <= index_set;
        cmd_way        <= index_way;
        cmd_entry_body <= {entry_high[24:0], entry_low};
        cmd_page       <= revoke_page;
      end
    end
  end

  // Reserved bits and parity are written as zero, the owner computes parity
  assign cmd_entry = {7'd0, cmd_entry_body};

  // Raise the request and take the completion
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cmd_req     <= 1'b0;
      cmd_done    <= 1'b0;
      cmd_error   <= 1'b0;
      core_drain  <= 1'b1;
      table_rdata <= '0;
    end else begin
      if (cmd_accept) begin
        cmd_req <= 1'b1;
      end else if (cmd_ack) begin
        cmd_req <= 1'b0;
      end

      if (cmd_accept) begin
        cmd_done <= 1'b0;
      end else if (cmd_finish) begin
        cmd_done <= 1'b1;
      end

      if (cmd_accept) begin
        cmd_error <= 1'b0;
      end else if (cmd_reject) begin
        cmd_error <= 1'b1;
      end

      if (!cmd_ack && !cmd_busy) begin
        core_drain <= 1'b0;
      end

      if (cmd_finish && cmd_op == OP_TABLE_READ) begin
        table_rdata <= cmd_rdata;
      end
    end
  end

  // Count events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_count <= '0;
      line_count <= '0;
      for (int reason = 1; reason <= 6; reason++) begin
        drop_count[reason] <= '0;
      end
    end else begin
      if (ev_beat) begin
        beat_count <= beat_count + 32'd1;
      end
      if (ev_line_out) begin
        line_count <= line_count + 32'd1;
      end
      for (int reason = 1; reason <= 6; reason++) begin
        if (ev_drop && ev_drop_reason == 3'(reason)) begin
          drop_count[reason] <= drop_count[reason] + 32'd1;
        end
      end
    end
  end

  // Select read data
  always_comb begin
    case (axil_araddr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {31'd0, parity_invert};
      ADDR_STATUS:         read_value = {26'd0, cmd_error, log_overflow, log_valid, cmd_done, cmd_pending, core_ready};
      ADDR_TIMEOUT:        read_value = {16'd0, timeout};
      ADDR_TABLE_INDEX:    read_value = {23'd0, index_way, index_set};
      ADDR_TABLE_WDATA_LO: read_value = entry_low;
      ADDR_TABLE_WDATA_HI: read_value = {1'b0, entry_high};
      ADDR_REVOKE_PAGE_LO: read_value = revoke_page[31:0];
      ADDR_REVOKE_PAGE_HI: read_value = {24'd0, revoke_page[39:32]};
      ADDR_TABLE_RDATA_LO: read_value = table_rdata[31:0];
      ADDR_TABLE_RDATA_HI: read_value = table_rdata[63:32];
      ADDR_LOG_HEAD0:      read_value = {log_valid, 4'd0, log_reason, log_domain, log_req_id};
      ADDR_LOG_HEAD1:      read_value = log_addr[35:4];
      ADDR_LOG_HEAD2:      read_value = {16'd0, log_addr[51:36]};
      ADDR_CNT_BEATS:      read_value = beat_count;
      ADDR_CNT_MALFORMED:  read_value = drop_count[1];
      ADDR_CNT_REVOKED:    read_value = drop_count[2];
      ADDR_CNT_PARITY:     read_value = drop_count[3];
      ADDR_CNT_MISS:       read_value = drop_count[4];
      ADDR_CNT_DOMAIN:     read_value = drop_count[5];
      ADDR_CNT_SUBPAGE:    read_value = drop_count[6];
      ADDR_CNT_LINES_OUT:  read_value = line_count;
      default:             read_value = 32'd0;
    endcase
  end

endmodule
