module icic_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg [1:0] stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan drives the reset straight from the port
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
