`timescale 1ns/1ps

module tb_bazarduzu_icic;

  localparam int MAX_COLUMNS = 65536;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_OPS = 96;

  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real FABRIC_PHASE_NS = 3.1;
  localparam real SKEW_NS = 1.0;
  localparam real RESET_MIN_NS = 80.0;
  localparam real SNAPSHOT_WAIT_NS = 600.0;
  localparam real SNAPSHOT_LAG_NS = 400.0;
  localparam real IDLE_NS = 40000.0;

  localparam int SYMBOL_CYCLE_LIMIT = 17500;
  localparam int WAKE_CYCLE_LIMIT = 4;
  localparam int STALL_LIMIT = 30000;
  localparam int ENABLE_SETTLE_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;
  localparam int REPORT_LIMIT = 12;
  localparam int RESET_BOTH_ROUNDS = 6;
  localparam int END_POLL_PAIRS = 12;
  localparam int END_LEAD_WORDS = 24;
  localparam int TRACE_READS = 16;
  localparam int RELEASE_EDGES = 9;
  localparam int RELEASE_EDGES_SCAN = 7;
  localparam int CUT_EDGES = 4;
  localparam int CUT_EDGES_SCAN = 2;
  localparam int PASS_CYCLES = 200;
  localparam int PILOT_CARRIERS = 16;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SEG_LEN = 12'h00C;
  localparam logic [11:0] REG_SEG_LAST_LEN = 12'h010;
  localparam logic [11:0] REG_SEG_COUNT = 12'h014;
  localparam logic [11:0] REG_DROP_COUNT = 12'h018;
  localparam logic [11:0] REG_EARLY_COUNT = 12'h01C;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h020;
  localparam logic [11:0] REG_DECISION_GATE = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h1C1C_0100;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0002;
  localparam logic [31:0] STATUS_DROP = 32'h0000_0100;
  localparam logic [31:0] STATUS_EARLY = 32'h0000_0200;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam int RNG_IN = 0;
  localparam int RNG_OUT = 1;
  localparam int RNG_BUS = 2;
  localparam int RNG_MISC = 3;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic in_valid = 1'b0;
  wire in_ready;
  logic [213:0] in_data = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [31:0] out_data;
  logic fabric_clk = 1'b0;
  logic ahb_hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  bazarduzu_icic dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .fabric_clk(fabric_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period_ns = 8.547;

  // edges are placed on absolute times so that rounding to 1 ps does not add up
  initial begin : core_clock
    real next_edge;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    next_edge = core_period_ns * 0.87;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += core_period_ns / 2.0;
    end
  end

  initial begin : fabric_clock
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // run state
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  real watchdog_ns = 3.0e6;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // random numbers
  int unsigned random_state [0:3];

  function automatic int unsigned random_next(input int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next(stream) % limit);
  endfunction

  function automatic logic [213:0] random_column();
    logic [223:0] bits;
    for (int i = 0; i < 7; i++)
      bits[32 * i +: 32] = random_next(RNG_IN);
    return bits[213:0];
  endfunction

  // case data
  logic [215:0] columns [0:MAX_COLUMNS-1];
  logic [31:0] expected [0:MAX_WORDS-1];
  logic [31:0] symbol_lines [0:MAX_SYMBOLS-1];
  logic [31:0] config_lines [0:3];
  logic [31:0] count_lines [0:4];

  int column_total = 0;
  int word_total = 0;
  int symbol_total = 0;
  int drop_total = 0;
  int early_total = 0;
  int completed_total = 0;
  bit last_symbol_open = 1'b0;

  int symbol_first_column [0:MAX_SYMBOLS-1];
  int symbol_first_word [0:MAX_SYMBOLS-1];
  int symbol_columns [0:MAX_SYMBOLS-1];
  int symbol_words [0:MAX_SYMBOLS-1];
  int symbol_set [0:MAX_SYMBOLS-1];
  int symbol_length [0:MAX_SYMBOLS-1];
  bit symbol_clean [0:MAX_SYMBOLS-1];
  int symbol_at [0:MAX_COLUMNS-1];

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int set_seg_len(input int set);
    return clamp(int'(config_lines[set][8:0]), 16, 511);
  endfunction

  function automatic int set_last_len(input int set);
    return clamp(int'(config_lines[set][18:9]), 16, 512);
  endfunction

  function automatic int set_seg_count(input int set);
    return clamp(int'(config_lines[set][22:19]), 1, 15);
  endfunction

  function automatic int set_length(input int set);
    return (set_seg_count(set) - 1) * set_seg_len(set) + set_last_len(set);
  endfunction

  function automatic int saturate16(input int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic void derive_symbols();
    int next_column;
    int next_word;
    completed_total = 0;
    for (int c = 0; c < column_total; c++)
      symbol_at[c] = -1;
    for (int s = 0; s < symbol_total; s++) begin
      symbol_first_column[s] = int'(symbol_lines[s][15:0]);
      symbol_first_word[s] = int'(symbol_lines[s][31:16]);
    end
    for (int s = 0; s < symbol_total; s++) begin
      next_column = s + 1 < symbol_total ? symbol_first_column[s + 1] : column_total;
      next_word = s + 1 < symbol_total ? symbol_first_word[s + 1] : word_total;
      symbol_columns[s] = next_column - symbol_first_column[s];
      symbol_words[s] = next_word - symbol_first_word[s];
      symbol_set[s] = int'(columns[symbol_first_column[s]][215:214]);
      symbol_length[s] = set_length(symbol_set[s]);
      if (symbol_first_column[s] >= column_total || symbol_columns[s] < 1 || symbol_words[s] < 0 || symbol_words[s] > symbol_length[s])
        fail($sformatf("case %s: symbol %0d has an inconsistent entry in symbols.hex", case_name, s));
      else if (columns[symbol_first_column[s]][208] !== 1'b1)
        fail($sformatf("case %s: symbol %0d starts at column %0d, which has no sym_start", case_name, s, symbol_first_column[s]));
      else
        symbol_at[symbol_first_column[s]] = s;
      if (symbol_words[s] == symbol_length[s])
        completed_total++;
      symbol_clean[s] = symbol_words[s] == symbol_length[s] && symbol_columns[s] == symbol_length[s];
    end
    last_symbol_open = symbol_total > 0 && symbol_words[symbol_total - 1] != symbol_length[symbol_total - 1];
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++)
      count_lines[i] = ALL_BITS;
    $readmemh({directory, "counts.hex"}, count_lines);
    if (count_lines[4] === ALL_BITS || $isunknown(count_lines[4])) begin
      fail($sformatf("case %s: counts.hex is missing or short", name));
      end_run();
    end
    column_total = int'(count_lines[0]);
    word_total = int'(count_lines[1]);
    symbol_total = int'(count_lines[2]);
    drop_total = int'(count_lines[3]);
    early_total = int'(count_lines[4]);
    if (column_total < 1 || column_total > MAX_COLUMNS || word_total > MAX_WORDS || symbol_total > MAX_SYMBOLS) begin
      fail($sformatf("case %s: counts.hex is out of the bench's range", name));
      end_run();
    end

    config_lines[3] = ALL_BITS;
    $readmemh({directory, "config.hex"}, config_lines);
    if (config_lines[3] === ALL_BITS || $isunknown(config_lines[3])) begin
      fail($sformatf("case %s: config.hex is missing or short", name));
      end_run();
    end

    // a sentinel that survives the read means a short file
    columns[column_total - 1] = {54{4'hA}};
    $readmemh({directory, "columns.hex"}, columns, 0, column_total - 1);
    if (columns[column_total - 1] === {54{4'hA}}) begin
      fail($sformatf("case %s: columns.hex is missing or short", name));
      end_run();
    end

    if (word_total > 0) begin
      expected[word_total - 1] = 32'hDEAD_BEEF;
      $readmemh({directory, "expected.hex"}, expected, 0, word_total - 1);
      if (expected[word_total - 1] === 32'hDEAD_BEEF) begin
        expected[word_total - 1] = 32'h5A5A_A5A5;
        $readmemh({directory, "expected.hex"}, expected, 0, word_total - 1);
        if (expected[word_total - 1] === 32'h5A5A_A5A5) begin
          fail($sformatf("case %s: expected.hex is missing or short", name));
          end_run();
        end
      end
    end

    if (symbol_total > 0) begin
      symbol_lines[symbol_total - 1] = ALL_BITS;
      $readmemh({directory, "symbols.hex"}, symbol_lines, 0, symbol_total - 1);
      if (symbol_lines[symbol_total - 1] === ALL_BITS) begin
        fail($sformatf("case %s: symbols.hex is missing or short", name));
        end_run();
      end
    end

    derive_symbols();
    watchdog_ns = 1.0e6 + column_total * core_period_ns * 30.0;
    $display("case %s: %0d columns, %0d words, %0d symbols (%0d complete), %0d dropped, %0d early",
             name, column_total, word_total, symbol_total, completed_total, drop_total, early_total);
  endtask

  // stream state
  int core_cycle = 0;
  int offered_column = -1;
  int accepted_total = 0;
  int accept_cycle [0:MAX_COLUMNS-1];
  int take_cycle [0:MAX_WORDS-1];
  real take_time_last = 0.0;
  bit words_on = 1'b0;
  int word_next = 0;
  int word_stop = 0;
  int column_next = 0;
  bit abort_stream = 1'b0;
  bit driver_active = 1'b0;
  bit follower_active = 1'b0;
  bit stream_running = 1'b0;
  int cfg_loaded_set = -1;
  int cfg_ready_symbol = -1;
  int last_progress_cycle = 0;
  bit quiet_expected = 1'b0;
  bit trace_on = 1'b0;
  int in_gap_percent = 0;
  int withdraw_percent = 0;
  bit out_random = 1'b0;
  int word_allow = -1;

  // stream monitor
  initial begin : stream_monitor
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (checks_on && core_rst_n) begin
        if ($isunknown({in_ready, out_valid}))
          fail("in_ready or out_valid is unknown out of reset");
        if (in_valid && in_ready) begin
          if (offered_column == -1)
            fail("a column was taken while none was offered");
          else if (offered_column >= 0)
            accept_cycle[offered_column] = core_cycle;
          accepted_total++;
          last_progress_cycle = core_cycle;
        end
        if (out_valid && out_ready) begin
          last_progress_cycle = core_cycle;
          if (!words_on || word_next >= word_stop) begin
            fail($sformatf("case %s: unexpected output word %08h after word %0d", case_name, out_data, word_next));
          end else begin
            if (out_data !== expected[word_next])
              fail($sformatf("case %s word %0d: expected %08h, got %08h", case_name, word_next, expected[word_next], out_data));
            take_cycle[word_next] = core_cycle;
            take_time_last = $realtime;
            word_next++;
          end
        end
        // port trace for comparing two builds cycle by cycle
        if (trace_on)
          $display("TRACE %0d %b %b %b %08h", core_cycle, in_valid && in_ready, out_valid, out_ready, out_data);
        if (quiet_expected && (in_ready || out_valid))
          fail("in_ready or out_valid high in the idle window");
      end
      if ((driver_active || (words_on && word_next < word_stop)) && core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("case %s: no stream progress for %0d cycles (next column %0d, next word %0d of %0d)",
                       case_name, STALL_LIMIT, column_next, word_next, word_stop));
        end_run();
      end
      if (errors >= ERROR_LIMIT)
        end_run();
    end
  end

  initial begin : watchdog
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        end_run();
      end
    end
  end

  // stream protocol
  out_word_held: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    out_valid && !out_ready |=> out_valid && $stable(out_data))
    else fail("out_valid fell or out_data changed before the word was taken");

  quiet_in_core_reset: assert property (@(posedge core_clk) disable iff (!checks_on)
    !core_rst_n || $past(!core_rst_n) || $past(!core_rst_n, 2) |-> !in_ready && !out_valid)
    else fail("in_ready or out_valid high while the core is in reset");

  bus_always_ready: assert property (@(posedge fabric_clk) disable iff (!checks_on)
    ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
    else fail("ahb_hreadyout low or ahb_hresp not OKAY");

  always @(negedge core_rst_n) begin
    #(0.2);
    if (checks_on && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail("in_ready or out_valid still high after core_rst_n fell");
  end

  // output backpressure
  initial begin : output_ready_driver
    int mode;
    int burst_left;
    mode = 0;
    burst_left = 0;
    out_ready = 1'b1;
    forever begin
      @(posedge core_clk);
      #(SKEW_NS);
      if (!out_random) begin
        out_ready = word_allow < 0 || word_next < word_allow;
      end else begin
        if (burst_left == 0) begin
          mode = random_below(RNG_OUT, 10);
          burst_left = mode == 9 ? 100 + random_below(RNG_OUT, 600) : 1 + random_below(RNG_OUT, 64);
        end
        burst_left--;
        if (mode < 4)
          out_ready = 1'b1;
        else if (mode < 7)
          out_ready = random_below(RNG_OUT, 2) == 0;
        else if (mode < 9)
          out_ready = random_below(RNG_OUT, 10) == 0;
        else
          out_ready = 1'b0;
      end
    end
  end

  // input driver
  task automatic park();
    in_valid = 1'b0;
    offered_column = -1;
    in_data = random_column();
  endtask

  task automatic gap(input int cycles);
    park();
    repeat (cycles) begin
      @(posedge core_clk);
      #(SKEW_NS);
    end
  endtask

  task automatic offer_column(input int index);
    in_data = columns[index][213:0];
    offered_column = index;
    in_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (core_rst_n && in_ready)
        break;
      #(SKEW_NS);
      if (abort_stream) begin
        park();
        return;
      end
      if (withdraw_percent > 0 && random_below(RNG_IN, 100) < withdraw_percent) begin
        gap(1 + random_below(RNG_IN, 3));
        in_data = columns[index][213:0];
        offered_column = index;
        in_valid = 1'b1;
      end
    end
    #(SKEW_NS);
    column_next = index + 1;
  endtask

  // offers a column that is not in the case, such as one to be dropped
  task automatic offer_raw(input logic [213:0] data);
    in_data = data;
    offered_column = -2;
    in_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (core_rst_n && in_ready)
        break;
      #(SKEW_NS);
    end
    #(SKEW_NS);
    park();
  endtask

  task automatic flood_drops(input int total);
    int taken;
    taken = 0;
    in_data = drop_column();
    offered_column = -2;
    in_valid = 1'b1;
    while (taken < total) begin
      @(posedge core_clk);
      if (core_rst_n && in_ready)
        taken++;
      #(SKEW_NS);
      in_data = drop_column();
      in_valid = taken < total;
    end
    park();
  endtask

  task automatic drive_columns(input int first_column, input int stop_column);
    int s;
    for (int c = first_column; c < stop_column; c++) begin
      if (abort_stream)
        break;
      s = symbol_at[c];
      if (s >= 0 && cfg_ready_symbol < s) begin
        park();
        wait (cfg_ready_symbol >= s || abort_stream);
        @(posedge core_clk);
        #(SKEW_NS);
        last_progress_cycle = core_cycle;
        if (abort_stream)
          break;
      end
      if (in_gap_percent > 0 && random_below(RNG_IN, 100) < in_gap_percent)
        gap(1 + random_below(RNG_IN, 6));
      offer_column(c);
    end
    park();
    driver_active = 1'b0;
  endtask

  // ahb master
  bit ahb_owned = 1'b0;
  int op_count = 0;
  bit op_write [0:MAX_OPS-1];
  logic [11:0] op_addr [0:MAX_OPS-1];
  logic [31:0] op_wdata [0:MAX_OPS-1];
  logic [31:0] op_rdata [0:MAX_OPS-1];
  bit op_check [0:MAX_OPS-1];
  logic [31:0] op_expect [0:MAX_OPS-1];
  logic [31:0] op_mask [0:MAX_OPS-1];
  bit op_sel [0:MAX_OPS-1];
  logic [1:0] op_trans [0:MAX_OPS-1];
  logic [2:0] op_size [0:MAX_OPS-1];
  bit op_ready [0:MAX_OPS-1];
  string ahb_context = "";

  function automatic void op_clear();
    op_count = 0;
  endfunction

  function automatic void op_add(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (op_count >= MAX_OPS) begin
      fail("bench: too many bus operations in one run");
      return;
    end
    op_write[op_count] = write;
    op_addr[op_count] = address;
    op_wdata[op_count] = write ? data : random_next(RNG_BUS);
    op_check[op_count] = 1'b0;
    op_expect[op_count] = '0;
    op_mask[op_count] = ALL_BITS;
    op_sel[op_count] = 1'b1;
    op_trans[op_count] = TRANS_NONSEQ;
    op_size[op_count] = SIZE_WORD;
    op_ready[op_count] = 1'b1;
    op_count++;
  endfunction

  function automatic void op_write_reg(input logic [11:0] address, input logic [31:0] data);
    op_add(1'b1, address, data);
  endfunction

  function automatic void op_read_masked(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    op_add(1'b0, address, '0);
    op_check[op_count - 1] = 1'b1;
    op_expect[op_count - 1] = value;
    op_mask[op_count - 1] = mask;
  endfunction

  function automatic void op_read_reg(input logic [11:0] address, input logic [31:0] value);
    op_read_masked(address, value, ALL_BITS);
  endfunction

  // idle cycles carry legal but untaken transfers
  function automatic void bus_idle();
    int pick;
    pick = random_below(RNG_BUS, 3);
    ahb_hsel = pick != 0;
    ahb_htrans = pick == 0 ? TRANS_NONSEQ : (pick == 1 ? TRANS_IDLE : TRANS_BUSY);
    ahb_hwrite = random_next(RNG_BUS) % 2 == 1;
    ahb_haddr = 12'(random_below(RNG_BUS, 11) * 4);
    ahb_hsize = SIZE_WORD;
    ahb_hready = 1'b1;
  endfunction

  initial begin : bus_idle_driver
    forever begin
      @(posedge fabric_clk);
      #(SKEW_NS);
      if (!ahb_owned && checks_on) begin
        bus_idle();
        ahb_hwdata = random_next(RNG_BUS);
      end
    end
  end

  task automatic ahb_acquire();
    while (ahb_owned)
      @(posedge fabric_clk);
    ahb_owned = 1'b1;
    @(posedge fabric_clk);
    #(SKEW_NS);
  endtask

  // for a caller already in the drive slot of a fabric cycle
  task automatic ahb_acquire_now();
    if (ahb_owned)
      fail("bench: bus taken twice");
    ahb_owned = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_owned = 1'b0;
  endtask

  task automatic ahb_run();
    for (int k = 0; k <= op_count; k++) begin
      if (k < op_count) begin
        ahb_hsel = op_sel[k];
        ahb_htrans = op_trans[k];
        ahb_haddr = op_addr[k];
        ahb_hwrite = op_write[k];
        ahb_hsize = op_size[k];
        ahb_hready = op_ready[k];
      end else begin
        bus_idle();
      end
      if (k > 0)
        ahb_hwdata = op_wdata[k - 1];
      @(posedge fabric_clk);
      if (k > 0)
        op_rdata[k - 1] = ahb_hrdata;
      #(SKEW_NS);
    end
    for (int k = 0; k < op_count; k++) begin
      if (op_check[k] && (op_rdata[k] & op_mask[k]) !== (op_expect[k] & op_mask[k]))
        fail($sformatf("%s: register %03h read %08h, expected %08h (mask %08h)",
                       ahb_context, op_addr[k], op_rdata[k], op_expect[k], op_mask[k]));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_acquire();
    op_clear();
    op_write_reg(address, data);
    ahb_run();
    ahb_release();
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string context_text);
    ahb_acquire();
    op_clear();
    op_read_masked(address, value, mask);
    ahb_context = context_text;
    ahb_run();
    ahb_release();
  endtask

  // configuration sets
  task automatic configure(input int set, input bit enable);
    ahb_acquire();
    op_clear();
    op_write_reg(REG_CTRL, 32'd0);
    op_write_reg(REG_SEG_LEN, {23'd0, config_lines[set][8:0]});
    op_write_reg(REG_SEG_LAST_LEN, {22'd0, config_lines[set][18:9]});
    op_write_reg(REG_SEG_COUNT, {28'd0, config_lines[set][22:19]});
    op_write_reg(REG_CTRL, {31'd0, enable});
    op_read_reg(REG_SEG_LEN, set_seg_len(set));
    op_read_reg(REG_SEG_LAST_LEN, set_last_len(set));
    op_read_reg(REG_SEG_COUNT, set_seg_count(set));
    op_read_reg(REG_CTRL, {31'd0, enable});
    ahb_context = $sformatf("configuration set %0d", set);
    ahb_run();
    ahb_release();
    cfg_loaded_set = set;
    repeat (ENABLE_SETTLE_CYCLES)
      @(posedge core_clk);
    #(SKEW_NS);
  endtask

  // rewrites the registers in the middle of the symbol before each change of set
  task automatic follow_configuration(input int first_symbol, input int stop_column);
    int trigger;
    if (first_symbol >= 0) begin
      for (int s = first_symbol + 1; s < symbol_total; s++) begin
        if (abort_stream || symbol_first_column[s] >= stop_column)
          break;
        if (symbol_set[s] != cfg_loaded_set) begin
          trigger = symbol_first_column[s - 1] + random_below(RNG_MISC, symbol_first_column[s] - symbol_first_column[s - 1]);
          wait (column_next > trigger || abort_stream);
          if (abort_stream)
            break;
          $display("at %0.1f ns: configuration set %0d written after column %0d, in symbol %0d", $realtime, symbol_set[s], trigger, s - 1);
          configure(symbol_set[s], 1'b1);
        end
        cfg_ready_symbol = s;
      end
    end
    follower_active = 1'b0;
  endtask

  task automatic stream_columns(input int first_column, input int stop_column, input int first_word, input int stop_word);
    int first_symbol;
    first_symbol = -1;
    for (int c = first_column; c < stop_column; c++) begin
      if (symbol_at[c] >= 0) begin
        first_symbol = symbol_at[c];
        break;
      end
    end
    if (first_symbol >= 0 && symbol_set[first_symbol] != cfg_loaded_set)
      configure(symbol_set[first_symbol], 1'b1);
    cfg_ready_symbol = first_symbol;
    word_next = first_word;
    word_stop = stop_word;
    words_on = 1'b1;
    column_next = first_column;
    abort_stream = 1'b0;
    last_progress_cycle = core_cycle;
    driver_active = 1'b1;
    follower_active = 1'b1;
    fork
      drive_columns(first_column, stop_column);
      follow_configuration(first_symbol, stop_column);
    join
    if (!abort_stream)
      wait (word_next >= word_stop || abort_stream);
  endtask

  int background_first_column;
  int background_stop_column;
  int background_first_word;
  int background_stop_word;

  task automatic stream_background(input int first_column, input int stop_column, input int first_word, input int stop_word);
    background_first_column = first_column;
    background_stop_column = stop_column;
    background_first_word = first_word;
    background_stop_word = stop_word;
    stream_running = 1'b1;
    driver_active = 1'b1;
    fork
      begin
        stream_columns(background_first_column, background_stop_column, background_first_word, background_stop_word);
        stream_running = 1'b0;
      end
    join_none
  endtask

  task automatic stream_symbol(input int s);
    stream_columns(symbol_first_column[s], symbol_first_column[s] + symbol_columns[s],
                   symbol_first_word[s], symbol_first_word[s] + symbol_words[s]);
  endtask

  task automatic stream_case();
    stream_columns(0, column_total, 0, word_total);
  endtask

  task automatic abort_background();
    abort_stream = 1'b1;
    words_on = 1'b0;
  endtask

  task automatic wait_core_slot();
    @(posedge core_clk);
    #(SKEW_NS);
  endtask

  task automatic wait_fabric_slot();
    @(posedge fabric_clk);
    #(SKEW_NS);
  endtask

  function automatic logic [213:0] drop_column();
    logic [213:0] data;
    data = random_column();
    data[208] = 1'b0;
    return data;
  endfunction

  // resets and common checks
  task automatic power_on();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(150.0);
    wait_fabric_slot();
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    #(SNAPSHOT_WAIT_NS);
    ahb_acquire();
    op_clear();
    op_read_reg(REG_ID, ID_VALUE);
    op_read_reg(REG_CTRL, 32'd0);
    op_read_reg(REG_STATUS, 32'd0);
    ahb_context = "after power-on reset";
    ahb_run();
    ahb_release();
    cfg_loaded_set = -1;
  endtask

  task automatic check_counts(input int drops, input int earlies, input int symbols, input logic [31:0] status, input logic [31:0] status_mask, input string context_text);
    #(SNAPSHOT_WAIT_NS);
    ahb_acquire();
    op_clear();
    op_read_reg(REG_DROP_COUNT, saturate16(drops));
    op_read_reg(REG_EARLY_COUNT, saturate16(earlies));
    op_read_reg(REG_SYMBOL_COUNT, symbols % 65536);
    op_read_masked(REG_STATUS, status, status_mask);
    ahb_context = context_text;
    ahb_run();
    ahb_release();
  endtask

  function automatic logic [31:0] case_status();
    return (drop_total > 0 ? STATUS_DROP : 32'd0) | (early_total > 0 ? STATUS_EARLY : 32'd0) | (last_symbol_open ? STATUS_BUSY : 32'd0);
  endfunction

  task automatic check_case_counts(input logic [31:0] status_mask);
    check_counts(drop_total, early_total, completed_total, case_status(), status_mask, $sformatf("case %s counts", case_name));
  endtask

  task automatic settle_and_check_quiet(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    if (word_next != word_stop)
      fail($sformatf("case %s: %0d of %0d words taken", case_name, word_next, word_stop));
  endtask

  function automatic int find_clean(input int from, input int set);
    for (int i = 0; i < symbol_total; i++) begin
      if (symbol_clean[(from + i) % symbol_total] && (set < 0 || symbol_set[(from + i) % symbol_total] == set))
        return (from + i) % symbol_total;
    end
    return -1;
  endfunction

  // output word of a column whose D values are all zero, where no cancellation takes place
  function automatic logic [11:0] soft_value(input longint z, input longint w);
    longint magnitude;
    longint value;
    magnitude = z < 0 ? -z : z;
    value = (magnitude + 8 * w) / (16 * w);
    if (value > 2047)
      value = 2047;
    if (z < 0)
      value = -value;
    return value[11:0];
  endfunction

  function automatic logic [31:0] plain_word(input logic [213:0] data);
    longint a_i;
    longint a_q;
    longint w;
    longint y_i;
    longint y_q;
    longint h_i;
    longint h_q;
    longint weight;
    a_i = 0;
    a_q = 0;
    w = 0;
    if (data[210:209] == 2'd3)
      return 32'd0;
    for (int b = 0; b < 4; b++) begin
      y_i = longint'(signed'(data[52 * b +: 10]));
      y_q = longint'(signed'(data[52 * b + 10 +: 10]));
      h_i = longint'(signed'(data[52 * b + 20 +: 8]));
      h_q = longint'(signed'(data[52 * b + 28 +: 8]));
      a_i += h_i * y_i + h_q * y_q;
      a_q += h_i * y_q - h_q * y_i;
      w += h_i * h_i + h_q * h_q;
    end
    if (w == 0)
      return 32'd0;
    weight = w / 256 > 255 ? 255 : w / 256;
    return {weight[7:0], soft_value(a_q * 8192, w), soft_value(a_i * 8192, w)};
  endfunction

  function automatic logic [215:0] plain_column(input bit start);
    logic [215:0] data;
    int strength;
    data = '0;
    strength = random_below(RNG_MISC, 4);
    for (int b = 0; b < 4; b++) begin
      data[52 * b +: 10] = 10'(random_next(RNG_MISC));
      data[52 * b + 10 +: 10] = 10'(random_next(RNG_MISC));
      if (strength == 0) begin
        data[52 * b + 20 +: 16] = '0;
      end else if (strength == 1) begin
        data[52 * b + 20 +: 8] = 8'(random_below(RNG_MISC, 7) - 3);
        data[52 * b + 28 +: 8] = 8'(random_below(RNG_MISC, 7) - 3);
      end else begin
        data[52 * b + 20 +: 8] = 8'(random_next(RNG_MISC));
        data[52 * b + 28 +: 8] = 8'(random_next(RNG_MISC));
      end
    end
    data[208] = start;
    data[210:209] = 2'(random_below(RNG_MISC, 4));
    data[211] = random_next(RNG_MISC) % 2 == 1;
    data[213:212] = 2'(random_below(RNG_MISC, 4));
    return data;
  endfunction

  // tests
  task automatic test_workload();
    int worst;
    int cycles;
    real busy_start;
    real busy_end;
    load_case(case_name);
    power_on();
    busy_start = $realtime;
    fork
      stream_case();
      if (!last_symbol_open)
        poll_symbol_end(symbol_total - 1, completed_total - 1);
    join
    busy_end = take_time_last;
    settle_and_check_quiet(500);
    check_case_counts(ALL_BITS);
    worst = 0;
    for (int s = 0; s < symbol_total; s++) begin
      if (symbol_words[s] == symbol_length[s] && symbol_words[s] > 0) begin
        cycles = take_cycle[symbol_first_word[s] + symbol_words[s] - 1] - accept_cycle[symbol_first_column[s]];
        $display("symbol %0d: %0d core cycles from its first column taken to its last word taken", s, cycles);
        if (cycles > worst)
          worst = cycles;
      end
    end
    if (worst == 0)
      fail("no complete symbol to time");
    $display("FIGURE symbol_cycles %0d", worst);
    if (worst > SYMBOL_CYCLE_LIMIT)
      fail($sformatf("symbol takes %0d core cycles, above the limit of %0d", worst, SYMBOL_CYCLE_LIMIT));
    $display("FIGURE busy_start_ns %0d", $rtoi(busy_start));
    $display("FIGURE busy_end_ns %0d", $rtoi(busy_end));
  endtask

  task automatic test_idle();
    real busy1_start;
    real busy1_end;
    real idle_start;
    real idle_end;
    real busy2_end;
    int offer_cycle;
    int wake;
    load_case(case_name);
    if (symbol_total < 2 || !symbol_clean[0] || drop_total != 0 || early_total != 0) begin
      fail("idle: the case needs a complete first symbol, a second one and no dropped column");
      return;
    end
    power_on();
    configure(symbol_set[0], 1'b1);
    busy1_start = $realtime;
    stream_columns(0, symbol_first_column[1], 0, symbol_first_word[1]);
    busy1_end = take_time_last;

    // idle window
    repeat (100)
      @(posedge core_clk);
    quiet_expected = 1'b1;
    idle_start = $realtime;
    check_counts(0, 0, 1, 32'd0, ALL_BITS, "idle window");
    if (symbol_set[1] != cfg_loaded_set)
      configure(symbol_set[1], 1'b1);
    while ($realtime < busy1_end + IDLE_NS)
      wait_core_slot();
    quiet_expected = 1'b0;
    idle_end = $realtime;
    offer_cycle = core_cycle;

    stream_columns(symbol_first_column[1], column_total, symbol_first_word[1], word_total);
    busy2_end = take_time_last;
    wake = accept_cycle[symbol_first_column[1]] - offer_cycle;
    $display("first column after the idle window taken %0d cycles after in_valid rose", wake);
    if (wake > WAKE_CYCLE_LIMIT)
      fail($sformatf("wake-up took %0d cycles", wake));
    settle_and_check_quiet(500);
    check_case_counts(ALL_BITS);
    $display("FIGURE busy1_start_ns %0d", $rtoi(busy1_start));
    $display("FIGURE busy1_end_ns %0d", $rtoi(busy1_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    $display("FIGURE busy2_start_ns %0d", $rtoi(idle_end));
    $display("FIGURE busy2_end_ns %0d", $rtoi(busy2_end));
  endtask

  task automatic test_bubbles();
    load_case(case_name);
    power_on();
    in_gap_percent = 30;
    withdraw_percent = 15;
    out_random = 1'b1;
    if (drop_total > 0 || early_total > 0) begin
      configure(symbol_set[0], 1'b1);
      driver_active = 1'b1;
      word_stop = word_total;
      word_next = 0;
      fork
        stream_case();
        poll_counts(1'b1);
      join
    end else begin
      stream_case();
    end
    out_random = 1'b0;
    settle_and_check_quiet(1000);
    check_case_counts(~(STATUS_DROP | STATUS_EARLY));
    reg_write(REG_STATUS, STATUS_DROP | STATUS_EARLY);
    check_counts(drop_total, early_total, completed_total, case_status() & STATUS_BUSY, ALL_BITS, "after the sticky bits were cleared");
  endtask

  function automatic void op_gap(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      op_add(1'b1, REG_CTRL, 32'd0);
      op_sel[op_count - 1] = 1'b0;
    end
  endfunction

  // reads the counts around a clear of the sticky bits; a count that stays
  // put across the clear leaves its bit clear, one that rises after it sets it
  task automatic poll_counts(input bit clear_sticky);
    logic [31:0] first [0:1];
    logic [31:0] middle [0:1];
    logic [31:0] last [0:1];
    logic [31:0] previous [0:1];
    logic [31:0] status_middle;
    logic [31:0] status_last;
    logic [31:0] sticky [0:1];
    int final_count [0:1];
    string name [0:1];
    sticky[0] = STATUS_DROP;
    sticky[1] = STATUS_EARLY;
    final_count[0] = saturate16(drop_total);
    final_count[1] = saturate16(early_total);
    name[0] = "DROP";
    name[1] = "EARLY";
    previous[0] = 0;
    previous[1] = 0;
    while (driver_active || word_next < word_stop) begin
      ahb_acquire();
      op_clear();
      op_add(1'b0, REG_DROP_COUNT, '0);
      op_add(1'b0, REG_EARLY_COUNT, '0);
      op_gap(3);
      op_write_reg(REG_STATUS, STATUS_DROP | STATUS_EARLY);
      op_sel[op_count - 1] = clear_sticky;
      op_gap(3);
      op_add(1'b0, REG_DROP_COUNT, '0);
      op_add(1'b0, REG_EARLY_COUNT, '0);
      op_add(1'b0, REG_STATUS, '0);
      op_gap(3);
      op_add(1'b0, REG_DROP_COUNT, '0);
      op_add(1'b0, REG_EARLY_COUNT, '0);
      op_gap(3);
      op_add(1'b0, REG_STATUS, '0);
      ahb_run();
      ahb_release();
      for (int i = 0; i < 2; i++) begin
        first[i] = op_rdata[i];
        middle[i] = op_rdata[9 + i];
        last[i] = op_rdata[15 + i];
      end
      status_middle = op_rdata[11];
      status_last = op_rdata[20];
      for (int i = 0; i < 2; i++) begin
        if (first[i] < previous[i] || middle[i] < first[i] || last[i] < middle[i] || last[i] > final_count[i])
          fail($sformatf("%s_COUNT read %0d, %0d, %0d after %0d, final %0d", name[i], first[i], middle[i], last[i], previous[i], final_count[i]));
        if (clear_sticky && first[i] == middle[i] && middle[i] == last[i] && (status_middle & sticky[i]) != 0)
          fail($sformatf("%s set after its clear although %s_COUNT stayed at %0d", name[i], name[i], last[i]));
        if (clear_sticky && last[i] > middle[i] && (status_last & sticky[i]) == 0)
          fail($sformatf("%s clear although %s_COUNT rose from %0d to %0d after the clear", name[i], name[i], middle[i], last[i]));
        if (!clear_sticky && middle[i] > 0 && (status_last & sticky[i]) == 0)
          fail($sformatf("%s clear although %s_COUNT reads %0d", name[i], name[i], middle[i]));
        previous[i] = last[i];
      end
      repeat (random_below(RNG_MISC, 30))
        @(posedge fabric_clk);
    end
  endtask

  // BUSY travels in the snapshot of SYMBOL_COUNT, so around the last word of a symbol
  // that nothing follows, a STATUS read between two equal counts shows BUSY 1 below
  // the final count and 0 at it
  task automatic poll_symbol_end(input int s, input int count_before);
    int taken;
    int lag_cycles;
    bit settled;
    logic [31:0] count_first;
    logic [31:0] status;
    logic [31:0] count_second;
    taken = accepted_total;
    lag_cycles = int'(SNAPSHOT_LAG_NS / core_period_ns) + 4;
    wait (accepted_total > taken);
    wait (word_next + END_LEAD_WORDS >= word_stop);
    if (core_cycle - accept_cycle[symbol_first_column[s]] <= lag_cycles)
      fail($sformatf("bench: symbol %0d started too late to poll its end", s));
    settled = 1'b0;
    while (!settled) begin
      settled = word_next >= word_stop && $realtime - take_time_last > SNAPSHOT_LAG_NS + FABRIC_PERIOD_NS;
      ahb_acquire();
      op_clear();
      op_add(1'b0, REG_SYMBOL_COUNT, '0);
      for (int i = 0; i < END_POLL_PAIRS; i++) begin
        op_add(1'b0, REG_STATUS, '0);
        op_add(1'b0, REG_SYMBOL_COUNT, '0);
      end
      ahb_run();
      ahb_release();
      for (int i = 0; i < END_POLL_PAIRS; i++) begin
        count_first = op_rdata[2 * i];
        status = op_rdata[2 * i + 1];
        count_second = op_rdata[2 * i + 2];
        if (count_first != count_before && count_first != count_before + 1)
          fail($sformatf("SYMBOL_COUNT read %0d around the end of symbol %0d, expected %0d or %0d",
                         count_first, s, count_before, count_before + 1));
        else if (count_first == count_second && status[0] !== (count_first == count_before))
          fail($sformatf("BUSY read %b between two reads of SYMBOL_COUNT %0d around the end of symbol %0d",
                         status[0], count_first, s));
      end
      if (settled && count_second != count_before + 1)
        fail($sformatf("SYMBOL_COUNT read %0d more than %0.0f ns after the last word of symbol %0d",
                       count_second, SNAPSHOT_LAG_NS, s));
    end
  endtask

  task automatic test_sync();
    logic [31:0] status;
    load_case(case_name);
    power_on();
    configure(symbol_set[0], 1'b1);
    driver_active = 1'b1;
    word_stop = word_total;
    word_next = 0;
    fork
      stream_case();
      poll_counts(1'b0);
      if (!last_symbol_open)
        poll_symbol_end(symbol_total - 1, completed_total - 1);
    join
    settle_and_check_quiet(500);
    check_case_counts(ALL_BITS);

    // a zero write keeps the sticky bits, and each bit clears its own
    status = case_status();
    ahb_acquire();
    op_clear();
    op_write_reg(REG_STATUS, 32'd0);
    op_read_reg(REG_STATUS, status);
    op_write_reg(REG_STATUS, STATUS_DROP);
    op_read_reg(REG_STATUS, status & ~STATUS_DROP);
    op_write_reg(REG_STATUS, STATUS_EARLY);
    op_read_reg(REG_STATUS, status & ~(STATUS_DROP | STATUS_EARLY));
    op_read_reg(REG_DROP_COUNT, saturate16(drop_total));
    op_read_reg(REG_EARLY_COUNT, saturate16(early_total));
    ahb_context = "sticky bit clear";
    ahb_run();
    ahb_release();
    check_counts(drop_total, early_total, completed_total, status & ~(STATUS_DROP | STATUS_EARLY), ALL_BITS, "after the sticky bits were cleared");
  endtask

  task automatic test_case_plain();
    load_case(case_name);
    power_on();
    fork
      stream_case();
      if (!last_symbol_open)
        poll_symbol_end(symbol_total - 1, completed_total - 1);
    join
    settle_and_check_quiet(500);
    check_case_counts(ALL_BITS);
  endtask

  // asserts between core clock edges, so that a release 80 ns later at 117 MHz does too
  task automatic wait_reset_point(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(SKEW_NS + 0.5 + random_below(RNG_MISC, 2000) / 1000.0);
  endtask

  task automatic test_reset_core();
    int target;
    int fresh;
    int offset;
    logic [31:0] sticky_mask;
    load_case(case_name);
    target = find_clean(1, -1);
    if (target < 0) begin
      fail("reset_core: the case has no complete symbol");
      return;
    end
    fresh = find_clean(target + 1, symbol_set[target]);
    if (fresh < 0)
      fresh = target;
    power_on();
    stream_background(0, symbol_first_column[target] + symbol_columns[target], 0, symbol_first_word[target] + symbol_words[target]);
    offset = random_below(RNG_MISC, symbol_columns[target]);
    wait (column_next > symbol_first_column[target] + offset || !stream_running);
    wait_reset_point(random_below(RNG_MISC, 2 * symbol_length[target]));
    $display("core reset at %0.3f ns: symbol %0d, %0d columns and %0d words taken", $realtime, target, column_next, word_next);
    abort_background();
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    wait (!stream_running);
    core_rst_n = 1'b1;

    // the fresh symbol is offered in the first cycle after the reset
    stream_symbol(fresh);
    settle_and_check_quiet(500);
    sticky_mask = drop_total == 0 && early_total == 0 ? ALL_BITS : ~(STATUS_DROP | STATUS_EARLY);
    check_counts(0, 0, 1, 32'd0, sticky_mask, "after the core reset");
    ahb_acquire();
    op_clear();
    op_read_reg(REG_CTRL, 32'd1);
    op_read_reg(REG_SEG_LEN, set_seg_len(cfg_loaded_set));
    op_read_reg(REG_SEG_LAST_LEN, set_last_len(cfg_loaded_set));
    op_read_reg(REG_SEG_COUNT, set_seg_count(cfg_loaded_set));
    ahb_context = "registers kept through the core reset";
    ahb_run();
    ahb_release();
  endtask

  // test mode: reset synchronizers bypassed, every SRAM deselected

  // a core reset of 100 ns, 7 ns after a fabric edge, with a column offered throughout and STATUS
  // read in every fabric cycle; CORE_RESET follows the core's reset at once in test mode and two
  // fabric edges later otherwise
  task automatic traced_core_reset(input int column, input bit scan);
    real start;
    real asserted;
    real alive;
    real seen;
    int release_cycle;
    int edges;
    bit expected_bit;
    edges = scan ? RELEASE_EDGES_SCAN : RELEASE_EDGES;
    ahb_acquire();
    op_clear();
    for (int i = 0; i < TRACE_READS; i++)
      op_add(1'b0, REG_STATUS, '0);
    start = $realtime;
    fork
      ahb_run();
      begin
        #(2.0 * FABRIC_PERIOD_NS + 6.0);
        asserted = $realtime;
        core_rst_n = 1'b0;
        in_data = columns[column][213:0];
        offered_column = column;
        in_valid = 1'b1;
        #(RESET_MIN_NS + FABRIC_PERIOD_NS);
        release_cycle = core_cycle;
        core_rst_n = 1'b1;
        fork
          begin
            // the core's alive flop rises one edge after its reset ends
            repeat (scan ? 1 : 3)
              @(posedge core_clk);
            alive = $realtime;
          end
          begin
            offer_column(column);
            park();
          end
        join
      end
    join
    ahb_release();
    if (accept_cycle[column] - release_cycle != edges)
      fail($sformatf("test mode %0d: first column taken at core edge %0d after core_rst_n rose, expected %0d",
                     scan, accept_cycle[column] - release_cycle, edges));
    for (int k = 0; k < TRACE_READS; k++) begin
      seen = start - SKEW_NS + (k + 2) * FABRIC_PERIOD_NS - (scan ? 0.0 : 2.0 * FABRIC_PERIOD_NS);
      expected_bit = seen > asserted && seen <= alive;
      if (seen > alive - 0.5 && seen < alive + 0.5)
        fail("bench: a fabric edge meets the core edge that ends the reset");
      else if (op_rdata[k][1] !== expected_bit)
        fail($sformatf("test mode %0d: CORE_RESET read %b in read %0d around a core reset, expected %b",
                       scan, op_rdata[k][1], k, expected_bit));
    end
  endtask

  task automatic load_in_test_mode(input int first_column, input int count);
    test_mode = 1'b1;
    for (int c = first_column; c < first_column + count; c++)
      offer_column(c);
    park();
    repeat (PASS_CYCLES)
      wait_core_slot();
    test_mode = 1'b0;
  endtask

  // output word of a pilot whose neighbours carry its own column, with the decisions fed back
  // from below and above; C_1 = j41 G and C_-1 = -j41 G
  function automatic logic [31:0] pilot_word(input logic [213:0] data, input bit lower, input bit upper,
                                             input longint below, input longint above);
    longint a_i;
    longint a_q;
    longint g_i;
    longint g_q;
    longint w;
    longint y_i;
    longint y_q;
    longint h_i;
    longint h_q;
    longint d_i;
    longint d_q;
    longint z_i;
    longint z_q;
    longint weight;
    a_i = 0;
    a_q = 0;
    g_i = 0;
    g_q = 0;
    w = 0;
    for (int b = 0; b < 4; b++) begin
      y_i = longint'(signed'(data[52 * b +: 10]));
      y_q = longint'(signed'(data[52 * b + 10 +: 10]));
      h_i = longint'(signed'(data[52 * b + 20 +: 8]));
      h_q = longint'(signed'(data[52 * b + 28 +: 8]));
      d_i = longint'(signed'(data[52 * b + 36 +: 8]));
      d_q = longint'(signed'(data[52 * b + 44 +: 8]));
      a_i += h_i * y_i + h_q * y_q;
      a_q += h_i * y_q - h_q * y_i;
      g_i += h_i * d_i + h_q * d_q;
      g_q += h_i * d_q - h_q * d_i;
      w += h_i * h_i + h_q * h_q;
    end
    if (w == 0)
      return 32'd0;
    z_i = a_i * 8192;
    z_q = a_q * 8192;
    if (lower) begin
      z_i += 41 * g_q * below;
      z_q -= 41 * g_i * below;
    end
    if (upper) begin
      z_i -= 41 * g_q * above;
      z_q += 41 * g_i * above;
    end
    weight = w / 256 > 255 ? 255 : w / 256;
    return {weight[7:0], soft_value(z_q, w), soft_value(z_i, w)};
  endfunction

  // drops offered in every cycle while the fabric reset falls; the core stops taking them
  // once its view of that reset falls, at once in test mode and two edges later otherwise
  int cut_functional = CUT_EDGES;

  task automatic fabric_reset_cut(input bit scan);
    int last_taken;
    configure(symbol_set[0], 1'b1);
    test_mode = scan;
    in_data = drop_column();
    offered_column = -2;
    in_valid = 1'b1;
    repeat (8) begin
      @(posedge core_clk);
      #(SKEW_NS);
      in_data = drop_column();
    end
    #(0.5);
    ahb_hresetn = 1'b0;
    last_taken = 0;
    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge core_clk);
      if (in_ready)
        last_taken = edge_count;
      #(SKEW_NS);
      in_data = drop_column();
    end
    park();
    wait_fabric_slot();
    ahb_hresetn = 1'b1;
    test_mode = 1'b0;
    cfg_loaded_set = -1;
    // the core may stop a cycle ahead of its settled ENABLE; test mode stops
    // two edges ahead of functional mode either way
    if (!scan)
      cut_functional = last_taken;
    if (!scan && (last_taken < CUT_EDGES - 1 || last_taken > CUT_EDGES))
      fail($sformatf("test mode 0: last drop taken at core edge %0d after ahb_hresetn fell, expected %0d or %0d",
                     last_taken, CUT_EDGES - 1, CUT_EDGES));
    if (scan && last_taken != cut_functional - (CUT_EDGES - CUT_EDGES_SCAN))
      fail($sformatf("test mode 1: last drop taken at core edge %0d after ahb_hresetn fell, expected %0d",
                     last_taken, cut_functional - (CUT_EDGES - CUT_EDGES_SCAN)));
  endtask

  // a segment of pilots with test mode over the reads of its second sweep, which then sees the
  // last carrier's bank data and, from the decision memory, carrier N-4's decision, the last one
  // read in the first sweep; test mode rises after the first sweep's last bank access and falls
  // after the second sweep's last decision read, before its first output write
  task automatic pilots_with_test_mode(input int first_column, input int first_word);
    logic [213:0] data;
    longint below;
    longint above;
    for (int k = 0; k < PILOT_CARRIERS; k++) begin
      data = random_column();
      data[208] = k == 0;
      data[210:209] = 2'd1;
      columns[first_column + k] = {2'd0, data};
    end
    data = columns[first_column + PILOT_CARRIERS - 1][213:0];
    below = data[211] ? -85 : 85;
    above = columns[first_column + PILOT_CARRIERS - 4][211] ? -85 : 85;
    for (int k = 0; k < PILOT_CARRIERS; k++)
      expected[first_word + k] = pilot_word(data, k > 0, k < PILOT_CARRIERS - 1, below, above);
    word_next = first_word;
    word_stop = first_word + PILOT_CARRIERS;
    driver_active = 1'b1;
    for (int c = first_column; c < first_column + PILOT_CARRIERS; c++)
      offer_column(c);
    park();
    repeat (PILOT_CARRIERS + 2)
      @(posedge core_clk);
    #(SKEW_NS);
    test_mode = 1'b1;
    repeat (PILOT_CARRIERS + 7)
      @(posedge core_clk);
    #(SKEW_NS);
    test_mode = 1'b0;
    driver_active = 1'b0;
    wait (word_next >= word_stop);
  endtask

  task automatic test_scan_mode();
    int source;
    int length;
    int first_column;
    int first_word;
    int replay_column;
    int replay_word;
    logic [31:0] stale [0:1];

    source = symbol_total - 1;
    length = set_seg_len(symbol_set[source]);
    first_column = symbol_first_column[source];
    first_word = symbol_first_word[source];
    if (!symbol_clean[source] || set_seg_count(symbol_set[source]) != 3 || set_last_len(symbol_set[source]) != length
        || first_word + 3 * length != word_total) begin
      fail("test mode: the case must end with a complete symbol of three segments of one length");
      return;
    end

    // the replay repeats the source's first two segments and then its second one again; the
    // symbol after it is the source again
    replay_column = column_total;
    replay_word = word_total;
    for (int k = 0; k < 3 * length; k++) begin
      columns[replay_column + k] = columns[first_column + (k < 2 * length ? k : k - length)];
      columns[replay_column + 3 * length + k] = columns[first_column + k];
    end

    // loads and first sweeps in test mode leave the banks and the decision memory of their parity
    // as the segment two before left them, so the second sweep gives that segment's words again
    for (int k = 0; k < 2 * length; k++)
      expected[replay_word + k] = expected[first_word + length + k];
    for (int k = 0; k < length; k++)
      expected[replay_word + 2 * length + k] = expected[first_word + length + k];

    // with every SRAM deselected, each word repeats the last word read from the output memory of
    // its parity; a core reset restarts the parity, so segments 0 and 2 take the parity of the
    // replay's second segment and segment 1 that of its third
    stale[0] = expected[first_word + 3 * length - 1];
    stale[1] = expected[first_word + 2 * length - 1];
    for (int k = 0; k < 3 * length; k++)
      expected[replay_word + 3 * length + k] = stale[(k / length) % 2];

    // source after a functional core reset, the output held after its first segment
    if (symbol_set[source] != cfg_loaded_set)
      configure(symbol_set[source], 1'b1);
    word_next = first_word;
    word_stop = replay_word + 3 * length;
    words_on = 1'b1;
    word_allow = first_word + length;
    driver_active = 1'b1;
    last_progress_cycle = core_cycle;
    traced_core_reset(first_column, 1'b0);
    for (int c = first_column + 1; c < first_column + 3 * length; c++)
      offer_column(c);
    park();
    repeat (PASS_CYCLES)
      wait_core_slot();

    // replay, each second sweep waiting for the output of the segment two before
    load_in_test_mode(replay_column, length);
    word_allow = first_word + 2 * length;
    wait (word_next == word_allow);
    repeat (PASS_CYCLES)
      wait_core_slot();
    load_in_test_mode(replay_column + length, length);
    word_allow = -1;
    for (int c = replay_column + 2 * length; c < replay_column + 3 * length; c++)
      offer_column(c);
    park();
    driver_active = 1'b0;
    wait (word_next >= word_stop);
    repeat (PASS_CYCLES)
      wait_core_slot();

    // a symbol in test mode after a core reset in test mode
    test_mode = 1'b1;
    word_next = replay_word + 3 * length;
    word_stop = replay_word + 6 * length;
    driver_active = 1'b1;
    traced_core_reset(replay_column + 3 * length, 1'b1);
    for (int c = replay_column + 3 * length + 1; c < replay_column + 6 * length; c++)
      offer_column(c);
    park();
    driver_active = 1'b0;
    wait (word_next >= word_stop);
    check_counts(0, 0, 1, 32'd0, ALL_BITS, "after a symbol in test mode");
    test_mode = 1'b0;

    // a one-segment symbol of pilots for each parity
    ahb_acquire();
    op_clear();
    op_write_reg(REG_CTRL, 32'd0);
    op_write_reg(REG_SEG_LEN, PILOT_CARRIERS);
    op_write_reg(REG_SEG_LAST_LEN, PILOT_CARRIERS);
    op_write_reg(REG_SEG_COUNT, 32'd1);
    op_write_reg(REG_CTRL, 32'd1);
    ahb_context = "one segment of pilots";
    ahb_run();
    ahb_release();
    cfg_loaded_set = -1;
    repeat (ENABLE_SETTLE_CYCLES)
      wait_core_slot();
    pilots_with_test_mode(replay_column + 6 * length, replay_word + 6 * length);
    pilots_with_test_mode(replay_column + 6 * length + PILOT_CARRIERS, replay_word + 6 * length + PILOT_CARRIERS);

    // the core's view of the fabric reset, then a symbol in functional mode
    fabric_reset_cut(1'b0);
    fabric_reset_cut(1'b1);
    stream_symbol(0);
    settle_and_check_quiet(500);
  endtask

  task automatic test_reset_fabric();
    int target;
    int following;
    int offset;
    int taken_before;
    load_case(case_name);
    target = symbol_total >= 3 && symbol_clean[1] ? 1 : 0;
    if (!symbol_clean[target] || target + 1 >= symbol_total || symbol_columns[target] < 3) begin
      fail("reset_fabric: the case needs a complete symbol followed by another");
      return;
    end
    following = target + 1;
    power_on();
    stream_background(0, symbol_first_column[following], 0, symbol_first_word[following]);
    offset = 1 + random_below(RNG_MISC, symbol_columns[target] - 2);
    wait (column_next > symbol_first_column[target] + offset || !stream_running);
    ahb_acquire();
    $display("fabric reset at %0.3f ns: symbol %0d, %0d columns and %0d words taken", $realtime, target, column_next, word_next);
    ahb_hresetn = 1'b0;
    repeat (4)
      wait_fabric_slot();
    ahb_hresetn = 1'b1;

    // first cycle after the reset, while the symbol goes on with its own setting
    op_clear();
    op_write_reg(REG_SEG_COUNT, 32'd7);
    op_read_reg(REG_SEG_COUNT, 32'd7);
    op_read_reg(REG_CTRL, 32'd0);
    op_read_reg(REG_SEG_LEN, 32'd432);
    op_read_reg(REG_SEG_LAST_LEN, 32'd433);
    op_read_reg(REG_ID, ID_VALUE);
    ahb_context = "first cycles after the fabric reset";
    ahb_run();
    ahb_release();
    cfg_loaded_set = -1;
    wait (!stream_running);

    // with ENABLE at 0 the next symbol must wait
    taken_before = accepted_total;
    in_data = columns[symbol_first_column[following]][213:0];
    offered_column = symbol_first_column[following];
    in_valid = 1'b1;
    repeat (2000)
      wait_core_slot();
    if (accepted_total != taken_before)
      fail("a column was taken after the fabric reset although ENABLE is 0");
    park();
    reg_expect(REG_CTRL, 32'd0, ALL_BITS, "ENABLE after the fabric reset");

    stream_columns(symbol_first_column[following], column_total, symbol_first_word[following], word_total);
    settle_and_check_quiet(500);
    check_case_counts(~(STATUS_DROP | STATUS_EARLY));
    enable_fall_race(following);
  endtask

  // a CTRL write clears ENABLE while the first column of a symbol is offered,
  // the offer starting at each core edge across the crossing in turn; the
  // column is either refused or starts a symbol that runs to its end
  task automatic enable_fall_race(input int s);
    int first;
    int lead;
    int taken_before;
    int taken;
    int processed;
    int refused;
    first = symbol_first_column[s];
    processed = 0;
    refused = 0;
    for (int round = 0; round < 60; round++) begin
      configure(symbol_set[s], 1'b1);
      lead = round % 10;
      taken_before = accepted_total;
      wait_fabric_slot();
      fork
        begin
          ahb_acquire_now();
          op_clear();
          op_write_reg(REG_CTRL, 32'd0);
          ahb_context = "ENABLE cleared against a symbol start";
          ahb_run();
          ahb_release();
        end
        begin
          repeat (lead)
            wait_core_slot();
          in_data = columns[first][213:0];
          offered_column = -2;
          in_valid = 1'b1;
          for (int edge_count = 0; edge_count < 60; edge_count++) begin
            @(posedge core_clk);
            if (in_ready)
              break;
            #(SKEW_NS);
          end
          #(SKEW_NS);
          park();
        end
      join
      taken = accepted_total - taken_before;
      if (taken == 0) begin
        refused++;
        continue;
      end

      // a symbol in progress takes its next column at once
      in_data = columns[first + 1][213:0];
      offered_column = -2;
      in_valid = 1'b1;
      for (int edge_count = 0; edge_count < 8; edge_count++) begin
        @(posedge core_clk);
        if (in_ready)
          break;
        #(SKEW_NS);
      end
      #(SKEW_NS);
      park();
      if (accepted_total - taken_before != 2) begin
        fail($sformatf("ENABLE race %0d, offer %0d core edges after the write began: the first column of a symbol was taken but no symbol started",
                       round, lead));
        continue;
      end
      processed++;
      stream_columns(first + 2, first + symbol_columns[s], symbol_first_word[s], symbol_first_word[s] + symbol_words[s]);
      settle_and_check_quiet(100);
    end
    $display("ENABLE races: %0d symbols processed, %0d first columns refused", processed, refused);
    if (processed == 0 || refused == 0)
      fail("ENABLE races: the offers did not span the crossing");
    cfg_loaded_set = -1;
    check_counts(drop_total, early_total, completed_total + processed, 32'd0, 32'd0, "after the ENABLE races");
  endtask

  task automatic test_reset_both();
    int current;
    int target;
    int offset;
    real phase;
    real asserted;
    load_case(case_name);
    current = find_clean(0, -1);
    if (current < 0) begin
      fail("reset_both: the case has no complete symbol");
      return;
    end
    power_on();
    for (int round = 0; round < RESET_BOTH_ROUNDS; round++) begin
      // traffic after the previous reset, with two dropped columns
      configure(symbol_set[current], 1'b1);
      offer_raw(drop_column());
      offer_raw(drop_column());
      fork
        stream_symbol(current);
        poll_symbol_end(current, 0);
      join
      check_counts(2, 0, 1, STATUS_DROP, ALL_BITS, $sformatf("before double reset %0d", round));

      target = find_clean(current + 1, symbol_set[current]);
      if (target < 0)
        target = current;
      stream_background(symbol_first_column[target], symbol_first_column[target] + symbol_columns[target],
                        symbol_first_word[target], symbol_first_word[target] + symbol_words[target]);
      offset = random_below(RNG_MISC, symbol_columns[target]);
      wait (column_next > symbol_first_column[target] + offset || !stream_running);
      repeat (random_below(RNG_MISC, 2 * symbol_length[target]))
        @(posedge core_clk);
      phase = (round + 0.5) * FABRIC_PERIOD_NS / RESET_BOTH_ROUNDS + random_below(RNG_MISC, 1000) / 1000.0 - 0.5;
      @(posedge fabric_clk);
      #(phase);
      $display("double reset %0d at %0.3f ns, %0.3f ns after a fabric edge: %0d columns and %0d words of symbol %0d taken",
               round, $realtime, phase, column_next - symbol_first_column[target], word_next - symbol_first_word[target], target);
      abort_background();
      asserted = $realtime;
      core_rst_n = 1'b0;
      ahb_hresetn = 1'b0;
      fork
        begin
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
        end
      join_none
      wait_fabric_slot();
      while ($realtime - asserted < RESET_MIN_NS)
        wait_fabric_slot();
      ahb_hresetn = 1'b1;

      // counts and sticky bits from the first cycle on
      ahb_acquire_now();
      op_clear();
      for (int i = 0; i < 15; i++) begin
        op_read_reg(REG_DROP_COUNT, 32'd0);
        op_read_reg(REG_EARLY_COUNT, 32'd0);
        op_read_reg(REG_SYMBOL_COUNT, 32'd0);
        op_read_masked(REG_STATUS, 32'd0, ~STATUS_CORE_RESET);
      end
      ahb_context = $sformatf("after double reset %0d", round);
      ahb_run();
      op_clear();
      for (int i = 0; i < 15; i++) begin
        op_read_reg(REG_DROP_COUNT, 32'd0);
        op_read_reg(REG_EARLY_COUNT, 32'd0);
        op_read_reg(REG_SYMBOL_COUNT, 32'd0);
        op_read_masked(REG_STATUS, 32'd0, ~STATUS_CORE_RESET);
      end
      ahb_run();
      op_clear();
      op_read_reg(REG_STATUS, 32'd0);
      op_read_reg(REG_CTRL, 32'd0);
      op_read_reg(REG_SEG_LEN, 32'd432);
      op_read_reg(REG_SEG_LAST_LEN, 32'd433);
      op_read_reg(REG_SEG_COUNT, 32'd13);
      op_read_reg(REG_ID, ID_VALUE);
      ahb_run();
      ahb_release();
      wait (!stream_running);
      cfg_loaded_set = -1;
      current = find_clean(target + 1, -1);
    end
    configure(symbol_set[current], 1'b1);
    offer_raw(drop_column());
    offer_raw(drop_column());
    fork
      stream_symbol(current);
      poll_symbol_end(current, 0);
    join
    settle_and_check_quiet(500);
    check_counts(2, 0, 1, STATUS_DROP, ALL_BITS, "after the last double reset");
  endtask

  // register traffic of two symbols of one segment of 16 carriers with D = 0
  task automatic build_register_traffic();
    case_name = "registers";
    config_lines[0] = (32'd1 << 19) | (32'd16 << 9) | 32'd16;
    for (int set = 1; set < 4; set++)
      config_lines[set] = config_lines[0];
    for (int c = 0; c < 25; c++)
      columns[c] = plain_column(c == 3 || c == 9);
    for (int w = 0; w < 16; w++)
      expected[w] = 32'd0;
    for (int w = 0; w < 16; w++)
      expected[16 + w] = plain_word(columns[9 + w][213:0]);
    column_total = 25;
    word_total = 32;
    symbol_total = 2;
    drop_total = 3;
    early_total = 1;
    symbol_lines[0] = {16'd0, 16'd3};
    symbol_lines[1] = {16'd16, 16'd9};
    derive_symbols();
  endtask

  task automatic test_registers();
    build_register_traffic();

    // transfers in reset are ignored
    #(40.0);
    ahb_acquire();
    op_clear();
    op_write_reg(REG_CTRL, 32'd1);
    op_write_reg(REG_SEG_COUNT, 32'd5);
    op_write_reg(REG_SEG_LEN, 32'd99);
    ahb_run();

    // a write and a read in the first cycle after the fabric reset
    ahb_hresetn = 1'b1;
    op_clear();
    op_write_reg(REG_SEG_LAST_LEN, 32'h55);
    op_read_reg(REG_SEG_LAST_LEN, 32'h55);
    op_read_reg(REG_SEG_LEN, 32'd432);
    op_read_reg(REG_SEG_COUNT, 32'd13);
    op_read_reg(REG_CTRL, 32'd0);
    op_read_reg(REG_ID, ID_VALUE);
    op_read_reg(REG_DROP_COUNT, 32'd0);
    op_read_reg(REG_EARLY_COUNT, 32'd0);
    op_read_reg(REG_SYMBOL_COUNT, 32'd0);
    op_read_reg(REG_DECISION_GATE, 32'd0);
    op_read_reg(REG_STATUS, STATUS_CORE_RESET);
    ahb_context = "reset values with the core in reset";
    ahb_run();
    ahb_release();

    wait_core_slot();
    core_rst_n = 1'b1;
    #(SNAPSHOT_WAIT_NS);
    ahb_acquire();
    op_clear();
    op_read_reg(REG_STATUS, 32'd0);
    op_read_reg(REG_DROP_COUNT, 32'd0);
    op_read_reg(REG_SYMBOL_COUNT, 32'd0);

    // size and the low address bits are ignored
    op_write_reg(REG_SEG_LEN + 12'h2, 32'h77);
    op_size[op_count - 1] = SIZE_BYTE;
    op_read_reg(REG_SEG_LEN + 12'h3, 32'h77);
    op_size[op_count - 1] = SIZE_HALF;
    op_read_reg(REG_SEG_LEN, 32'h77);
    op_read_reg(REG_ID + 12'h1, ID_VALUE);
    ahb_context = "size and byte address";
    ahb_run();

    // clamping, each write read back in the next transfer
    op_clear();
    op_write_reg(REG_SEG_LEN, 32'd0);
    op_read_reg(REG_SEG_LEN, 32'd16);
    op_write_reg(REG_SEG_LEN, 32'd15);
    op_read_reg(REG_SEG_LEN, 32'd16);
    op_write_reg(REG_SEG_LEN, 32'd16);
    op_read_reg(REG_SEG_LEN, 32'd16);
    op_write_reg(REG_SEG_LEN, 32'd17);
    op_read_reg(REG_SEG_LEN, 32'd17);
    op_write_reg(REG_SEG_LEN, 32'd298);
    op_read_reg(REG_SEG_LEN, 32'd298);
    op_write_reg(REG_SEG_LEN, 32'd511);
    op_read_reg(REG_SEG_LEN, 32'd511);
    op_write_reg(REG_SEG_LAST_LEN, 32'd0);
    op_read_reg(REG_SEG_LAST_LEN, 32'd16);
    op_write_reg(REG_SEG_LAST_LEN, 32'd15);
    op_read_reg(REG_SEG_LAST_LEN, 32'd16);
    op_write_reg(REG_SEG_LAST_LEN, 32'd17);
    op_read_reg(REG_SEG_LAST_LEN, 32'd17);
    op_write_reg(REG_SEG_LAST_LEN, 32'd341);
    op_read_reg(REG_SEG_LAST_LEN, 32'd341);
    op_write_reg(REG_SEG_LAST_LEN, 32'd512);
    op_read_reg(REG_SEG_LAST_LEN, 32'd512);
    op_write_reg(REG_SEG_LAST_LEN, 32'd513);
    op_read_reg(REG_SEG_LAST_LEN, 32'd512);
    op_write_reg(REG_SEG_LAST_LEN, 32'd1023);
    op_read_reg(REG_SEG_LAST_LEN, 32'd512);
    op_write_reg(REG_SEG_COUNT, 32'd0);
    op_read_reg(REG_SEG_COUNT, 32'd1);
    op_write_reg(REG_SEG_COUNT, 32'd1);
    op_read_reg(REG_SEG_COUNT, 32'd1);
    op_write_reg(REG_SEG_COUNT, 32'd10);
    op_read_reg(REG_SEG_COUNT, 32'd10);
    op_write_reg(REG_SEG_COUNT, 32'd15);
    op_read_reg(REG_SEG_COUNT, 32'd15);
    op_read_reg(REG_SEG_LEN, 32'd511);
    op_read_reg(REG_SEG_LAST_LEN, 32'd512);
    ahb_context = "clamping";
    ahb_run();

    // read-only registers
    op_clear();
    op_write_reg(REG_ID, 32'd0);
    op_read_reg(REG_ID, ID_VALUE);
    op_write_reg(REG_DROP_COUNT, ALL_BITS);
    op_read_reg(REG_DROP_COUNT, 32'd0);
    op_write_reg(REG_EARLY_COUNT, ALL_BITS);
    op_read_reg(REG_EARLY_COUNT, 32'd0);
    op_write_reg(REG_SYMBOL_COUNT, ALL_BITS);
    op_read_reg(REG_SYMBOL_COUNT, 32'd0);
    op_write_reg(REG_DECISION_GATE, ALL_BITS);
    op_read_reg(REG_DECISION_GATE, 32'd0);
    op_write_reg(REG_STATUS, ALL_BITS);
    op_read_reg(REG_STATUS, 32'd0);
    ahb_context = "read-only registers";
    ahb_run();

    // addresses outside the map read 0 and take no write
    op_clear();
    op_write_reg(12'h02C, 32'd40);
    op_write_reg(12'h04C, 32'd41);
    op_write_reg(12'h08C, 32'd42);
    op_write_reg(12'h10C, 32'd43);
    op_write_reg(12'h40C, 32'd44);
    op_write_reg(12'h80C, 32'd45);
    op_write_reg(12'hFCC, 32'd46);
    op_write_reg(12'h804, 32'd1);
    op_write_reg(12'h044, 32'd1);
    op_read_reg(REG_SEG_LEN, 32'd511);
    op_read_reg(REG_CTRL, 32'd0);
    op_read_reg(12'h028, 32'd0);
    op_read_reg(12'h02C, 32'd0);
    op_read_reg(12'h03C, 32'd0);
    op_read_reg(12'h040, 32'd0);
    op_read_reg(12'h04C, 32'd0);
    op_read_reg(12'h100, 32'd0);
    op_read_reg(12'h404, 32'd0);
    op_read_reg(12'h40C, 32'd0);
    op_read_reg(12'h800, 32'd0);
    op_read_reg(12'h80C, 32'd0);
    op_read_reg(12'hFFC, 32'd0);
    ahb_context = "addresses outside the map";
    ahb_run();

    // transfers that must not be taken, then one that must
    op_clear();
    op_write_reg(REG_SEG_LEN, 32'd20);
    op_sel[op_count - 1] = 1'b0;
    op_write_reg(REG_SEG_LEN, 32'd21);
    op_trans[op_count - 1] = TRANS_IDLE;
    op_write_reg(REG_SEG_LEN, 32'd22);
    op_trans[op_count - 1] = TRANS_BUSY;
    ahb_run();
    op_clear();
    op_write_reg(REG_SEG_LEN, 32'd23);
    op_ready[op_count - 1] = 1'b0;
    ahb_run();
    op_clear();
    op_read_reg(REG_SEG_LEN, 32'd511);
    op_write_reg(REG_SEG_LEN, 32'd24);
    op_trans[op_count - 1] = TRANS_SEQ;
    op_read_reg(REG_SEG_LEN, 32'd24);
    ahb_context = "transfer qualifiers";
    ahb_run();

    // configuration writes while ENABLE is 1
    op_clear();
    op_write_reg(REG_CTRL, 32'd1);
    op_write_reg(REG_SEG_LEN, 32'd100);
    op_read_reg(REG_SEG_LEN, 32'd24);
    op_write_reg(REG_SEG_LAST_LEN, 32'd100);
    op_write_reg(REG_SEG_COUNT, 32'd3);
    op_read_reg(REG_SEG_LAST_LEN, 32'd512);
    op_read_reg(REG_SEG_COUNT, 32'd15);
    op_read_reg(REG_CTRL, 32'd1);
    op_write_reg(REG_CTRL, 32'hFFFF_FFFE);
    op_write_reg(REG_SEG_LEN, 32'd100);
    op_read_reg(REG_SEG_LEN, 32'd100);
    op_read_reg(REG_CTRL, 32'd0);
    op_write_reg(REG_CTRL, ALL_BITS);
    op_read_reg(REG_CTRL, 32'd1);
    op_write_reg(REG_CTRL, 32'd0);
    op_read_reg(REG_CTRL, 32'd0);
    ahb_context = "ENABLE and configuration writes";
    ahb_run();
    ahb_release();

    // drops, an early start and a complete symbol
    configure(0, 1'b1);
    stream_columns(0, 17, 0, 16);
    check_counts(3, 1, 1, STATUS_BUSY | STATUS_DROP | STATUS_EARLY, ALL_BITS, "in the second symbol");
    stream_columns(17, 25, 16, 32);
    check_counts(3, 1, 2, STATUS_DROP | STATUS_EARLY, ALL_BITS, "after the second symbol");

    ahb_acquire();
    op_clear();
    op_write_reg(REG_STATUS, 32'd0);
    op_read_reg(REG_STATUS, STATUS_DROP | STATUS_EARLY);
    op_write_reg(REG_STATUS, STATUS_DROP);
    op_read_reg(REG_STATUS, STATUS_EARLY);
    op_write_reg(REG_STATUS, STATUS_EARLY | STATUS_BUSY | STATUS_CORE_RESET);
    op_read_reg(REG_STATUS, 32'd0);
    op_read_reg(REG_DROP_COUNT, 32'd3);
    op_read_reg(REG_EARLY_COUNT, 32'd1);
    ahb_context = "sticky bit clear";
    ahb_run();
    ahb_release();
    check_counts(3, 1, 2, 32'd0, ALL_BITS, "after the sticky bits were cleared");

    // a further drop sets its bit again
    offer_raw(drop_column());
    check_counts(4, 1, 2, STATUS_DROP, ALL_BITS, "after one more dropped column");
    reg_write(REG_STATUS, STATUS_DROP);
    reg_expect(REG_STATUS, 32'd0, ALL_BITS, "after the DROP bit was cleared");

    // DROP_COUNT saturates, and a saturated count sets no sticky bit
    flood_drops(65540);
    check_counts(65535, 1, 2, STATUS_DROP, ALL_BITS, "after the flood of dropped columns");
    reg_write(REG_STATUS, STATUS_DROP);
    flood_drops(3);
    check_counts(65535, 1, 2, 32'd0, ALL_BITS, "after dropped columns at saturation");

    // a core reset alone shows CORE_RESET, clears the counts and keeps the registers
    wait_reset_point(random_below(RNG_MISC, 8));
    core_rst_n = 1'b0;
    #(100.0);
    reg_expect(REG_STATUS, STATUS_CORE_RESET, ALL_BITS, "during the core reset");
    #(100.0);
    core_rst_n = 1'b1;
    check_counts(0, 0, 0, 32'd0, ALL_BITS, "after the core reset");
    ahb_acquire();
    op_clear();
    op_read_reg(REG_CTRL, 32'd1);
    op_read_reg(REG_SEG_LEN, 32'd16);
    op_read_reg(REG_SEG_LAST_LEN, 32'd16);
    op_read_reg(REG_SEG_COUNT, 32'd1);
    ahb_context = "registers kept through the core reset";
    ahb_run();
    ahb_release();
    stream_symbol(1);
    check_counts(0, 0, 1, 32'd0, ALL_BITS, "after a symbol following the core reset");
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
    case (test_name)
      "workload": case_name = "workload";
      "idle": case_name = "idle";
      "sync": case_name = "sync";
      "config": case_name = "config";
      "extremes": case_name = "extremes";
      "registers": case_name = "registers";
      default: case_name = "short";
    endcase
    void'($value$plusargs("case=%s", case_name));
    trace_on = $test$plusargs("trace");

    // the resets fall with test_mode bypassing the reset synchronizers, so that
    // the fall reaches every flop as an edge; from a random start a synchronizer
    // may already hold 0, and a flop behind a closed clock gate would then keep
    // its start value
    test_mode = 1'b1;
    #(0.2);
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(0.3);
    test_mode = 1'b0;
    #(0.5);
    checks_on = 1'b1;
    $display("test %s, case %s, seed %0d, core clock %0.3f ns", test_name, case_name, seed, core_period_ns);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "bubbles": test_bubbles();
      "registers": test_registers();
      "sync": test_sync();
      "config": test_case_plain();
      "extremes": test_case_plain();
      "reset_core": begin
        test_reset_core();
        test_scan_mode();
      end
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
