module nts_arbiter (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] request,
  output logic [15:0] grant
);

  logic [15:1] after_last;
  logic [15:0] masked_request;
  logic [15:0] masked_first;
  logic [15:0] request_first;

  assign masked_request = request & {after_last, 1'b0};

  // lowest request above the last grant, and lowest overall
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      masked_first[i] = masked_request[i] & ~|(masked_request & 16'((1 << i) - 1));
      request_first[i] = request[i] & ~|(request & 16'((1 << i) - 1));
    end
  end

  assign grant = (|masked_request) ? masked_first : request_first;

  // inputs above the one granted
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (|request) begin
      for (int i = 1; i < 16; i++) begin
        after_last[i] <= |(grant & 16'((1 << i) - 1));
      end
    end
  end

  // at most one grant, and only to a request
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant & (grant - 16'd1)) == 16'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant & ~request) == 16'd0);

endmodule
