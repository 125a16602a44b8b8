module nts_interchange #(
  parameter int TSI_DEPTH = 20
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        write_valid,
  input  logic [4:0]  read_index,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic [TSI_DEPTH-1:0]       entry_valid;
  logic [TSI_DEPTH-1:0][31:0] entry_data;

  for (genvar i = 0; i < TSI_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        stored_valid;
    logic [31:0] stored_data;

    nts_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clear || (write_enable && write_index == 5'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_valid <= write_valid && !clear;
      stored_data <= write_data;
    end

    assign entry_valid[i] = stored_valid;
    assign entry_data[i] = stored_data;
  end

  // an index of TSI_DEPTH or more matches no entry and reads invalid
  always_comb begin
    read_valid = 1'b0;
    read_data = '0;
    for (int i = 0; i < TSI_DEPTH; i++) begin
      if (read_index == 5'(i)) begin
        read_valid = entry_valid[i];
        read_data = entry_data[i];
      end
    end
  end

endmodule
