module empty_queue_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef NTS_TSI_DEPTH
  localparam int DEPTH = `NTS_TSI_DEPTH;
`else
  localparam int DEPTH = 18;
`endif

  localparam int PORTS = 16;
  localparam real CLK_PERIOD = 0.714;
  localparam real PCLK_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 50000.0;
  localparam int ERROR_LIMIT = 20;

  // rx sample edge to the cycle on the tx pins, and to the tx credit one cycle earlier
  localparam int FLIT_LATENCY = 7;
  localparam int CREDIT_LATENCY = 6;
  localparam int LOST_AFTER = 32;
  localparam int CREDIT_RETURN_DELAY = 3;
  localparam int GAPS = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic step_sync = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [33:0] rx_word [PORTS];
  logic [4:0] rx_credit [PORTS];
  wire [33:0] tx_word [PORTS];
  wire [4:0] tx_credit [PORTS];

  nts #(.TSI_DEPTH(DEPTH)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .step_sync(step_sync),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cluster00_rx_word(rx_word[0]),
    .cluster00_rx_credit(rx_credit[0]),
    .cluster00_tx_word(tx_word[0]),
    .cluster00_tx_credit(tx_credit[0]),
    .cluster01_rx_word(rx_word[1]),
    .cluster01_rx_credit(rx_credit[1]),
    .cluster01_tx_word(tx_word[1]),
    .cluster01_tx_credit(tx_credit[1]),
    .cluster02_rx_word(rx_word[2]),
    .cluster02_rx_credit(rx_credit[2]),
    .cluster02_tx_word(tx_word[2]),
    .cluster02_tx_credit(tx_credit[2]),
    .cluster03_rx_word(rx_word[3]),
    .cluster03_rx_credit(rx_credit[3]),
    .cluster03_tx_word(tx_word[3]),
    .cluster03_tx_credit(tx_credit[3]),
    .cluster04_rx_word(rx_word[4]),
    .cluster04_rx_credit(rx_credit[4]),
    .cluster04_tx_word(tx_word[4]),
    .cluster04_tx_credit(tx_credit[4]),
    .cluster05_rx_word(rx_word[5]),
    .cluster05_rx_credit(rx_credit[5]),
    .cluster05_tx_word(tx_word[5]),
    .cluster05_tx_credit(tx_credit[5]),
    .cluster06_rx_word(rx_word[6]),
    .cluster06_rx_credit(rx_credit[6]),
    .cluster06_tx_word(tx_word[6]),
    .cluster06_tx_credit(tx_credit[6]),
    .cluster07_rx_word(rx_word[7]),
    .cluster07_rx_credit(rx_credit[7]),
    .cluster07_tx_word(tx_word[7]),
    .cluster07_tx_credit(tx_credit[7]),
    .cluster08_rx_word(rx_word[8]),
    .cluster08_rx_credit(rx_credit[8]),
    .cluster08_tx_word(tx_word[8]),
    .cluster08_tx_credit(tx_credit[8]),
    .cluster09_rx_word(rx_word[9]),
    .cluster09_rx_credit(rx_credit[9]),
    .cluster09_tx_word(tx_word[9]),
    .cluster09_tx_credit(tx_credit[9]),
    .cluster10_rx_word(rx_word[10]),
    .cluster10_rx_credit(rx_credit[10]),
    .cluster10_tx_word(tx_word[10]),
    .cluster10_tx_credit(tx_credit[10]),
    .cluster11_rx_word(rx_word[11]),
    .cluster11_rx_credit(rx_credit[11]),
    .cluster11_tx_word(tx_word[11]),
    .cluster11_tx_credit(tx_credit[11]),
    .link12_rx_word(rx_word[12]),
    .link12_rx_credit(rx_credit[12]),
    .link12_tx_word(tx_word[12]),
    .link12_tx_credit(tx_credit[12]),
    .link13_rx_word(rx_word[13]),
    .link13_rx_credit(rx_credit[13]),
    .link13_tx_word(tx_word[13]),
    .link13_tx_credit(tx_credit[13]),
    .link14_rx_word(rx_word[14]),
    .link14_rx_credit(rx_credit[14]),
    .link14_tx_word(tx_word[14]),
    .link14_tx_credit(tx_credit[14]),
    .link15_rx_word(rx_word[15]),
    .link15_rx_credit(rx_credit[15]),
    .link15_tx_word(tx_word[15]),
    .link15_tx_credit(tx_credit[15])
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  typedef struct {
    int source;
    int target;
    logic [33:0] expected;
    longint sample_edge;
    bit seen;
    bit reported;
  } flit_t;

  typedef struct {
    int port;
    logic [3:0] queue;
    longint due;
  } credit_t;

  flit_t flits [$];
  credit_t returns [$];
  logic [33:0] plan_word [PORTS];
  bit plan_valid [PORTS];
  longint edge_count;
  bit checking;
  int errors;
  string first_error;
  int flits_sent;
  int flits_seen;
  int serial;
  bit finished;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("EMPTY-QUEUE ERROR edge %0d: %s", edge_count, message);
  endfunction

  // edge n is the n-th rising edge, and the bench drives and checks in the low half of cycle n
  always @(posedge clk)
    edge_count++;

  always @(negedge clk) begin
    if (checking) begin
      check_words();
      check_credits();
      check_lost();
    end
    drive_inputs();
  end

  function automatic void expect_flit(int source, logic [33:0] word, longint sample_edge);
    flit_t flit;
    flit.source = source;
    flit.target = word[31:28];
    flit.expected = {2'b10, word[27:24], word[23:20], 4'(source), word[19:0]};
    flit.sample_edge = sample_edge;
    flit.seen = 0;
    flit.reported = 0;
    flits.push_back(flit);
    flits_sent++;
  endfunction

  function automatic void drive_inputs();
    credit_t waiting [$];
    for (int p = 0; p < PORTS; p++) begin
      rx_word[p] = '0;
      rx_credit[p] = '0;
      if (plan_valid[p]) begin
        rx_word[p] = plan_word[p];
        plan_valid[p] = 0;
        expect_flit(p, plan_word[p], edge_count + 1);
      end
    end

    // the neighbour frees its queue a few cycles after the flit arrives
    foreach (returns[k]) begin
      if (returns[k].due <= edge_count && rx_credit[returns[k].port] == '0)
        rx_credit[returns[k].port] = {1'b1, returns[k].queue};
      else
        waiting.push_back(returns[k]);
    end
    returns = waiting;
  endfunction

  function automatic void check_words();
    for (int o = 0; o < PORTS; o++) begin
      logic [33:0] seen;
      int index;
      seen = tx_word[o];
      if (seen === 34'd0)
        continue;
      index = -1;
      foreach (flits[k]) begin
        if (!flits[k].seen && flits[k].target == o) begin
          index = k;
          break;
        end
      end
      // the neighbour returns a credit for every flit that it takes
      if (seen[33:32] === 2'b10)
        returns.push_back('{o, seen[31:28], edge_count + CREDIT_RETURN_DELAY});
      if (seen[33:32] !== 2'b10 || index < 0) begin
        fail($sformatf("output %0d carries %h with no flit due", o, seen));
        continue;
      end
      flits[index].seen = 1;
      if (seen !== flits[index].expected) begin
        fail($sformatf("output %0d carries %h, expected %h from input %0d sampled at edge %0d",
                       o, seen, flits[index].expected, flits[index].source, flits[index].sample_edge));
      end else begin
        longint latency;
        latency = edge_count - flits[index].sample_edge;
        flits_seen++;
        $display("EMPTY-QUEUE latency %0d %0d %0d", flits[index].source, o, latency);
        if (latency != FLIT_LATENCY)
          fail($sformatf("flit %h from input %0d left output %0d after %0d cycles, expected %0d",
                         seen, flits[index].source, o, latency, FLIT_LATENCY));
      end
    end
  endfunction

  function automatic void check_credits();
    for (int p = 0; p < PORTS; p++) begin
      logic [4:0] expected;
      logic [4:0] seen;
      expected = '0;
      foreach (flits[k])
        if (flits[k].source == p && flits[k].sample_edge + CREDIT_LATENCY == edge_count)
          expected = {1'b1, 4'(flits[k].target)};
      seen = tx_credit[p];
      if (seen !== expected)
        fail($sformatf("tx credit of input %0d is %b, expected %b", p, seen, expected));
    end
  endfunction

  function automatic void check_lost();
    foreach (flits[k]) begin
      if (!flits[k].seen && !flits[k].reported && edge_count > flits[k].sample_edge + FLIT_LATENCY + LOST_AFTER) begin
        fail($sformatf("flit %h from input %0d sampled at edge %0d never left output %0d",
                       flits[k].expected, flits[k].source, flits[k].sample_edge, flits[k].target));
        flits[k].reported = 1;
      end
    end
  endfunction

  function automatic int flits_pending();
    int count;
    count = 0;
    foreach (flits[k])
      if (!flits[k].seen && !flits[k].reported)
        count++;
    return count;
  endfunction

  // route nibbles and payload differ from flit to flit, so stale queue data never matches
  function automatic void plan_flit(int source, int target);
    logic [3:0] next_hop;
    logic [3:0] third;
    next_hop = 4'(serial * 7 + 15);
    third = 4'(serial * 11);
    plan_word[source] = {2'b10, 4'(target), next_hop, third, 4'h9, 8'(serial), 4'(source), 4'(target)};
    plan_valid[source] = 1;
    serial++;
  endfunction

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((flits_pending() > 0 || returns.size() > 0) && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit served);
    int waited;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    served = 0;
    data = 'x;
    waited = 0;
    forever begin
      @(posedge pclk);
      waited++;
      if (apb_pready === 1'b1) begin
        served = (apb_pslverr === 1'b0);
        data = apb_prdata;
        break;
      end
      if (waited > 200)
        break;
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic expect_zero(input logic [11:0] address, input string name);
    logic [31:0] data;
    bit served;
    apb_read(address, data, served);
    if (!served)
      fail($sformatf("APB read of %s (%h) is not served", name, address));
    else if (data !== '0)
      fail($sformatf("%s reads %h, expected 0", name, data));
  endtask

  task automatic verdict();
    if (finished)
      return;
    finished = 1;
    checking = 0;
    if (errors == 0 && flits_sent > 0 && flits_seen == flits_sent) begin
      $display("EMPTY-QUEUE PASS");
    end else begin
      if (errors == 0)
        first_error = $sformatf("%0d of %0d flits seen", flits_seen, flits_sent);
      $error("empty queue bench failed with %0d errors", errors);
      $display("EMPTY-QUEUE FAIL: %s", first_error);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog, the bench still runs after %0.0f ns", WATCHDOG_NS));
    verdict();
  end

  initial begin
    logic [31:0] id;
    bit served;
    longint release_edge;

    for (int p = 0; p < PORTS; p++) begin
      rx_word[p] = '0;
      rx_credit[p] = '0;
      plan_valid[p] = 0;
    end

    // both resets, longer than 16 clk and 8 pclk edges
    repeat (10) @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
    release_edge = edge_count + 1;
    checking = 1;
    while (edge_count < release_edge + 20)
      @(posedge clk);

    // run stays 0, so every slot is idle for packets and no table is loaded
    for (int i = 0; i < PORTS; i++) begin
      plan_flit(i, (5 * i + 3) % PORTS);
      @(posedge clk);
      wait_idle();
    end

    // a second flit gap cycles behind the first, into the same queue
    // At gap 1 the flits come back to back. At gap 7 the queue is empty in exactly one
    // cycle, because the first flit's grant takes its count to 0 one edge before the
    // second flit is written.
    for (int gap = 1; gap <= GAPS; gap++) begin
      int source;
      int target;
      source = (3 * gap + 1) % PORTS;
      target = (source + 2 * gap + 5) % PORTS;
      $display("EMPTY-QUEUE case gap %0d input %0d output %0d", gap, source, target);
      plan_flit(source, target);
      repeat (gap) @(posedge clk);
      plan_flit(source, target);
      @(posedge clk);
      wait_idle();
    end

    // nothing dropped and no credit beyond 8
    repeat (8) @(posedge pclk);
    apb_read(12'h018, id, served);
    if (served)
      $display("EMPTY-QUEUE ID %h", id);
    else
      fail("APB read of ID (018) is not served");
    expect_zero(12'h010, "DROP_ERR");
    expect_zero(12'h00C, "CREDIT_ERR");
    verdict();
  end

endmodule
