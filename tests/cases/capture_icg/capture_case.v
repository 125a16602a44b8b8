module capture_case (
  input  wire clk,
  input  wire test_mode,
  input  wire enable,
  input  wire data_in,
  output wire data_out,
  output wire ram_out,
  output wire reset_out
);

  wire leaf_clk;
  wire launch_qn;
  wire gated_clk;
  wire ram_clk;
  wire [63:0] ram_data;
  wire test_mode_n;
  wire bypass;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(data_in), .QN(launch_qn));

  BUFx4_ASAP7_75t_L u_leaf (.A(clk), .Y(leaf_clk));

  ICGx2_ASAP7_75t_L u_gate (.CLK(leaf_clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(gated_clk), .D(launch_qn), .QN(data_out));

  ICGx2_ASAP7_75t_L u_ram_gate (.CLK(leaf_clk), .ENA(enable), .SE(test_mode), .GCLK(ram_clk));
  fakeregfile_128x64 u_ram (
    .rclk(ram_clk), .wclk(ram_clk),
    .ren_in(launch_qn), .wen_in(launch_qn),
    .rdata_out(ram_data)
  );
  DFFHQNx1_ASAP7_75t_L u_ram_capture (.CLK(clk), .D(ram_data[0]), .QN(ram_out));

  INVx1_ASAP7_75t_L u_test_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_bypass (.A1(test_mode), .A2(data_in), .B1(test_mode_n), .B2(launch_qn), .Y(bypass));
  DFFHQNx1_ASAP7_75t_L u_reset_capture (.CLK(clk), .D(bypass), .QN(reset_out));

endmodule
