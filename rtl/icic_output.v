module icic_output (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               result_valid,
  input  wire               result_parity,
  input  wire [8:0]         result_index,
  input  wire               result_null,
  input  wire signed [35:0] result_z_i,
  input  wire signed [35:0] result_z_q,
  input  wire [17:0]        result_w,
  input  wire               job_valid,
  input  wire               job_fill,
  input  wire               job_parity,
  input  wire [12:0]        job_count,
  input  wire               job_end_of_symbol,
  output wire [1:0]         out_parity_free,
  output wire               out_idle,
  output reg                out_symbol_done,
  output reg  [1:0]         memory_enable,
  output reg  [1:0]         memory_write,
  output reg  [8:0]         memory_address_0,
  output reg  [8:0]         memory_address_1,
  output reg  [31:0]        memory_write_data_0,
  output reg  [31:0]        memory_write_data_1,
  input  wire [31:0]        memory_read_data_0,
  input  wire [31:0]        memory_read_data_1,
  output reg                out_valid,
  input  wire               out_ready,
  output reg  [31:0]        out_data
);

  localparam integer STEPS = 11;
  localparam integer SIDE = 16;

  // the read path holds up to five words: three in flight, the queue and out_data
  localparam [2:0] CREDITS = 3'd5;

  integer step;
  integer stage;
  integer entry;
  genvar n;

  // numerator (|Z| + 8W) / 16, sideband {valid, parity, index, zero, negative q, negative i}
  reg  [32:0]     numerator_i;
  reg  [32:0]     numerator_q;
  reg  [17:0]     numerator_w;
  reg  [13:0]     numerator_side;

  wire [35:0] flip_i = result_z_i[35] ? ~result_z_i : result_z_i;
  wire [35:0] flip_q = result_z_q[35] ? ~result_z_q : result_z_q;

  // the four bits below the division by 16 only give a carry
  wire carry_i = ({1'b0, flip_i[3:0]} + {1'b0, result_w[0], 3'd0} + {4'd0, result_z_i[35]}) > 5'd15;
  wire carry_q = ({1'b0, flip_q[3:0]} + {1'b0, result_w[0], 3'd0} + {4'd0, result_z_q[35]}) > 5'd15;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_i <= 33'd0;
      numerator_q <= 33'd0;
      numerator_w <= 18'd0;
      numerator_side <= 14'd0;
    end else begin
      numerator_i <= {1'b0, flip_i[35:4]} + {16'd0, result_w[17:1]} + {32'd0, carry_i};
      numerator_q <= {1'b0, flip_q[35:4]} + {16'd0, result_w[17:1]} + {32'd0, carry_q};
      numerator_w <= result_w;
      numerator_side <= {result_valid, result_parity, result_index, result_null | (result_w == 18'd0), result_z_q[35], result_z_i[35]};
    end
  end

  // quotient by W: saturation, then one bit a stage
  wire saturate_i = numerator_i[32:11] >= {4'd0, numerator_w};
  wire saturate_q = numerator_q[32:11] >= {4'd0, numerator_w};

  reg  [17:0]     partial_i [0:STEPS];
  reg  [17:0]     partial_q [0:STEPS];
  reg  [10:0]     shift_i [0:STEPS];
  reg  [10:0]     shift_q [0:STEPS];
  reg  [17:0]     divisor [0:STEPS];
  reg  [SIDE-1:0] side [0:STEPS];

  wire [17:0] next_partial_i [0:STEPS-1];
  wire [17:0] next_partial_q [0:STEPS-1];
  wire        quotient_i [0:STEPS-1];
  wire        quotient_q [0:STEPS-1];

  generate
    for (n = 0; n < STEPS; n = n + 1) begin : g_step
      wire [18:0] trial_i = {partial_i[n], shift_i[n][10]};
      wire [18:0] trial_q = {partial_q[n], shift_q[n][10]};
      // the partial remainder stays below W, so bit 18 of the difference is the borrow
      wire [18:0] difference_i = trial_i - {1'b0, divisor[n]};
      wire [18:0] difference_q = trial_q - {1'b0, divisor[n]};

      assign quotient_i[n] = ~difference_i[18];
      assign quotient_q[n] = ~difference_q[18];
      assign next_partial_i[n] = quotient_i[n] ? difference_i[17:0] : trial_i[17:0];
      assign next_partial_q[n] = quotient_q[n] ? difference_q[17:0] : trial_q[17:0];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (step = 0; step <= STEPS; step = step + 1) begin
        partial_i[step] <= 18'd0;
        partial_q[step] <= 18'd0;
        shift_i[step] <= 11'd0;
        shift_q[step] <= 11'd0;
        divisor[step] <= 18'd0;
        side[step] <= {SIDE{1'b0}};
      end
    end else begin
      partial_i[0] <= saturate_i ? 18'd0 : numerator_i[28:11];
      partial_q[0] <= saturate_q ? 18'd0 : numerator_q[28:11];
      shift_i[0] <= numerator_i[10:0];
      shift_q[0] <= numerator_q[10:0];
      divisor[0] <= numerator_w;
      side[0] <= {numerator_side[13:2], saturate_q, saturate_i, numerator_side[1:0]};
      for (step = 0; step < STEPS; step = step + 1) begin
        partial_i[step+1] <= next_partial_i[step];
        partial_q[step+1] <= next_partial_q[step];
        shift_i[step+1] <= {shift_i[step][9:0], quotient_i[step]};
        shift_q[step+1] <= {shift_q[step][9:0], quotient_q[step]};
        divisor[step+1] <= divisor[step];
        side[step+1] <= side[step];
      end
    end
  end

  // word: sign, saturation at 2047, weight min(255, W / 256)
  wire [SIDE-1:0] final_side = side[STEPS];
  wire            final_valid = final_side[15];
  wire            final_parity = final_side[14];
  wire [8:0]      final_index = final_side[13:5];
  wire            final_zero = final_side[4];
  wire [10:0]     magnitude_i = final_side[2] ? 11'd2047 : shift_i[STEPS];
  wire [10:0]     magnitude_q = final_side[3] ? 11'd2047 : shift_q[STEPS];
  wire [11:0]     soft_i = final_side[0] ? 12'd0 - {1'b0, magnitude_i} : {1'b0, magnitude_i};
  wire [11:0]     soft_q = final_side[1] ? 12'd0 - {1'b0, magnitude_q} : {1'b0, magnitude_q};
  wire [17:0]     final_w = divisor[STEPS];
  wire [7:0]      weight = (final_w > 18'd65535) ? 8'd255 : final_w[15:8];

  reg         word_valid;
  reg         word_parity;
  reg  [8:0]  word_index;
  reg  [31:0] word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_parity <= 1'b0;
      word_index <= 9'd0;
      word <= 32'd0;
    end else begin
      word_valid <= final_valid;
      word_parity <= final_parity;
      word_index <= final_index;
      word <= final_zero ? 32'd0 : {weight, soft_q, soft_i};
    end
  end

  // job queue, each entry with the index of its last word
  reg  [2:0]  queue_count;
  reg  [1:0]  queue_read;
  reg  [1:0]  queue_write;
  reg  [3:0]  queue_fill;
  reg  [3:0]  queue_parity;
  reg  [3:0]  queue_end;
  reg  [12:0] queue_final [0:3];
  reg  [1:0]  pending;
  reg  [9:0]  pending_words_0;
  reg  [9:0]  pending_words_1;
  reg  [9:0]  written_0;
  reg  [9:0]  written_1;
  reg  [1:0]  complete;
  reg  [1:0]  popped;
  reg  [12:0] issued;
  reg  [2:0]  credit;

  wire        head_valid = queue_count != 3'd0;
  wire        head_fill = queue_fill[queue_read];
  wire        head_parity = queue_parity[queue_read];
  wire        head_end = queue_end[queue_read];
  wire [12:0] head_final = queue_final[queue_read];
  wire        head_ready = head_valid & (head_fill | complete[head_parity]);
  wire        issue = head_ready & (credit < CREDITS);
  wire        issue_last = issue & (issued == head_final);
  wire        issue_memory = issue & ~head_fill;
  wire        pop_segment = issue_last & ~head_fill;
  wire        take = out_valid & out_ready;

  assign out_parity_free = ~pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_fill <= 4'd0;
      queue_parity <= 4'd0;
      queue_end <= 4'd0;
      for (entry = 0; entry < 4; entry = entry + 1) begin
        queue_final[entry] <= 13'd0;
      end
      pending <= 2'b00;
      pending_words_0 <= 10'd0;
      pending_words_1 <= 10'd0;
      issued <= 13'd0;
      credit <= 3'd0;
    end else begin
      if (job_valid) begin
        queue_fill[queue_write] <= job_fill;
        queue_parity[queue_write] <= job_parity;
        queue_end[queue_write] <= job_end_of_symbol;
        queue_final[queue_write] <= job_count - 13'd1;
        queue_write <= queue_write + 2'd1;
      end
      if (issue_last) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, job_valid} - {2'd0, issue_last};

      // a parity takes a new job only after the pop of its last one
      if (pop_segment) begin
        pending[head_parity] <= 1'b0;
      end
      if (job_valid && !job_fill) begin
        pending[job_parity] <= 1'b1;
      end
      if (job_valid && !job_fill && !job_parity) begin
        pending_words_0 <= job_count[9:0];
      end
      if (job_valid && !job_fill && job_parity) begin
        pending_words_1 <= job_count[9:0];
      end

      if (issue_last) begin
        issued <= 13'd0;
      end else if (issue) begin
        issued <= issued + 13'd1;
      end

      credit <= credit + {2'd0, issue} - {2'd0, take};
    end
  end

  // memory pins, writes of sweep 2 and reads of the drain never meet on one parity
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 2'b00;
      memory_write <= 2'b00;
      memory_address_0 <= 9'd0;
      memory_address_1 <= 9'd0;
      memory_write_data_0 <= 32'd0;
      memory_write_data_1 <= 32'd0;
      written_0 <= 10'd0;
      written_1 <= 10'd0;
      complete <= 2'b00;
      popped <= 2'b00;
    end else begin
      memory_enable[0] <= (word_valid & ~word_parity) | (issue_memory & ~head_parity);
      memory_enable[1] <= (word_valid & word_parity) | (issue_memory & head_parity);
      memory_write[0] <= word_valid & ~word_parity;
      memory_write[1] <= word_valid & word_parity;

      if (word_valid && !word_parity) begin
        memory_address_0 <= word_index;
        memory_write_data_0 <= word;
      end else if (issue_memory && !head_parity) begin
        memory_address_0 <= issued[8:0];
      end
      if (word_valid && word_parity) begin
        memory_address_1 <= word_index;
        memory_write_data_1 <= word;
      end else if (issue_memory && head_parity) begin
        memory_address_1 <= issued[8:0];
      end

      // the next job of a parity writes long after its count clears
      popped <= {pop_segment & head_parity, pop_segment & ~head_parity};
      if (popped[0]) begin
        written_0 <= 10'd0;
      end else if (word_valid && !word_parity) begin
        written_0 <= written_0 + 10'd1;
      end
      if (popped[1]) begin
        written_1 <= 10'd0;
      end else if (word_valid && word_parity) begin
        written_1 <= written_1 + 10'd1;
      end

      // a segment drains one cycle after its last word reached the pins
      complete[0] <= pending[0] & (written_0 == pending_words_0);
      complete[1] <= pending[1] & (written_1 == pending_words_1);
    end
  end

  // read path: pins, macro, read data registers
  reg  [2:0]  token_valid;
  reg  [2:0]  token_fill;
  reg  [2:0]  token_parity;
  reg  [2:0]  token_end;
  reg  [31:0] read_data_0;
  reg  [31:0] read_data_1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 3'd0;
      token_fill <= 3'd0;
      token_parity <= 3'd0;
      token_end <= 3'd0;
      read_data_0 <= 32'd0;
      read_data_1 <= 32'd0;
    end else begin
      token_valid <= {token_valid[1:0], issue};
      token_fill <= {token_fill[1:0], head_fill};
      token_parity <= {token_parity[1:0], head_parity};
      token_end <= {token_end[1:0], issue_last & head_end};
      read_data_0 <= memory_read_data_0;
      read_data_1 <= memory_read_data_1;
    end
  end

  // stream: out_data with a four-word queue behind it
  wire        push = token_valid[2];
  wire        push_end = token_end[2];
  wire [31:0] push_word = token_fill[2] ? 32'd0 : (token_parity[2] ? read_data_1 : read_data_0);

  reg  [32:0] stream_queue [0:3];
  reg  [1:0]  stream_read;
  reg  [1:0]  stream_write;
  reg  [2:0]  stream_count;
  reg         out_end;

  wire        out_free = ~out_valid | take;
  wire        stream_empty = stream_count == 3'd0;
  wire        from_queue = out_free & ~stream_empty;
  wire        from_push = out_free & stream_empty & push;
  wire        to_queue = push & ~from_push;
  wire [32:0] stream_head = stream_queue[stream_read];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry = 0; entry < 4; entry = entry + 1) begin
        stream_queue[entry] <= 33'd0;
      end
      stream_read <= 2'd0;
      stream_write <= 2'd0;
      stream_count <= 3'd0;
      out_valid <= 1'b0;
      out_data <= 32'd0;
      out_end <= 1'b0;
      out_symbol_done <= 1'b0;
    end else begin
      // the slot under the write pointer is free, so every word lands there
      // and only the pointer waits for out_ready
      if (push) begin
        stream_queue[stream_write] <= {push_end, push_word};
      end
      if (to_queue) begin
        stream_write <= stream_write + 2'd1;
      end
      if (from_queue) begin
        stream_read <= stream_read + 2'd1;
      end
      stream_count <= stream_count + {2'd0, to_queue} - {2'd0, from_queue};

      if (from_queue) begin
        out_valid <= 1'b1;
        out_data <= stream_head[31:0];
        out_end <= stream_head[32];
      end else if (from_push) begin
        out_valid <= 1'b1;
        out_data <= push_word;
        out_end <= push_end;
      end else if (take) begin
        out_valid <= 1'b0;
      end

      out_symbol_done <= take & out_end;
    end
  end

  // idle: nothing queued, computed, read or offered
  reg pipeline_busy;

  always @* begin
    pipeline_busy = numerator_side[13] | word_valid;
    for (stage = 0; stage <= STEPS; stage = stage + 1) begin
      pipeline_busy = pipeline_busy | side[stage][15];
    end
  end

  assign out_idle = ~head_valid & ~pipeline_busy & (memory_enable == 2'b00) & (token_valid == 3'd0) & stream_empty & ~out_valid & ~out_symbol_done;

endmodule
