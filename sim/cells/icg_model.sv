// the module takes the name of the kit cell that it stands for
// verilator lint_off DECLFILENAME
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
