module icic_regs (
  input  wire        fabric_clk,
  input  wire        ahb_hresetn,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        test_mode,
  output wire        core_enable,
  output wire [8:0]  cfg_seg_len,
  output wire [9:0]  cfg_seg_last_len,
  output wire [3:0]  cfg_seg_count,
  input  wire [15:0] count_drop,
  input  wire [15:0] count_early,
  input  wire [15:0] count_symbol,
  input  wire        busy
);

  localparam [31:0] IDENTIFIER = 32'h1C1C0100;

  localparam [9:0] ADDRESS_ID = 10'h000;
  localparam [9:0] ADDRESS_CTRL = 10'h001;
  localparam [9:0] ADDRESS_STATUS = 10'h002;
  localparam [9:0] ADDRESS_SEG_LEN = 10'h003;
  localparam [9:0] ADDRESS_SEG_LAST_LEN = 10'h004;
  localparam [9:0] ADDRESS_SEG_COUNT = 10'h005;
  localparam [9:0] ADDRESS_DROP_COUNT = 10'h006;
  localparam [9:0] ADDRESS_EARLY_COUNT = 10'h007;
  localparam [9:0] ADDRESS_SYMBOL_COUNT = 10'h008;

  // each side's view of the other's reset; scan bypasses the synchronizers
  reg  core_alive;
  reg  fabric_alive;
  wire core_alive_view;
  wire fabric_alive_view;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_alive <= 1'b0;
    end else begin
      fabric_alive <= 1'b1;
    end
  end

  icic_sync #(
    .STAGES (2)
  ) u_core_reset_view (
    .clk      (fabric_clk),
    .rst_n    (ahb_hresetn),
    .data_in  (core_alive),
    .data_out (core_alive_view)
  );

  icic_sync #(
    .STAGES (2)
  ) u_fabric_reset_view (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (fabric_alive),
    .data_out (fabric_alive_view)
  );

  wire core_running = test_mode ? core_alive : core_alive_view;
  wire fabric_running = test_mode ? fabric_alive : fabric_alive_view;

  // address phase; size, byte lanes and burst kind are ignored
  wire       transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire       unused_transfer_fields = &{1'b0, ahb_hsize, ahb_haddr[1:0], ahb_htrans[0]};
  reg        data_write;
  reg        data_read;
  reg  [9:0] data_address;

  always @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_address <= 10'd0;
    end else begin
      data_write <= transfer & ahb_hwrite;
      data_read <= transfer & ~ahb_hwrite;
      if (transfer) begin
        data_address <= ahb_haddr[11:2];
      end
    end
  end

  // registers
  reg        enable;
  reg  [8:0] seg_length;
  reg  [9:0] seg_last_length;
  reg  [3:0] seg_count;

  wire write_ctrl = data_write & (data_address == ADDRESS_CTRL);
  wire write_status = data_write & (data_address == ADDRESS_STATUS);
  wire write_config = data_write & ~enable;
  wire write_length = write_config & (data_address == ADDRESS_SEG_LEN);
  wire write_last_length = write_config & (data_address == ADDRESS_SEG_LAST_LEN);
  wire write_count = write_config & (data_address == ADDRESS_SEG_COUNT);

  always @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      enable <= 1'b0;
      seg_length <= 9'd432;
      seg_last_length <= 10'd433;
      seg_count <= 4'd13;
    end else begin
      if (write_ctrl) begin
        enable <= ahb_hwdata[0];
      end
      if (write_length) begin
        if (ahb_hwdata < 32'd16) begin
          seg_length <= 9'd16;
        end else if (ahb_hwdata > 32'd511) begin
          seg_length <= 9'd511;
        end else begin
          seg_length <= ahb_hwdata[8:0];
        end
      end
      if (write_last_length) begin
        if (ahb_hwdata < 32'd16) begin
          seg_last_length <= 10'd16;
        end else if (ahb_hwdata > 32'd512) begin
          seg_last_length <= 10'd512;
        end else begin
          seg_last_length <= ahb_hwdata[9:0];
        end
      end
      if (write_count) begin
        if (ahb_hwdata < 32'd1) begin
          seg_count <= 4'd1;
        end else if (ahb_hwdata > 32'd15) begin
          seg_count <= 4'd15;
        end else begin
          seg_count <= ahb_hwdata[3:0];
        end
      end
    end
  end

  assign cfg_seg_len = seg_length;
  assign cfg_seg_last_len = seg_last_length;
  assign cfg_seg_count = seg_count;

  // enable into the core, held low while the fabric is seen in reset
  wire enable_sync;

  icic_sync #(
    .STAGES (2)
  ) u_enable_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (enable),
    .data_out (enable_sync)
  );

  assign core_enable = enable_sync & fabric_running;

  // status handshake, core side
  reg        request;
  reg [15:0] snapshot_drop;
  reg [15:0] snapshot_early;
  reg [15:0] snapshot_symbol;
  reg        snapshot_busy;
  reg        acknowledge;
  wire       acknowledge_sync;

  icic_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  wire acknowledge_seen = acknowledge_sync & fabric_running;
  wire snapshot_load = fabric_running & ~request & ~acknowledge_seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (!fabric_running) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // the snapshot has no reset: the fabric reads it only after a request
  always @(posedge core_clk) begin
    if (snapshot_load) begin
      snapshot_drop <= count_drop;
      snapshot_early <= count_early;
      snapshot_symbol <= count_symbol;
      snapshot_busy <= busy;
    end
  end

  // status handshake, fabric side
  wire       request_sync;
  reg [15:0] copy_drop;
  reg [15:0] copy_early;
  reg [15:0] copy_symbol;
  reg        copy_busy;
  reg [15:0] previous_drop;
  reg [15:0] previous_early;
  reg        history;
  reg        fresh;
  reg        drop_flag;
  reg        early_flag;

  icic_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk      (fabric_clk),
    .rst_n    (ahb_hresetn),
    .data_in  (request),
    .data_out (request_sync)
  );

  wire request_seen = request_sync & core_running;
  wire capture = request_seen & ~acknowledge;

  always @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      acknowledge <= 1'b0;
      copy_drop <= 16'd0;
      copy_early <= 16'd0;
      copy_symbol <= 16'd0;
      copy_busy <= 1'b0;
    end else if (!core_running) begin
      acknowledge <= 1'b0;
      copy_drop <= 16'd0;
      copy_early <= 16'd0;
      copy_symbol <= 16'd0;
      copy_busy <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
      copy_drop <= snapshot_drop;
      copy_early <= snapshot_early;
      copy_symbol <= snapshot_symbol;
      copy_busy <= snapshot_busy;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // the snapshot before; none exists after a fabric reset, and a core reset leaves zero
  always @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      previous_drop <= 16'd0;
      previous_early <= 16'd0;
      history <= 1'b0;
      fresh <= 1'b0;
    end else begin
      fresh <= capture & history;
      if (!core_running) begin
        previous_drop <= 16'd0;
        previous_early <= 16'd0;
      end else if (capture) begin
        previous_drop <= copy_drop;
        previous_early <= copy_early;
        history <= 1'b1;
      end
    end
  end

  wire drop_rise = fresh & (copy_drop > previous_drop);
  wire early_rise = fresh & (copy_early > previous_early);

  // sticky causes, a set wins over a clear
  always @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      drop_flag <= 1'b0;
      early_flag <= 1'b0;
    end else begin
      if (drop_rise) begin
        drop_flag <= 1'b1;
      end else if (write_status && ahb_hwdata[8]) begin
        drop_flag <= 1'b0;
      end
      if (early_rise) begin
        early_flag <= 1'b1;
      end else if (write_status && ahb_hwdata[9]) begin
        early_flag <= 1'b0;
      end
    end
  end

  // read data of the transfer in its data phase
  reg [31:0] read_value;

  always @* begin
    case (data_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {31'd0, enable};
      ADDRESS_STATUS: read_value = {22'd0, early_flag, drop_flag, 6'd0, ~core_running, copy_busy};
      ADDRESS_SEG_LEN: read_value = {23'd0, seg_length};
      ADDRESS_SEG_LAST_LEN: read_value = {22'd0, seg_last_length};
      ADDRESS_SEG_COUNT: read_value = {28'd0, seg_count};
      ADDRESS_DROP_COUNT: read_value = {16'd0, copy_drop};
      ADDRESS_EARLY_COUNT: read_value = {16'd0, copy_early};
      ADDRESS_SYMBOL_COUNT: read_value = {16'd0, copy_symbol};
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = data_read ? read_value : 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
