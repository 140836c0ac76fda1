// Testbench models of Norma-WCB
package norma_wcb_tb_pkg;

  typedef logic [4:0][63:0] ascon_state_t;

  localparam logic [63:0] MacIv = 64'h80200C0C00400000;

  function automatic logic [63:0] rotate_right(logic [63:0] value, int amount);
    return (value >> amount) | (value << (64 - amount));
  endfunction

  // Ascon-p round with round index r of p12
  function automatic ascon_state_t ascon_round(ascon_state_t s, int r);
    logic [63:0] x0, x1, x2, x3, x4;
    logic [63:0] t0, t1, t2, t3, t4;
    x0 = s[0];
    x1 = s[1];
    x2 = s[2];
    x3 = s[3];
    x4 = s[4];

    // add round constant
    x2 = x2 ^ 64'(8'hf0 - 8'(r) * 8'h0f);

    // substitution layer
    x0 = x0 ^ x4;
    x4 = x4 ^ x3;
    x2 = x2 ^ x1;
    t0 = ~x0 & x1;
    t1 = ~x1 & x2;
    t2 = ~x2 & x3;
    t3 = ~x3 & x4;
    t4 = ~x4 & x0;
    x0 = x0 ^ t1;
    x1 = x1 ^ t2;
    x2 = x2 ^ t3;
    x3 = x3 ^ t4;
    x4 = x4 ^ t0;
    x1 = x1 ^ x0;
    x0 = x0 ^ x4;
    x3 = x3 ^ x2;
    x2 = ~x2;

    // linear diffusion layer
    s[0] = x0 ^ rotate_right(x0, 19) ^ rotate_right(x0, 28);
    s[1] = x1 ^ rotate_right(x1, 61) ^ rotate_right(x1, 39);
    s[2] = x2 ^ rotate_right(x2, 1) ^ rotate_right(x2, 6);
    s[3] = x3 ^ rotate_right(x3, 10) ^ rotate_right(x3, 17);
    s[4] = x4 ^ rotate_right(x4, 7) ^ rotate_right(x4, 41);
    return s;
  endfunction

  function automatic ascon_state_t ascon_p12(ascon_state_t s);
    for (int r = 0; r < 12; r++) begin
      s = ascon_round(s, r);
    end
    return s;
  endfunction

  // Line MAC over zeroed data, mask, line address and domain
  function automatic logic [63:0] line_mac(logic [127:0] key, logic [511:0] data, logic [63:0] mask,
                                           logic [45:0] line_address, logic [7:0] domain);
    ascon_state_t s;
    logic [511:0] zeroed;
    for (int b = 0; b < 64; b++) begin
      zeroed[8*b +: 8] = mask[b] ? data[8*b +: 8] : 8'h00;
    end
    s = '0;
    s[4] = MacIv;

    // absorb key and bytes 0 to 15
    s[0] ^= key[63:0];
    s[1] ^= key[127:64];
    s[2] ^= zeroed[63:0];
    s[3] ^= zeroed[127:64];
    s = ascon_p12(s);

    // absorb bytes 16 to 47
    s[0] ^= zeroed[191:128];
    s[1] ^= zeroed[255:192];
    s[2] ^= zeroed[319:256];
    s[3] ^= zeroed[383:320];
    s = ascon_p12(s);

    // absorb bytes 48 to 63, mask, address and domain
    s[0] ^= zeroed[447:384];
    s[1] ^= zeroed[511:448];
    s[2] ^= mask;
    s[3] ^= {10'b0, domain, line_address};
    s = ascon_p12(s);
    return s[0];
  endfunction

  // Ingress beat as driven at the port
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  byte_enable;
    logic [51:0]  address;
    logic [15:0]  request;
    logic [7:0]   domain;
    logic         fence;
  } beat_t;

  typedef struct {
    beat_t beat;
    int    gap;
  } stimulus_t;

  // Accepted beat with its expected fate
  typedef struct {
    beat_t beat;
    int    accept_cycle;
    int    epoch;
    int    fence_sequence;
    int    allowed;
    int    outcome;
    bit    settled;
  } beat_record_t;

  // Line seen at egress
  typedef struct {
    logic [511:0] data;
    logic [63:0]  mask;
    logic [45:0]  line_address;
    logic [7:0]   domain;
    logic [63:0]  tag;
    int           cycle;
    int           last_cycle;
    int           epoch;
    bit           matched;
    int           first_beat;
    int           last_beat;
    int           beat_count;
    int           fence_sequence;
    bit           full_order;
    bit           allocation_order;
    int           timeout_check;
  } line_record_t;

  // Beat taken at egress
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  mask;
    logic [51:0]  address;
    logic [7:0]   domain;
    logic [63:0]  tag;
    logic         last;
  } egress_beat_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          write_delay;
    int          serial;
  } axi_op_t;

  // Domains whose lines of a page must not leave after a flushing command completed
  typedef struct {
    logic [39:0]  page;
    logic [255:0] domains;
    int           from_cycle;
  } forbid_t;

  // Beat of a flushed page whose new-entry verdict is ruled out while the command runs
  typedef struct {
    int index;
    int new_reason;
  } window_beat_t;

  typedef struct {
    int           from_cycle;
    logic [127:0] key;
  } key_span_t;

  // Drop reason codes
  localparam int ReasonMalformed = 1;
  localparam int ReasonRevoked = 2;
  localparam int ReasonParity = 3;
  localparam int ReasonMiss = 4;
  localparam int ReasonDomain = 5;
  localparam int ReasonSubpage = 6;

  // Register map
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegTimeout = 12'h00C;
  localparam logic [11:0] RegTableIndex = 12'h010;
  localparam logic [11:0] RegTableWdataLo = 12'h014;
  localparam logic [11:0] RegTableWdataHi = 12'h018;
  localparam logic [11:0] RegRevokeLo = 12'h01C;
  localparam logic [11:0] RegRevokeHi = 12'h020;
  localparam logic [11:0] RegCmd = 12'h024;
  localparam logic [11:0] RegTableRdataLo = 12'h028;
  localparam logic [11:0] RegTableRdataHi = 12'h02C;
  localparam logic [11:0] RegLogHead0 = 12'h030;
  localparam logic [11:0] RegLogHead1 = 12'h034;
  localparam logic [11:0] RegLogHead2 = 12'h038;
  localparam logic [11:0] RegCntBeats = 12'h040;
  localparam logic [11:0] RegCntLinesOut = 12'h05C;

  localparam int OpTableWrite = 0;
  localparam int OpTableRead = 1;
  localparam int OpRevoke = 2;
  localparam int OpLogPop = 3;

  localparam int StatusCoreReady = 0;
  localparam int StatusCmdBusy = 1;
  localparam int StatusCmdDone = 2;
  localparam int StatusLogValid = 3;
  localparam int StatusLogOverflow = 4;
  localparam int StatusCmdError = 5;

  localparam logic [31:0] IdValue = 32'h4E574342;

endpackage
