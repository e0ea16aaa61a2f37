module icic_regen #(
  parameter integer BAND_HALF_WIDTH = 1
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire [19:0]                         centre_y,
  input  wire [15:0]                         centre_h,
  input  wire [32*BAND_HALF_WIDTH-1:0]       neighbour_d,
  input  wire [2*BAND_HALF_WIDTH-1:0]        neighbour_valid,
  output reg  [37:0]                         product_a,
  output reg  [15:0]                         product_w,
  output reg  [68*BAND_HALF_WIDTH-1:0]       product_g
);

  localparam integer NEIGHBOURS = 2 * BAND_HALF_WIDTH;
  localparam integer WIDTH = 19;

  genvar n;

  // radix-4 booth digits of a multiplier, {negative, double, single} for each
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
  function [4*WIDTH+3:0] booth_rows;
    input [11:0]      digits;
    input [WIDTH-1:0] multiplicand;
    input             subtract;
    reg   [WIDTH-1:0] chosen;
    reg               negative;
    integer           j;
    begin
      for (j = 0; j < 4; j = j + 1) begin
        chosen = ({WIDTH{digits[3*j]}} & multiplicand) | ({WIDTH{digits[3*j+1]}} & (multiplicand << 1));
        negative = digits[3*j+2] ^ subtract;
        booth_rows[WIDTH*j +: WIDTH] = (chosen ^ {WIDTH{negative}}) << (2 * j);
        booth_rows[4*WIDTH+j] = negative;
      end
    end
  endfunction

  // three words to two, {carry, sum}
  function [2*WIDTH-1:0] carry_save;
    input [WIDTH-1:0] first;
    input [WIDTH-1:0] second;
    input [WIDTH-1:0] third;
    begin
      carry_save[WIDTH-1:0] = first ^ second ^ third;
      carry_save[2*WIDTH-1:WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // two products summed to a carry-save pair, {carry, sum}
  function [2*WIDTH-1:0] product_pair;
    input [11:0]      digits_first;
    input [WIDTH-1:0] multiplicand_first;
    input             subtract_first;
    input [11:0]      digits_second;
    input [WIDTH-1:0] multiplicand_second;
    input             subtract_second;
    reg [4*WIDTH+3:0] first;
    reg [4*WIDTH+3:0] second;
    reg [WIDTH-1:0]   increments;
    reg [2*WIDTH-1:0] level_0;
    reg [2*WIDTH-1:0] level_1;
    reg [2*WIDTH-1:0] level_2;
    reg [2*WIDTH-1:0] level_3;
    reg [2*WIDTH-1:0] level_4;
    reg [2*WIDTH-1:0] level_5;
    integer           j;
    begin
      first = booth_rows(digits_first, multiplicand_first, subtract_first);
      second = booth_rows(digits_second, multiplicand_second, subtract_second);
      increments = {WIDTH{1'b0}};
      // the two increments at 4^j, as the two bits of their sum
      for (j = 0; j < 4; j = j + 1) begin
        increments[2*j] = first[4*WIDTH+j] ^ second[4*WIDTH+j];
        increments[2*j+1] = first[4*WIDTH+j] & second[4*WIDTH+j];
      end
      level_0 = carry_save(first[0 +: WIDTH], first[WIDTH +: WIDTH], first[2*WIDTH +: WIDTH]);
      level_1 = carry_save(first[3*WIDTH +: WIDTH], second[0 +: WIDTH], second[WIDTH +: WIDTH]);
      level_2 = carry_save(second[2*WIDTH +: WIDTH], second[3*WIDTH +: WIDTH], increments);
      level_3 = carry_save(level_0[WIDTH-1:0], level_0[2*WIDTH-1:WIDTH], level_1[WIDTH-1:0]);
      level_4 = carry_save(level_1[2*WIDTH-1:WIDTH], level_2[WIDTH-1:0], level_2[2*WIDTH-1:WIDTH]);
      level_5 = carry_save(level_3[WIDTH-1:0], level_3[2*WIDTH-1:WIDTH], level_4[WIDTH-1:0]);
      product_pair = carry_save(level_5[WIDTH-1:0], level_5[2*WIDTH-1:WIDTH], level_4[2*WIDTH-1:WIDTH]);
    end
  endfunction

  function [WIDTH-1:0] widen;
    input [9:0] value;
    begin
      widen = {{WIDTH-10{value[9]}}, value};
    end
  endfunction

  // partial products, one cycle ahead of the sums
  wire [11:0]      digits_i = booth_digits(centre_h[7:0]);
  wire [11:0]      digits_q = booth_digits(centre_h[15:8]);
  wire [WIDTH-1:0] y_i = widen(centre_y[9:0]);
  wire [WIDTH-1:0] y_q = widen(centre_y[19:10]);
  wire [WIDTH-1:0] h_i = widen({{2{centre_h[7]}}, centre_h[7:0]});
  wire [WIDTH-1:0] h_q = widen({{2{centre_h[15]}}, centre_h[15:8]});

  // conj(H) Y and |H|^2
  wire [2*WIDTH-1:0] a_i_pair = product_pair(digits_i, y_i, 1'b0, digits_q, y_q, 1'b0);
  wire [2*WIDTH-1:0] a_q_pair = product_pair(digits_i, y_q, 1'b0, digits_q, y_i, 1'b1);
  wire [2*WIDTH-1:0] w_pair = product_pair(digits_i, h_i, 1'b0, digits_q, h_q, 1'b0);

  // the two low bits of every carry word are zero and are not held
  reg [18:0] a_i_sum;
  reg [18:2] a_i_carry;
  reg [18:0] a_q_sum;
  reg [18:2] a_q_carry;
  reg [15:0] w_sum;
  reg [15:2] w_carry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i_sum <= 19'd0;
      a_i_carry <= 17'd0;
      a_q_sum <= 19'd0;
      a_q_carry <= 17'd0;
      w_sum <= 16'd0;
      w_carry <= 14'd0;
      product_a <= 38'd0;
      product_w <= 16'd0;
    end else begin
      a_i_sum <= a_i_pair[18:0];
      a_i_carry <= a_i_pair[WIDTH+18:WIDTH+2];
      a_q_sum <= a_q_pair[18:0];
      a_q_carry <= a_q_pair[WIDTH+18:WIDTH+2];
      w_sum <= w_pair[15:0];
      w_carry <= w_pair[WIDTH+15:WIDTH+2];
      product_a <= {a_q_sum + {a_q_carry, 2'b00}, a_i_sum + {a_i_carry, 2'b00}};
      product_w <= w_sum + {w_carry, 2'b00};
    end
  end

  // conj(H[k]) D[k-d], zero outside the segment
  generate
    for (n = 0; n < NEIGHBOURS; n = n + 1) begin : g_neighbour
      wire [15:0]        d = neighbour_d[16*n +: 16] & {16{neighbour_valid[n]}};
      wire [WIDTH-1:0]   d_i = widen({{2{d[7]}}, d[7:0]});
      wire [WIDTH-1:0]   d_q = widen({{2{d[15]}}, d[15:8]});
      wire [2*WIDTH-1:0] g_i_pair = product_pair(digits_i, d_i, 1'b0, digits_q, d_q, 1'b0);
      wire [2*WIDTH-1:0] g_q_pair = product_pair(digits_i, d_q, 1'b0, digits_q, d_i, 1'b1);

      reg [16:0] g_i_sum;
      reg [16:2] g_i_carry;
      reg [16:0] g_q_sum;
      reg [16:2] g_q_carry;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          g_i_sum <= 17'd0;
          g_i_carry <= 15'd0;
          g_q_sum <= 17'd0;
          g_q_carry <= 15'd0;
          product_g[34*n +: 34] <= 34'd0;
        end else begin
          g_i_sum <= g_i_pair[16:0];
          g_i_carry <= g_i_pair[WIDTH+16:WIDTH+2];
          g_q_sum <= g_q_pair[16:0];
          g_q_carry <= g_q_pair[WIDTH+16:WIDTH+2];
          product_g[34*n +: 34] <= {g_q_sum + {g_q_carry, 2'b00}, g_i_sum + {g_i_carry, 2'b00}};
        end
      end
    end
  endgenerate

endmodule
