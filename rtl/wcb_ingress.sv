// Ingress port and S0 stage
module wcb_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_byte_en,
  input  logic [51:0]  in_addr,
  input  logic [15:0]  in_req_id,
  input  logic [7:0]   in_domain,
  input  logic         in_fence,

  input  logic         core_ready,
  input  logic         hold,
  input  logic         fence_retire,

  output logic         s0_valid,
  output logic         s0_fence,
  output logic         s0_malformed,
  output logic [127:0] s0_data,
  output logic [15:0]  s0_byte_en,
  output logic [51:4]  s0_addr,
  output logic [15:0]  s0_req_id,
  output logic [7:0]   s0_domain,

  output logic         ev_beat
);

  // Beat fields: fence, malformed, domain, req_id, addr[51:4], byte_en, data
  localparam int BeatWidth = 1 + 1 + 8 + 16 + 48 + 16 + 128;

  logic                 ready_q;
  logic                 fence_block_q;
  logic [1:0]           skid_count_q;
  logic                 skid_write_q;
  logic                 skid_read_q;
  logic [BeatWidth-1:0] skid_q [2];
  logic                 s0_valid_q;
  logic [BeatWidth-1:0] s0_q;

  logic                 accept;
  logic                 malformed;
  logic [BeatWidth-1:0] beat_in;
  logic                 s0_free;
  logic                 skid_pop;
  logic                 skid_push;
  logic [1:0]           skid_count_next;
  logic                 fence_block_next;

  // Pack the port beat
  assign accept = in_valid & ready_q;
  assign malformed = ~in_fence & (|in_addr[3:0]);
  assign beat_in = {in_fence, malformed, in_domain, in_req_id, in_addr[51:4], in_byte_en, in_data};

  // S0 is free when empty or advancing; the skid buffer keeps beats in order
  assign s0_free = ~s0_valid_q | ~hold;
  assign skid_pop = s0_free & (skid_count_q != 2'd0);
  assign skid_push = accept & ~(s0_free & (skid_count_q == 2'd0));
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  // A fence closes the port until it retires from S2
  assign fence_block_next = (fence_block_q & ~fence_retire) | (accept & in_fence);

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      fence_block_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      s0_valid_q <= 1'b0;
      ev_beat <= 1'b0;
    end else begin
      ready_q <= core_ready & ~fence_block_next & (skid_count_next != 2'd2);
      fence_block_q <= fence_block_next;
      skid_count_q <= skid_count_next;
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= ~skid_read_q;
      end
      if (s0_free) begin
        s0_valid_q <= (skid_count_q != 2'd0) | accept;
      end
      ev_beat <= accept & ~in_fence;
    end
  end

  // Skid entries
  // The free entry at the write pointer takes the port fields in every ready
  // cycle, so that in_valid and the hold reach only the pointers. An entry
  // counts once the push moves the pointer past it.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_q[skid_write_q] <= beat_in;
    end
  end

  // S0 register, loaded when free; s0_valid says whether it holds a beat
  always_ff @(posedge clk) begin
    if (s0_free) begin
      if (skid_count_q != 2'd0) begin
        s0_q <= skid_q[skid_read_q];
      end else begin
        s0_q <= beat_in;
      end
    end
  end

  // Ready is low in every cycle of a core reset
  assign in_ready = ready_q & rst_n;
  assign s0_valid = s0_valid_q;
  assign {s0_fence, s0_malformed, s0_domain, s0_req_id, s0_addr, s0_byte_en, s0_data} = s0_q;

  // Skid never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push && skid_count_q == 2'd2 && !skid_pop))
        else $error("ingress skid buffer overflow");
    end
  end

endmodule
