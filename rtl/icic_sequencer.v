module icic_sequencer #(
  parameter integer BAND_HALF_WIDTH = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_sym_start,
  output reg         in_ready,
  input  wire        enable,
  input  wire [8:0]  cfg_seg_len,
  input  wire [9:0]  cfg_seg_last_len,
  input  wire [3:0]  cfg_seg_count,
  output reg         acc_valid,
  output reg  [1:0]  acc_pass,
  output reg         acc_parity,
  output reg  [8:0]  acc_index,
  output reg  [9:0]  acc_len,
  output reg         acc_seg_last,
  output reg         job_valid,
  output reg         job_fill,
  output reg         job_parity,
  output reg  [12:0] job_count,
  output reg         job_end_of_symbol,
  input  wire [1:0]  out_parity_free,
  input  wire        out_idle,
  input  wire        out_symbol_done,
  output reg         gate_branch,
  output reg         gate_datapath,
  output reg         gate_output,
  output reg  [15:0] count_drop,
  output reg  [15:0] count_early,
  output reg  [15:0] count_symbol,
  output reg         busy
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WAKE = 3'd1;
  localparam [2:0] STATE_LOAD = 3'd2;
  localparam [2:0] STATE_SWEEP_1 = 3'd3;
  localparam [2:0] STATE_SWEEP_2 = 3'd4;

  localparam [1:0] PASS_LOAD = 2'd0;
  localparam [1:0] PASS_SWEEP_1 = 2'd1;
  localparam [1:0] PASS_SWEEP_2 = 2'd2;

  // the branch needs edges up to T+3+Q and the datapath up to L+2 = T+11+Q
  // after the last access word at T-2; both counts carry two spare cycles
  localparam integer DRAIN_CYCLES = BAND_HALF_WIDTH + 16;
  localparam integer BRANCH_CYCLES = BAND_HALF_WIDTH + 6;
  localparam integer BRANCH_LIMIT_CYCLES = DRAIN_CYCLES - BRANCH_CYCLES;
  localparam [4:0] DRAIN_START = DRAIN_CYCLES[4:0];
  localparam [4:0] BRANCH_LIMIT = BRANCH_LIMIT_CYCLES[4:0];

  // each unfinished symbol may own one fill job; two keep the job queue at four
  localparam [1:0] OUTSTANDING_LIMIT = 2'd2;

  reg  [2:0]  state;
  reg         in_symbol;
  reg         parity;
  reg  [8:0]  index;
  reg  [3:0]  segment;
  reg  [9:0]  segment_length;
  reg  [8:0]  segment_end;
  reg         segment_last;
  reg  [12:0] owed;
  reg  [1:0]  outstanding;
  reg  [4:0]  drain;

  // configuration copies
  reg         enable_seen;
  reg         enable_settled;
  reg  [8:0]  hold_length;
  reg  [9:0]  hold_last_length;
  reg  [3:0]  hold_count;
  reg  [12:0] hold_total;
  reg  [8:0]  hold_end;
  reg  [8:0]  hold_last_end;
  reg         hold_single;
  reg  [8:0]  work_length;
  reg  [9:0]  work_last_length;
  reg  [8:0]  work_end;
  reg  [8:0]  work_last_end;
  reg  [3:0]  work_last_segment;

  // column decode
  wire accept = in_valid & in_ready;
  wire start_symbol = accept & in_sym_start & enable_settled;
  wire abandon = accept & in_sym_start & in_symbol;
  wire column = accept & ~in_sym_start & in_symbol;
  wire drop = accept & ~start_symbol & ~column;
  wire at_end = index == segment_end;
  wire load_done = column & at_end;

  // sweep steps
  wire sweep_1 = state == STATE_SWEEP_1;
  wire sweep_2 = (state == STATE_SWEEP_2) & ((index != 9'd0) | out_parity_free[parity]);
  wire sweep_step = sweep_1 | sweep_2;
  wire pass_done = sweep_step & at_end;
  wire [8:0] index_next = at_end ? 9'd0 : index + 9'd1;
  wire symbol_done = sweep_2 & pass_done & segment_last;
  wire segment_job = sweep_2 & (index == 9'd0);

  // next segment
  wire [3:0] next_segment = segment + 4'd1;
  wire       next_last = next_segment == work_last_segment;

  // unfinished symbols
  wire       symbol_ends = (segment_job & segment_last) | abandon;
  wire [1:0] outstanding_next = outstanding + {1'b0, symbol_ends} - {1'b0, out_symbol_done};
  wire       room = outstanding_next < OUTSTANDING_LIMIT;
  wire       in_symbol_next = start_symbol | (in_symbol & ~abandon & ~symbol_done);
  // in_ready rises only on the value that enable_settled takes at the same
  // edge, so the column it admits is judged by the same ENABLE
  wire       enable_next = enable & enable_seen;
  wire       wait_ready = enable_next & room & in_valid;
  wire       wake = (state == STATE_IDLE) & in_valid & enable_settled & room;

  // enable and holding copy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      enable_settled <= 1'b0;
      hold_length <= 9'd432;
      hold_last_length <= 10'd433;
      hold_count <= 4'd13;
    end else begin
      enable_seen <= enable;
      enable_settled <= enable_next;
      if (enable && !enable_seen) begin
        hold_length <= cfg_seg_len;
        hold_last_length <= cfg_seg_last_len;
        hold_count <= cfg_seg_count;
      end
    end
  end

  // derived from the holding copy, ready before enable_settled rises
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_total <= 13'd5617;
      hold_end <= 9'd431;
      hold_last_end <= 9'd432;
      hold_single <= 1'b0;
    end else begin
      hold_total <= {9'd0, hold_count - 4'd1} * {4'd0, hold_length} + {3'd0, hold_last_length};
      hold_end <= hold_length - 9'd1;
      hold_last_end <= hold_last_length[8:0] - 9'd1;
      hold_single <= hold_count == 4'd1;
    end
  end

  // working copy, a cycle after the first column; the holding copy cannot move in that cycle
  reg started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      work_length <= 9'd432;
      work_last_length <= 10'd433;
      work_end <= 9'd431;
      work_last_end <= 9'd432;
      work_last_segment <= 4'd12;
    end else begin
      started <= start_symbol;
      if (started) begin
        work_length <= hold_length;
        work_last_length <= hold_last_length;
        work_end <= hold_end;
        work_last_end <= hold_last_end;
        work_last_segment <= hold_count - 4'd1;
      end
    end
  end

  // pass control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      in_ready <= 1'b0;
      in_symbol <= 1'b0;
      parity <= 1'b0;
      index <= 9'd0;
      segment <= 4'd0;
      segment_length <= 10'd0;
      segment_end <= 9'd0;
      segment_last <= 1'b0;
    end else begin
      in_symbol <= in_symbol_next;

      case (state)
        STATE_IDLE: begin
          if (wake) begin
            state <= STATE_WAKE;
          end
        end

        STATE_WAKE: begin
          if (enable_next && room) begin
            state <= STATE_LOAD;
            in_ready <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_LOAD: begin
          if (load_done) begin
            state <= STATE_SWEEP_1;
            in_ready <= 1'b0;
          end else if (in_symbol_next) begin
            in_ready <= room;
          end else if (wait_ready) begin
            in_ready <= 1'b1;
          end else begin
            state <= STATE_IDLE;
            in_ready <= 1'b0;
          end
        end

        STATE_SWEEP_1: begin
          if (pass_done) begin
            state <= STATE_SWEEP_2;
          end
        end

        STATE_SWEEP_2: begin
          if (pass_done && !segment_last) begin
            state <= STATE_LOAD;
            in_ready <= room;
          end else if (pass_done && wait_ready) begin
            state <= STATE_LOAD;
            in_ready <= 1'b1;
          end else if (pass_done) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
          in_ready <= 1'b0;
        end
      endcase

      // carrier index and parity; a dropped column leaves an index no symbol uses
      if (accept) begin
        index <= in_sym_start ? 9'd1 : index_next;
      end else if (sweep_step) begin
        index <= index_next;
      end
      if (start_symbol || (column && index == 9'd0)) begin
        parity <= ~parity;
      end

      // segment of the symbol
      if (start_symbol) begin
        segment <= 4'd0;
        segment_length <= hold_single ? hold_last_length : {1'b0, hold_length};
        segment_end <= hold_single ? hold_last_end : hold_end;
        segment_last <= hold_single;
      end else if (sweep_2 && pass_done && !segment_last) begin
        segment <= next_segment;
        segment_length <= next_last ? work_last_length : {1'b0, work_length};
        segment_end <= next_last ? work_last_end : work_end;
        segment_last <= next_last;
      end
    end
  end

  // access word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_pass <= PASS_LOAD;
      acc_parity <= 1'b0;
      acc_index <= 9'd0;
      acc_len <= 10'd0;
      acc_seg_last <= 1'b0;
    end else begin
      acc_valid <= start_symbol | column | sweep_step;
      if (start_symbol) begin
        acc_pass <= PASS_LOAD;
        acc_parity <= ~parity;
        acc_index <= 9'd0;
        acc_len <= hold_single ? hold_last_length : {1'b0, hold_length};
        acc_seg_last <= hold_single;
      end else if (column) begin
        acc_pass <= PASS_LOAD;
        acc_parity <= (index == 9'd0) ? ~parity : parity;
        acc_index <= index;
        acc_len <= segment_length;
        acc_seg_last <= segment_last;
      end else if (sweep_step) begin
        acc_pass <= sweep_1 ? PASS_SWEEP_1 : PASS_SWEEP_2;
        acc_parity <= parity;
        acc_index <= index;
        acc_len <= segment_length;
        acc_seg_last <= segment_last;
      end
    end
  end

  // output jobs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_fill <= 1'b0;
      job_parity <= 1'b0;
      job_count <= 13'd0;
      job_end_of_symbol <= 1'b0;
      owed <= 13'd0;
      outstanding <= 2'd0;
    end else begin
      job_valid <= segment_job | abandon;
      if (abandon) begin
        job_fill <= 1'b1;
        job_count <= started ? hold_total : owed;
        job_end_of_symbol <= 1'b1;
      end else if (segment_job) begin
        job_fill <= 1'b0;
        job_parity <= parity;
        job_count <= {3'd0, segment_length};
        job_end_of_symbol <= segment_last;
      end

      if (started) begin
        owed <= hold_total;
      end else if (segment_job) begin
        owed <= owed - {3'd0, segment_length};
      end

      outstanding <= outstanding_next;
    end
  end

  // root clock gates
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 5'd0;
      gate_branch <= 1'b0;
      gate_datapath <= 1'b0;
      gate_output <= 1'b0;
    end else begin
      if (state != STATE_IDLE) begin
        drain <= DRAIN_START;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
      gate_branch <= wake | (state != STATE_IDLE) | (drain > BRANCH_LIMIT);
      gate_datapath <= wake | (state != STATE_IDLE) | (drain != 5'd0);
      gate_output <= wake | (state != STATE_IDLE) | (drain != 5'd0) | job_valid | ~out_idle;
    end
  end

  // counts and status, one cycle behind their events
  reg dropped;
  reg abandoned;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      abandoned <= 1'b0;
      count_drop <= 16'd0;
      count_early <= 16'd0;
      count_symbol <= 16'd0;
      busy <= 1'b0;
    end else begin
      dropped <= drop;
      abandoned <= abandon;
      if (dropped && count_drop != 16'hffff) begin
        count_drop <= count_drop + 16'd1;
      end
      if (abandoned && count_early != 16'hffff) begin
        count_early <= count_early + 16'd1;
      end
      if (out_symbol_done) begin
        count_symbol <= count_symbol + 16'd1;
      end
      busy <= in_symbol_next | (outstanding_next != 2'd0);
    end
  end

endmodule
