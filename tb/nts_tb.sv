module nts_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nts_model_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int APB_TIMEOUT = 200;

  real period_ns;
  real pclk_period_ns;
  string test_name;
  int seed;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic step_sync;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  word_t rx_word [PORTS];
  logic [4:0] rx_credit [PORTS];
  wire [33:0] tx_word [PORTS];
  wire [4:0] tx_credit [PORTS];

  // The depth is set only when the compile line gives it, because sign-off also builds this
  // bench on netlists, which have no parameter.
`ifdef NTS_TSI_DEPTH
  nts #(.TSI_DEPTH(`NTS_TSI_DEPTH)) dut (
`else
  nts dut (
`endif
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

  nts_model model = new();

  // bench state
  int errors;
  int mismatches;
  bit running;
  longint release_edge;
  longint pclk_count;
  longint p_edge;
  bit presetn_high;

  // traffic settings
  bit packets_on [PORTS];
  logic [15:0] dest_mask [PORTS];
  int load_pct;
  int stray_static_pct;
  int reserved_pct;
  int missing_static_pct;
  int credit_mode [PORTS];
  int credit_return_pct;
  int sync_period;
  int sync_countdown;
  int sync_gaps [$];
  longint syncs_sent;
  bit sync_force;
  word_t force_word [PORTS];
  bit force_word_valid [PORTS];
  int force_queue [PORTS];
  int force_next_hop [PORTS];
  int force_third [PORTS];
  bit force_ignored [PORTS];
  logic [4:0] force_credit [PORTS];
  logic [19:0] flit_number [PORTS];

  // neighbours and scoreboard
  int up_credit [PORTS][16];
  int down_occupancy [PORTS][16];
  int down_pending [PORTS][$];
  logic [31:0] flow_fifo [PORTS * 16][$];
  longint flow_time [PORTS * 16][$];
  longint flow_wait_max [PORTS * 16];
  int flow_delivered [PORTS * 16];

  // figures
  bit measuring;
  longint measure_cycles;
  longint idle_slots [PORTS];
  longint packets_out [PORTS];
  longint static_out [PORTS];
  longint static_in [PORTS];
  int static_moved;
  int latency_seen [PORTS * 16];
  int latency_min;
  int latency_max;

  // schedule being built
  logic [15:0] schedule [PORTS][1024];
  logic [63:0] loaded_word [PORTS][256];
  bit loaded_known [PORTS][256];

  // own generator, so that every simulator draws the same stimulus from one seed
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int high, int low = 0);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR [%s] edge %0d: %s", test_name, model.cycle, message);
  endfunction

  // model steps on the rising edge, bench checks and drives on the falling edge
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      model.in_rx_word[p] = rx_word[p];
      model.in_rx_credit[p] = rx_credit[p];
    end
    model.in_step_sync = step_sync;
    model.in_rst_n = rst_n;
    model.step();
  end

  always @(posedge pclk) begin
    pclk_count++;
    if (presetn === 1'b1 && !presetn_high)
      p_edge = pclk_count;
    presetn_high = (presetn === 1'b1);
  end

  always @(negedge clk) begin
    if (running) begin
      check_outputs();
      observe_outputs();
      drive_inputs(model.cycle + 1);
    end
  end

  function automatic void check_outputs();
    if (!model.known)
      return;
    if (model.unspecified_used) begin
      fail({"stimulus reaches a state that the specification leaves open: ", model.unspecified_note});
      model.unspecified_used = 0;
    end
    // scan_out is not checked: the RTL ties it low, but after scan stitching the chains
    // drive it, and its value outside the shift mode is left open by the specification.
    for (int p = 0; p < PORTS; p++) begin
      word_t expected;
      word_t seen;
      logic [4:0] expected_credit;
      logic [4:0] seen_credit;
      expected = model.tx[p];
      seen = tx_word[p];
      if (seen !== expected) begin
        mismatches++;
        if (expected[33:32] == TYPE_STATIC || seen[33:32] == TYPE_STATIC)
          static_moved++;
        fail($sformatf("tx word of port %0d is %h, expected %h (slot %0d)", p, seen, expected, model.tx_slot));
      end
      expected_credit = model.txc[p];
      seen_credit = tx_credit[p];
      if (seen_credit[4] !== expected_credit[4] || (expected_credit[4] && seen_credit[3:0] !== expected_credit[3:0])) begin
        mismatches++;
        fail($sformatf("tx credit of port %0d is %h, expected %h", p, seen_credit, expected_credit));
      end
    end
  endfunction

  function automatic void observe_outputs();
    longint now;
    if (!model.known)
      return;
    now = model.cycle;
    for (int o = 0; o < PORTS; o++) begin
      word_t seen;
      seen = tx_word[o];
      if (measuring)
        idle_slots[o] += model.tx_slot_idle[o];
      if (seen[33:32] === TYPE_PACKET) begin
        int source;
        int flow;
        source = seen[23:20];
        flow = source * 16 + o;
        if (flow_fifo[flow].size() == 0) begin
          fail($sformatf("flit %h at output %0d was never sent by input %0d", seen, o, source));
        end else begin
          word_t expected;
          expected = route_shift({TYPE_PACKET, flow_fifo[flow][0]}, source);
          if (seen !== expected)
            fail($sformatf("flit %h at output %0d out of order or lost, next of its flow is %h", seen, o, expected));
          if (now - flow_time[flow][0] > flow_wait_max[flow])
            flow_wait_max[flow] = now - flow_time[flow][0];
          void'(flow_fifo[flow].pop_front());
          void'(flow_time[flow].pop_front());
          flow_delivered[flow]++;
        end
        if (!model.tx_slot_idle[o])
          fail($sformatf("flit at output %0d in a slot that the schedule uses", o));
        if (rst_n === 1'b1) begin
          down_occupancy[o][seen[31:28]]++;
          if (down_occupancy[o][seen[31:28]] > CREDIT_MAX)
            fail($sformatf("output %0d sent a flit for next-hop queue %0d without a credit", o, seen[31:28]));
          down_pending[o].push_back(int'(seen[31:28]));
        end
        if (measuring)
          packets_out[o]++;
      end
      if (seen[33:32] === TYPE_STATIC) begin
        if (measuring)
          static_out[o]++;
        if (test_name == "latency") begin
          int pair;
          int latency;
          pair = seen[31:28] * 16 + o;
          latency = int'((now + 1 - longint'(seen[27:0])) & 28'hfffffff);
          latency_seen[pair]++;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      logic [4:0] credit;
      credit = tx_credit[i];
      if (credit[4] === 1'b1 && rst_n === 1'b1) begin
        up_credit[i][credit[3:0]]++;
        if (up_credit[i][credit[3:0]] > CREDIT_MAX)
          fail($sformatf("input %0d returned a credit for queue %0d that it never took", i, credit[3:0]));
      end
    end
    if (measuring)
      measure_cycles++;
  endfunction

  function automatic word_t make_flit(int input_port, int queue, int next_hop, int third);
    logic [31:0] data;
    data[31:28] = queue[3:0];
    data[27:24] = (next_hop < 0) ? 4'(random_range(15)) : next_hop[3:0];
    data[23:20] = (third < 0) ? 4'(random_range(15)) : third[3:0];
    data[19:0] = flit_number[input_port];
    flit_number[input_port]++;
    return {TYPE_PACKET, data};
  endfunction

  function automatic void account_flit(int input_port, word_t flit, longint sample_edge);
    int queue;
    queue = flit[31:28];
    flow_fifo[input_port * 16 + queue].push_back(flit[31:0]);
    flow_time[input_port * 16 + queue].push_back(sample_edge);
    up_credit[input_port][queue]--;
  endfunction

  function automatic void drive_inputs(longint sample_edge);
    bit static_source [PORTS];
    bit link_ready;
    link_ready = (rst_n === 1'b1) && sample_edge >= release_edge + 6;
    for (int i = 0; i < PORTS; i++)
      static_source[i] = 0;
    for (int o = 0; o < PORTS; o++) begin
      logic [15:0] entry;
      entry = model.entry_at(o, sample_edge + 5);
      if (entry[15])
        static_source[entry[14:11]] = 1;
    end

    for (int i = 0; i < PORTS; i++) begin
      word_t word;
      word = '0;
      if (force_word_valid[i]) begin
        word = force_word[i];
        force_word_valid[i] = 0;
      end else if (force_queue[i] >= 0) begin
        word = make_flit(i, force_queue[i], force_next_hop[i], force_third[i]);
        if (!force_ignored[i])
          account_flit(i, word, sample_edge);
        force_queue[i] = -1;
        force_ignored[i] = 0;
      end else if (static_source[i] && (random_range(99) >= missing_static_pct)) begin
        word = {TYPE_STATIC, i[3:0], sample_edge[27:0]};
        if (measuring)
          static_in[i]++;
      end else if (link_ready && random_range(99) < stray_static_pct) begin
        word = {TYPE_STATIC, i[3:0], 28'hfffffff};
      end else if (link_ready && random_range(99) < reserved_pct) begin
        word = {2'b11, 32'(random_word())};
      end else if (link_ready && packets_on[i] && random_range(99) < load_pct) begin
        int choices [$];
        for (int q = 0; q < 16; q++)
          if (dest_mask[i][q] && up_credit[i][q] > 0)
            choices.push_back(q);
        if (choices.size() > 0) begin
          word = make_flit(i, choices[random_range(choices.size() - 1)], -1, -1);
          account_flit(i, word, sample_edge);
        end
      end
      rx_word[i] = word;
    end

    for (int o = 0; o < PORTS; o++) begin
      rx_credit[o] = '0;
      if (force_credit[o][4]) begin
        rx_credit[o] = force_credit[o];
        force_credit[o] = '0;
      end else if (rst_n === 1'b1 && down_pending[o].size() > 0 && credit_mode[o] != 1
                   && (credit_mode[o] == 0 || random_range(99) < credit_return_pct)) begin
        int queue;
        queue = down_pending[o].pop_front();
        down_occupancy[o][queue]--;
        rx_credit[o] = {1'b1, queue[3:0]};
      end
    end

    step_sync = 0;
    if (sync_force) begin
      step_sync = 1;
      sync_force = 0;
    end else if (sync_period > 0) begin
      if (sync_countdown == 0) begin
        step_sync = 1;
        sync_countdown = ((sync_gaps.size() > 0) ? sync_gaps.pop_front() : sync_period) - 1;
      end else begin
        sync_countdown--;
      end
    end
    syncs_sent += step_sync;
  endfunction

  function automatic void neighbours_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < 16; q++) begin
        up_credit[p][q] = CREDIT_MAX;
        down_occupancy[p][q] = 0;
      end
      down_pending[p].delete();
      force_word_valid[p] = 0;
      force_queue[p] = -1;
      force_ignored[p] = 0;
      force_credit[p] = '0;
    end
    sync_period = 0;
    sync_gaps.delete();
    traffic_off();
  endfunction

  function automatic void clear_flows();
    for (int f = 0; f < PORTS * 16; f++) begin
      flow_fifo[f].delete();
      flow_time[f].delete();
    end
  endfunction

  function automatic void traffic_off();
    for (int i = 0; i < PORTS; i++)
      packets_on[i] = 0;
    stray_static_pct = 0;
    reserved_pct = 0;
  endfunction

  function automatic void traffic_uniform(int first, int last, logic [15:0] mask);
    for (int i = 0; i < PORTS; i++) begin
      packets_on[i] = (i >= first && i <= last);
      dest_mask[i] = mask;
    end
    load_pct = 100;
  endfunction

  function automatic void credits_at_once();
    for (int o = 0; o < PORTS; o++)
      credit_mode[o] = 0;
  endfunction

  function automatic int flows_pending();
    int total;
    total = 0;
    for (int f = 0; f < PORTS * 16; f++)
      total += flow_fifo[f].size();
    return total;
  endfunction

  function automatic void start_measure();
    measuring = 1;
    measure_cycles = 0;
    for (int p = 0; p < PORTS; p++) begin
      idle_slots[p] = 0;
      packets_out[p] = 0;
      static_out[p] = 0;
      static_in[p] = 0;
    end
    for (int f = 0; f < PORTS * 16; f++)
      flow_delivered[f] = 0;
  endfunction

  task automatic next_cycle(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // apb master, sampling a quarter period before the rising edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit error, output logic [31:0] rdata, output int access_edges,
                              output longint setup_edge);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    setup_edge = pclk_count + 1;
    @(negedge pclk);
    apb_penable = 1;
    access_edges = 0;
    error = 0;
    rdata = '0;
    forever begin
      #(pclk_period_ns / 4.0);
      access_edges++;
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
        fail("apb_pready is unknown during an access");
      if (apb_pready === 1'b1) begin
        error = apb_pslverr;
        rdata = apb_prdata;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
          fail("apb_pslverr is unknown at the end of a transfer");
        break;
      end
      if (access_edges > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never ends", address));
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // every access goes through one server process, so that its code is built once
  localparam int APB_CHECKED = 0;
  localparam int APB_TRY = 1;
  localparam int APB_RAW = 2;

  bit apb_busy;
  realtime apb_released;
  int apb_mode;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_error;
  bit apb_served;
  logic [31:0] apb_rdata;
  int apb_edges;
  longint apb_setup;

  task automatic apb_call(int mode, bit write, logic [11:0] address, logic [31:0] data);
    wait (!apb_busy);
    apb_mode = mode;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_busy = 1;
    wait (!apb_busy);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_call(APB_CHECKED, 1, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_call(APB_CHECKED, 0, address, 0);
  endtask

  // a checked access must match the model, a tried one only when it is served
  initial begin
    apb_busy = 0;
    apb_released = -1.0;
    forever begin
      bit expected_error;
      logic [31:0] expected;
      logic [31:0] mask;
      wait (apb_busy);
      if (apb_mode == APB_CHECKED && $realtime != apb_released)
        @(negedge pclk);
      apb_transfer(apb_request_write, apb_request_address, apb_request_data, apb_error, apb_rdata, apb_edges, apb_setup);
      apb_served = (apb_error === 1'b0);
      if (apb_mode == APB_CHECKED) begin
        model.apb_access(apb_request_write, apb_request_address, apb_request_data, expected_error, expected, mask);
        if (apb_edges < 2)
          fail($sformatf("APB access to %h ends without waiting for the clk domain", apb_request_address));
        if (apb_error !== expected_error)
          fail($sformatf("APB %s of %h ends with pslverr %b, expected %b", apb_request_write ? "write" : "read",
                         apb_request_address, apb_error, expected_error));
        else if (!apb_request_write && !apb_error && ((apb_rdata ^ expected) & mask) != 0)
          fail($sformatf("APB read of %h returns %h, expected %h", apb_request_address, apb_rdata, expected));
        if (!apb_request_write && !apb_error && ^(apb_rdata & mask) === 1'bx)
          fail($sformatf("APB read of %h returns unknown bits %h", apb_request_address, apb_rdata));
      end else if (apb_mode == APB_TRY && apb_served) begin
        model.apb_access(apb_request_write, apb_request_address, apb_request_data, expected_error, expected, mask);
        if (expected_error)
          fail($sformatf("APB access to %h near a reset is served, expected pslverr", apb_request_address));
        else if (!apb_request_write && ((apb_rdata ^ expected) & mask) != 0)
          fail($sformatf("APB read of %h near a reset returns %h, expected %h", apb_request_address, apb_rdata, expected));
      end
      apb_released = $realtime;
      apb_busy = 0;
    end
  end

  task automatic load_tables(int words);
    logic [31:0] data0;
    logic [31:0] data1;
    bit data_known;
    data_known = 0;
    for (int o = 0; o < PORTS; o++) begin
      for (int w = 0; w < words; w++) begin
        logic [63:0] value;
        value = {schedule[o][4 * w + 3], schedule[o][4 * w + 2], schedule[o][4 * w + 1], schedule[o][4 * w]};
        if (loaded_known[o][w] && loaded_word[o][w] == value)
          continue;
        if (!data_known || data0 != value[31:0])
          apb_write(ADDR_TABLE_DATA0, value[31:0]);
        if (!data_known || data1 != value[63:32])
          apb_write(ADDR_TABLE_DATA1, value[63:32]);
        data0 = value[31:0];
        data1 = value[63:32];
        data_known = 1;
        apb_write(ADDR_TABLE_CMD, {1'b1, 19'd0, o[3:0], w[7:0]});
        loaded_word[o][w] = value;
        loaded_known[o][w] = 1;
      end
    end
  endtask

  function automatic void clear_schedule();
    for (int o = 0; o < PORTS; o++)
      for (int s = 0; s < 1024; s++)
        schedule[o][s] = '0;
  endfunction

  task automatic start_schedule(int length);
    apb_write(ADDR_STEP_LEN, length);
    apb_write(ADDR_CTRL, 1);
    next_cycle();
    sync_countdown = 0;
    sync_period = length;
  endtask

  // Let the last step run out into waiting before run is cleared, because the edge at which run falls is not specified.
  task automatic stop_schedule(int length);
    sync_period = 0;
    next_cycle(length + SYNC_DELAY + 8);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_STATUS, 3);
  endtask

  task automatic wait_pref_known();
    int guard;
    guard = 0;
    while (!model.pref_known && guard < 3000) begin
      next_cycle();
      guard++;
    end
    if (!model.pref_known)
      fail("no slot 0 reached while waiting for the schedule");
  endtask

  // one flit from input k to output k sets every round-robin pointer
  task automatic prime_arbiters();
    for (int k = 0; k < PORTS; k++) begin
      force_queue[k] = k;
      force_next_hop[k] = -1;
      force_third[k] = -1;
    end
    next_cycle();
    drain(2000);
  endtask

  task automatic drain(int limit);
    int guard;
    guard = 0;
    while (flows_pending() > 0 && guard < limit) begin
      next_cycle();
      guard++;
    end
    if (flows_pending() > 0)
      fail($sformatf("%0d flits never left the switch", flows_pending()));
    next_cycle(12);
  endtask

  // reset pulses count rising edges of both clocks while low
  task automatic pulse_rst_n(int clk_edges, int pclk_edges, bit with_presetn);
    longint clk_start;
    longint pclk_start;
    @(negedge clk);
    rst_n = 0;
    if (with_presetn)
      presetn = 0;
    neighbours_reset();
    clk_start = model.cycle;
    pclk_start = pclk_count;
    while (model.cycle - clk_start < clk_edges || pclk_count - pclk_start < pclk_edges)
      @(negedge clk);
    rst_n = 1;
    if (with_presetn)
      presetn = 1;
    release_edge = model.cycle + 1;
    clear_flows();
  endtask

  task automatic pulse_presetn(int pclk_edges, int clk_edges);
    longint clk_start;
    longint pclk_start;
    @(negedge pclk);
    presetn = 0;
    clk_start = model.cycle;
    pclk_start = pclk_count;
    while (model.cycle - clk_start < clk_edges || pclk_count - pclk_start < pclk_edges)
      @(negedge pclk);
    presetn = 1;
  endtask

  // checked accesses start once the pclk side and its copy of rst_n are out of reset
  task automatic settle_apb();
    repeat (8) @(negedge pclk);
  endtask

  task automatic first_reset();
    pulse_rst_n(16, 8, 1);
    next_cycle(8);
    settle_apb();
    for (int o = 0; o < PORTS; o++)
      for (int w = 0; w < 256; w++)
        loaded_known[o][w] = 0;
  endtask

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic real fill_pct();
    longint idle_total;
    longint packet_total;
    idle_total = 0;
    packet_total = 0;
    for (int o = 0; o < PORTS; o++) begin
      idle_total += idle_slots[o];
      packet_total += packets_out[o];
    end
    if (idle_total == 0)
      return 0.0;
    return 100.0 * real'(packet_total) / real'(idle_total);
  endfunction

  function automatic void shuffle(ref int values [PORTS]);
    for (int k = 0; k < PORTS; k++)
      values[k] = k;
    for (int k = PORTS - 1; k > 0; k--) begin
      int j;
      int swap;
      j = random_range(k);
      swap = values[k];
      values[k] = values[j];
      values[j] = swap;
    end
  endfunction

  // schedules
  function automatic void schedule_zero();
    clear_schedule();
  endfunction

  function automatic void schedule_half_static(int length);
    clear_schedule();
    for (int s = 0; s < length; s++)
      for (int o = 8; o < PORTS; o++)
        schedule[o][s] = slot_entry(1, o - 8, 31, 1, 31);
  endfunction

  function automatic void schedule_all_pairs();
    clear_schedule();
    for (int s = 0; s < 16; s++)
      for (int o = 0; o < PORTS; o++)
        schedule[o][s] = slot_entry(1, (o + s) % PORTS, 31, 1, 31);
  endfunction

  // every output captures and sends in every slot, each with its own hold
  function automatic void schedule_full_static(int length);
    int permutation [PORTS];
    int hold [PORTS];
    clear_schedule();
    for (int o = 0; o < PORTS; o++)
      hold[o] = random_range(TSI_DEPTH - 1);
    for (int s = 0; s < length; s++) begin
      shuffle(permutation);
      for (int o = 0; o < PORTS; o++) begin
        if (hold[o] == 0)
          schedule[o][s] = slot_entry(1, permutation[o], 31, 1, 31);
        else
          schedule[o][s] = slot_entry(1, permutation[o], s % TSI_DEPTH, 1, (s - hold[o] + length) % TSI_DEPTH);
      end
    end
  endfunction

  // random transfers, 4 to 12 busy outputs per slot, holds inside one step
  function automatic void schedule_random(int length, bit odd_indexes);
    bit capture_used [PORTS][1024];
    bit send_used [PORTS][1024];
    int busy [1024];
    int entry_free [PORTS][TSI_DEPTH];
    int order [PORTS];
    clear_schedule();
    for (int s = 0; s < length; s++)
      busy[s] = 0;
    for (int o = 0; o < PORTS; o++) begin
      for (int s = 0; s < length; s++) begin
        capture_used[o][s] = 0;
        send_used[o][s] = 0;
      end
      for (int e = 0; e < TSI_DEPTH; e++)
        entry_free[o][e] = 0;
    end
    for (int s = 0; s < length; s++) begin
      int target;
      target = random_range(12, 4);
      shuffle(order);
      foreach (order[k]) begin
        int o;
        int source;
        bit placed;
        o = order[k];
        if (busy[s] >= target)
          break;
        if (capture_used[o][s] || send_used[o][s])
          continue;
        source = random_range(PORTS - 1);
        placed = 0;
        if (random_range(3) != 0) begin
          for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
            int hold;
            int entry;
            hold = random_range(TSI_DEPTH - 1, 1);
            entry = random_range(TSI_DEPTH - 1);
            if (s + hold < length && !send_used[o][s + hold] && !capture_used[o][s + hold]
                && busy[s + hold] < 12 && entry_free[o][entry] <= s) begin
              schedule[o][s] = slot_entry(1, source, entry, 0, 0);
              schedule[o][s + hold] = slot_entry(0, 0, 0, 1, entry);
              capture_used[o][s] = 1;
              send_used[o][s + hold] = 1;
              busy[s + hold]++;
              entry_free[o][entry] = s + hold;
              placed = 1;
            end
          end
        end
        if (!placed) begin
          schedule[o][s] = slot_entry(1, source, 31, 1, 31);
          capture_used[o][s] = 1;
          send_used[o][s] = 1;
        end
        busy[s]++;
      end
      // out-of-range indexes make busy slots that store and send nothing
      if (odd_indexes)
        for (int o = 0; o < PORTS; o++)
          if (!capture_used[o][s] && !send_used[o][s] && random_range(15) == 0) begin
            if (random_range(1))
              schedule[o][s] = slot_entry(0, 0, 0, 1, random_range(30, TSI_DEPTH));
            else
              schedule[o][s] = slot_entry(1, random_range(15), random_range(30, TSI_DEPTH), 0, 0);
            capture_used[o][s] = 1;
          end
    end
  endfunction

  // send-only slots with an invalid index: busy for packets, and the output stays idle
  function automatic void schedule_sparse(int length, int busy_pct);
    clear_schedule();
    for (int o = 0; o < PORTS; o++)
      for (int s = 0; s < length; s++)
        if (random_range(99) < busy_pct)
          schedule[o][s] = slot_entry(0, 0, 0, 1, TSI_DEPTH + 2);
  endfunction

  // every table word of every output holds at least one busy slot, so a word that is never loaded shows
  function automatic void schedule_full_step();
    schedule_random(1024, 1);
    for (int o = 0; o < PORTS; o++)
      for (int w = 0; w < 256; w++)
        if ({schedule[o][4 * w + 3], schedule[o][4 * w + 2], schedule[o][4 * w + 1], schedule[o][4 * w]} == '0)
          schedule[o][4 * w + random_range(3)] = slot_entry(0, 0, 0, 1, random_range(30, TSI_DEPTH));
  endfunction

  task automatic run_schedule(int length);
    load_tables((length + 3) / 4);
    start_schedule(length);
  endtask

  // test=workload
  task automatic test_workload();
    real fill [3];
    int length [3];
    length[0] = 4;
    length[1] = 4;
    length[2] = 32;
    first_reset();
    credits_at_once();
    for (int k = 0; k < 3; k++) begin
      case (k)
        0: schedule_zero();
        1: schedule_half_static(length[k]);
        default: schedule_random(length[k], 0);
      endcase
      run_schedule(length[k]);
      if (k == 0) begin
        wait_pref_known();
        prime_arbiters();
      end
      traffic_uniform(k == 1 ? 8 : 0, 15, 16'hffff);
      next_cycle(400);
      start_measure();
      next_cycle(1600);
      measuring = 0;
      fill[k] = fill_pct();
      $display("schedule %0d: packet fill %0.1f%%", k, fill[k]);
      stop_schedule(length[k]);
    end
    traffic_off();
    drain(800);
    figure("packet_fill_pct", fill[0] < fill[1] ? (fill[0] < fill[2] ? fill[0] : fill[2]) : (fill[1] < fill[2] ? fill[1] : fill[2]));
    figure("static_moved_words", static_moved);
  endtask

  // test=latency
  task automatic test_latency();
    first_reset();
    schedule_all_pairs();
    for (int f = 0; f < PORTS * 16; f++)
      latency_seen[f] = 0;
    latency_min = 1000;
    latency_max = 0;
    run_schedule(16);
    next_cycle(16 * 4 + SYNC_DELAY);
    stop_schedule(16);
    for (int f = 0; f < PORTS * 16; f++)
      if (latency_seen[f] == 0)
        fail($sformatf("no static word from input %0d reached output %0d", f / 16, f % 16));
    if (latency_min != latency_max)
      fail($sformatf("static latency differs between pairs (%0d to %0d)", latency_min, latency_max));
    if (latency_max != 6)
      fail($sformatf("static latency is %0d cycles, the specification gives 6", latency_max));
    figure("static_latency_cycles", latency_max);
  endtask

  // test=full_static
  task automatic test_full_static();
    real least;
    int length;
    // Entry s % TSI_DEPTH holds the word of slot s, which stays right across the step boundary only
    // when the step is a multiple of the depth (36 slots at depths 4 and 18, 40 at 20).
    length = TSI_DEPTH * ((36 + TSI_DEPTH - 1) / TSI_DEPTH);
    first_reset();
    schedule_full_static(length);
    run_schedule(length);
    next_cycle(length * 2 + SYNC_DELAY);
    start_measure();
    next_cycle(length * 8);
    measuring = 0;
    least = 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      real rate_in;
      real rate_out;
      rate_in = real'(static_in[p]) / real'(measure_cycles);
      rate_out = real'(static_out[p]) / real'(measure_cycles);
      if (rate_in < least)
        least = rate_in;
      if (rate_out < least)
        least = rate_out;
    end
    stop_schedule(length);
    if (least < 1.0)
      fail($sformatf("a port carries only %0.3f static words per cycle", least));
    figure("port_words_per_cycle", least);
  endtask

  // test=packet_flows
  task automatic test_packet_flows();
    real least;
    int permutation [PORTS];
    first_reset();
    credits_at_once();
    schedule_zero();
    run_schedule(16);
    wait_pref_known();
    prime_arbiters();
    least = 1000.0;

    traffic_off();
    packets_on[3] = 1;
    dest_mask[3] = 16'h1000;
    load_pct = 100;
    next_cycle(100);
    start_measure();
    next_cycle(600);
    measuring = 0;
    least = real'(flow_delivered[3 * 16 + 12]) / real'(measure_cycles);
    $display("single flow: %0.3f flits per cycle", least);
    traffic_off();
    drain(400);

    shuffle(permutation);
    for (int p = 0; p < PORTS; p++) begin
      packets_on[p] = 1;
      dest_mask[p] = 16'(1) << permutation[p];
    end
    next_cycle(100);
    start_measure();
    next_cycle(600);
    measuring = 0;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = real'(flow_delivered[p * 16 + permutation[p]]) / real'(measure_cycles);
      if (rate < least)
        least = rate;
    end
    traffic_off();
    drain(400);

    // all inputs on one output share it in turn
    for (int p = 0; p < PORTS; p++) begin
      packets_on[p] = 1;
      dest_mask[p] = 16'h0080;
    end
    start_measure();
    next_cycle(640);
    measuring = 0;
    traffic_off();
    drain(800);
    for (int p = 0; p < PORTS; p++)
      if (flow_delivered[p * 16 + 7] < 30)
        fail($sformatf("input %0d got %0d of 640 slots of a shared output", p, flow_delivered[p * 16 + 7]));
    stop_schedule(16);
    figure("packet_flow_words_per_cycle", least);
  endtask

  // test=packet_cases
  task automatic test_packet_cases();
    int delivered;
    first_reset();
    credits_at_once();
    schedule_sparse(16, 30);
    run_schedule(16);
    wait_pref_known();
    prime_arbiters();

    // static cancels, refusals by credit and by round robin, reserved words
    for (int i = 0; i < PORTS; i++) begin
      packets_on[i] = 1;
      dest_mask[i] = 16'(random_range(16'hffff, 1));
      credit_mode[i] = 2;
    end
    load_pct = 70;
    credit_return_pct = 40;
    stray_static_pct = 15;
    reserved_pct = 3;
    next_cycle(2500);
    traffic_off();
    credits_at_once();
    drain(1500);

    // route nibbles at their extremes
    for (int k = 0; k < 8; k++) begin
      force_queue[0] = (k & 1) ? 15 : 0;
      force_next_hop[0] = (k & 2) ? 15 : 0;
      force_third[0] = (k & 4) ? 15 : 0;
      force_queue[15] = (k & 1) ? 0 : 15;
      force_next_hop[15] = (k & 2) ? 0 : 15;
      force_third[15] = (k & 4) ? 0 : 15;
      next_cycle();
    end
    drain(200);
    settle_credits();

    // a static word one to four cycles after a nomination cancels it
    for (int offset = 1; offset <= 4; offset++) begin
      for (int k = 0; k < offset + 2; k++) begin
        if (k < 2) begin
          force_queue[4] = 3;
          force_next_hop[4] = -1;
          force_third[4] = -1;
        end else if (k == offset + 1) begin
          force_word[4] = {TYPE_STATIC, 32'h5a5a_0000 + offset};
          force_word_valid[4] = 1;
        end
        next_cycle();
      end
      next_cycle(20);
    end

    // refused flits of one queue rewind while another queue of the input keeps going
    credit_mode[3] = 1;
    send_flits(4, 3, 7, 8);
    next_cycle(30);
    send_flits(4, 3, 7, 3);
    for (int k = 0; k < 6; k++) begin
      force_queue[4] = 10;
      force_next_hop[4] = 1;
      force_third[4] = -1;
      next_cycle();
    end
    next_cycle(20);
    credit_mode[3] = 0;
    drain(300);
    settle_credits();

    // a credit beyond 8 sets the error and the counter stays at 8
    force_credit[5] = {1'b1, 4'd9};
    next_cycle(6);
    apb_read(ADDR_CREDIT_ERR);
    credit_mode[5] = 1;
    delivered = flow_delivered[1 * 16 + 5];
    send_flits(1, 5, 9, 12);
    next_cycle(60);
    if (flow_delivered[1 * 16 + 5] - delivered != 8)
      fail($sformatf("output 5 sent %0d flits on 8 credits", flow_delivered[1 * 16 + 5] - delivered));
    credit_mode[5] = 0;
    drain(200);
    apb_write(ADDR_CREDIT_ERR, 16'h0010);
    apb_read(ADDR_CREDIT_ERR);
    apb_write(ADDR_CREDIT_ERR, 16'h0020);
    apb_read(ADDR_CREDIT_ERR);

    // a flit for a full queue is dropped
    credit_mode[6] = 1;
    send_flits(2, 6, 3, 16);
    next_cycle(40);
    force_queue[2] = 6;
    force_next_hop[2] = 3;
    force_third[2] = -1;
    force_ignored[2] = 1;
    next_cycle(8);
    apb_read(ADDR_DROP_ERR);
    credit_mode[6] = 0;
    drain(300);
    apb_write(ADDR_DROP_ERR, 16'h0004);
    apb_read(ADDR_DROP_ERR);
    stop_schedule(16);

    // starvation case, output 5 idle only in slot 0 and output 14 always idle
    clear_schedule();
    for (int s = 1; s < 16; s++)
      schedule[5][s] = slot_entry(0, 0, 0, 1, TSI_DEPTH + 2);
    run_schedule(16);
    traffic_off();
    packets_on[2] = 1;
    dest_mask[2] = 16'h4020;
    packets_on[9] = 1;
    dest_mask[9] = 16'h0020;
    load_pct = 100;
    for (int f = 0; f < PORTS * 16; f++)
      flow_wait_max[f] = 0;
    start_measure();
    next_cycle(3000);
    measuring = 0;
    traffic_off();
    stop_schedule(16);
    drain(400);
    for (int i = 2; i <= 9; i += 7) begin
      if (flow_delivered[i * 16 + 5] < 8)
        fail($sformatf("flow from input %0d to output 5 got %0d flits in 3000 cycles", i, flow_delivered[i * 16 + 5]));
      if (flow_wait_max[i * 16 + 5] > 16 * 16 * 8)
        fail($sformatf("a flit from input %0d to output 5 waited %0d cycles", i, flow_wait_max[i * 16 + 5]));
    end
  endtask

  // test=static_cases
  task automatic test_static_cases();
    first_reset();
    credits_at_once();

    // missing words, invalid indexes and the first step after reset
    schedule_random(32, 1);
    for (int o = 0; o < PORTS; o++)
      if (schedule[o][31] == 0 && schedule[o][0] == 0) begin
        schedule[o][31] = slot_entry(1, random_range(15), 3, 0, 0);
        schedule[o][0] = slot_entry(0, 0, 0, 1, 3);
      end
    missing_static_pct = 20;
    run_schedule(32);
    wait_pref_known();
    prime_arbiters();
    traffic_uniform(0, 15, 16'hffff);
    load_pct = 50;
    next_cycle(32 * 12);
    stop_schedule(32);

    // words of an old schedule never leave after a reload
    missing_static_pct = 0;
    for (int s = 0; s < 32; s++)
      for (int o = 0; o < PORTS; o++)
        schedule[o][s] = slot_entry(1, (o + s) % PORTS, s % TSI_DEPTH, 0, 0);
    run_schedule(32);
    next_cycle(32 * 3);
    stop_schedule(32);
    clear_schedule();
    for (int o = 0; o < PORTS; o++) begin
      schedule[o][0] = slot_entry(0, 0, 0, 1, 3);
      schedule[o][7] = slot_entry(1, (o * 5) % PORTS, 31, 1, 31);
      schedule[o][15] = slot_entry(1, o, 3, 0, 0);
    end
    for (int o = 0; o < 8; o++)
      schedule[2 * o][9] = slot_entry(1, 6, 31, 1, 31);
    run_schedule(16);
    next_cycle(16 * 6);

    // tables survive rst_n, the interchange does not
    traffic_off();
    drain(600);
    pulse_rst_n(16, 8, 0);
    next_cycle(8);
    settle_apb();
    start_schedule(16);
    next_cycle(16 * 4);
    stop_schedule(16);
    drain(600);

    // indexes at the ends of the interchange
    // Entry 0 is read after writes to index 16 and to TSI_DEPTH, which would land in it if the
    // index were cut to four bits, or at depth 4 to two.
    clear_schedule();
    for (int o = 0; o < PORTS; o++) begin
      schedule[o][1] = slot_entry(1, o, 0, 0, 0);
      schedule[o][2] = slot_entry(1, (o + 1) % PORTS, TSI_DEPTH - 1, 0, 0);
      schedule[o][3] = slot_entry(1, (o + 2) % PORTS, TSI_DEPTH, 0, 0);
      schedule[o][4] = slot_entry(1, (o + 3) % PORTS, 30, 0, 0);
      schedule[o][5] = slot_entry(1, (o + 4) % PORTS, 16, 0, 0);
      schedule[o][6] = slot_entry(1, (o + 5) % PORTS, TSI_DEPTH, 1, 31);
      schedule[o][8] = slot_entry(0, 0, 0, 1, 0);
      schedule[o][9] = slot_entry(0, 0, 0, 1, TSI_DEPTH - 1);
      schedule[o][10] = slot_entry(0, 0, 0, 1, TSI_DEPTH);
      schedule[o][11] = slot_entry(0, 0, 0, 1, 30);
      schedule[o][12] = slot_entry(0, 0, 0, 1, 16);
    end
    run_schedule(16);
    next_cycle(16 * 4);
    stop_schedule(16);
    drain(600);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value);
    apb_read(address);
    if (apb_error === 1'b0 && apb_rdata !== value)
      fail($sformatf("register %h reads %h, the sync rules give %h", address, apb_rdata, value));
  endtask

  task automatic wait_syncs(longint count);
    while (syncs_sent < count)
      next_cycle();
  endtask

  // test=full_step
  task automatic test_full_step();
    first_reset();
    credits_at_once();
    schedule_full_step();
    load_tables(256);

    // edges from each sync to the next, two steps to a case
    sync_gaps = {1024, 1024,
                 1024 + 1, 1024,
                 1024 + 300, 1024,
                 1024 - 1, 1024,
                 1024 - 600, 1024,
                 1024 + 5, 1024};
    start_schedule(1024);
    wait_pref_known();
    prime_arbiters();
    traffic_uniform(0, 15, 16'hffff);
    load_pct = 40;
    missing_static_pct = 5;

    // The status is read 200 edges after a sync, clear of the few edges in which a status bit
    // and a read may pass each other.
    // three on time
    wait_syncs(3);
    next_cycle(200);
    expect_register(ADDR_STATUS, 0);
    expect_register(ADDR_STEP_COUNT, 3);

    // late by one edge, one waiting slot
    wait_syncs(5);
    next_cycle(200);
    expect_register(ADDR_STATUS, 1);
    apb_write(ADDR_STATUS, 1);
    expect_register(ADDR_STATUS, 0);

    // late by 300 edges
    wait_syncs(7);
    next_cycle(200);
    expect_register(ADDR_STATUS, 1);
    apb_write(ADDR_STATUS, 1);
    expect_register(ADDR_STATUS, 0);

    // early by one edge, slot 1023 is not run
    wait_syncs(9);
    next_cycle(200);
    expect_register(ADDR_STATUS, 2);
    apb_write(ADDR_STATUS, 2);
    expect_register(ADDR_STATUS, 0);

    // early in the middle of the step, then late, both bits held
    wait_syncs(11);
    next_cycle(200);
    expect_register(ADDR_STATUS, 2);
    expect_register(ADDR_STEP_COUNT, 11);
    wait_syncs(13);
    next_cycle(200);
    expect_register(ADDR_STATUS, 3);
    apb_write(ADDR_STATUS, 3);
    expect_register(ADDR_STATUS, 0);

    // on time again, then the last step runs out into waiting
    wait_syncs(14);
    next_cycle(200);
    expect_register(ADDR_STATUS, 0);
    traffic_off();
    sync_period = 0;
    next_cycle(1024 + SYNC_DELAY + 8);
    expect_register(ADDR_STATUS, 1);
    expect_register(ADDR_STEP_COUNT, 14);
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_STATUS, 3);
    drain(600);
  endtask

  // test=step_sync
  task automatic test_step_sync();
    first_reset();
    credits_at_once();
    schedule_random(16, 0);
    load_tables(4);

    // ignored while run is 0
    for (int k = 0; k < 3; k++) begin
      sync_force = 1;
      next_cycle(30);
    end
    apb_read(ADDR_STEP_COUNT);
    apb_read(ADDR_STATUS);

    // on time
    start_schedule(16);
    wait_pref_known();
    prime_arbiters();
    traffic_uniform(0, 15, 16'hffff);
    load_pct = 40;
    next_cycle(16 * 6);
    apb_read(ADDR_STATUS);

    // late: waiting slots until the next step_sync
    sync_period = 0;
    next_cycle(16 + 9);
    sync_countdown = 0;
    sync_period = 16;
    next_cycle(16 * 4);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_STATUS, 1);
    apb_read(ADDR_STATUS);

    // early: the step restarts
    sync_period = 0;
    next_cycle(9);
    sync_countdown = 0;
    sync_period = 16;
    next_cycle(16 * 4);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_STATUS, 2);
    apb_read(ADDR_STATUS);

    // table and step length are closed while running
    apb_write(ADDR_STEP_LEN, 8);
    apb_read(ADDR_STEP_LEN);
    apb_write(ADDR_TABLE_DATA0, 32'h1234);
    apb_read(ADDR_TABLE_DATA1);
    apb_write(ADDR_TABLE_CMD, 32'h8000_0101);
    apb_write(ADDR_TABLE_CMD, 32'h0000_0101);
    apb_read(ADDR_TABLE_CMD);
    apb_read(ADDR_CTRL);
    next_cycle(16 * 2);
    traffic_off();
    stop_schedule(16);
    drain(400);
    apb_read(ADDR_STEP_COUNT);

    // one-slot steps, a step_sync in every cycle
    apb_write(ADDR_STEP_LEN, 1);
    apb_write(ADDR_CTRL, 1);
    sync_countdown = 0;
    sync_period = 1;
    next_cycle(80);
    apb_read(ADDR_STATUS);
    sync_period = 2;
    next_cycle(60);
    stop_schedule(1);

    // step_sync closer than the 20-cycle pipeline
    start_schedule(16);
    sync_period = 7;
    next_cycle(100);
    apb_read(ADDR_STATUS);
    stop_schedule(16);
    apb_read(ADDR_STEP_COUNT);
  endtask

  // test=regs
  task automatic test_regs();
    logic [31:0] value;
    first_reset();
    credits_at_once();
    for (int a = 0; a < 12; a++)
      apb_read(12'(a * 4));
    apb_read(12'hffc);
    apb_read(12'h02c);
    apb_write(12'h018, 32'hffff_ffff);
    apb_write(12'h7f0, 32'h1);
    apb_write(ADDR_STEP_COUNT, 32'h5);
    apb_write(ADDR_CTRL, 32'hffff_fffe);
    apb_read(ADDR_CTRL);
    apb_write(ADDR_STEP_LEN, 1);
    apb_read(ADDR_STEP_LEN);
    apb_write(ADDR_STEP_LEN, 0);
    apb_write(ADDR_STEP_LEN, 1025);
    apb_write(ADDR_STEP_LEN, 2047);
    apb_read(ADDR_STEP_LEN);
    apb_write(ADDR_STEP_LEN + 12'h3, 1024);
    apb_read(ADDR_STEP_LEN + 12'h1);
    apb_write(ADDR_STEP_LEN, 513);
    apb_read(ADDR_STEP_LEN + 12'h2);
    apb_read(ADDR_TABLE_CMD);

    // table write and read back on every output
    for (int o = 0; o < PORTS; o++) begin
      int words [3];
      words[0] = 0;
      words[1] = 255;
      words[2] = random_range(254, 1);
      for (int k = 0; k < 3; k++) begin
        apb_write(ADDR_TABLE_DATA0, random_word());
        apb_write(ADDR_TABLE_DATA1, random_word());
        apb_write(ADDR_TABLE_CMD, {1'b1, 19'd0, o[3:0], 8'(words[k])});
      end
      for (int k = 2; k >= 0; k--) begin
        apb_write(ADDR_TABLE_CMD, {1'b0, 19'(random_word()), o[3:0], 8'(words[k])});
        apb_read(ADDR_TABLE_DATA0);
        apb_read(ADDR_TABLE_DATA1);
      end
    end
    for (int o = 0; o < PORTS; o++)
      for (int w = 0; w < 256; w++)
        loaded_known[o][w] = 0;

    // sticky credit and drop errors on every port
    for (int p = 0; p < PORTS; p++)
      force_credit[p] = {1'b1, 4'(p)};
    next_cycle(6);
    apb_read(ADDR_CREDIT_ERR);
    apb_write(ADDR_CREDIT_ERR, 32'h0000_00ff);
    apb_read(ADDR_CREDIT_ERR);
    apb_write(ADDR_CREDIT_ERR, 32'h0);
    apb_read(ADDR_CREDIT_ERR);
    apb_write(ADDR_CREDIT_ERR, 32'hffff_ffff);
    apb_read(ADDR_CREDIT_ERR);
    for (int p = 0; p < PORTS; p++)
      credit_mode[p] = 1;
    for (int p = 0; p < PORTS; p++)
      send_flits(p, p, 0, 16);
    next_cycle(40);
    for (int p = 0; p < PORTS; p++) begin
      force_queue[p] = p;
      force_next_hop[p] = 0;
      force_third[p] = -1;
      force_ignored[p] = 1;
    end
    next_cycle(8);
    apb_read(ADDR_DROP_ERR);
    credits_at_once();
    drain(400);
    apb_write(ADDR_DROP_ERR, 32'h0000_f0f0);
    apb_read(ADDR_DROP_ERR);
    apb_write(ADDR_DROP_ERR, 32'hffff_ffff);
    apb_read(ADDR_DROP_ERR);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h3);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_CTRL, 1);
    apb_read(ADDR_CTRL);
    apb_write(ADDR_CTRL, 0);
    apb_read(ADDR_CTRL);
  endtask

  task automatic settle_credits();
    int guard;
    guard = 0;
    while (guard < 400) begin
      int pending;
      pending = 0;
      for (int p = 0; p < PORTS; p++)
        pending += down_pending[p].size();
      if (pending == 0)
        break;
      next_cycle();
      guard++;
    end
    next_cycle(8);
  endtask

  // flits that hold an upstream credit, one per cycle
  task automatic send_flits(int input_port, int queue, int next_hop, int count);
    for (int k = 0; k < count; k++) begin
      while (up_credit[input_port][queue] <= 0)
        next_cycle();
      force_queue[input_port] = queue;
      force_next_hop[input_port] = next_hop;
      force_third[input_port] = -1;
      wait (force_queue[input_port] < 0);
    end
  endtask

  // one STEP_LEN write against a rst_n pulse of 12 pclk cycles, a negative delay starts the write after the fall
  task automatic rst_n_trial(int delay);
    bit served;
    int access_edges;
    longint setup_edge;
    longint fall_edge;
    longint rise_edge;
    logic [31:0] value;
    value = random_range(1024, 1);
    fall_edge = 0;
    rise_edge = 0;
    fork
      begin
        @(negedge pclk);
        if (delay < 0)
          repeat (-delay) @(negedge pclk);
        apb_call(APB_TRY, 1, ADDR_STEP_LEN, value);
        served = apb_served;
        access_edges = apb_edges;
        setup_edge = apb_setup;
      end
      begin
        @(negedge pclk);
        if (delay > 0)
          repeat (delay) @(negedge pclk);
        fall_edge = pclk_count + 1;
        pulse_rst_n(16, 12, 0);
        rise_edge = pclk_count + 1;
      end
    join
    // the pclk copy of rst_n shows reset from fall+4 to rise+1 at the latest
    if (served && setup_edge + 1 <= rise_edge + 1 && setup_edge + access_edges >= fall_edge + 4)
      fail($sformatf("STEP_LEN write during rst_n is served (pclk edges %0d to %0d, reset %0d to %0d)",
                     setup_edge, setup_edge + access_edges, fall_edge, rise_edge));
    if (setup_edge >= rise_edge + 6 && !served)
      fail($sformatf("STEP_LEN write %0d pclk edges after rst_n ends is refused", setup_edge - rise_edge));
    repeat (16) @(negedge pclk);
    apb_read(ADDR_STEP_LEN);
  endtask

  // test=reset_switch
  task automatic test_reset_switch();
    longint r;
    first_reset();
    schedule_random(16, 0);
    run_schedule(16);
    wait_pref_known();
    prime_arbiters();

    // rst_n alone in mid-traffic, with full queues and credits out
    for (int p = 0; p < PORTS; p++) begin
      packets_on[p] = 1;
      dest_mask[p] = 16'hffff;
      credit_mode[p] = 2;
    end
    load_pct = 80;
    credit_return_pct = 20;
    next_cycle(500);
    pulse_rst_n(16 + random_range(40), 8, 0);
    r = release_edge;

    // first accepted edges after release
    fork
      begin
        @(negedge pclk);
        apb_call(APB_TRY, 0, ADDR_STEP_LEN, 0);
      end
      begin
        while (model.cycle < r + 4)
          next_cycle();
        force_word[4] = make_flit(4, 9, -1, -1);
        force_word_valid[4] = 1;
        force_credit[7] = {1'b1, 4'd2};
        next_cycle();
        force_queue[5] = 10;
        force_next_hop[5] = -1;
        force_third[5] = -1;
        force_credit[8] = {1'b1, 4'd3};
        next_cycle();
      end
    join
    credits_at_once();
    next_cycle(20);
    drain(200);
    settle_apb();
    apb_read(ADDR_CREDIT_ERR);
    apb_read(ADDR_DROP_ERR);
    apb_read(ADDR_CTRL);
    apb_read(ADDR_STEP_LEN);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_STEP_COUNT);
    apb_write(ADDR_CREDIT_ERR, 32'hffff);

    // the same again at the minimum length, then with presetn
    for (int k = 0; k < 2; k++) begin
      start_schedule(16);
      wait_pref_known();
      prime_arbiters();
      traffic_uniform(0, 15, 16'hffff);
      load_pct = 60;
      next_cycle(200);
      pulse_rst_n(16, 8, k == 1);
      next_cycle(8);
      settle_apb();
      traffic_off();
      apb_read(ADDR_CTRL);
      apb_read(ADDR_STEP_LEN);
    end

    // rst_n in each cycle of an APB transfer, and around both edges
    for (int delay = 0; delay <= 7; delay++)
      rst_n_trial(delay);
    for (int delay = -1; delay >= -20; delay--)
      rst_n_trial(delay);

    // reset synchronizers bypassed in test mode
    next_cycle(10);
    test_mode = 1;
    next_cycle(4);
    pulse_rst_n(16, 8, 1);
    next_cycle(30);
    test_mode = 0;
    next_cycle(4);
    settle_apb();
    apb_read(ADDR_CTRL);
    start_schedule(16);
    wait_pref_known();
    prime_arbiters();
    traffic_uniform(0, 15, 16'hffff);
    next_cycle(200);
    traffic_off();
    stop_schedule(16);
    drain(600);
  endtask

  // test=reset_apb
  task automatic test_reset_apb();
    logic [31:0] value;
    first_reset();
    credits_at_once();
    schedule_random(16, 0);
    run_schedule(16);
    wait_pref_known();
    prime_arbiters();
    traffic_uniform(0, 15, 16'hffff);
    load_pct = 60;

    // presetn alone in mid-traffic
    fork
      pulse_presetn(8, 16);
      begin
        repeat (4) @(negedge pclk);
        apb_call(APB_RAW, 0, ADDR_CTRL, 0);
        if (apb_error !== 1'b1 || apb_edges != 1)
          fail("an access during presetn does not end at once with pslverr");
      end
    join

    // the first access served is the one whose setup is sampled at p+3
    for (int k = 0; k <= 4; k++) begin
      pulse_presetn(8, 16);
      repeat (k) @(negedge pclk);
      if (k < 3) begin
        apb_call(APB_RAW, 0, ADDR_CTRL, 0);
        if (apb_setup != p_edge + k)
          fail("bench lost the pclk edge count");
        if (apb_error !== 1'b1 || apb_edges != 1)
          fail($sformatf("access with setup at p+%0d does not end at once with pslverr", k));
      end else begin
        apb_call(APB_TRY, 0, ADDR_CTRL, 0);
        if (!apb_served)
          fail($sformatf("access with setup at p+%0d is refused", k));
      end
      repeat (4) @(negedge pclk);
    end
    next_cycle(100);
    traffic_off();
    stop_schedule(16);
    drain(600);

    // presetn in each cycle of a transfer
    // The clk side may or may not have taken a write that presetn cut, so the model follows the read-back value.
    for (int delay = 0; delay <= 7; delay++) begin
      logic [31:0] previous;
      logic [31:0] readback;
      previous = model.step_length;
      value = random_range(1024, 1);
      fork
        begin
          @(negedge pclk);
          apb_call(APB_RAW, 1, ADDR_STEP_LEN, value);
          if (apb_error === 1'b0)
            model.set_step_length(value);
        end
        begin
          @(negedge pclk);
          repeat (delay) @(negedge pclk);
          pulse_presetn(8, 16);
        end
      join
      repeat (6) @(negedge pclk);
      apb_call(APB_RAW, 0, ADDR_STEP_LEN, 0);
      readback = apb_rdata;
      if (apb_error !== 1'b0)
        fail("STEP_LEN read after presetn is refused");
      else if (readback != previous && readback != value)
        fail($sformatf("STEP_LEN reads %0d after a write of %0d cut by presetn (was %0d)", readback, value, previous));
      else
        model.set_step_length(readback);
      @(negedge pclk);
    end
    apb_read(ADDR_STEP_LEN);
    apb_read(ADDR_STATUS);
  endtask

  function automatic void clear_bench();
    errors = 0;
    mismatches = 0;
    static_moved = 0;
    running = 0;
    release_edge = 0;
    pclk_count = 0;
    p_edge = 0;
    presetn_high = 0;
    measuring = 0;
    load_pct = 100;
    stray_static_pct = 0;
    reserved_pct = 0;
    missing_static_pct = 0;
    credit_return_pct = 50;
    sync_period = 0;
    sync_countdown = 0;
    syncs_sent = 0;
    sync_force = 0;
    for (int p = 0; p < PORTS; p++) begin
      packets_on[p] = 0;
      dest_mask[p] = '0;
      credit_mode[p] = 0;
      flit_number[p] = '0;
      rx_word[p] = '0;
      rx_credit[p] = '0;
      idle_slots[p] = 0;
      packets_out[p] = 0;
      static_out[p] = 0;
      static_in[p] = 0;
    end
    for (int f = 0; f < PORTS * 16; f++) begin
      flow_wait_max[f] = 0;
      flow_delivered[f] = 0;
      latency_seen[f] = 0;
    end
    for (int o = 0; o < PORTS; o++)
      for (int w = 0; w < 256; w++) begin
        loaded_word[o][w] = '0;
        loaded_known[o][w] = 0;
      end
    neighbours_reset();
    clear_flows();
    clear_schedule();
    rst_n = 0;
    presetn = 0;
    step_sync = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endfunction

  task automatic finish_bench();
    running = 0;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, %0d output mismatches", errors, mismatches);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin
    real watchdog_us;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ seed;
    // The APB tests run pclk at its specified 10 ns. The others load their tables at
    // 1.2 ns to keep the runs short, unless +pclk_period_ns gives the period (the power
    // workload runs at 10 ns, as sign-off times pclk).
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns)) begin
      if (test_name == "regs" || test_name == "reset_switch" || test_name == "reset_apb")
        pclk_period_ns = 10.0;
      else
        pclk_period_ns = 1.2;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 400.0;
    clear_bench();
    clk = 0;
    pclk = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    @(negedge clk);
    running = 1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "full_static": test_full_static();
      "packet_flows": test_packet_flows();
      "packet_cases": test_packet_cases();
      "static_cases": test_static_cases();
      "step_sync": test_step_sync();
      "regs": test_regs();
      "reset_switch": test_reset_switch();
      "reset_apb": test_reset_apb();
      "full_step": test_full_step();
      default: fail({"unknown test ", test_name});
    endcase
    next_cycle(10);
    if (flows_pending() > 0)
      fail($sformatf("%0d flits still inside the switch at the end", flows_pending()));
    $display("%s: %0d cycles", test_name, model.cycle);
    finish_bench();
  end

endmodule
