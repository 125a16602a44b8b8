module nts_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= !rst_n_in;
    held <= meta;
  end

  // test mode bypass
  assign rst = test_mode ? !rst_n_in : held;

endmodule
