module bazarduzu_icic #(
  parameter integer BAND_HALF_WIDTH = 1
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [213:0] in_data,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [31:0]  out_data,
  input  wire         fabric_clk,
  input  wire         ahb_hresetn,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  localparam integer Q = BAND_HALF_WIDTH;

  genvar b;

  // reset and clocks
  wire rst_n;

  icic_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  wire       gate_branch;
  wire       gate_datapath;
  wire       gate_output;
  wire [3:0] branch_clk;
  wire       datapath_clk;
  wire       output_clk;

  icic_clock_gate u_gate_branch [3:0] (
    .clk         (core_clk),
    .enable      (gate_branch),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  icic_clock_gate u_gate_datapath (
    .clk         (core_clk),
    .enable      (gate_datapath),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  icic_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (gate_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // registers and configuration
  wire        core_enable;
  wire [8:0]  cfg_seg_len;
  wire [9:0]  cfg_seg_last_len;
  wire [3:0]  cfg_seg_count;
  wire [15:0] count_drop;
  wire [15:0] count_early;
  wire [15:0] count_symbol;
  wire        busy;

  icic_regs u_regs (
    .fabric_clk       (fabric_clk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .test_mode        (test_mode),
    .core_enable      (core_enable),
    .cfg_seg_len      (cfg_seg_len),
    .cfg_seg_last_len (cfg_seg_last_len),
    .cfg_seg_count    (cfg_seg_count),
    .count_drop       (count_drop),
    .count_early      (count_early),
    .count_symbol     (count_symbol),
    .busy             (busy)
  );

  // sequencer
  wire        acc_valid;
  wire [1:0]  acc_pass;
  wire        acc_parity;
  wire [8:0]  acc_index;
  wire [9:0]  acc_len;
  wire        acc_seg_last;
  wire        job_valid;
  wire        job_fill;
  wire        job_parity;
  wire [12:0] job_count;
  wire        job_end_of_symbol;
  wire [1:0]  out_parity_free;
  wire        out_idle;
  wire        out_symbol_done;

  icic_sequencer #(
    .BAND_HALF_WIDTH (Q)
  ) u_sequencer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_sym_start      (in_data[208]),
    .in_ready          (in_ready),
    .enable            (core_enable),
    .cfg_seg_len       (cfg_seg_len),
    .cfg_seg_last_len  (cfg_seg_last_len),
    .cfg_seg_count     (cfg_seg_count),
    .acc_valid         (acc_valid),
    .acc_pass          (acc_pass),
    .acc_parity        (acc_parity),
    .acc_index         (acc_index),
    .acc_len           (acc_len),
    .acc_seg_last      (acc_seg_last),
    .job_valid         (job_valid),
    .job_fill          (job_fill),
    .job_parity        (job_parity),
    .job_count         (job_count),
    .job_end_of_symbol (job_end_of_symbol),
    .out_parity_free   (out_parity_free),
    .out_idle          (out_idle),
    .out_symbol_done   (out_symbol_done),
    .gate_branch       (gate_branch),
    .gate_datapath     (gate_datapath),
    .gate_output       (gate_output),
    .count_drop        (count_drop),
    .count_early       (count_early),
    .count_symbol      (count_symbol),
    .busy              (busy)
  );

  // branches
  wire [4*38-1:0]   product_a;
  wire [4*16-1:0]   product_w;
  wire [4*68*Q-1:0] product_g;
  wire [4*5-1:0]    product_flags;

  generate
    for (b = 0; b < 4; b = b + 1) begin : u_branch
      icic_branch #(
        .BAND_HALF_WIDTH (Q)
      ) u_unit (
        .clk           (branch_clk[b]),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .column        (in_data[52*b+51:52*b]),
        .flags         (in_data[213:209]),
        .access_valid  (acc_valid),
        .access_pass   (acc_pass),
        .access_parity (acc_parity),
        .access_index  (acc_index),
        .access_length (acc_len),
        .product_a     (product_a[38*b+37:38*b]),
        .product_w     (product_w[16*b+15:16*b]),
        .product_g     (product_g[68*Q*b+68*Q-1:68*Q*b]),
        .product_flags (product_flags[5*b+4:5*b])
      );
    end
  endgenerate

  // combiner
  wire             read_valid;
  wire             read_parity;
  wire [8:0]       read_index;
  wire [15:0]      old_decision;
  wire [5:0]       loop_decision;
  wire             base_valid;
  wire [1:0]       base_pass;
  wire             base_parity;
  wire [8:0]       base_index;
  wire [2:0]       base_table;
  wire [1:0]       base_centre;
  wire [17:0]      base_weight;
  wire             base_null;
  wire [14*36-1:0] base_z;
  wire [239:0]     near_multiples;
  wire             near_q_zero;
  wire [239:0]     loop_multiples;
  wire             loop_q_zero;

  icic_combine #(
    .BAND_HALF_WIDTH (Q)
  ) u_combine (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .access_valid   (acc_valid),
    .access_pass    (acc_pass),
    .access_parity  (acc_parity),
    .access_index   (acc_index),
    .access_length  (acc_len),
    .product_a      (product_a),
    .product_w      (product_w),
    .product_g      (product_g),
    .product_flags  (product_flags[4:0]),
    .old_decision   (old_decision),
    .loop_decision  (loop_decision),
    .read_valid     (read_valid),
    .read_parity    (read_parity),
    .read_index     (read_index),
    .base_valid     (base_valid),
    .base_pass      (base_pass),
    .base_parity    (base_parity),
    .base_index     (base_index),
    .base_table     (base_table),
    .base_centre    (base_centre),
    .base_weight    (base_weight),
    .base_null      (base_null),
    .base_z         (base_z),
    .near_multiples (near_multiples),
    .near_q_zero    (near_q_zero),
    .loop_multiples (loop_multiples),
    .loop_q_zero    (loop_q_zero)
  );

  // slicer and decision memories
  wire [1:0]  decision_write_enable;
  wire [8:0]  decision_write_address_0;
  wire [8:0]  decision_write_address_1;
  wire [15:0] decision_write_data_0;
  wire [15:0] decision_write_data_1;
  wire [1:0]  decision_read_enable;
  wire [8:0]  decision_read_address_0;
  wire [8:0]  decision_read_address_1;
  wire [15:0] decision_read_data_0;
  wire [15:0] decision_read_data_1;

  wire        result_valid;
  wire        result_parity;
  wire [8:0]  result_index;
  wire        result_null;
  wire [35:0] result_z_i;
  wire [35:0] result_z_q;
  wire [17:0] result_w;

  icic_slicer #(
    .BAND_HALF_WIDTH (Q)
  ) u_slicer (
    .clk                      (datapath_clk),
    .rst_n                    (rst_n),
    .read_valid               (read_valid),
    .read_parity              (read_parity),
    .read_index               (read_index),
    .old_decision             (old_decision),
    .loop_decision            (loop_decision),
    .base_valid               (base_valid),
    .base_pass                (base_pass),
    .base_parity              (base_parity),
    .base_index               (base_index),
    .base_table               (base_table),
    .base_centre              (base_centre),
    .base_weight              (base_weight),
    .base_null                (base_null),
    .base_z                   (base_z),
    .near_multiples           (near_multiples),
    .near_q_zero              (near_q_zero),
    .loop_multiples           (loop_multiples),
    .loop_q_zero              (loop_q_zero),
    .decision_write_enable    (decision_write_enable),
    .decision_write_address_0 (decision_write_address_0),
    .decision_write_address_1 (decision_write_address_1),
    .decision_write_data_0    (decision_write_data_0),
    .decision_write_data_1    (decision_write_data_1),
    .decision_read_enable     (decision_read_enable),
    .decision_read_address_0  (decision_read_address_0),
    .decision_read_address_1  (decision_read_address_1),
    .decision_read_data_0     (decision_read_data_0),
    .decision_read_data_1     (decision_read_data_1),
    .result_valid             (result_valid),
    .result_parity            (result_parity),
    .result_index             (result_index),
    .result_null              (result_null),
    .result_z_i               (result_z_i),
    .result_z_q               (result_z_q),
    .result_w                 (result_w)
  );

  sram_tp_512x16 u_decision [1:0] (
    .clk           (datapath_clk),
    .test_mode     (test_mode),
    .write_enable  (decision_write_enable),
    .write_address ({decision_write_address_1, decision_write_address_0}),
    .write_data    ({decision_write_data_1, decision_write_data_0}),
    .read_enable   (decision_read_enable),
    .read_address  ({decision_read_address_1, decision_read_address_0}),
    .read_data     ({decision_read_data_1, decision_read_data_0})
  );

  // output path
  wire [1:0]  output_enable;
  wire [1:0]  output_write;
  wire [8:0]  output_address_0;
  wire [8:0]  output_address_1;
  wire [31:0] output_write_data_0;
  wire [31:0] output_write_data_1;
  wire [31:0] output_read_data_0;
  wire [31:0] output_read_data_1;

  icic_output u_output_unit (
    .clk                 (output_clk),
    .rst_n               (rst_n),
    .result_valid        (result_valid),
    .result_parity       (result_parity),
    .result_index        (result_index),
    .result_null         (result_null),
    .result_z_i          (result_z_i),
    .result_z_q          (result_z_q),
    .result_w            (result_w),
    .job_valid           (job_valid),
    .job_fill            (job_fill),
    .job_parity          (job_parity),
    .job_count           (job_count),
    .job_end_of_symbol   (job_end_of_symbol),
    .out_parity_free     (out_parity_free),
    .out_idle            (out_idle),
    .out_symbol_done     (out_symbol_done),
    .memory_enable       (output_enable),
    .memory_write        (output_write),
    .memory_address_0    (output_address_0),
    .memory_address_1    (output_address_1),
    .memory_write_data_0 (output_write_data_0),
    .memory_write_data_1 (output_write_data_1),
    .memory_read_data_0  (output_read_data_0),
    .memory_read_data_1  (output_read_data_1),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data)
  );

  sram_sp_512x32 u_output [1:0] (
    .clk        (output_clk),
    .test_mode  (test_mode),
    .enable     (output_enable),
    .write      (output_write),
    .address    ({output_address_1, output_address_0}),
    .write_data ({output_write_data_1, output_write_data_0}),
    .read_data  ({output_read_data_1, output_read_data_0})
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
