`timescale 1ns/1ps

package olr_tb_pkg;

  localparam int TONES = 4096;
  localparam int BURST_SLOTS = 4096;
  localparam int CUT_SLOTS = 1024;
  localparam int DEPTH_LIMIT = 16256;
  localparam int FIRST_TONE_SLOTS = 2;
  localparam int STROBE_GAP_SLOTS = 8833;
  localparam int MARCH_CYCLES = 20480;
  localparam int MBIST_OVERHEAD_CYCLES = 20;
  localparam logic [31:0] IDCODE = 32'h10D50001;

  localparam int KIND_BITSWAP = 1;
  localparam int KIND_SRA = 2;
  localparam int KIND_SOS = 3;

  localparam int STATE_IDLE = 0;
  localparam int STATE_CHECK = 1;
  localparam int STATE_READY = 2;
  localparam int STATE_ARMED = 3;
  localparam int STATE_COPY = 4;

  localparam int ERR_HOST_OVERFLOW = 0;
  localparam int ERR_STROBE_EARLY = 1;
  localparam int ERR_STROBE_MISSING = 2;
  localparam int ERR_SYNC_IGNORED = 3;
  localparam int ERR_SYNC_MISPLACED = 4;
  localparam int ERR_WRITE_REFUSED = 5;
  localparam int ERR_REQUEST_REFUSED = 6;
  localparam int ERR_UNDERRUN = 7;

  localparam logic [7:0] OP_WRITE_SHADOW = 8'h01;
  localparam logic [7:0] OP_WRITE_PARAM = 8'h02;
  localparam logic [7:0] OP_REQUEST = 8'h03;
  localparam logic [7:0] OP_CANCEL = 8'h04;
  localparam logic [7:0] OP_CLEAR = 8'h05;
  localparam logic [7:0] OP_FILL = 8'h06;
  localparam logic [7:0] OP_READ = 8'h80;

  localparam int REG_STATE = 8'h00;
  localparam int REG_ERRORS = 8'h01;
  localparam int REG_REJECT = 8'h02;
  localparam int REG_SYMBOLS = 8'h03;
  localparam int REG_SWAP_COUNT = 8'h04;
  localparam int REG_SHADOW_R = 8'h05;
  localparam int REG_SHADOW_D = 8'h06;
  localparam int REG_SWAPS = 8'h07;
  localparam int REG_ACTIVE_SET = 8'h08;
  localparam int REG_CHECKED_SET = 8'h10;

  // stuck cell for the MBIST fault runs, planted by the SRAM models; macro -1 plants none
  localparam int MACRO_COUNT = 10;
  localparam string MACRO_INSTANCES [MACRO_COUNT] = '{
    "u_fifo_bank0", "u_fifo_bank1", "u_rs_buffer0", "u_rs_buffer1",
    "u_interleaver_bank0", "u_interleaver_bank1", "u_interleaver_bank2", "u_interleaver_bank3",
    "u_table_bank0", "u_table_bank1"
  };

  int fault_macro = -1;
  int fault_word = 0;
  int fault_bit = 0;
  bit fault_value = 0;

  // macro number of a model instance, found from its hierarchical name
  function automatic int macro_of(input string path);
    string name;
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      name = MACRO_INSTANCES[macro];
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          return macro;
    end
    return -1;
  endfunction

  typedef logic [15:0] tone_table_t [TONES];

  typedef struct packed {
    logic [15:0] L;
    logic [7:0]  N;
    logic [7:0]  P;
    logic [7:0]  R;
    logic [7:0]  D;
    logic [7:0]  M;
    logic        tag;
  } frame_set_t;

  function automatic frame_set_t default_set();
    frame_set_t set;
    set = '0;
    set.N = 255;
    set.P = 253;
    set.R = 0;
    set.D = 1;
    return set;
  endfunction

  function automatic logic [15:0] entry(input int load, input int gain);
    return {load[3:0], gain[11:0]};
  endfunction

  function automatic bit framing_differs(input frame_set_t a, input frame_set_t b);
    return a.N != b.N || a.P != b.P || a.R != b.R || a.D != b.D;
  endfunction

  function automatic int gcd(input int a, input int b);
    int r;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic int table_load(input tone_table_t tab);
    int sum = 0;
    for (int t = 0; t < TONES; t++)
      sum += tab[t][15:12];
    return sum;
  endfunction

  // table check and derivation; returns the reason code, 0 when passed
  function automatic int check_table(input tone_table_t tab, input int kind, input frame_set_t active,
                                     input int shadow_r, input int shadow_d, output frame_set_t derived);
    int load;
    int r;
    int d;
    int b;
    int m;
    int n;
    int p;
    derived = active;

    for (int t = 0; t < TONES; t++) begin
      if (tab[t][15:12] == 1)
        return 1;
      if (tab[t][15:12] != 0 && tab[t][11:0] == 0)
        return 2;
    end

    load = table_load(tab);
    if (load % 8 != 0)
      return 3;
    if (kind == KIND_BITSWAP && load != int'(active.L))
      return 7;

    r = kind == KIND_SOS ? shadow_r : int'(active.R);
    d = kind == KIND_SOS ? shadow_d : int'(active.D);
    if (r % 2 != 0 || r > 16 || d < 1 || d > 255)
      return 8;

    if (load == 0)
      return 4;
    b = load / 8;
    m = (b + 254) / 255;
    n = b / m;
    p = n - 2 - r;
    if (p < 1)
      return 4;
    if (gcd(d, n) != 1)
      return 5;
    if ((d - 1) * (n - 1) > DEPTH_LIMIT)
      return 6;

    if (kind != KIND_BITSWAP) begin
      derived.N = n[7:0];
      derived.P = p[7:0];
      derived.R = r[7:0];
      derived.D = d[7:0];
      derived.M = m[7:0];
    end
    derived.L = load[15:0];
    derived.tag = framing_differs(derived, active) ? !active.tag : active.tag;
    return 0;
  endfunction

  // gf(256) with x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value = 8'h01;
    for (int i = 0; i < exponent; i++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // syndromes at alpha^0 .. alpha^(r-1), first byte is the highest power
  function automatic bit syndromes_zero(input logic [7:0] codeword[$], input int r);
    logic [7:0] root;
    logic [7:0] syndrome;
    for (int i = 0; i < r; i++) begin
      root = gf_power(i);
      syndrome = '0;
      foreach (codeword[k])
        syndrome = gf_mul(syndrome, root) ^ codeword[k];
      if (syndrome != 0)
        return 0;
    end
    return 1;
  endfunction

endpackage
