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

  // A queue's count falls at the edge that puts its flit on the tx pins, one cycle after its tx
  // credit, so its read clock makes its last edge there. The settle cycles are margin only.
  localparam int IDLE_SETTLE = 4;
  localparam int IDLE_CYCLES = 48;
  localparam int WINDOWS = 1 + PORTS + GAPS + PORTS + 1;
  localparam logic [11:0] TABLE_CMD = 12'h028;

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

  // gated sram clocks at the macro pins
  wire [PORTS-1:0] slot_clock;
  wire [PORTS-1:0] read_clock;
  wire [PORTS-1:0] write_clock;

`define SRAM_CLOCKS(port, input_name, output_name) \
  assign slot_clock[port] = dut.output_name.u_slot_ram.u_macro.clk; \
  assign read_clock[port] = dut.input_name.u_voq_ram.u_macro.rclk; \
  assign write_clock[port] = dut.input_name.u_voq_ram.u_macro.wclk;

  `SRAM_CLOCKS(0, u_input_00, u_output_00)
  `SRAM_CLOCKS(1, u_input_01, u_output_01)
  `SRAM_CLOCKS(2, u_input_02, u_output_02)
  `SRAM_CLOCKS(3, u_input_03, u_output_03)
  `SRAM_CLOCKS(4, u_input_04, u_output_04)
  `SRAM_CLOCKS(5, u_input_05, u_output_05)
  `SRAM_CLOCKS(6, u_input_06, u_output_06)
  `SRAM_CLOCKS(7, u_input_07, u_output_07)
  `SRAM_CLOCKS(8, u_input_08, u_output_08)
  `SRAM_CLOCKS(9, u_input_09, u_output_09)
  `SRAM_CLOCKS(10, u_input_10, u_output_10)
  `SRAM_CLOCKS(11, u_input_11, u_output_11)
  `SRAM_CLOCKS(12, u_input_12, u_output_12)
  `SRAM_CLOCKS(13, u_input_13, u_output_13)
  `SRAM_CLOCKS(14, u_input_14, u_output_14)
  `SRAM_CLOCKS(15, u_input_15, u_output_15)

`undef SRAM_CLOCKS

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

  // an X on a gated clock counts as an edge too
  longint slot_edges [PORTS];
  longint read_edges [PORTS];
  longint write_edges [PORTS];
  longint slot_mark [PORTS];
  longint read_mark [PORTS];
  longint write_mark [PORTS];
  string window_name;
  longint window_edge;
  int windows;
  longint idle_cycles;
  longint idle_slot;
  longint idle_read;
  longint idle_write;
  int busy_flits;
  longint busy_read;
  longint busy_write;
  int busy_commands;
  longint busy_slot;

  for (genvar p = 0; p < PORTS; p++) begin : g_edges
    always @(posedge slot_clock[p])
      slot_edges[p]++;
    always @(posedge read_clock[p])
      read_edges[p]++;
    always @(posedge write_clock[p])
      write_edges[p]++;
  end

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

  function automatic int flits_in_flight();
    int count;
    count = flits_pending();
    foreach (plan_valid[p])
      if (plan_valid[p])
        count++;
    return count;
  endfunction

  task automatic wait_flits();
    int guard;
    guard = 0;
    while (flits_pending() > 0 && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    repeat (IDLE_SETTLE) @(posedge clk);
  endtask

  task automatic wait_returns();
    int guard;
    guard = 0;
    while (returns.size() > 0 && guard < 200) begin
      @(posedge clk);
      guard++;
    end
  endtask

  function automatic void set_marks();
    slot_mark = slot_edges;
    read_mark = read_edges;
    write_mark = write_edges;
  endfunction

  // busy stretch since the last window
  function automatic void check_busy(string name, int source, int written, int target);
    for (int p = 0; p < PORTS; p++) begin
      longint slot_count;
      longint read_count;
      longint write_count;
      slot_count = slot_edges[p] - slot_mark[p];
      read_count = read_edges[p] - read_mark[p];
      write_count = write_edges[p] - write_mark[p];
      if (p == source) begin
        if (write_count != written)
          fail($sformatf("%s: wclk of input %0d has %0d edges for %0d flits written", name, p, write_count, written));
        if (read_count < written)
          fail($sformatf("%s: rclk of input %0d has %0d edges for %0d flits read", name, p, read_count, written));
        busy_flits += written;
        busy_read += read_count;
        busy_write += write_count;
      end else begin
        if (read_count != 0)
          fail($sformatf("%s: rclk of idle input %0d has %0d edges", name, p, read_count));
        if (write_count != 0)
          fail($sformatf("%s: wclk of idle input %0d has %0d edges", name, p, write_count));
      end
      if (p == target) begin
        if (slot_count < 1)
          fail($sformatf("%s: slot clock of output %0d has no edge for its table command", name, p));
        busy_commands++;
        busy_slot += slot_count;
      end else if (slot_count != 0) begin
        fail($sformatf("%s: slot clock of idle output %0d has %0d edges", name, p, slot_count));
      end
    end
  endfunction

  // windows open and close in the low half of clk, away from the gated edges
  function automatic void open_window(string name);
    if (flits_in_flight() > 0)
      fail($sformatf("idle window %s opens with %0d flits in flight", name, flits_in_flight()));
    window_name = name;
    window_edge = edge_count;
    set_marks();
  endfunction

  function automatic void close_window();
    longint cycles;
    cycles = edge_count - window_edge;
    if (cycles < IDLE_CYCLES)
      fail($sformatf("idle window %s lasts %0d cycles, expected at least %0d", window_name, cycles, IDLE_CYCLES));
    for (int p = 0; p < PORTS; p++) begin
      longint slot_count;
      longint read_count;
      longint write_count;
      slot_count = slot_edges[p] - slot_mark[p];
      read_count = read_edges[p] - read_mark[p];
      write_count = write_edges[p] - write_mark[p];
      if (slot_count != 0)
        fail($sformatf("idle window %s: slot clock of output %0d has %0d edges in %0d cycles",
                       window_name, p, slot_count, cycles));
      if (read_count != 0)
        fail($sformatf("idle window %s: rclk of input %0d has %0d edges in %0d cycles",
                       window_name, p, read_count, cycles));
      if (write_count != 0)
        fail($sformatf("idle window %s: wclk of input %0d has %0d edges in %0d cycles",
                       window_name, p, write_count, cycles));
      idle_slot += slot_count;
      idle_read += read_count;
      idle_write += write_count;
    end
    windows++;
    idle_cycles += cycles;
    set_marks();
  endfunction

  task automatic idle_window(string name);
    open_window(name);
    repeat (IDLE_CYCLES) @(negedge clk);
    close_window();
  endtask

  // the next case plans its flits in the high half of clk, as drive_inputs runs at negedge
  task automatic finish_case(string name, int source, int written);
    wait_flits();
    @(negedge clk);
    check_busy(name, source, written, -1);
    idle_window(name);
    wait_returns();
    @(posedge clk);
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

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit served);
    int waited;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    served = 0;
    waited = 0;
    forever begin
      @(posedge pclk);
      waited++;
      if (apb_pready === 1'b1) begin
        served = (apb_pslverr === 1'b0);
        break;
      end
      if (waited > 200)
        break;
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // table read command
  task automatic table_read(int target);
    string name;
    bit served;
    name = $sformatf("table %0d", target);
    apb_write(TABLE_CMD, {20'd0, 4'(target), 8'(target * 13)}, served);
    if (!served)
      fail($sformatf("table read of output %0d is not served", target));
    @(negedge clk);
    check_busy(name, -1, 0, target);
    idle_window(name);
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
    $display("EMPTY-QUEUE idle slot %0d", idle_slot);
    $display("EMPTY-QUEUE idle rclk %0d", idle_read);
    $display("EMPTY-QUEUE idle wclk %0d", idle_write);
    $display("EMPTY-QUEUE windows %0d cycles %0d", windows, idle_cycles);
    $display("EMPTY-QUEUE busy wclk %0d rclk %0d flits %0d", busy_write, busy_read, busy_flits);
    $display("EMPTY-QUEUE busy slot %0d commands %0d", busy_slot, busy_commands);
    if (errors == 0 && flits_sent > 0 && flits_seen == flits_sent && windows == WINDOWS) begin
      $display("EMPTY-QUEUE PASS");
    end else begin
      if (errors == 0 && flits_seen != flits_sent)
        first_error = $sformatf("%0d of %0d flits seen", flits_seen, flits_sent);
      else if (errors == 0)
        first_error = $sformatf("%0d of %0d idle windows run", windows, WINDOWS);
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
    @(negedge clk);
    idle_window("reset");
    @(posedge clk);

    // run stays 0, so every slot is idle for packets and no table is loaded
    for (int i = 0; i < PORTS; i++) begin
      plan_flit(i, (5 * i + 3) % PORTS);
      @(posedge clk);
      finish_case($sformatf("flit %0d", i), i, 1);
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
      finish_case($sformatf("gap %0d", gap), source, 2);
    end

    // one table read per output
    for (int o = 0; o < PORTS; o++)
      table_read(o);

    // nothing dropped and no credit beyond 8, and register reads leave the srams alone
    @(negedge clk);
    check_busy("registers", -1, 0, -1);
    open_window("registers");
    repeat (8) @(posedge pclk);
    apb_read(12'h018, id, served);
    if (served)
      $display("EMPTY-QUEUE ID %h", id);
    else
      fail("APB read of ID (018) is not served");
    expect_zero(12'h010, "DROP_ERR");
    expect_zero(12'h00C, "CREDIT_ERR");
    @(negedge clk);
    close_window();
    verdict();
  end

endmodule
