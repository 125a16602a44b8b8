module nts_voq_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data
);

  // only the lower half of the macro word holds a flit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({32'd0, write_data}),
    .wmask_in  ({32'd0, 32'hffff_ffff}),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[31:0];

endmodule
