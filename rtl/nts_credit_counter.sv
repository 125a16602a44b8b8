module nts_credit_counter (
  input  logic clk,
  input  logic rst,
  input  logic increment,
  input  logic decrement,
  output logic available,
  output logic full
);

  logic [3:0] count;
  logic [3:0] count_kept;
  logic [3:0] count_taken;

  // the count never exceeds 8, so bit 3 alone marks a full counter
  assign full = count[3];

  // both results ahead of the late decrement
  assign count_kept = count + {3'd0, increment & ~full};
  assign count_taken = count - {3'd0, ~increment};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd8;
    end else if (decrement) begin
      count <= count_taken;
    end else begin
      count <= count_kept;
    end
  end

  // available is kept in its own register so that the credit loop starts from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      available <= 1'b1;
    end else if (decrement) begin
      available <= count_taken != 4'd0;
    end else begin
      available <= count_kept != 4'd0;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !decrement || available);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 4'd8);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) available == (count != 4'd0));

endmodule
