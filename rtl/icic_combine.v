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
  output reg  [239:0]                        near_multiples,
  output reg                                 near_q_zero,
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
  genvar  e;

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

  // one coefficient component times the levels of a table, slot per magnitude
  function [119:0] level_multiples;
    input [23:0] coefficient;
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
      x3 = (x <<< 1) + x;
      x5 = (x <<< 2) + x;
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

  reg [92:0] threshold_next;
  reg [2:0]  beyond_next;

  always @* begin
    threshold_next = 93'd0;
    beyond_next = 3'b111;
    if (table_next == TABLE_QAM64) begin
      threshold_next = {w_118, 7'd0, w_79, 7'd0, w_40, 7'd0};
      beyond_next = 3'b000;
    end else if (table_next == TABLE_QAM16) begin
      threshold_next = {62'd0, w_81, 7'd0};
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
  reg [92:0]              threshold_coefficient;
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
      threshold_coefficient <= 93'd0;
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
      threshold_coefficient <= threshold_next;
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

  // far terms
  reg signed [35:0] z_i_next;
  reg signed [35:0] z_q_next;
  reg signed [35:0] c_r_wide;
  reg signed [35:0] c_i_wide;
  reg signed [35:0] s_i_wide;
  reg signed [35:0] s_q_wide;

  always @* begin
    z_i_next = {{2{a_i_coefficient[20]}}, a_i_coefficient, 13'd0};
    z_q_next = {{2{a_q_coefficient[20]}}, a_q_coefficient, 13'd0};
    for (d = 1; d <= Q; d = d + 1) begin
      c_r_wide = {{12{c_r[24*(Q-d)+23]}}, c_r[24*(Q-d) +: 24]};
      c_i_wide = {{12{c_i[24*(Q-d)+23]}}, c_i[24*(Q-d) +: 24]};
      s_i_wide = {{28{later_decision[16*(d-1)+7]}}, later_decision[16*(d-1) +: 8]};
      s_q_wide = {{28{later_decision[16*(d-1)+15]}}, later_decision[16*(d-1)+8 +: 8]};
      z_i_next = z_i_next - c_r_wide * s_i_wide + c_i_wide * s_q_wide;
      z_q_next = z_q_next - c_r_wide * s_q_wide - c_i_wide * s_i_wide;
    end
  end

  // coefficients of earlier carriers, zero beyond the band
  wire [23:0] earlier_r [1:3];
  wire [23:0] earlier_i [1:3];

  generate
    for (e = 1; e <= 3; e = e + 1) begin : g_earlier
      if (e <= Q) begin : g_inside
        assign earlier_r[e] = c_r[24*(Q+e-1) +: 24];
        assign earlier_i[e] = c_i[24*(Q+e-1) +: 24];
      end else begin : g_outside
        assign earlier_r[e] = 24'd0;
        assign earlier_i[e] = 24'd0;
      end
    end
  endgenerate

  // far stage and multiples of C_1 and C_2 by the levels of carriers k-1 and k-2
  reg signed [35:0] z_i_far;
  reg signed [35:0] z_q_far;
  reg [239:0]       loop_multiples_far;
  reg               loop_q_zero_far;
  reg [239:0]       near_multiples_far;
  reg               near_q_zero_far;
  reg [2:0]         table_far;
  reg [92:0]        threshold_far;
  reg [2:0]         beyond_far;
  reg [1:0]         centre_far;
  reg [17:0]        w_far;
  reg               null_far;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i_far <= 36'sd0;
      z_q_far <= 36'sd0;
      loop_multiples_far <= 240'd0;
      loop_q_zero_far <= 1'b0;
      near_multiples_far <= 240'd0;
      near_q_zero_far <= 1'b0;
      table_far <= TABLE_ZERO;
      threshold_far <= 93'd0;
      beyond_far <= 3'b000;
      centre_far <= 2'b00;
      w_far <= 18'd0;
      null_far <= 1'b0;
    end else begin
      z_i_far <= z_i_next;
      z_q_far <= z_q_next;
      loop_multiples_far <= {level_multiples(earlier_i[1], table_far), level_multiples(earlier_r[1], table_far)};
      loop_q_zero_far <= (table_far == TABLE_PILOT) || (table_far == TABLE_AUX);
      near_multiples_far <= {level_multiples(earlier_i[2], base_table), level_multiples(earlier_r[2], base_table)};
      near_q_zero_far <= (base_table == TABLE_PILOT) || (base_table == TABLE_AUX);
      table_far <= table_coefficient;
      threshold_far <= threshold_coefficient;
      beyond_far <= beyond_coefficient;
      centre_far <= centre_coefficient;
      w_far <= w_coefficient;
      null_far <= null_coefficient;
    end
  end

  // terms with d >= 3 join the base
  wire signed [35:0] z_i_joined;
  wire signed [35:0] z_q_joined;

  generate
    if (Q >= 3) begin : g_third
      reg [239:0] third_multiples;
      reg         third_q_zero;
      reg [2:0]   table_near;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          third_multiples <= 240'd0;
          third_q_zero <= 1'b0;
          table_near <= TABLE_ZERO;
        end else begin
          third_multiples <= {level_multiples(earlier_i[3], table_near), level_multiples(earlier_r[3], table_near)};
          third_q_zero <= (table_near == TABLE_PILOT) || (table_near == TABLE_AUX);
          table_near <= base_table;
        end
      end

      wire       positive_i = loop_decision[2];
      wire       positive_q = loop_decision[5] && !third_q_zero;
      wire       negative_q = !loop_decision[5] && !third_q_zero;
      wire [29:0] r_by_i = select_multiple(third_multiples[119:0], loop_decision[1:0]);
      wire [29:0] i_by_i = select_multiple(third_multiples[239:120], loop_decision[1:0]);
      wire [29:0] r_by_q = select_multiple(third_multiples[119:0], loop_decision[4:3]) & {30{!third_q_zero}};
      wire [29:0] i_by_q = select_multiple(third_multiples[239:120], loop_decision[4:3]) & {30{!third_q_zero}};

      // less Re and Im of C_3 S[k-3], signs by inversion with carry-in
      assign z_i_joined = z_i_far + (widen(r_by_i) ^ {36{positive_i}}) + (widen(i_by_q) ^ {36{negative_q}})
                          + {35'd0, positive_i} + {35'd0, negative_q};
      assign z_q_joined = z_q_far + (widen(r_by_q) ^ {36{positive_q}}) + (widen(i_by_i) ^ {36{positive_i}})
                          + {35'd0, positive_q} + {35'd0, positive_i};
    end else begin : g_no_third
      assign z_i_joined = z_i_far;
      assign z_q_joined = z_q_far;
    end
  endgenerate

  // base less each threshold, slots 0 to 6 in rising order of threshold
  wire signed [35:0] limit_0 = beyond_far[0] ? BEYOND : {5'd0, threshold_far[30:0]};
  wire signed [35:0] limit_1 = beyond_far[1] ? BEYOND : {5'd0, threshold_far[61:31]};
  wire signed [35:0] limit_2 = beyond_far[2] ? BEYOND : {5'd0, threshold_far[92:62]};
  wire signed [35:0] limit_centre = centre_far[1] ? (centre_far[0] ? BEYOND : -BEYOND) : 36'sd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_z <= {14*36{1'b0}};
      base_table <= TABLE_ZERO;
      base_centre <= 2'b00;
      base_weight <= 18'd0;
      base_null <= 1'b0;
      near_multiples <= 240'd0;
      near_q_zero <= 1'b0;
      loop_multiples <= 240'd0;
      loop_q_zero <= 1'b0;
    end else begin
      base_z <= {z_q_joined - limit_2, z_q_joined - limit_1, z_q_joined - limit_0, z_q_joined,
                 z_q_joined + limit_0, z_q_joined + limit_1, z_q_joined + limit_2,
                 z_i_joined - limit_2, z_i_joined - limit_1, z_i_joined - limit_0, z_i_joined - limit_centre,
                 z_i_joined + limit_0, z_i_joined + limit_1, z_i_joined + limit_2};
      base_table <= table_far;
      base_centre <= centre_far;
      base_weight <= w_far;
      base_null <= null_far;
      near_multiples <= near_multiples_far;
      near_q_zero <= near_q_zero_far;
      loop_multiples <= loop_multiples_far;
      loop_q_zero <= loop_q_zero_far;
    end
  end

endmodule
