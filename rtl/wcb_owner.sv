// Ownership check, table commands and drop log
module wcb_owner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s0_valid,
  input  logic         s0_fence,
  input  logic         s0_malformed,
  input  logic [127:0] s0_data,
  input  logic [15:0]  s0_byte_en,
  input  logic [51:4]  s0_addr,
  input  logic [15:0]  s0_req_id,
  input  logic [7:0]   s0_domain,

  input  logic         hold,
  output logic         owner_hold,

  output logic         s1_valid,
  output logic         s1_fence,
  output logic         s1_live,
  output logic [45:0]  s1_line_addr,

  output logic         s2_valid,
  output logic         s2_fence,
  output logic         s2_write,
  output logic [51:4]  s2_addr,
  output logic [15:0]  s2_byte_en,
  output logic [127:0] s2_data,
  output logic [7:0]   s2_domain,

  output logic         flush_start,
  output logic [39:0]  flush_page,
  input  logic         flush_busy,

  input  logic         cmd_req,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cmd_set,
  input  logic         cmd_way,
  input  logic [63:0]  cmd_entry,
  input  logic [39:0]  cmd_page,
  input  logic         parity_invert,
  output logic         cmd_busy,
  output logic         cmd_ack,
  output logic [63:0]  cmd_rdata,
  output logic         core_ready,

  output logic         log_valid,
  output logic [2:0]   log_reason,
  output logic [7:0]   log_domain,
  output logic [15:0]  log_req_id,
  output logic [51:4]  log_addr,
  output logic         log_overflow,

  output logic         ev_drop,
  output logic [2:0]   ev_drop_reason
);

  // Command codes
  localparam logic [1:0] OpTableWrite = 2'd0;
  localparam logic [1:0] OpTableRead  = 2'd1;
  localparam logic [1:0] OpRevoke     = 2'd2;
  localparam logic [1:0] OpLogPop     = 2'd3;

  // Drop reasons
  localparam logic [2:0] ReasonPass      = 3'd0;
  localparam logic [2:0] ReasonMalformed = 3'd1;
  localparam logic [2:0] ReasonRevoked   = 3'd2;
  localparam logic [2:0] ReasonParity    = 3'd3;
  localparam logic [2:0] ReasonMiss      = 3'd4;
  localparam logic [2:0] ReasonDomain    = 3'd5;
  localparam logic [2:0] ReasonSubpage   = 3'd6;

  typedef enum logic [3:0] {
    StSweep,
    StIdle,
    StRead,
    StEval,
    StSnapOld,
    StSnapNew,
    StWait,
    StPop,
    StDone
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [7:0]  sweep_q;
  logic        busy_q;
  logic        ack_q;
  logic        ready_q;
  logic        hold_q;

  // Latched command
  logic [1:0]  op_q;
  logic [7:0]  set_q;
  logic        way_q;
  logic [31:0] tag_q;
  logic [24:0] body_q;

  // S1 and S2 beat registers
  logic         s1_valid_q;
  logic         s1_fence_q;
  logic         s1_malformed_q;
  logic         s1_revoked_q;
  logic [127:0] s1_data_q;
  logic [15:0]  s1_byte_en_q;
  logic [51:4]  s1_addr_q;
  logic [15:0]  s1_req_id_q;
  logic [7:0]   s1_domain_q;

  logic         s2_valid_q;
  logic         s2_fence_q;
  logic [2:0]   s2_reason_q;
  logic         s2_write_q;
  logic [127:0] s2_data_q;
  logic [15:0]  s2_byte_en_q;
  logic [51:4]  s2_addr_q;
  logic [15:0]  s2_req_id_q;
  logic [7:0]   s2_domain_q;

  // Table port
  logic         port_owner;
  logic [7:0]   table_addr;
  logic         table_ce [2];
  logic         table_we [2];
  logic [63:0]  table_wdata;
  logic [63:0]  table_rdata [2];

  logic [31:0]  s1_tag;
  logic         parity_error;
  logic         match [2];
  logic [63:0]  entry_sel;
  logic         domain_ok;
  logic [15:0]  bitmap;
  logic         subpage_ok;
  logic [2:0]   table_reason;
  logic [2:0]   s1_table_reason;
  logic         s1_fresh_q;
  logic [2:0]   s1_table_reason_q;
  logic         reread;
  logic [2:0]   s1_reason;

  logic [63:0]  read_word;
  logic         revoke_match [2];
  logic [62:0]  new_body;
  logic [31:0]  mark_tag_old;
  logic         mark_old;
  logic         mark_new;
  logic         marking;
  logic         s1_marked;
  logic         guard_q;
  logic         guard_old_q;
  logic [31:0]  guard_tag_old_q;
  logic         s1_guarded;
  logic         s2_marked;

  logic         drop_fire;

  // Drop log
  logic [74:0]  log_q [8];
  logic [3:0]   log_wr_q;
  logic [3:0]   log_rd_q;
  logic         log_overflow_q;
  logic         log_full;
  logic         log_empty;
  logic         log_push;
  logic         log_pop;
  logic [74:0]  log_head;

  // Way macros
  wcb_table_ram u_table_way0 (
    .clk   (clk),
    .ce    (table_ce[0]),
    .we    (table_we[0]),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata[0])
  );

  wcb_table_ram u_table_way1 (
    .clk   (clk),
    .ce    (table_ce[1]),
    .we    (table_we[1]),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata[1])
  );

  // Verdict of the S1 beat from the word read at its entry edge
  assign s1_tag = s1_addr_q[51:20];
  assign parity_error = (^table_rdata[0]) | (^table_rdata[1]);
  assign match[0] = table_rdata[0][56] & (table_rdata[0][31:0] == s1_tag);
  assign match[1] = table_rdata[1][56] & (table_rdata[1][31:0] == s1_tag);
  assign entry_sel = match[0] ? table_rdata[0] : table_rdata[1];
  assign domain_ok = entry_sel[39:32] == s1_domain_q;
  assign bitmap = entry_sel[55:40];
  assign subpage_ok = bitmap[s1_addr_q[11:8]];

  always_comb begin
    if (parity_error) begin
      table_reason = ReasonParity;
    end else if (!(match[0] | match[1])) begin
      table_reason = ReasonMiss;
    end else if (!domain_ok) begin
      table_reason = ReasonDomain;
    end else if (!subpage_ok) begin
      table_reason = ReasonSubpage;
    end else begin
      table_reason = ReasonPass;
    end
  end

  // Keep the table part of the verdict while S1 is held
  // The words are read for the S1 beat when it enters S1 and again after a
  // command step. In other held cycles the table reads the S0 set, so that
  // no table pin waits for the hold, and S1 keeps the verdict it had.
  assign s1_table_reason = s1_fresh_q ? table_reason : s1_table_reason_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fresh_q <= 1'b0;
    end else begin
      s1_fresh_q <= ~hold | reread;
    end
  end

  always_ff @(posedge clk) begin
    s1_table_reason_q <= s1_table_reason;
  end

  always_comb begin
    if (s1_malformed_q) begin
      s1_reason = ReasonMalformed;
    end else if (s1_revoked_q) begin
      s1_reason = ReasonRevoked;
    end else if (s1_guarded && s1_table_reason != ReasonPass) begin
      s1_reason = ReasonRevoked;
    end else begin
      s1_reason = s1_table_reason;
    end
  end

  // Pages whose S1 and S2 beats read the old entry at a table write
  assign read_word = way_q ? table_rdata[1] : table_rdata[0];
  assign mark_tag_old = (op_q == OpRevoke) ? tag_q : read_word[31:0];
  assign mark_old = (op_q == OpRevoke) | read_word[56];
  assign mark_new = (op_q == OpTableWrite) & body_q[24];
  assign marking = (state_q == StEval) & (op_q != OpTableRead);
  assign s1_marked = marking & s1_valid_q & ~s1_fence_q & (s1_addr_q[19:12] == set_q)
                   & ((mark_old & (s1_addr_q[51:20] == mark_tag_old)) | (mark_new & (s1_addr_q[51:20] == tag_q)));
  assign s2_marked = marking & s2_valid_q & ~s2_fence_q & (s2_addr_q[19:12] == set_q)
                   & ((mark_old & (s2_addr_q[51:20] == mark_tag_old)) | (mark_new & (s2_addr_q[51:20] == tag_q)));

  // Table port: sweep and command steps, else the S1 beat after a command
  // step, else S0
  assign reread = hold_q & ~port_owner;
  assign revoke_match[0] = table_rdata[0][56] & (table_rdata[0][31:0] == tag_q);
  assign revoke_match[1] = table_rdata[1][56] & (table_rdata[1][31:0] == tag_q);
  assign new_body = {6'b0, body_q, tag_q};
  assign port_owner = (state_q == StSweep) | (state_q == StRead) | ((state_q == StEval) & (op_q != OpTableRead));

  always_comb begin
    table_wdata = 64'd0;
    if (port_owner) begin
      table_addr = (state_q == StSweep) ? sweep_q : set_q;
      for (int w = 0; w < 2; w++) begin
        table_ce[w] = 1'b1;
        table_we[w] = 1'b0;
      end
      if (state_q == StSweep) begin
        table_we[0] = 1'b1;
        table_we[1] = 1'b1;
      end else if (state_q == StEval && op_q == OpRevoke) begin
        table_ce[0] = revoke_match[0];
        table_ce[1] = revoke_match[1];
        table_we[0] = revoke_match[0];
        table_we[1] = revoke_match[1];
      end else if (state_q == StEval) begin
        table_ce[0] = ~way_q;
        table_ce[1] = way_q;
        table_we[0] = ~way_q;
        table_we[1] = way_q;
        table_wdata = {(^new_body) ^ parity_invert, new_body};
      end
    end else begin
      table_addr = reread ? s1_addr_q[19:12] : s0_addr[19:12];
      for (int w = 0; w < 2; w++) begin
        table_ce[w] = reread ? s1_valid_q : s0_valid;
        table_we[w] = 1'b0;
      end
    end
  end

  // Command sequencer
  always_comb begin
    state_next = state_q;
    case (state_q)
      StSweep: begin
        if (sweep_q == 8'd255) begin
          state_next = StIdle;
        end
      end
      StIdle: begin
        if (!ack_q && cmd_req) begin
          state_next = (cmd_op == OpLogPop) ? StPop : StRead;
        end
      end
      StRead: begin
        state_next = StEval;
      end
      StEval: begin
        state_next = (op_q == OpTableRead) ? StDone : StSnapOld;
      end
      StSnapOld: begin
        state_next = StSnapNew;
      end
      StSnapNew: begin
        state_next = StWait;
      end
      StWait: begin
        if (!flush_busy) begin
          state_next = StDone;
        end
      end
      StPop: begin
        state_next = StDone;
      end
      StDone: begin
        state_next = StIdle;
      end
      default: begin
        state_next = StIdle;
      end
    endcase
  end

  // Request the flush compare of the step after: the old page in SnapOld,
  // the new page of a table write in SnapNew. The combine buffer registers
  // the request, so that the compare starts from its own flip-flops while
  // S0 to S2 hold.
  assign flush_start = ((state_q == StEval) & ((op_q == OpRevoke) | ((op_q == OpTableWrite) & read_word[56])))
                     | ((state_q == StSnapOld) & (op_q == OpTableWrite) & body_q[24]);
  assign flush_page = {((state_q == StEval) & (op_q == OpTableWrite)) ? read_word[31:0] : tag_q, set_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= StSweep;
      sweep_q <= 8'd0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      ready_q <= 1'b0;
      hold_q <= 1'b0;
      cmd_rdata <= 64'd0;
    end else begin
      state_q <= state_next;
      ready_q <= state_next != StSweep;
      hold_q <= (state_next == StRead) | (state_next == StEval) | (state_next == StSnapOld) | (state_next == StSnapNew);
      if (state_q == StSweep) begin
        sweep_q <= sweep_q + 8'd1;
      end
      if (state_q == StIdle && ack_q && !cmd_req) begin
        ack_q <= 1'b0;
      end
      if (state_q == StIdle && !ack_q && cmd_req) begin
        busy_q <= 1'b1;
      end
      if (state_q == StEval && op_q == OpTableRead) begin
        cmd_rdata <= read_word;
      end
      if (state_q == StDone) begin
        busy_q <= 1'b0;
        ack_q <= 1'b1;
      end
    end
  end

  // Latch the command, since a control reset may clear its registers mid-command
  always_ff @(posedge clk) begin
    if (state_q == StIdle && !ack_q && cmd_req) begin
      op_q <= cmd_op;
      way_q <= cmd_way;
      if (cmd_op == OpRevoke) begin
        set_q <= cmd_page[7:0];
        tag_q <= cmd_page[39:8];
      end else begin
        set_q <= cmd_set;
        tag_q <= cmd_entry[31:0];
      end
      body_q <= cmd_entry[56:32];
    end
  end

  // Keep the flushed pages guarded until the command completes
  // A beat of a flushed page that would be dropped while its lines drain is
  // logged as revoked, not as a miss, so that software can tell the drops of
  // a running revocation or table write from those of an absent page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_q <= 1'b0;
      guard_old_q <= 1'b0;
      guard_tag_old_q <= '0;
    end else if (state_q == StEval && op_q != OpTableRead) begin
      guard_q <= 1'b1;
      guard_old_q <= mark_old;
      guard_tag_old_q <= mark_tag_old;
    end else if (state_q == StDone || state_q == StIdle) begin
      guard_q <= 1'b0;
    end
  end

  assign s1_guarded = guard_q & (s1_addr_q[19:12] == set_q)
                    & ((guard_old_q & (s1_addr_q[51:20] == guard_tag_old_q)) | (mark_new & (s1_addr_q[51:20] == tag_q)));

  // S1 stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_fence_q <= 1'b0;
      s1_malformed_q <= 1'b0;
      s1_revoked_q <= 1'b0;
    end else if (!hold) begin
      s1_valid_q <= s0_valid;
      s1_fence_q <= s0_valid & s0_fence;
      s1_malformed_q <= s0_valid & s0_malformed;
      s1_revoked_q <= 1'b0;
    end else if (s1_marked) begin
      s1_revoked_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s1_data_q <= s0_data;
      s1_byte_en_q <= s0_byte_en;
      s1_addr_q <= s0_addr;
      s1_req_id_q <= s0_req_id;
      s1_domain_q <= s0_domain;
    end
  end

  // S2 stage with the verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_fence_q <= 1'b0;
      s2_reason_q <= ReasonPass;
      s2_write_q <= 1'b0;
    end else if (!hold) begin
      s2_valid_q <= s1_valid_q;
      s2_fence_q <= s1_fence_q;
      s2_reason_q <= (s1_valid_q & ~s1_fence_q) ? s1_reason : ReasonPass;
      s2_write_q <= s1_valid_q & ~s1_fence_q & (s1_reason == ReasonPass) & (|s1_byte_en_q);
    end else if (s2_marked && s2_reason_q != ReasonMalformed) begin
      s2_reason_q <= ReasonRevoked;
      s2_write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s2_data_q <= s1_data_q;
      s2_byte_en_q <= s1_byte_en_q;
      s2_addr_q <= s1_addr_q;
      s2_req_id_q <= s1_req_id_q;
      s2_domain_q <= s1_domain_q;
    end
  end

  // Drops leave S2 into the log and the counters
  assign drop_fire = s2_valid_q & ~s2_fence_q & (s2_reason_q != ReasonPass) & ~hold;
  assign log_full = (log_wr_q[2:0] == log_rd_q[2:0]) & (log_wr_q[3] != log_rd_q[3]);
  assign log_empty = log_wr_q == log_rd_q;
  assign log_push = drop_fire & ~log_full;
  assign log_pop = (state_q == StPop) & ~log_empty;
  assign log_head = log_empty ? 75'd0 : log_q[log_rd_q[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_wr_q <= 4'd0;
      log_rd_q <= 4'd0;
      log_overflow_q <= 1'b0;
      ev_drop <= 1'b0;
      ev_drop_reason <= 3'd0;
    end else begin
      if (log_push) begin
        log_wr_q <= log_wr_q + 4'd1;
      end
      if (log_pop) begin
        log_rd_q <= log_rd_q + 4'd1;
      end
      if (drop_fire && log_full) begin
        log_overflow_q <= 1'b1;
      end
      ev_drop <= drop_fire;
      ev_drop_reason <= drop_fire ? s2_reason_q : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (log_push) begin
      log_q[log_wr_q[2:0]] <= {s2_reason_q, s2_domain_q, s2_req_id_q, s2_addr_q};
    end
  end

  // Outputs
  assign owner_hold = hold_q;
  assign core_ready = ready_q;
  assign cmd_busy = busy_q;
  assign cmd_ack = ack_q;

  assign s1_valid = s1_valid_q;
  assign s1_fence = s1_fence_q;
  assign s1_live = ~s1_revoked_q;
  assign s1_line_addr = s1_addr_q[51:6];

  assign s2_valid = s2_valid_q;
  assign s2_fence = s2_fence_q;
  assign s2_write = s2_write_q;
  assign s2_addr = s2_addr_q;
  assign s2_byte_en = s2_byte_en_q;
  assign s2_data = s2_data_q;
  assign s2_domain = s2_domain_q;

  assign log_valid = ~log_empty;
  assign {log_reason, log_domain, log_req_id, log_addr} = log_head;
  assign log_overflow = log_overflow_q;

  // A table step always holds S0 to S2
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(port_owner && state_q != StSweep && !hold))
        else $error("table port taken by a command without a hold");
    end
  end

endmodule
