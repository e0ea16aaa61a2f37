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

  genvar n;

  // conj(H) Y
  wire signed [18:0] y_i = {{9{centre_y[9]}}, centre_y[9:0]};
  wire signed [18:0] y_q = {{9{centre_y[19]}}, centre_y[19:10]};
  wire signed [18:0] h_i = {{11{centre_h[7]}}, centre_h[7:0]};
  wire signed [18:0] h_q = {{11{centre_h[15]}}, centre_h[15:8]};

  wire signed [18:0] a_i_next = h_i * y_i + h_q * y_q;
  wire signed [18:0] a_q_next = h_i * y_q - h_q * y_i;

  // |H|^2
  wire signed [15:0] h_i_square = h_i[15:0] * h_i[15:0];
  wire signed [15:0] h_q_square = h_q[15:0] * h_q[15:0];
  wire [15:0]        w_next = h_i_square + h_q_square;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= 38'd0;
      product_w <= 16'd0;
    end else begin
      product_a <= {a_q_next, a_i_next};
      product_w <= w_next;
    end
  end

  // conj(H[k]) D[k-d], zero outside the segment
  generate
    for (n = 0; n < NEIGHBOURS; n = n + 1) begin : g_neighbour
      wire [15:0]        d = neighbour_d[16*n +: 16] & {16{neighbour_valid[n]}};
      wire signed [16:0] d_i = {{9{d[7]}}, d[7:0]};
      wire signed [16:0] d_q = {{9{d[15]}}, d[15:8]};
      wire signed [16:0] g_i_next = h_i[16:0] * d_i + h_q[16:0] * d_q;
      wire signed [16:0] g_q_next = h_i[16:0] * d_q - h_q[16:0] * d_i;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          product_g[34*n +: 34] <= 34'd0;
        end else begin
          product_g[34*n +: 34] <= {g_q_next, g_i_next};
        end
      end
    end
  endgenerate

endmodule
