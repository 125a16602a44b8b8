module credit_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] tx_credit [16]
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 16;

  longint edge_count;
  longint checked;
  bit released;
  bit failed;

  function automatic string port_name(int port);
    return port < 12 ? $sformatf("cluster%02d_tx_credit", port) : $sformatf("link%02d_tx_credit", port);
  endfunction

  initial begin
    edge_count = 0;
    checked = 0;
    released = 0;
    failed = 0;
    $display("CREDIT monitor on %0d tx_credit ports", PORTS);
  end

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b1)
      released = 1;
  end

  // Every port is sampled in the middle of each cycle, away from the edge that loads it.
  // Checking starts in the cycle of the first edge that samples rst_n high and then covers
  // every cycle, later resets included, because the queue field must be 0 with valid 0 in all.
  always @(negedge clk) begin
    if (released && !failed) begin
      for (int port = 0; port < PORTS; port++) begin
        logic [4:0] credit;
        credit = tx_credit[port];
        if ($isunknown(credit[4]) || (credit[4] === 1'b0 && credit[3:0] !== 4'd0)) begin
          failed = 1;
          $display("CREDIT FAIL: %s is %b (valid %b, queue %b) in cycle %0d (%0.3f ns)",
                   port_name(port), credit, credit[4], credit[3:0], edge_count, $realtime);
          $fatal(1, "CREDIT FAIL");
        end
      end
      checked++;
    end
  end

  final begin
    if (!failed && checked == 0)
      $display("CREDIT FAIL: no cycle was checked");
    else if (!failed)
      $display("CREDIT PASS: %0d cycles checked on %0d ports", checked, PORTS);
  end

endmodule

bind nts_tb credit_monitor u_credit_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .tx_credit (tx_credit)
);
