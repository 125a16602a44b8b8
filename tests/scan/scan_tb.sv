`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic step_sync = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [33:0] rx_word [16];
  logic [4:0] rx_credit [16];
  wire [33:0] tx_word [16];
  wire [4:0] tx_credit [16];

  `include "nts_instance.svh"

  initial begin
    for (int port = 0; port < 16; port++) begin
      rx_word[port] = '0;
      rx_credit[port] = '0;
    end
  end

  // shift clocks, both at 10 ns and in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int length [CHAINS];
  int extra;
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [31:0] state [CHAINS];

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN ERROR no +length%0d", chain);
        $finish;
      end
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 200;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + extra > cycles) cycles = length[chain] + extra;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // drive bit m at the falling edge before rising edge m, and sample the
    // output just ahead of that edge, when it holds bit m - length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) begin
          // flops start unknown, so a known bit this early means a short chain
          if (!$isunknown(scan_out[chain])) begin
            if (errors[chain] < 3) $display("chain %0d cycle %0d: %b before the chain is full", chain, cycle, scan_out[chain]);
            errors[chain]++;
          end
        end else begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) $display("chain %0d cycle %0d: %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      #6;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d %s checked %0d errors %0d", chain, length[chain],
               length[chain] % 2 ? "inverted" : "true", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    $display("SCAN %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
