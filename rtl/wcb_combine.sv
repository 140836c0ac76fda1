// Combine buffer: line match, allocation, masks and releases
module wcb_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         s0_valid,
  input  logic         s0_fence,
  input  logic [45:0]  s0_line_addr,

  input  logic         s1_valid,
  input  logic         s1_fence,
  input  logic         s1_live,
  input  logic [45:0]  s1_line_addr,

  input  logic         s2_valid,
  input  logic         s2_fence,
  input  logic         s2_write,
  input  logic [51:4]  s2_addr,
  input  logic [15:0]  s2_byte_en,
  input  logic [127:0] s2_data,
  input  logic [7:0]   s2_domain,

  input  logic         owner_hold,
  output logic         hold,
  output logic         fence_retire,

  input  logic         flush_start,
  input  logic [39:0]  flush_page,
  output logic         flush_busy,

  input  logic [15:0]  timeout,

  output logic         rel_valid,
  output logic [4:0]   rel_line,
  output logic         rel_full,
  output logic         rel_held,
  input  logic         rel_pop,

  input  logic         disp_steal,
  input  logic [4:0]   disp_line,
  input  logic         disp_read,
  input  logic [4:0]   disp_read_line,
  input  logic         disp_half,
  output logic [63:0]  disp_mask_data,
  output logic [255:0] disp_line_data,
  output logic [45:0]  disp_line_addr,
  output logic [7:0]   disp_line_domain,

  input  logic         ev_line_out
);

  localparam int Lines = 32;
  localparam int Groups = Lines / 8;
  localparam logic [5:0] Capacity = 6'd30;

  typedef enum logic [1:0] {
    FlushIdle,
    FlushClose,
    FlushDrain
  } flush_state_t;

  // Line entries, clock gated in groups of eight
  logic [Lines-1:0] open_q;
  logic [Lines-1:0] allocated_q;
  logic [45:0]      entry_addr_q [Lines];
  logic [7:0]       entry_domain_q [Lines];
  logic [16:0]      entry_stamp_q [Lines];
  logic [Lines-1:0] entry_expired_next;
  logic [Groups-1:0] group_enable;
  logic [Groups-1:0] group_clk;

  // Pipeline state
  logic [Lines-1:0] s1_hit_q;
  logic [Lines-1:0] s2_hit_q;
  logic             s2_hit_any_q;
  logic             s3_valid_q;
  logic [4:0]       s3_line_q;
  logic [1:0]       s3_quarter_q;
  logic             s3_alloc_q;
  logic [15:0]      s3_byte_en_q;
  logic [127:0]     s3_data_q;
  logic             fwd_valid_q;
  logic [4:0]       fwd_line_q;
  logic [63:0]      fwd_mask_q;
  logic             s4_valid_q;
  logic [4:0]       s4_line_q;
  logic             full_close_q;

  // Age order of open lines, oldest first
  logic [4:0]       age_q [Lines];
  logic [5:0]       age_count_q;
  logic [5:0]       age_count_next;
  logic             any_open_q;
  logic             at_capacity_q;
  logic [16:0]      now_q;
  logic             rollover_q;
  logic             oldest_valid_q;
  logic [4:0]       oldest_line_q;
  logic [16:0]      oldest_stamp_q;
  logic             oldest_expired_q;
  logic             timeout_due_q;
  logic [4:0]       timeout_line_q;

  // Release queue
  logic [5:0]       rel_q [Lines];
  logic [5:0]       rel_wr_q;
  logic [5:0]       rel_rd_q;
  logic [5:0]       rel_rd_next;
  logic [5:0]       rel_head_q;

  // Flush
  flush_state_t     flush_state_q;
  logic             flush_compare_q;
  logic [3:0]       key_select;
  logic [39:0]      flush_key_q;
  logic [Lines-1:0] flush_vec_q;
  logic             flush_done;
  logic [5:0]       flush_mark_q;
  logic [5:0]       out_count_q;

  logic [39:0]      key_high;
  logic [Lines-1:0] page_match;
  logic [Lines-1:0] match;
  logic [45:0]      s2_line_addr;
  logic             needs_alloc;
  logic             any_free;
  logic [4:0]       alloc_line;
  logic [4:0]       alloc_pick_q;
  logic             alloc_pick_valid_q;
  logic [Lines-1:0] alloc_avail;
  logic [Lines-1:0] alloc_onehot;
  logic             alloc_fire;
  logic             snoop_s0;
  logic             snoop_s1;
  logic [4:0]       s2_hit_line_q;
  logic [4:0]       s2_age_line_q;
  logic [4:0]       s2_line;
  logic             fence_wait;

  logic [63:0]      mask_rdata;
  logic [63:0]      mask_base;
  logic [63:0]      mask_own;
  logic [63:0]      new_mask;
  logic [63:0]      line_rdata [4];

  logic             full_close;
  logic [Lines-1:0] flush_open;
  logic [Lines-1:0] flush_candidates;
  logic             flush_close;
  logic [4:0]       flush_line;
  logic             flush_pick_valid_q;
  logic [4:0]       flush_pick_q;
  logic [4:0]       flush_age_line_q;
  logic             flush_aim;
  logic             flush_aim_q;
  logic [4:0]       flush_aim_line_q;
  logic             oldest_close;
  logic             timeout_close;
  logic             other_close;
  logic             close_valid;
  logic [4:0]       close_line;
  logic [Lines-1:0] close_onehot;
  logic             s3_line_stays_open;
  logic [4:0]       oldest;
  logic [16:0]      oldest_age;

  logic [Lines-1:0] pos_s2;
  logic [Lines-1:0] pos_s3_q;
  logic [Lines-1:0] pos_pick;
  logic [Lines-1:0] pos_flush_q;
  logic [Lines-1:0] above_s3;
  logic [Lines-1:0] above_full_q;
  logic [Lines-1:0] above_flush;
  logic [Lines-1:0] append_at;
  logic [Lines-1:0] age_shift;

  // Lowest set bit as an index, by a tree of pairwise choices
  function automatic logic [4:0] lowest_index(input logic [Lines-1:0] vector);
    logic [Lines-1:0] any;
    logic [4:0]       index [Lines];
    any = vector;
    for (int k = 0; k < Lines; k++) begin
      index[k] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < (Lines >> (level + 1)); k++) begin
        index[k] = any[2 * k] ? index[2 * k] : (index[2 * k + 1] | 5'(1 << level));
        any[k] = any[2 * k] | any[2 * k + 1];
      end
    end
    return index[0];
  endfunction

  // Set every bit at and above the lowest set bit, in five OR levels
  function automatic logic [Lines-1:0] prefix_or(input logic [Lines-1:0] vector);
    logic [Lines-1:0] spread;
    spread = vector;
    for (int shift = 1; shift < Lines; shift = shift * 2) begin
      spread = spread | (spread << shift);
    end
    return spread;
  endfunction

  // One-hot vector of a line index
  function automatic logic [Lines-1:0] decode(input logic [4:0] index);
    return Lines'(1) << index;
  endfunction

  // Index of a one-hot vector
  function automatic logic [4:0] onehot_index(input logic [Lines-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int k = 0; k < Lines; k++) begin
      index = index | ({5{onehot[k]}} & 5'(k));
    end
    return index;
  endfunction

  // Register the flush request of the owner for the compare in the next cycle
  // The key select is registered in four more copies of the request, ten key
  // bits each, so that the select reaches the key through a short fanout
  // tree. The keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_compare_q <= 1'b0;
    end else begin
      flush_compare_q <= flush_start;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_key_select
    logic select_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q <= 1'b0;
      end else begin
        select_q <= flush_start;
      end
    end

    assign key_select[c] = select_q;
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_key_q <= flush_page;
    end
  end

  // Compare the S0 line address with every open line; a flush compares a page
  // The flush takes the page part of the compare alone, so that the key
  // select stays at the key and away from the 32 compares.
  for (genvar b = 0; b < 40; b++) begin : gen_key
    assign key_high[b] = key_select[b / 10] ? flush_key_q[b] : s0_line_addr[6 + b];
  end

  for (genvar k = 0; k < Lines; k++) begin : gen_match
    assign page_match[k] = open_q[k] & (entry_addr_q[k][45:6] == key_high);
    assign match[k] = page_match[k] & (entry_addr_q[k][5:0] == s0_line_addr[5:0]);
  end

  // Free line for the next allocation, picked a cycle ahead from the lines
  // that stay free after this cycle's allocation
  assign alloc_line = alloc_pick_q;
  assign alloc_avail = ~allocated_q & ~(alloc_fire ? alloc_onehot : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pick_q <= 5'd0;
      alloc_pick_valid_q <= 1'b1;
    end else begin
      alloc_pick_q <= lowest_index(alloc_avail);
      alloc_pick_valid_q <= |alloc_avail;
    end
  end

  assign any_free = alloc_pick_valid_q;
  assign alloc_onehot = decode(alloc_line);
  assign s2_line_addr = s2_addr[51:6];
  assign needs_alloc = s2_write & ~s2_hit_any_q;
  assign alloc_fire = needs_alloc & ~hold;

  // Allocation snoop for the beats behind; unused when held
  assign snoop_s0 = needs_alloc & any_free & (s2_line_addr == s0_line_addr);
  assign snoop_s1 = needs_alloc & any_free & (s2_line_addr == s1_line_addr);

  // Line of the S2 beat; the index of its hit is registered with the hit vector
  assign s2_line = s2_hit_any_q ? s2_hit_line_q : alloc_line;

  // Hold S0 to S2 together
  assign fence_wait = s2_valid & s2_fence & any_open_q;
  assign hold = owner_hold | disp_steal | (needs_alloc & ~any_free) | fence_wait | (flush_state_q == FlushClose);
  assign fence_retire = s2_valid & s2_fence & ~hold;

  // Hit vectors of S1 and S2
  // The S1 vector takes the compare as it is, so that the match reaches the
  // flip-flops through one gate. Every reader qualifies it with the S1 beat.
  always_ff @(posedge clk) begin
    if (!hold) begin
      s1_hit_q <= match | (snoop_s0 ? alloc_onehot : '0);
    end
  end

  // The index of the S2 hit is registered twice: s2_age_line_q only finds
  // the line in the age order. Synthesis would merge the equal registers
  // without the keep attribute.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!hold) begin
      s2_age_line_q <= (s1_valid && !s1_fence) ? (onehot_index(s1_hit_q) | (snoop_s1 ? alloc_line : 5'd0)) : 5'd0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_hit_q <= '0;
      s2_hit_any_q <= 1'b0;
      s2_hit_line_q <= 5'd0;
    end else if (!hold) begin
      if (s1_valid && !s1_fence) begin
        s2_hit_q <= s1_hit_q | (snoop_s1 ? alloc_onehot : '0);
        s2_hit_any_q <= (|s1_hit_q) | snoop_s1;
        s2_hit_line_q <= onehot_index(s1_hit_q) | (snoop_s1 ? alloc_line : 5'd0);
      end else begin
        s2_hit_q <= '0;
        s2_hit_any_q <= 1'b0;
        s2_hit_line_q <= 5'd0;
      end
    end
  end

  // S3 and S4 always advance; a hold leaves a bubble in S3
  // The S4 full close is decided here from the S3 write, so that S4 closes
  // from a register. It needs the line still open after this cycle's close.
  assign s3_line_stays_open = open_q[s3_line_q] & ~close_onehot[s3_line_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
      fwd_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      full_close_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_write & ~hold;
      fwd_valid_q <= s3_valid_q;
      s4_valid_q <= s3_valid_q;
      full_close_q <= s3_valid_q & (&new_mask) & s3_line_stays_open;
    end
  end

  // Load the S3 fields in every cycle; a bubble leaves them unused
  always_ff @(posedge clk) begin
    s3_line_q <= s2_line;
    s3_quarter_q <= s2_addr[5:4];
    s3_alloc_q <= ~s2_hit_any_q;
    s3_byte_en_q <= s2_byte_en;
    s3_data_q <= s2_data;
    fwd_line_q <= s3_line_q;
    fwd_mask_q <= new_mask;
    s4_line_q <= s3_line_q;
  end

  // New mask: zero for a new line, else the word read at S2, or the mask the
  // beat ahead wrote at that same edge, which the macro cannot return
  assign mask_base = s3_alloc_q ? 64'd0 : ((fwd_valid_q && fwd_line_q == s3_line_q) ? fwd_mask_q : mask_rdata);
  assign mask_own = {48'd0, s3_byte_en_q} << {s3_quarter_q, 4'd0};
  assign new_mask = mask_base | mask_own;

  // Mask macro: one byte mask per line; the dispatch takes the read port for a cycle
  // An allocating beat reads nothing, since its new mask starts from zero.
  wcb_line_ram u_line_mask (
    .clk   (clk),
    .ren   (disp_steal | (s2_write & s2_hit_any_q)),
    .raddr (disp_steal ? {1'b0, disp_line} : {1'b0, s2_hit_line_q}),
    .rdata (mask_rdata),
    .wen   (s3_valid_q),
    .waddr ({1'b0, s3_line_q}),
    .wdata (new_mask),
    .wmask ({64{1'b1}})
  );

  // Data macros: word w of a line in macro w mod 4 at {line, w div 4}
  wcb_line_ram u_line_data0 (
    .clk   (clk),
    .ren   (disp_read),
    .raddr ({disp_read_line, disp_half}),
    .rdata (line_rdata[0]),
    .wen   (s3_valid_q & ~s3_quarter_q[0]),
    .waddr ({s3_line_q, s3_quarter_q[1]}),
    .wdata (s3_data_q[63:0]),
    .wmask (byte_mask(s3_byte_en_q[7:0]))
  );

  wcb_line_ram u_line_data1 (
    .clk   (clk),
    .ren   (disp_read),
    .raddr ({disp_read_line, disp_half}),
    .rdata (line_rdata[1]),
    .wen   (s3_valid_q & ~s3_quarter_q[0]),
    .waddr ({s3_line_q, s3_quarter_q[1]}),
    .wdata (s3_data_q[127:64]),
    .wmask (byte_mask(s3_byte_en_q[15:8]))
  );

  wcb_line_ram u_line_data2 (
    .clk   (clk),
    .ren   (disp_read),
    .raddr ({disp_read_line, disp_half}),
    .rdata (line_rdata[2]),
    .wen   (s3_valid_q & s3_quarter_q[0]),
    .waddr ({s3_line_q, s3_quarter_q[1]}),
    .wdata (s3_data_q[63:0]),
    .wmask (byte_mask(s3_byte_en_q[7:0]))
  );

  wcb_line_ram u_line_data3 (
    .clk   (clk),
    .ren   (disp_read),
    .raddr ({disp_read_line, disp_half}),
    .rdata (line_rdata[3]),
    .wen   (s3_valid_q & s3_quarter_q[0]),
    .waddr ({s3_line_q, s3_quarter_q[1]}),
    .wdata (s3_data_q[127:64]),
    .wmask (byte_mask(s3_byte_en_q[15:8]))
  );

  function automatic logic [63:0] byte_mask(input logic [7:0] enable);
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = {8{enable[b]}};
    end
  endfunction

  assign disp_mask_data = mask_rdata;
  assign disp_line_data = {line_rdata[3], line_rdata[2], line_rdata[1], line_rdata[0]};
  assign disp_line_addr = entry_addr_q[disp_line];
  assign disp_line_domain = entry_domain_q[disp_line];

  // Close one line a cycle: full, flush, fence, capacity, timeout
  // Every source comes from registers: the full close from S3, the flush
  // close from its aim in the cycle before.
  assign oldest = age_q[0];
  assign full_close = full_close_q;
  assign flush_open = flush_vec_q & open_q;
  assign flush_line = flush_aim_line_q;
  assign flush_close = (flush_state_q == FlushClose) & flush_aim_q & ~full_close;
  assign oldest_close = fence_wait | at_capacity_q;
  assign timeout_close = timeout_due_q & any_open_q & (timeout_line_q == oldest);
  assign other_close = ~full_close & ~flush_close & (oldest_close | timeout_close);
  assign close_valid = full_close | flush_close | oldest_close | timeout_close;

  always_comb begin
    if (full_close) begin
      close_line = s4_line_q;
    end else if (flush_close) begin
      close_line = flush_line;
    end else begin
      close_line = oldest;
    end
  end

  assign close_onehot = ({Lines{full_close}} & decode(s4_line_q))
                      | ({Lines{flush_close}} & decode(flush_line))
                      | ({Lines{other_close}} & decode(oldest));

  // Pick the next flush line among those that this cycle's close leaves open
  assign flush_candidates = flush_open & ~close_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pick_valid_q <= 1'b0;
    end else begin
      flush_pick_valid_q <= |flush_candidates;
    end
  end

  // Register the pick twice: flush_age_line_q only finds the line in the
  // age order
  (* keep *)
  always_ff @(posedge clk) begin
    flush_pick_q <= lowest_index(flush_candidates);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    flush_age_line_q <= lowest_index(flush_candidates);
  end

  // Aim at the picked line, then close it in the next cycle
  // The aim registers the line and its place in the age order, so that the
  // close works from flip-flops. A line that this cycle's close takes, or a
  // full close in the next cycle, cancels the aim, and the flush picks again.
  assign flush_aim = (flush_state_q == FlushClose) & ~flush_aim_q & flush_pick_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_aim_q <= 1'b0;
    end else begin
      flush_aim_q <= flush_aim & ~close_onehot[flush_pick_q];
    end
  end

  always_ff @(posedge clk) begin
    if (flush_aim) begin
      flush_aim_line_q <= flush_pick_q;
    end
  end

  // Timeout of the oldest line in two register stages: its stamp, then the
  // age compare
  // The age is counted modulo 2^17, which is exact while a line has seen at
  // most one rollover of now_q[15:0] since its stamp. Each entry marks itself
  // expired at its second rollover, when its age is above 65,536 and so above
  // every TIMEOUT value; an expired line stays due, so its age never wraps
  // below TIMEOUT however long it stays open or whenever TIMEOUT is written.
  // rollover_q is high in the cycle in which now_q[15:0] is 16'hFFFF.
  assign oldest_age = now_q - oldest_stamp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= 17'd0;
      rollover_q <= 1'b0;
      oldest_valid_q <= 1'b0;
      oldest_line_q <= 5'd0;
      oldest_stamp_q <= 17'd0;
      oldest_expired_q <= 1'b0;
      timeout_due_q <= 1'b0;
      timeout_line_q <= 5'd0;
    end else begin
      now_q <= now_q + 17'd1;
      rollover_q <= now_q[15:0] == 16'hFFFE;
      oldest_valid_q <= any_open_q;
      oldest_line_q <= oldest;
      oldest_stamp_q <= entry_stamp_q[oldest];
      oldest_expired_q <= entry_expired_next[oldest];
      timeout_due_q <= oldest_valid_q & (timeout != 16'd0)
                     & (oldest_expired_q | (oldest_age > {1'b0, timeout}));
      timeout_line_q <= oldest_line_q;
    end
  end

  // Remove the closed line from the age order and append the new one
  // The entries at and above the closed line's position move down. Each
  // close source marks them with a prefix OR of a one-hot position that was
  // registered a cycle ahead: the S3 line's from the S2 beat, and the flush
  // line's at the aim. A registered position or mark follows the shift of its
  // cycle. It is used only while its line is open, so never after its own
  // removal.
  for (genvar p = 0; p < Lines; p++) begin : gen_age_position
    assign pos_s2[p] = (6'(p) < age_count_q) & (age_q[p] == s2_age_line_q);
    assign pos_pick[p] = (6'(p) < age_count_q) & (age_q[p] == flush_age_line_q);
  end

  // An allocating beat writes one quarter of its line, so it never closes
  // the line full and its position is not needed
  always_ff @(posedge clk) begin
    for (int p = 0; p < Lines; p++) begin
      if (age_shift[p]) begin
        pos_s3_q[p] <= (p < Lines - 1) ? pos_s2[(p + 1) % Lines] : 1'b0;
      end else begin
        pos_s3_q[p] <= pos_s2[p];
      end
      if (age_shift[p]) begin
        pos_flush_q[p] <= (p < Lines - 1) ? pos_pick[(p + 1) % Lines] : 1'b0;
      end else begin
        pos_flush_q[p] <= pos_pick[p];
      end
    end
  end

  assign above_s3 = prefix_or(pos_s3_q);
  assign above_flush = prefix_or(pos_flush_q);

  always_ff @(posedge clk) begin
    for (int p = 0; p < Lines; p++) begin
      if (age_shift[p]) begin
        above_full_q[p] <= (p == Lines - 1) ? 1'b1 : above_s3[(p + 1) % Lines];
      end else begin
        above_full_q[p] <= above_s3[p];
      end
    end
  end

  for (genvar p = 0; p < Lines; p++) begin : gen_age_shift
    assign age_shift[p] = (full_close & above_full_q[p]) | (flush_close & above_flush[p]) | other_close;
  end

  // Append position: the count, or one below it when a line closes, decoded
  // from the count register alone
  for (genvar p = 0; p < Lines; p++) begin : gen_age_append
    assign append_at[p] = close_valid ? (age_count_q == 6'(p + 1)) : (age_count_q == 6'(p));
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < Lines; p++) begin
      if (alloc_fire && append_at[p]) begin
        age_q[p] <= alloc_line;
      end else if (age_shift[p] && p < Lines - 1) begin
        age_q[p] <= age_q[(p + 1) % Lines];
      end
    end
  end

  // Count the open lines, with the any-open and capacity flags registered
  // beside the count for the close and hold decisions
  always_comb begin
    case ({alloc_fire, close_valid})
      2'b10: begin
        age_count_next = age_count_q + 6'd1;
      end
      2'b01: begin
        age_count_next = age_count_q - 6'd1;
      end
      default: begin
        age_count_next = age_count_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count_q <= 6'd0;
      any_open_q <= 1'b0;
      at_capacity_q <= 1'b0;
    end else begin
      age_count_q <= age_count_next;
      any_open_q <= age_count_next != 6'd0;
      at_capacity_q <= age_count_next >= Capacity;
    end
  end

  // Release queue of closed lines, in close order; the head is kept in a
  // register, away from the read mux
  assign rel_valid = rel_wr_q != rel_rd_q;
  assign rel_line = rel_head_q[5:1];
  assign rel_full = rel_head_q[0];
  assign rel_rd_next = rel_rd_q + {5'd0, rel_pop};

  always_ff @(posedge clk) begin
    if (rel_wr_q == rel_rd_next) begin
      rel_head_q <= {close_line, full_close};
    end else begin
      rel_head_q <= rel_q[rel_rd_next[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_wr_q <= 6'd0;
      rel_rd_q <= 6'd0;
    end else begin
      if (close_valid) begin
        rel_wr_q <= rel_wr_q + 6'd1;
      end
      if (rel_pop) begin
        rel_rd_q <= rel_rd_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      rel_q[rel_wr_q[4:0]] <= {close_line, full_close};
    end
  end

  // A beat in S1 to S3 that holds the head line delays its dispatch
  assign rel_held = (s1_valid & ~s1_fence & s1_live & s1_hit_q[rel_line])
                  | (s2_write & s2_hit_q[rel_line])
                  | (s3_valid_q & (s3_line_q == rel_line));

  // Count the lines that left egress
  // Lines leave egress in release order, so the push count of the release
  // queue at the end of a flush is reached by this count when the last line
  // released up to then has left. At most 32 lines in the buffer, one per
  // engine and three in egress are in flight, so six bits never wrap past it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count_q <= 6'd0;
    end else if (ev_line_out) begin
      out_count_q <= out_count_q + 6'd1;
    end
  end

  // Flush: snapshot the lines of a page, close them under hold, then wait for
  // every line closed up to then to leave egress
  assign flush_done = (flush_state_q == FlushClose) & ~flush_compare_q & ~(|flush_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_vec_q <= '0;
    end else if (flush_done) begin
      flush_vec_q <= '0;
    end else begin
      flush_vec_q <= flush_vec_q | (flush_compare_q ? page_match : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= FlushIdle;
      flush_mark_q <= 6'd0;
    end else if (flush_compare_q) begin
      flush_state_q <= FlushClose;
    end else begin
      case (flush_state_q)
        FlushClose: begin
          if (flush_done) begin
            flush_state_q <= FlushDrain;
            flush_mark_q <= rel_wr_q;
          end
        end
        FlushDrain: begin
          if (out_count_q == flush_mark_q) begin
            flush_state_q <= FlushIdle;
          end
        end
        default: begin
          flush_state_q <= FlushIdle;
        end
      endcase
    end
  end

  assign flush_busy = flush_state_q != FlushIdle;

  // Entry groups
  for (genvar g = 0; g < Groups; g++) begin : gen_group
    logic [7:0] group_alloc;
    logic [7:0] group_close;
    logic [7:0] group_free;

    for (genvar i = 0; i < 8; i++) begin : gen_bits
      assign group_alloc[i] = alloc_fire & (alloc_line == 5'(8 * g + i));
      assign group_close[i] = close_onehot[8 * g + i];
      assign group_free[i] = rel_pop & (rel_line == 5'(8 * g + i));
    end

    // Open the group clock for any source that may change an entry; the
    // entries keep their value when no update is selected
    assign group_enable[g] = ~rst_n
                           | (needs_alloc & (alloc_line[4:3] == 2'(g)))
                           | (full_close_q & (s4_line_q[4:3] == 2'(g)))
                           | ((flush_state_q == FlushClose) & flush_aim_q & (flush_aim_line_q[4:3] == 2'(g)))
                           | ((oldest_close | timeout_due_q) & (oldest[4:3] == 2'(g)))
                           | (rel_pop & (rel_line[4:3] == 2'(g)))
                           | rollover_q;

    wcb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .scan_enable (scan_enable),
      .gclk        (group_clk[g])
    );

    for (genvar i = 0; i < 8; i++) begin : gen_entry
      logic        open_bit_q;
      logic        allocated_bit_q;
      logic [45:0] addr_q;
      logic [7:0]  domain_q;
      logic [16:0] stamp_q;
      logic        passed_bit_q;
      logic        expired_bit_q;

      always_ff @(posedge group_clk[g]) begin
        if (!rst_n) begin
          open_bit_q <= 1'b0;
          allocated_bit_q <= 1'b0;
        end else if (group_alloc[i]) begin
          open_bit_q <= 1'b1;
          allocated_bit_q <= 1'b1;
        end else begin
          if (group_close[i]) begin
            open_bit_q <= 1'b0;
          end
          if (group_free[i]) begin
            allocated_bit_q <= 1'b0;
          end
        end
      end

      // Count the rollovers since the stamp: one passed, two expired
      // A rollover in the cycle of the allocation comes after the stamp.
      always_ff @(posedge group_clk[g]) begin
        if (!rst_n) begin
          passed_bit_q <= 1'b0;
          expired_bit_q <= 1'b0;
        end else if (group_alloc[i]) begin
          passed_bit_q <= rollover_q;
          expired_bit_q <= 1'b0;
        end else if (rollover_q) begin
          passed_bit_q <= 1'b1;
          expired_bit_q <= expired_bit_q | passed_bit_q;
        end
      end

      // The stage register takes the value that the bit has after this edge
      assign entry_expired_next[8 * g + i] = expired_bit_q | (rollover_q & passed_bit_q & ~group_alloc[i]);

      always_ff @(posedge group_clk[g]) begin
        if (group_alloc[i]) begin
          addr_q <= s2_line_addr;
          domain_q <= s2_domain;
          stamp_q <= now_q;
        end
      end

      assign open_q[8 * g + i] = open_bit_q;
      assign allocated_q[8 * g + i] = allocated_bit_q;
      assign entry_addr_q[8 * g + i] = addr_q;
      assign entry_domain_q[8 * g + i] = domain_q;
      assign entry_stamp_q[8 * g + i] = stamp_q;
    end
  end

  // Checks; addresses change only at allocation, so a new line whose address
  // no open line holds keeps at most one open line per address
  logic [Lines-1:0] holders;
  assign holders = ((s1_valid & ~s1_fence & s1_live) ? s1_hit_q : '0)
                 | (s2_write ? s2_hit_q : '0)
                 | (s3_valid_q ? (Lines'(1) << s3_line_q) : '0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s1_valid && !s1_fence) || (s1_hit_q & (s1_hit_q - 1'b1)) == '0)
        else $error("S1 hit vector not one-hot");
      assert ((s2_hit_q & (s2_hit_q - 1'b1)) == '0)
        else $error("S2 hit vector not one-hot");
      assert (!(disp_steal && s2_write && !hold))
        else $error("two reads of the mask macro in one cycle");
      assert (!(disp_read && holders[disp_read_line]))
        else $error("dispatch read of a line with a holder in S1 to S3");
      assert (!(disp_steal && holders[disp_line]))
        else $error("dispatch mask read of a line with a holder in S1 to S3");
      assert (!(alloc_fire && !any_free))
        else $error("allocation without a free line");
      assert (!(close_valid && !open_q[close_line]))
        else $error("close of a line that is not open");
      for (int k = 0; k < Lines; k++) begin
        assert (!(alloc_fire && open_q[k] && entry_addr_q[k] == s2_line_addr))
          else $error("two open lines hold one line address");
      end
    end
  end

endmodule
