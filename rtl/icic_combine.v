module icic_combine #(
  parameter integer BAND_HALF_WIDTH = 1
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                access_valid,
  input  wire [1:0]                          access_pass,
  input  wire                                access_parity,
  input  wire [8:0]                          access_index,
  input  wire [9:0]                          access_length,
  input  wire [4*38-1:0]                     product_a,
  input  wire [4*16-1:0]                     product_w,
  input  wire [4*68*BAND_HALF_WIDTH-1:0]     product_g,
  input  wire [4:0]                          product_flags,
  input  wire [15:0]                         old_decision,
  input  wire [5:0]                          loop_decision,
  output wire                                read_valid,
  output wire                                read_parity,
  output wire [8:0]                          read_index,
  output wire                                base_valid,
  output wire [1:0]                          base_pass,
  output wire                                base_parity,
  output wire [8:0]                          base_index,
  output reg  [2:0]                          base_table,
  output reg  [1:0]                          base_centre,
  output reg  [17:0]                         base_weight,
  output reg                                 base_null,
  output reg  [14*36-1:0]                    base_z,
  output wire [239:0]                        near_multiples,
  output wire                                near_q_zero,
  output reg  [239:0]                        loop_multiples,
  output reg                                 loop_q_zero
);

  localparam integer Q = BAND_HALF_WIDTH;
  localparam integer NEIGHBOURS = 2 * Q;
  localparam integer ACCESS_BITS = 13 + Q;
  localparam integer DEPTH = Q + 9;

  localparam [2:0] TABLE_ZERO = 3'd0;
  localparam [2:0] TABLE_PILOT = 3'd1;
  localparam [2:0] TABLE_AUX = 3'd2;
  localparam [2:0] TABLE_QPSK = 3'd3;
  localparam [2:0] TABLE_QAM16 = 3'd4;
  localparam [2:0] TABLE_QAM64 = 3'd5;

  // every Z passes a threshold of -BEYOND and fails one of +BEYOND, which keeps unused
  // slots and the pilots out of the loop's index encode
  localparam signed [35:0] BEYOND = 36'sh4_0000_0000;

  integer stage;
  integer branch;
  integer n;
  integer d;
  genvar  neighbour;

  function [23:0] kernel;
    input integer distance;
    begin
      if (distance == 1) begin
        kernel = 24'd41;
      end else if (distance == 2) begin
        kernel = 24'd20;
      end else begin
        kernel = 24'd14;
      end
    end
  endfunction

  // one coefficient component times the levels of a table, slot per magnitude, from the
  // component and its multiples by 3 and 5
  function [119:0] level_multiples;
    input [23:0] coefficient;
    input [25:0] triple;
    input [26:0] quintuple;
    input [2:0]  table_code;
    reg signed [29:0] x;
    reg signed [29:0] x3;
    reg signed [29:0] x5;
    reg signed [29:0] level_0;
    reg signed [29:0] level_1;
    reg signed [29:0] level_2;
    reg signed [29:0] level_3;
    begin
      x = {{6{coefficient[23]}}, coefficient};
      x3 = {{4{triple[25]}}, triple};
      x5 = {{3{quintuple[26]}}, quintuple};
      case (table_code)
        TABLE_PILOT, TABLE_AUX: level_0 = (x5 <<< 4) + x5;
        TABLE_QPSK:             level_0 = (x5 <<< 3) + x5;
        TABLE_QAM16:            level_0 = x5 <<< 2;
        TABLE_QAM64:            level_0 = x5 <<< 1;
        default:                level_0 = 30'sd0;
      endcase
      if (table_code == TABLE_QAM16) begin
        level_1 = (x <<< 6) - x3;
      end else begin
        level_1 = (x <<< 5) - (x <<< 1);
      end
      level_2 = (x3 <<< 4) + x;
      level_3 = (x <<< 6) + x5;
      level_multiples = {level_3, level_2, level_1, level_0};
    end
  endfunction

  function [25:0] triple_of;
    input [23:0] coefficient;
    reg   [25:0] x;
    begin
      x = {{2{coefficient[23]}}, coefficient};
      triple_of = (x << 1) + x;
    end
  endfunction

  function [26:0] quintuple_of;
    input [23:0] coefficient;
    reg   [26:0] x;
    begin
      x = {{3{coefficient[23]}}, coefficient};
      quintuple_of = (x << 2) + x;
    end
  endfunction

  // radix-4 booth digits of a decision value, {negative, double, single} for each
  function [11:0] booth_digits;
    input [7:0] multiplier;
    reg   [8:0] bits;
    integer     j;
    begin
      bits = {multiplier, 1'b0};
      for (j = 0; j < 4; j = j + 1) begin
        booth_digits[3*j] = bits[2*j+1] ^ bits[2*j];
        booth_digits[3*j+1] = (bits[2*j+2] && !bits[2*j+1] && !bits[2*j])
                              || (!bits[2*j+2] && bits[2*j+1] && bits[2*j]);
        booth_digits[3*j+2] = bits[2*j+2];
      end
    end
  endfunction

  // rows of one product, {increments, rows}; an increment j adds 4^j to complete a negated row
  function [147:0] booth_rows;
    input [11:0] digits;
    input [23:0] coefficient;
    input        subtract;
    reg   [35:0] multiplicand;
    reg   [35:0] chosen;
    reg          negative;
    integer      j;
    begin
      multiplicand = {{12{coefficient[23]}}, coefficient};
      for (j = 0; j < 4; j = j + 1) begin
        chosen = ({36{digits[3*j]}} & multiplicand) | ({36{digits[3*j+1]}} & (multiplicand << 1));
        negative = digits[3*j+2] ^ subtract;
        booth_rows[36*j +: 36] = (chosen ^ {36{negative}}) << (2 * j);
        booth_rows[144+j] = negative;
      end
    end
  endfunction

  // three words to two, {carry, sum}
  function [71:0] carry_save;
    input [35:0] first;
    input [35:0] second;
    input [35:0] third;
    begin
      carry_save[35:0] = first ^ second ^ third;
      carry_save[71:36] = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // an addend and two products as a carry-save pair, {carry, sum}; the addend's low byte is zero
  function [71:0] product_pair;
    input [11:0] digits_first;
    input [23:0] coefficient_first;
    input        subtract_first;
    input [11:0] digits_second;
    input [23:0] coefficient_second;
    input        subtract_second;
    input [35:0] addend;
    reg [147:0] first;
    reg [147:0] second;
    reg [35:0]  increments;
    reg [71:0]  level_0;
    reg [71:0]  level_1;
    reg [71:0]  level_2;
    reg [71:0]  level_3;
    reg [71:0]  level_4;
    reg [71:0]  level_5;
    integer     j;
    begin
      first = booth_rows(digits_first, coefficient_first, subtract_first);
      second = booth_rows(digits_second, coefficient_second, subtract_second);
      increments = addend;
      // the two increments at 4^j, as the two bits of their sum
      for (j = 0; j < 4; j = j + 1) begin
        increments[2*j] = first[144+j] ^ second[144+j];
        increments[2*j+1] = first[144+j] & second[144+j];
      end
      level_0 = carry_save(first[35:0], first[71:36], first[107:72]);
      level_1 = carry_save(first[143:108], second[35:0], second[71:36]);
      level_2 = carry_save(second[107:72], second[143:108], increments);
      level_3 = carry_save(level_0[35:0], level_0[71:36], level_1[35:0]);
      level_4 = carry_save(level_1[71:36], level_2[35:0], level_2[71:36]);
      level_5 = carry_save(level_3[35:0], level_3[71:36], level_4[35:0]);
      product_pair = carry_save(level_5[35:0], level_5[71:36], level_4[71:36]);
    end
  endfunction

  function [29:0] select_multiple;
    input [119:0] multiples;
    input [1:0]   magnitude;
    begin
      case (magnitude)
        2'd0:    select_multiple = multiples[29:0];
        2'd1:    select_multiple = multiples[59:30];
        2'd2:    select_multiple = multiples[89:60];
        default: select_multiple = multiples[119:90];
      endcase
    end
  endfunction

  function [35:0] widen;
    input [29:0] value;
    begin
      widen = {{6{value[29]}}, value};
    end
  endfunction

  // access word, entry s holds the word of edge T-2+s
  reg [ACCESS_BITS-1:0] access_line [1:DEPTH];
  reg [Q-1:0]           later_in_segment;

  always @* begin
    for (d = 1; d <= Q; d = d + 1) begin
      later_in_segment[d-1] = (access_pass != 2'd0) && ({1'b0, access_index} + d[9:0] < access_length);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (stage = 1; stage <= DEPTH; stage = stage + 1) begin
        access_line[stage] <= {ACCESS_BITS{1'b0}};
      end
    end else begin
      access_line[1] <= {later_in_segment, access_index, access_parity, access_pass, access_valid};
      for (stage = 2; stage <= DEPTH; stage = stage + 1) begin
        access_line[stage] <= access_line[stage-1];
      end
    end
  end

  assign read_valid = access_line[3][0] && (access_line[3][2:1] != 2'd0);
  assign read_parity = access_line[3][3];
  assign read_index = access_line[3][12:4];

  assign base_valid = access_line[DEPTH][0];
  assign base_pass = access_line[DEPTH][2:1];
  assign base_parity = access_line[DEPTH][3];
  assign base_index = access_line[DEPTH][12:4];

  // sums over branches
  reg signed [20:0]       a_i_next;
  reg signed [20:0]       a_q_next;
  reg [17:0]              w_next;
  reg signed [18:0]       g_i_next;
  reg signed [18:0]       g_q_next;
  reg [19*NEIGHBOURS-1:0] g_i_all_next;
  reg [19*NEIGHBOURS-1:0] g_q_all_next;

  always @* begin
    a_i_next = 21'sd0;
    a_q_next = 21'sd0;
    w_next = 18'd0;
    for (branch = 0; branch < 4; branch = branch + 1) begin
      a_i_next = a_i_next + {{2{product_a[38*branch+18]}}, product_a[38*branch +: 19]};
      a_q_next = a_q_next + {{2{product_a[38*branch+37]}}, product_a[38*branch+19 +: 19]};
      w_next = w_next + {2'b00, product_w[16*branch +: 16]};
    end
    for (n = 0; n < NEIGHBOURS; n = n + 1) begin
      g_i_next = 19'sd0;
      g_q_next = 19'sd0;
      for (branch = 0; branch < 4; branch = branch + 1) begin
        g_i_next = g_i_next + {{2{product_g[68*Q*branch+34*n+16]}}, product_g[68*Q*branch+34*n +: 17]};
        g_q_next = g_q_next + {{2{product_g[68*Q*branch+34*n+33]}}, product_g[68*Q*branch+34*n+17 +: 17]};
      end
      g_i_all_next[19*n +: 19] = g_i_next;
      g_q_all_next[19*n +: 19] = g_q_next;
    end
  end

  reg signed [20:0]       a_i_sum;
  reg signed [20:0]       a_q_sum;
  reg [17:0]              w_sum;
  reg [19*NEIGHBOURS-1:0] g_i_sum;
  reg [19*NEIGHBOURS-1:0] g_q_sum;
  reg [4:0]               flags_sum;
  reg [Q-1:0]             later_in_segment_sum;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i_sum <= 21'sd0;
      a_q_sum <= 21'sd0;
      w_sum <= 18'd0;
      g_i_sum <= {19*NEIGHBOURS{1'b0}};
      g_q_sum <= {19*NEIGHBOURS{1'b0}};
      flags_sum <= 5'd0;
      later_in_segment_sum <= {Q{1'b0}};
    end else begin
      a_i_sum <= a_i_next;
      a_q_sum <= a_q_next;
      w_sum <= w_next;
      g_i_sum <= g_i_all_next;
      g_q_sum <= g_q_all_next;
      flags_sum <= product_flags;
      later_in_segment_sum <= access_line[Q+5][12+Q:13];
    end
  end

  // table select
  wire [1:0] kind = flags_sum[1:0];
  wire       pilot_value = flags_sum[2];
  wire [1:0] modulation = flags_sum[4:3];
  reg  [2:0] table_next;

  always @* begin
    if (kind == 2'd3) begin
      table_next = TABLE_ZERO;
    end else if (kind == 2'd1) begin
      table_next = TABLE_PILOT;
    end else if (w_sum == 18'd0) begin
      table_next = TABLE_ZERO;
    end else if (kind == 2'd2) begin
      table_next = TABLE_AUX;
    end else if (modulation == 2'd0) begin
      table_next = TABLE_QPSK;
    end else if (modulation == 2'd1) begin
      table_next = TABLE_QAM16;
    end else begin
      table_next = TABLE_QAM64;
    end
  end

  // positive thresholds 128 (p_i + p_i+1) W, slots 4 to 6
  wire [23:0] w_wide = {6'd0, w_sum};
  wire [23:0] w_40 = (w_wide << 5) + (w_wide << 3);
  wire [23:0] w_80 = (w_wide << 6) + (w_wide << 4);
  wire [23:0] w_79 = w_80 - w_wide;
  wire [23:0] w_81 = w_80 + w_wide;
  wire [23:0] w_118 = (w_wide << 7) - (w_wide << 3) - (w_wide << 1);

  reg [2:0] beyond_next;

  always @* begin
    beyond_next = 3'b111;
    if (table_next == TABLE_QAM64) begin
      beyond_next = 3'b000;
    end else if (table_next == TABLE_QAM16) begin
      beyond_next = 3'b110;
    end
  end

  // coefficients C_d = K[d] G_d, with K[d] = j k for d > 0 and -j k for d < 0
  wire [24*NEIGHBOURS-1:0] c_r_next;
  wire [24*NEIGHBOURS-1:0] c_i_next;

  generate
    for (neighbour = 0; neighbour < NEIGHBOURS; neighbour = neighbour + 1) begin : g_coefficient
      localparam integer DISTANCE = (neighbour < Q) ? Q - neighbour : neighbour - Q + 1;
      localparam signed [23:0] KERNEL = kernel(DISTANCE);

      wire signed [23:0] g_i = {{5{g_i_sum[19*neighbour+18]}}, g_i_sum[19*neighbour +: 19]};
      wire signed [23:0] g_q = {{5{g_q_sum[19*neighbour+18]}}, g_q_sum[19*neighbour +: 19]};
      wire signed [23:0] scaled_i = g_i * KERNEL;
      wire signed [23:0] scaled_q = g_q * KERNEL;

      if (neighbour < Q) begin : g_later
        assign c_r_next[24*neighbour +: 24] = scaled_q;
        assign c_i_next[24*neighbour +: 24] = -scaled_i;
      end else begin : g_earlier
        assign c_r_next[24*neighbour +: 24] = -scaled_q;
        assign c_i_next[24*neighbour +: 24] = scaled_i;
      end
    end
  endgenerate

  reg [24*NEIGHBOURS-1:0] c_r;
  reg [24*NEIGHBOURS-1:0] c_i;
  reg [2:0]               table_coefficient;
  reg [23:0]              w_40_coefficient;
  reg [23:0]              w_79_coefficient;
  reg [23:0]              w_81_coefficient;
  reg [23:0]              w_118_coefficient;
  reg [2:0]               beyond_coefficient;
  reg [1:0]               centre_coefficient;
  reg signed [20:0]       a_i_coefficient;
  reg signed [20:0]       a_q_coefficient;
  reg [17:0]              w_coefficient;
  reg                     null_coefficient;
  reg [Q-1:0]             later_in_segment_coefficient;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_r <= {24*NEIGHBOURS{1'b0}};
      c_i <= {24*NEIGHBOURS{1'b0}};
      table_coefficient <= TABLE_ZERO;
      w_40_coefficient <= 24'd0;
      w_79_coefficient <= 24'd0;
      w_81_coefficient <= 24'd0;
      w_118_coefficient <= 24'd0;
      beyond_coefficient <= 3'b000;
      centre_coefficient <= 2'b00;
      a_i_coefficient <= 21'sd0;
      a_q_coefficient <= 21'sd0;
      w_coefficient <= 18'd0;
      null_coefficient <= 1'b0;
      later_in_segment_coefficient <= {Q{1'b0}};
    end else begin
      c_r <= c_r_next;
      c_i <= c_i_next;
      table_coefficient <= table_next;
      w_40_coefficient <= w_40;
      w_79_coefficient <= w_79;
      w_81_coefficient <= w_81;
      w_118_coefficient <= w_118;
      beyond_coefficient <= beyond_next;
      centre_coefficient <= {table_next == TABLE_PILOT, pilot_value};
      a_i_coefficient <= a_i_sum;
      a_q_coefficient <= a_q_sum;
      w_coefficient <= w_sum;
      null_coefficient <= kind == 2'd3;
      later_in_segment_coefficient <= later_in_segment_sum;
    end
  end

  // old decisions of carriers k+1 to k+Q, zero outside the segment and in a load
  wire [16*Q-1:0] later_window;
  reg  [16*Q-1:0] later_decision;

  generate
    if (Q > 1) begin : g_old_line
      reg [16*Q-17:0] old_line;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          old_line <= {16*Q-16{1'b0}};
        end else begin
          old_line <= later_window[16*Q-1:16];
        end
      end

      assign later_window = {old_decision, old_line};
    end else begin : g_no_old_line
      assign later_window = old_decision;
    end
  endgenerate

  always @* begin
    for (d = 1; d <= Q; d = d + 1) begin
      later_decision[16*(d-1) +: 16] = later_window[16*(d-1) +: 16] & {16{later_in_segment_coefficient[d-1]}};
    end
  end

  // far terms as a carry-save pair, 2^13 A less C_-d S[k+d]
  reg [71:0] z_i_pair;
  reg [71:0] z_q_pair;
  reg [71:0] term_i_pair;
  reg [71:0] term_q_pair;
  reg [11:0] digits_i;
  reg [11:0] digits_q;
  reg [23:0] later_r;
  reg [23:0] later_i;

  always @* begin
    z_i_pair = 72'd0;
    z_q_pair = 72'd0;
    for (d = 1; d <= Q; d = d + 1) begin
      later_r = c_r[24*(Q-d) +: 24];
      later_i = c_i[24*(Q-d) +: 24];
      digits_i = booth_digits(later_decision[16*(d-1) +: 8]);
      digits_q = booth_digits(later_decision[16*(d-1)+8 +: 8]);
      if (d == 1) begin
        z_i_pair = product_pair(digits_i, later_r, 1'b1, digits_q, later_i, 1'b0,
                                {{2{a_i_coefficient[20]}}, a_i_coefficient, 13'd0});
        z_q_pair = product_pair(digits_q, later_r, 1'b1, digits_i, later_i, 1'b1,
                                {{2{a_q_coefficient[20]}}, a_q_coefficient, 13'd0});
      end else begin
        term_i_pair = product_pair(digits_i, later_r, 1'b1, digits_q, later_i, 1'b0, 36'd0);
        term_q_pair = product_pair(digits_q, later_r, 1'b1, digits_i, later_i, 1'b1, 36'd0);
        z_i_pair = carry_save(z_i_pair[35:0], z_i_pair[71:36], term_i_pair[35:0]);
        z_i_pair = carry_save(z_i_pair[35:0], z_i_pair[71:36], term_i_pair[71:36]);
        z_q_pair = carry_save(z_q_pair[35:0], z_q_pair[71:36], term_q_pair[35:0]);
        z_q_pair = carry_save(z_q_pair[35:0], z_q_pair[71:36], term_q_pair[71:36]);
      end
    end
  end

  // thresholds of the table, slots 4 to 6
  reg [92:0] threshold_select;

  always @* begin
    threshold_select = 93'd0;
    if (table_coefficient == TABLE_QAM64) begin
      threshold_select = {w_118_coefficient, 7'd0, w_79_coefficient, 7'd0, w_40_coefficient, 7'd0};
    end else if (table_coefficient == TABLE_QAM16) begin
      threshold_select = {62'd0, w_81_coefficient, 7'd0};
    end
  end

  // far stage; C_1 and its multiples by 3 and 5, whose levels are taken a stage later. The two
  // low bits of a carry word are zero and are not held
  reg [35:0]  z_i_far_sum;
  reg [35:2]  z_i_far_carry;
  reg [35:0]  z_q_far_sum;
  reg [35:2]  z_q_far_carry;
  reg [23:0]  loop_coefficient_r;
  reg [25:0]  loop_triple_r;
  reg [26:0]  loop_quintuple_r;
  reg [23:0]  loop_coefficient_i;
  reg [25:0]  loop_triple_i;
  reg [26:0]  loop_quintuple_i;
  reg [2:0]   table_far;
  reg [92:0]  threshold_far;
  reg [2:0]   beyond_far;
  reg [1:0]   centre_far;
  reg [17:0]  w_far;
  reg         null_far;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i_far_sum <= 36'd0;
      z_i_far_carry <= 34'd0;
      z_q_far_sum <= 36'd0;
      z_q_far_carry <= 34'd0;
      loop_coefficient_r <= 24'd0;
      loop_triple_r <= 26'd0;
      loop_quintuple_r <= 27'd0;
      loop_coefficient_i <= 24'd0;
      loop_triple_i <= 26'd0;
      loop_quintuple_i <= 27'd0;
      table_far <= TABLE_ZERO;
      threshold_far <= 93'd0;
      beyond_far <= 3'b000;
      centre_far <= 2'b00;
      w_far <= 18'd0;
      null_far <= 1'b0;
    end else begin
      z_i_far_sum <= z_i_pair[35:0];
      z_i_far_carry <= z_i_pair[71:38];
      z_q_far_sum <= z_q_pair[35:0];
      z_q_far_carry <= z_q_pair[71:38];
      loop_coefficient_r <= c_r[24*Q +: 24];
      loop_triple_r <= triple_of(c_r[24*Q +: 24]);
      loop_quintuple_r <= quintuple_of(c_r[24*Q +: 24]);
      loop_coefficient_i <= c_i[24*Q +: 24];
      loop_triple_i <= triple_of(c_i[24*Q +: 24]);
      loop_quintuple_i <= quintuple_of(c_i[24*Q +: 24]);
      table_far <= table_coefficient;
      threshold_far <= threshold_select;
      beyond_far <= beyond_coefficient;
      centre_far <= centre_coefficient;
      w_far <= w_coefficient;
      null_far <= null_coefficient;
    end
  end

  // C_2 and C_3 for a wider band, and the terms with d >= 3 that join the base
  wire [35:0] z_i_join;
  wire [35:0] z_q_join;

  generate
    if (Q >= 2) begin : g_near
      reg [23:0]  near_coefficient_r;
      reg [25:0]  near_triple_r;
      reg [26:0]  near_quintuple_r;
      reg [23:0]  near_coefficient_i;
      reg [25:0]  near_triple_i;
      reg [26:0]  near_quintuple_i;
      reg [2:0]   table_near;
      reg [239:0] near_multiples_base;
      reg         near_q_zero_base;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          near_coefficient_r <= 24'd0;
          near_triple_r <= 26'd0;
          near_quintuple_r <= 27'd0;
          near_coefficient_i <= 24'd0;
          near_triple_i <= 26'd0;
          near_quintuple_i <= 27'd0;
          table_near <= TABLE_ZERO;
          near_multiples_base <= 240'd0;
          near_q_zero_base <= 1'b0;
        end else begin
          near_coefficient_r <= c_r[24*(Q+1) +: 24];
          near_triple_r <= triple_of(c_r[24*(Q+1) +: 24]);
          near_quintuple_r <= quintuple_of(c_r[24*(Q+1) +: 24]);
          near_coefficient_i <= c_i[24*(Q+1) +: 24];
          near_triple_i <= triple_of(c_i[24*(Q+1) +: 24]);
          near_quintuple_i <= quintuple_of(c_i[24*(Q+1) +: 24]);
          table_near <= base_table;
          near_multiples_base <= {level_multiples(near_coefficient_i, near_triple_i, near_quintuple_i, table_near),
                                  level_multiples(near_coefficient_r, near_triple_r, near_quintuple_r, table_near)};
          near_q_zero_base <= (table_near == TABLE_PILOT) || (table_near == TABLE_AUX);
        end
      end

      assign near_multiples = near_multiples_base;
      assign near_q_zero = near_q_zero_base;

      if (Q >= 3) begin : g_third
        wire [23:0]  third_r = c_r[24*(Q+2) +: 24];
        wire [23:0]  third_i = c_i[24*(Q+2) +: 24];
        reg  [239:0] third_multiples;
        reg          third_q_zero;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            third_multiples <= 240'd0;
            third_q_zero <= 1'b0;
          end else begin
            third_multiples <= {level_multiples(third_i, triple_of(third_i), quintuple_of(third_i), table_near),
                                level_multiples(third_r, triple_of(third_r), quintuple_of(third_r), table_near)};
            third_q_zero <= (table_near == TABLE_PILOT) || (table_near == TABLE_AUX);
          end
        end

        wire        positive_i = loop_decision[2];
        wire        positive_q = loop_decision[5] && !third_q_zero;
        wire        negative_q = !loop_decision[5] && !third_q_zero;
        wire [29:0] r_by_i = select_multiple(third_multiples[119:0], loop_decision[1:0]);
        wire [29:0] i_by_i = select_multiple(third_multiples[239:120], loop_decision[1:0]);
        wire [29:0] r_by_q = select_multiple(third_multiples[119:0], loop_decision[4:3]) & {30{!third_q_zero}};
        wire [29:0] i_by_q = select_multiple(third_multiples[239:120], loop_decision[4:3]) & {30{!third_q_zero}};

        // less Re and Im of C_3 S[k-3], signs by inversion with carry-in
        assign z_i_join = (widen(r_by_i) ^ {36{positive_i}}) + (widen(i_by_q) ^ {36{negative_q}})
                          + {35'd0, positive_i} + {35'd0, negative_q};
        assign z_q_join = (widen(r_by_q) ^ {36{positive_q}}) + (widen(i_by_i) ^ {36{positive_i}})
                          + {35'd0, positive_q} + {35'd0, positive_i};
      end else begin : g_no_third
        assign z_i_join = 36'd0;
        assign z_q_join = 36'd0;
      end
    end else begin : g_no_near
      assign near_multiples = 240'd0;
      assign near_q_zero = 1'b0;
      assign z_i_join = 36'd0;
      assign z_q_join = 36'd0;
    end
  endgenerate

  // base less each threshold, slots 0 to 6 in rising order of threshold; each slot takes the
  // pair and its threshold in one sum, so that no carry-propagate add precedes another
  wire signed [35:0] limit_0 = beyond_far[0] ? BEYOND : {5'd0, threshold_far[30:0]};
  wire signed [35:0] limit_1 = beyond_far[1] ? BEYOND : {5'd0, threshold_far[61:31]};
  wire signed [35:0] limit_2 = beyond_far[2] ? BEYOND : {5'd0, threshold_far[92:62]};
  wire signed [35:0] limit_centre = centre_far[1] ? (centre_far[0] ? BEYOND : -BEYOND) : 36'sd0;
  wire [35:0]        z_i_carry = {z_i_far_carry, 2'b00};
  wire [35:0]        z_q_carry = {z_q_far_carry, 2'b00};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_z <= {14*36{1'b0}};
      base_table <= TABLE_ZERO;
      base_centre <= 2'b00;
      base_weight <= 18'd0;
      base_null <= 1'b0;
      loop_multiples <= 240'd0;
      loop_q_zero <= 1'b0;
    end else begin
      base_z <= {z_q_far_sum + z_q_carry + z_q_join - limit_2,
                 z_q_far_sum + z_q_carry + z_q_join - limit_1,
                 z_q_far_sum + z_q_carry + z_q_join - limit_0,
                 z_q_far_sum + z_q_carry + z_q_join,
                 z_q_far_sum + z_q_carry + z_q_join + limit_0,
                 z_q_far_sum + z_q_carry + z_q_join + limit_1,
                 z_q_far_sum + z_q_carry + z_q_join + limit_2,
                 z_i_far_sum + z_i_carry + z_i_join - limit_2,
                 z_i_far_sum + z_i_carry + z_i_join - limit_1,
                 z_i_far_sum + z_i_carry + z_i_join - limit_0,
                 z_i_far_sum + z_i_carry + z_i_join - limit_centre,
                 z_i_far_sum + z_i_carry + z_i_join + limit_0,
                 z_i_far_sum + z_i_carry + z_i_join + limit_1,
                 z_i_far_sum + z_i_carry + z_i_join + limit_2};
      base_table <= table_far;
      base_centre <= centre_far;
      base_weight <= w_far;
      base_null <= null_far;
      loop_multiples <= {level_multiples(loop_coefficient_i, loop_triple_i, loop_quintuple_i, base_table),
                         level_multiples(loop_coefficient_r, loop_triple_r, loop_quintuple_r, base_table)};
      loop_q_zero <= (base_table == TABLE_PILOT) || (base_table == TABLE_AUX);
    end
  end

endmodule
