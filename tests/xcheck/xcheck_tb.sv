`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.357;
  localparam real PCLK_HALF = 5.0;
  localparam int STEP_LENGTH = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic step_sync = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [33:0] rx_word [16];
  logic [4:0] rx_credit [16];
  wire [33:0] tx_word [16];
  wire [4:0] tx_credit [16];

  `include "nts_instance.svh"

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  int clk_edges;
  int pclk_edges;
  int clk_samples;
  int pclk_samples;
  int unknowns;
  int packet_words;
  int static_words;
  int credits;
  int slave_errors;

  task automatic report(string name);
    unknowns++;
    if (unknowns <= 20) $display("XCHECK unknown %s at %0.3f ns", name, $realtime);
  endtask

  // checkers, from the end of the minimum reset on
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= 16) begin
      clk_samples++;
      for (int port = 0; port < 16; port++) begin
        if ($isunknown(tx_credit[port][4])) report($sformatf("tx_credit[%0d] valid", port));
        if ($isunknown(tx_word[port][33:32])) report($sformatf("tx_word[%0d] type", port));
      end
      for (int chain = 0; chain < 15; chain++) begin
        if ($isunknown(scan_out[chain])) report($sformatf("scan_out[%0d]", chain));
      end
      for (int port = 0; port < 16; port++) begin
        if (tx_word[port][33:32] === 2'b10) packet_words++;
        if (tx_word[port][33:32] === 2'b01) static_words++;
        if (tx_credit[port][4] === 1'b1) credits++;
      end
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges >= 8) begin
      pclk_samples++;
      if ($isunknown(apb_pready)) report("apb_pready");
      if ($isunknown(apb_pslverr)) report("apb_pslverr");
      if ($isunknown(scan_out[15])) report("scan_out[15]");
      if (apb_pready === 1'b1 && apb_pslverr === 1'b1 && apb_penable) slave_errors++;
    end
  end

  // rx traffic
  bit traffic_on;
  bit static_on;

  always @(negedge clk) begin
    for (int port = 0; port < 16; port++) begin
      logic [1:0] kind;
      logic [31:0] data;
      kind = traffic_on ? 2'($urandom_range(0, 3)) : 2'b00;
      if (kind == 2'b01 && !static_on) kind = 2'b10;
      data = $urandom;
      rx_word[port] <= {kind, data};
      rx_credit[port] <= traffic_on ? {1'($urandom_range(0, 1)), 4'($urandom)} : 5'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 200) begin
        $display("XCHECK access to 0x%03h hangs", address);
        unknowns++;
        break;
      end
    end while (apb_pready !== 1'b1);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int seed;
    logic [15:0] entry [4];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int port = 0; port < 16; port++) begin
      rx_word[port] = '0;
      rx_credit[port] = '0;
    end

    // both resets for their minimum length, then released
    wait (clk_edges >= 16 && pclk_edges >= 8);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(posedge clk);

    // packets with the schedule stopped
    traffic_on = 1'b1;
    repeat (300) @(posedge clk);

    // two table words of every output cover a step of 8 slots
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h004, STEP_LENGTH);
    for (int output_port = 0; output_port < 16; output_port++) begin
      for (int word = 0; word < 2; word++) begin
        for (int k = 0; k < 4; k++) entry[k] = 16'($urandom);
        apb_access(1'b1, 12'h020, {entry[1], entry[0]});
        apb_access(1'b1, 12'h024, {entry[3], entry[2]});
        apb_access(1'b1, 12'h028, {1'b1, 19'b0, 4'(output_port), 8'(word)});
      end
    end
    apb_access(1'b0, 12'h028, {20'b0, 4'd3, 8'd1});
    apb_access(1'b0, 12'h020, '0);
    apb_access(1'b1, 12'h0fc, '1);

    // schedule running with static and packet traffic
    static_on = 1'b1;
    apb_access(1'b1, 12'h000, 32'h1);
    for (int step = 0; step < 40; step++) begin
      @(negedge clk);
      step_sync = 1'b1;
      @(negedge clk);
      step_sync = 1'b0;
      repeat ($urandom_range(4, 12)) @(negedge clk);
    end
    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b1, 12'h004, 32'd4);
    apb_access(1'b1, 12'h000, 32'h0);
    apb_access(1'b0, 12'h00c, '0);
    repeat (50) @(posedge clk);

    $display("XCHECK clk samples %0d pclk samples %0d unknown %0d", clk_samples, pclk_samples, unknowns);
    $display("XCHECK seen %0d packet words, %0d static words, %0d credits, %0d slave errors",
             packet_words, static_words, credits, slave_errors);

    // a run that moved nothing proves nothing
    if (packet_words == 0 || static_words == 0 || credits == 0 || slave_errors == 0) begin
      $display("XCHECK traffic missing");
      unknowns++;
    end
    if (unknowns != 0 || clk_samples == 0 || pclk_samples == 0) begin
      $display("XCHECK FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
