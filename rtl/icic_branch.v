module icic_branch #(
  parameter integer BAND_HALF_WIDTH = 1
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                test_mode,
  input  wire [51:0]                         column,
  input  wire [4:0]                          flags,
  input  wire                                access_valid,
  input  wire [1:0]                          access_pass,
  input  wire                                access_parity,
  input  wire [8:0]                          access_index,
  input  wire [9:0]                          access_length,
  output wire [37:0]                         product_a,
  output wire [15:0]                         product_w,
  output wire [68*BAND_HALF_WIDTH-1:0]       product_g,
  output reg  [4:0]                          product_flags
);

  localparam integer Q = BAND_HALF_WIDTH;
  localparam integer NEIGHBOURS = 2 * Q;
  localparam integer WORD = 57;

  integer slot;
  integer d;
  genvar n;

  // capture
  reg [WORD-1:0] capture;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= {WORD{1'b0}};
    end else begin
      capture <= {flags, column};
    end
  end

  // neighbours inside the segment, sweeps only
  reg [NEIGHBOURS-1:0] in_segment;

  always @* begin
    in_segment = {NEIGHBOURS{1'b0}};
    for (d = 1; d <= Q; d = d + 1) begin
      in_segment[Q-d] = (access_pass != 2'd0) && ({1'b0, access_index} + d[9:0] < access_length);
      in_segment[Q+d-1] = (access_pass != 2'd0) && (access_index >= d[8:0]);
    end
  end

  // bank pins
  reg [1:0]      bank_enable;
  reg [1:0]      bank_write;
  reg [8:0]      bank_address [0:1];
  reg [WORD-1:0] bank_write_data [0:1];
  wire [63:0]    bank_read_data [0:1];

  reg                  load_pins;
  reg                  parity_pins;
  reg [NEIGHBOURS-1:0] in_segment_pins;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 2'b00;
      bank_write <= 2'b00;
      bank_address[0] <= 9'd0;
      bank_address[1] <= 9'd0;
      bank_write_data[0] <= {WORD{1'b0}};
      bank_write_data[1] <= {WORD{1'b0}};
      load_pins <= 1'b0;
      parity_pins <= 1'b0;
      in_segment_pins <= {NEIGHBOURS{1'b0}};
    end else begin
      bank_enable[0] <= access_valid && !access_parity;
      bank_enable[1] <= access_valid && access_parity;
      if (access_valid && !access_parity) begin
        bank_write[0] <= access_pass == 2'd0;
        bank_address[0] <= access_index;
        bank_write_data[0] <= capture;
      end
      if (access_valid && access_parity) begin
        bank_write[1] <= access_pass == 2'd0;
        bank_address[1] <= access_index;
        bank_write_data[1] <= capture;
      end
      load_pins <= access_pass == 2'd0;
      parity_pins <= access_parity;
      in_segment_pins <= in_segment;
    end
  end

  sram_sp_512x64 u_bank [1:0] (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    ({bank_address[1], bank_address[0]}),
    .write_data ({7'd0, bank_write_data[1], 7'd0, bank_write_data[0]}),
    .read_data  ({bank_read_data[1], bank_read_data[0]})
  );

  // bank access and load column; the macros are slow to their outputs, so the read registers
  // take them with no logic in between and the bank select waits for the transport register
  reg [WORD-1:0]       load_hold;
  reg [WORD-1:0]       load_column;
  reg [WORD-1:0]       bank_read [0:1];
  reg                  load_access;
  reg                  parity_access;
  reg                  load_read;
  reg                  parity_read;
  reg [NEIGHBOURS-1:0] in_segment_access;
  reg [NEIGHBOURS-1:0] in_segment_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_hold <= {WORD{1'b0}};
      load_column <= {WORD{1'b0}};
      bank_read[0] <= {WORD{1'b0}};
      bank_read[1] <= {WORD{1'b0}};
      load_access <= 1'b0;
      parity_access <= 1'b0;
      load_read <= 1'b0;
      parity_read <= 1'b0;
      in_segment_access <= {NEIGHBOURS{1'b0}};
      in_segment_read <= {NEIGHBOURS{1'b0}};
    end else begin
      load_hold <= parity_pins ? bank_write_data[1] : bank_write_data[0];
      load_column <= load_hold;
      bank_read[0] <= bank_read_data[0][WORD-1:0];
      bank_read[1] <= bank_read_data[1][WORD-1:0];
      load_access <= load_pins;
      parity_access <= parity_pins;
      load_read <= load_access;
      parity_read <= parity_access;
      in_segment_access <= in_segment_pins;
      in_segment_read <= in_segment_access;
    end
  end

  // operand window, slot 0 is the transport register; the products take their operands a
  // cycle ahead of the centre, so the window stops one slot short of it
  reg [WORD-1:0]       transport_next;
  reg [WORD-1:0]       transport;
  reg [15:0]           window_d [1:2*Q-1];
  reg [4:0]            window_flags [1:Q];
  reg [NEIGHBOURS-1:0] window_in_segment [0:Q-1];

  always @* begin
    if (load_read) begin
      transport_next = load_column;
    end else if (parity_read) begin
      transport_next = bank_read[1];
    end else begin
      transport_next = bank_read[0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport <= {WORD{1'b0}};
      window_in_segment[0] <= {NEIGHBOURS{1'b0}};
      for (slot = 1; slot <= 2 * Q - 1; slot = slot + 1) begin
        window_d[slot] <= 16'd0;
      end
      for (slot = 1; slot <= Q; slot = slot + 1) begin
        window_flags[slot] <= 5'd0;
      end
      for (slot = 1; slot <= Q - 1; slot = slot + 1) begin
        window_in_segment[slot] <= {NEIGHBOURS{1'b0}};
      end
    end else begin
      transport <= transport_next;
      window_in_segment[0] <= in_segment_read;
      window_d[1] <= transport[51:36];
      window_flags[1] <= transport[56:52];
      for (slot = 2; slot <= 2 * Q - 1; slot = slot + 1) begin
        window_d[slot] <= window_d[slot-1];
      end
      for (slot = 2; slot <= Q; slot = slot + 1) begin
        window_flags[slot] <= window_flags[slot-1];
      end
      for (slot = 1; slot <= Q - 1; slot = slot + 1) begin
        window_in_segment[slot] <= window_in_segment[slot-1];
      end
    end
  end

  // centre operands, a cycle ahead
  wire [35:0] centre_operands;

  generate
    if (Q > 1) begin : g_centre_line
      reg [35:0] window_centre [1:Q-1];
      integer    centre_slot;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (centre_slot = 1; centre_slot <= Q - 1; centre_slot = centre_slot + 1) begin
            window_centre[centre_slot] <= 36'd0;
          end
        end else begin
          window_centre[1] <= transport[35:0];
          for (centre_slot = 2; centre_slot <= Q - 1; centre_slot = centre_slot + 1) begin
            window_centre[centre_slot] <= window_centre[centre_slot-1];
          end
        end
      end

      assign centre_operands = window_centre[Q-1];
    end else begin : g_centre_transport
      assign centre_operands = transport[35:0];
    end
  endgenerate

  // neighbours in order of d from -Q to Q, a cycle ahead
  wire [32*Q-1:0] neighbour_d;

  generate
    for (n = 0; n < NEIGHBOURS; n = n + 1) begin : g_neighbour
      if (n == 0) begin : g_newest
        assign neighbour_d[15:0] = transport_next[51:36];
      end else if (n == 1 && n < Q) begin : g_transport
        assign neighbour_d[31:16] = transport[51:36];
      end else if (n < Q) begin : g_later
        assign neighbour_d[16*n+15:16*n] = window_d[n-1];
      end else begin : g_earlier
        assign neighbour_d[16*n+15:16*n] = window_d[n];
      end
    end
  endgenerate

  icic_regen #(
    .BAND_HALF_WIDTH (Q)
  ) u_regen (
    .clk             (clk),
    .rst_n           (rst_n),
    .centre_y        (centre_operands[19:0]),
    .centre_h        (centre_operands[35:20]),
    .neighbour_d     (neighbour_d),
    .neighbour_valid (window_in_segment[Q-1]),
    .product_a       (product_a),
    .product_w       (product_w),
    .product_g       (product_g)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_flags <= 5'd0;
    end else begin
      product_flags <= window_flags[Q];
    end
  end

  // checks
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(bank_enable[0] && bank_enable[1]));
    end
  end

endmodule
