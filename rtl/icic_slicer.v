module icic_slicer #(
  parameter integer BAND_HALF_WIDTH = 1
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 read_valid,
  input  wire                 read_parity,
  input  wire [8:0]           read_index,
  output reg  [15:0]          old_decision,
  output reg  [5:0]           loop_decision,
  input  wire                 base_valid,
  input  wire [1:0]           base_pass,
  input  wire                 base_parity,
  input  wire [8:0]           base_index,
  input  wire [2:0]           base_table,
  input  wire [1:0]           base_centre,
  input  wire [17:0]          base_weight,
  input  wire                 base_null,
  input  wire [14*36-1:0]     base_z,
  input  wire [239:0]         near_multiples,
  input  wire                 near_q_zero,
  input  wire [239:0]         loop_multiples,
  input  wire                 loop_q_zero,
  output reg  [1:0]           decision_write_enable,
  output reg  [8:0]           decision_write_address_0,
  output reg  [8:0]           decision_write_address_1,
  output reg  [15:0]          decision_write_data_0,
  output reg  [15:0]          decision_write_data_1,
  output reg  [1:0]           decision_read_enable,
  output reg  [8:0]           decision_read_address_0,
  output reg  [8:0]           decision_read_address_1,
  input  wire [15:0]          decision_read_data_0,
  input  wire [15:0]          decision_read_data_1,
  output reg                  result_valid,
  output reg                  result_parity,
  output reg  [8:0]           result_index,
  output reg                  result_null,
  output reg  signed [35:0]   result_z_i,
  output reg  signed [35:0]   result_z_q,
  output reg  [17:0]          result_w
);

  localparam [2:0] TABLE_ZERO = 3'd0;
  localparam [2:0] TABLE_PILOT = 3'd1;
  localparam [2:0] TABLE_AUX = 3'd2;
  localparam [2:0] TABLE_QPSK = 3'd3;
  localparam [2:0] TABLE_QAM16 = 3'd4;
  localparam [2:0] TABLE_QAM64 = 3'd5;

  // forced threshold of a pilot's slot 3
  localparam signed [35:0] BEYOND = 36'sh4_0000_0000;

  // offset of the two loop terms together, 2^29 each
  localparam [35:0] TERM_OFFSET = 36'h0_4000_0000;

  integer axis;
  integer slot;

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

  // index from the compares of one axis, thermometer coded around slot 3
  function [2:0] encode;
    input [6:0] above;
    begin
      if (above[3]) begin
        encode = {1'b1, above[5], above[4] ^ above[5] ^ above[6]};
      end else begin
        encode = {1'b0, !above[1], !(above[2] ^ above[1] ^ above[0])};
      end
    end
  endfunction

  // one-hot select by sign and magnitude, {positive 3 to 0, negative 3 to 0}, from a thermometer
  // code of compares; index n of the code, the count of compares passed, is sign n >= 4 and
  // magnitude n - 4 or 3 - n
  function [7:0] thermometer_edge;
    input [6:0] above;
    begin
      thermometer_edge[0] = above[2] && !above[3];
      thermometer_edge[1] = above[1] && !above[2];
      thermometer_edge[2] = above[0] && !above[1];
      thermometer_edge[3] = !above[0];
      thermometer_edge[4] = above[3] && !above[4];
      thermometer_edge[5] = above[4] && !above[5];
      thermometer_edge[6] = above[5] && !above[6];
      thermometer_edge[7] = above[6];
    end
  endfunction

  // a multiple picked by a one-hot select, {inverted 3 to 0, plain 3 to 0}
  function [29:0] signed_multiple;
    input [119:0] multiples;
    input [7:0]   select;
    integer       magnitude;
    begin
      signed_multiple = 30'd0;
      for (magnitude = 0; magnitude < 4; magnitude = magnitude + 1) begin
        signed_multiple = signed_multiple | (multiples[30*magnitude +: 30] & {30{select[magnitude]}})
                          | (~multiples[30*magnitude +: 30] & {30{select[magnitude+4]}});
      end
    end
  endfunction

  function quadrature_zero;
    input [2:0] table_code;
    begin
      quadrature_zero = (table_code == TABLE_PILOT) || (table_code == TABLE_AUX);
    end
  endfunction

  // decision value of one axis
  function [7:0] decision_value;
    input [2:0] table_code;
    input [2:0] index;
    input       quadrature;
    reg   [7:0] level;
    begin
      level = 8'd0;
      case (table_code)
        TABLE_PILOT, TABLE_AUX: level = quadrature ? 8'd0 : 8'd85;
        TABLE_QPSK:             level = 8'd45;
        TABLE_QAM16:            level = index[0] ? 8'd61 : 8'd20;
        TABLE_QAM64: begin
          case (index[1:0])
            2'd0:    level = 8'd10;
            2'd1:    level = 8'd30;
            2'd2:    level = 8'd49;
            default: level = 8'd69;
          endcase
        end
        default:                level = 8'd0;
      endcase
      decision_value = index[2] ? level : -level;
    end
  endfunction

  // port B read-ahead
  reg [15:0] decision_read [0:1];
  reg        read_parity_pins;
  reg        read_parity_access;
  reg        read_parity_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_read_enable <= 2'b00;
      decision_read_address_0 <= 9'd0;
      decision_read_address_1 <= 9'd0;
      read_parity_pins <= 1'b0;
      read_parity_access <= 1'b0;
      read_parity_read <= 1'b0;
      decision_read[0] <= 16'd0;
      decision_read[1] <= 16'd0;
      old_decision <= 16'd0;
    end else begin
      decision_read_enable[0] <= read_valid && !read_parity;
      decision_read_enable[1] <= read_valid && read_parity;
      if (read_valid && !read_parity) begin
        decision_read_address_0 <= read_index;
      end
      if (read_valid && read_parity) begin
        decision_read_address_1 <= read_index;
      end
      read_parity_pins <= read_parity;
      read_parity_access <= read_parity_pins;
      read_parity_read <= read_parity_access;
      decision_read[0] <= decision_read_data_0;
      decision_read[1] <= decision_read_data_1;
      old_decision <= read_parity_read ? decision_read[1] : decision_read[0];
    end
  end

  // terms of an earlier carrier for one axis from its multiples and index: {carry b, carry a, b, a}
  function [73:0] neighbour_terms;
    input [239:0] multiples;
    input         q_zero;
    input [5:0]   decision;
    input         quadrature;
    reg           positive_i;
    reg           positive_q;
    reg           negative_q;
    reg   [29:0]  first;
    reg   [29:0]  second;
    reg           invert_first;
    reg           invert_second;
    begin
      positive_i = decision[2];
      positive_q = decision[5] && !q_zero;
      negative_q = !decision[5] && !q_zero;
      if (quadrature) begin
        first = select_multiple(multiples[119:0], decision[4:3]) & {30{!q_zero}};
        second = select_multiple(multiples[239:120], decision[1:0]);
        invert_first = positive_q;
        invert_second = positive_i;
      end else begin
        first = select_multiple(multiples[119:0], decision[1:0]);
        second = select_multiple(multiples[239:120], decision[4:3]) & {30{!q_zero}};
        invert_first = positive_i;
        invert_second = negative_q;
      end
      neighbour_terms = {invert_second, invert_first,
                         widen(second) ^ {36{invert_second}},
                         widen(first) ^ {36{invert_first}}};
    end
  endfunction

  // near stage: the term of S[k-2] joins, and the offset of the loop terms is taken off; a band
  // of one has no such term
  wire [14*36-1:0] near_z_next;

  generate
    if (BAND_HALF_WIDTH >= 2) begin : g_near_term
      wire [73:0] near_terms_i = neighbour_terms(near_multiples, near_q_zero, loop_decision, 1'b0);
      wire [73:0] near_terms_q = neighbour_terms(near_multiples, near_q_zero, loop_decision, 1'b1);

      reg [14*36-1:0] near_sum;
      reg [73:0]      near_terms;
      integer         near_axis;
      integer         near_slot;

      always @* begin
        for (near_axis = 0; near_axis < 2; near_axis = near_axis + 1) begin
          near_terms = (near_axis == 0) ? near_terms_i : near_terms_q;
          for (near_slot = 0; near_slot < 7; near_slot = near_slot + 1) begin
            near_sum[36*(7*near_axis+near_slot) +: 36] = base_z[36*(7*near_axis+near_slot) +: 36]
                                                         + near_terms[35:0] + near_terms[71:36]
                                                         + {35'd0, near_terms[72]}
                                                         + {35'd0, near_terms[73]} - TERM_OFFSET;
          end
        end
      end

      assign near_z_next = near_sum;
    end else begin : g_no_near_term
      reg [14*36-1:0] near_sum;
      integer         near_slot;

      always @* begin
        for (near_slot = 0; near_slot < 14; near_slot = near_slot + 1) begin
          near_sum[36*near_slot +: 36] = base_z[36*near_slot +: 36] - TERM_OFFSET;
        end
      end

      assign near_z_next = near_sum;
    end
  endgenerate

  reg [14*36-1:0] near_z;
  reg             near_valid;
  reg [1:0]       near_pass;
  reg             near_parity;
  reg [8:0]       near_index;
  reg [2:0]       near_table;
  reg [1:0]       near_centre;
  reg [17:0]      near_weight;
  reg             near_null;
  reg [239:0]     near_loop_multiples;
  reg             near_loop_q_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_z <= {14*36{1'b0}};
      near_loop_multiples <= 240'd0;
      near_loop_q_zero <= 1'b0;
      near_valid <= 1'b0;
      near_pass <= 2'd0;
      near_parity <= 1'b0;
      near_index <= 9'd0;
      near_table <= TABLE_ZERO;
      near_centre <= 2'b00;
      near_weight <= 18'd0;
      near_null <= 1'b0;
    end else begin
      near_z <= near_z_next;
      near_loop_multiples <= loop_multiples;
      near_loop_q_zero <= loop_q_zero;
      near_valid <= base_valid;
      near_pass <= base_pass;
      near_parity <= base_parity;
      near_index <= base_index;
      near_table <= base_table;
      near_centre <= base_centre;
      near_weight <= base_weight;
      near_null <= base_null;
    end
  end

  // loop: multiples of C_1[k] selected by the decision of carrier k-1, signs of the sums. The
  // selects are held one-hot by sign and magnitude, in a copy for each set of multiples, so
  // that no decode and no sign inversion stand between the decision registers and the adders
  reg [7:0] select_by_i_r;
  reg [7:0] select_by_i_i;
  reg [7:0] select_by_q_r;
  reg [7:0] select_by_q_i;

  // C_i S_q joins the I axis with the opposite sign, so its select swaps the halves
  wire [7:0]  select_by_q_opposite = {select_by_q_i[3:0], select_by_q_i[7:4]};
  wire        positive_i = loop_decision[2];
  wire        positive_q = loop_decision[5] && !near_loop_q_zero;
  wire        negative_q = !loop_decision[5] && !near_loop_q_zero;
  wire [29:0] r_by_i = signed_multiple(near_loop_multiples[119:0], select_by_i_r);
  wire [29:0] i_by_i = signed_multiple(near_loop_multiples[239:120], select_by_i_i);
  wire [29:0] r_by_q = signed_multiple(near_loop_multiples[119:0], select_by_q_r);
  wire [29:0] i_by_q = signed_multiple(near_loop_multiples[239:120], select_by_q_opposite);

  reg [6:0]  above_i;
  reg [6:0]  above_q;
  reg [35:0] operand;
  reg [35:0] first;
  reg [35:0] second;
  reg        carry_first;
  reg        carry_second;
  reg [35:0] partial;
  reg [34:0] carry;
  reg [35:0] total;
  reg signed [35:0] centre_i_next;
  reg signed [35:0] centre_q_next;

  always @* begin
    above_i = 7'd0;
    above_q = 7'd0;
    centre_i_next = 36'sd0;
    centre_q_next = 36'sd0;
    for (axis = 0; axis < 2; axis = axis + 1) begin
      // each term plus 2^29, so that no sign extension fans out across the upper bits
      first = (axis == 0) ? {6'd0, !r_by_i[29], r_by_i[28:0]} : {6'd0, !r_by_q[29], r_by_q[28:0]};
      second = (axis == 0) ? {6'd0, !i_by_q[29], i_by_q[28:0]} : {6'd0, !i_by_i[29], i_by_i[28:0]};
      carry_first = (axis == 0) ? positive_i : positive_q;
      carry_second = (axis == 0) ? negative_q : positive_i;
      for (slot = 0; slot < 7; slot = slot + 1) begin
        operand = near_z[36*(7*axis+slot) +: 36];
        partial = operand ^ first ^ second;
        carry = (operand[34:0] & first[34:0]) | (operand[34:0] & second[34:0])
                | (first[34:0] & second[34:0]);
        total = partial + {carry, carry_first} + {35'd0, carry_second};
        if (axis == 0) begin
          above_i[slot] = !total[35];
        end else begin
          above_q[slot] = !total[35];
        end
        if (slot == 3 && axis == 0) begin
          centre_i_next = total;
        end
        if (slot == 3 && axis == 1) begin
          centre_q_next = total;
        end
      end
    end
  end

  // the compares of an axis pass the thresholds in rising order, so they form a thermometer code
  // whose edge gives the one-hot select; a slot without a carrier selects index 0
  wire [7:0] select_i_next = near_valid ? thermometer_edge(above_i) : 8'b0000_0001;
  wire [7:0] select_q_live = near_valid ? thermometer_edge(above_q) : 8'b0000_0001;
  wire [7:0] select_q_next = select_q_live & {8{!quadrature_zero(near_table)}};

  reg [2:0]         loop_table;
  reg signed [35:0] loop_z_i;
  reg signed [35:0] loop_z_q;
  reg               loop_valid;
  reg [1:0]         loop_pass;
  reg               loop_parity;
  reg [8:0]         loop_index;
  reg [1:0]         loop_centre;
  reg [17:0]        loop_weight;
  reg               loop_null;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_decision <= 6'd0;
      select_by_i_r <= 8'b0000_0001;
      select_by_i_i <= 8'b0000_0001;
      select_by_q_r <= 8'b0000_0001;
      select_by_q_i <= 8'b0000_0001;
      loop_z_i <= 36'sd0;
      loop_z_q <= 36'sd0;
      loop_valid <= 1'b0;
      loop_pass <= 2'd0;
      loop_parity <= 1'b0;
      loop_index <= 9'd0;
      loop_table <= TABLE_ZERO;
      loop_centre <= 2'b00;
      loop_weight <= 18'd0;
      loop_null <= 1'b0;
    end else begin
      // a slot without a carrier decides index 0, so that no unknown value reaches the next select
      loop_decision <= {encode(above_q), encode(above_i)} & {6{near_valid}};
      select_by_i_r <= select_i_next;
      select_by_i_i <= select_i_next;
      select_by_q_r <= select_q_next;
      select_by_q_i <= select_q_next;
      loop_z_i <= centre_i_next;
      loop_z_q <= centre_q_next;
      loop_valid <= near_valid;
      loop_pass <= near_pass;
      loop_parity <= near_parity;
      loop_index <= near_index;
      loop_table <= near_table;
      loop_centre <= near_centre;
      loop_weight <= near_weight;
      loop_null <= near_null;
    end
  end

  // decision memory write and sweep 2 results
  wire [15:0] decision_word = {decision_value(loop_table, loop_decision[5:3], 1'b1),
                               decision_value(loop_table, loop_decision[2:0], 1'b0)};
  wire        decision_store = loop_valid && (loop_pass != 2'd2);

  // a pilot's slot 3 holds Z less its forced threshold, which is added back
  wire signed [35:0] centre_limit = loop_centre[1] ? (loop_centre[0] ? BEYOND : -BEYOND) : 36'sd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write_enable <= 2'b00;
      decision_write_address_0 <= 9'd0;
      decision_write_address_1 <= 9'd0;
      decision_write_data_0 <= 16'd0;
      decision_write_data_1 <= 16'd0;
      result_valid <= 1'b0;
      result_parity <= 1'b0;
      result_index <= 9'd0;
      result_null <= 1'b0;
      result_z_i <= 36'sd0;
      result_z_q <= 36'sd0;
      result_w <= 18'd0;
    end else begin
      decision_write_enable[0] <= decision_store && !loop_parity;
      decision_write_enable[1] <= decision_store && loop_parity;
      if (decision_store && !loop_parity) begin
        decision_write_address_0 <= loop_index;
        decision_write_data_0 <= decision_word;
      end
      if (decision_store && loop_parity) begin
        decision_write_address_1 <= loop_index;
        decision_write_data_1 <= decision_word;
      end
      result_valid <= loop_valid && (loop_pass == 2'd2);
      result_parity <= loop_parity;
      result_index <= loop_index;
      result_null <= loop_null;
      result_z_i <= loop_z_i + centre_limit;
      result_z_q <= loop_z_q;
      result_w <= loop_weight;
    end
  end

  // checks
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (near_valid && (near_pass != 2'd0) && (near_index != 9'd0)) begin
        assert (loop_valid && (loop_pass == near_pass) && (loop_parity == near_parity)
                && (loop_index + 9'd1 == near_index));
      end
      assert (select_by_i_r == (8'd1 << loop_decision[2:0]));
      assert (select_by_q_r == ((8'd1 << loop_decision[5:3]) & {8{!near_loop_q_zero}}));
      assert (!(decision_write_enable[0] && decision_read_enable[0]
                && (decision_write_address_0 == decision_read_address_0)));
      assert (!(decision_write_enable[1] && decision_read_enable[1]
                && (decision_write_address_1 == decision_read_address_1)));
    end
  end

endmodule
