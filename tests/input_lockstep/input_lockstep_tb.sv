module input_lockstep_pair #(
  parameter int PORT = 0
) (
  input logic  clk,
  output logic done
);
  timeunit 1ns;
  timeprecision 1ps;

  logic        rst;
  logic [33:0] rx_word;
  logic [15:0] packet_idle;
  logic [3:0]  pref_count;
  logic        grant;

  wire [4:0]  base_tx_credit;
  wire        base_row_nominate;
  wire [33:0] base_row_word;
  wire        base_drop;
  wire [4:0]  new_tx_credit;
  wire        new_row_nominate;
  wire [33:0] new_row_word;
  wire        new_drop;

  nts_input_base #(.PORT(PORT)) u_base (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .test_mode    (1'b0),
    .rx_word      (rx_word),
    .tx_credit    (base_tx_credit),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (base_row_nominate),
    .row_word     (base_row_word),
    .grant        (grant),
    .drop         (base_drop)
  );

  nts_input #(.PORT(PORT)) u_new (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .test_mode    (1'b0),
    .rx_word      (rx_word),
    .tx_credit    (new_tx_credit),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (new_row_nominate),
    .row_word     (new_row_word),
    .grant        (grant),
    .drop         (new_drop)
  );

  // xorshift stream of this pair
  longint unsigned state;

  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // traffic profile, redrawn every 200 to 3,200 cycles
  int flit_percent;
  int static_percent;
  int reserved_percent;
  int idle_percent;
  int win_percent;
  int hot_queues;
  logic [3:0] hot_queue [3];
  int profile_left;

  function automatic void draw_profile();
    int mix;
    mix = below(5);
    case (mix)
      0: begin flit_percent = 60; static_percent = 5; reserved_percent = 2; end
      1: begin flit_percent = 40; static_percent = 25; reserved_percent = 5; end
      2: begin flit_percent = 25; static_percent = 60; reserved_percent = 0; end
      3: begin flit_percent = 10; static_percent = 5; reserved_percent = 5; end
      default: begin flit_percent = 95; static_percent = 0; reserved_percent = 0; end
    endcase
    case (below(4))
      0: idle_percent = 100;
      1: idle_percent = 80;
      2: idle_percent = 40;
      default: idle_percent = 10;
    endcase
    case (below(8))
      0, 1, 2: win_percent = 95;
      3, 4: win_percent = 70;
      5: win_percent = 50;
      6: win_percent = 20;
      default: win_percent = 0;
    endcase
    hot_queues = below(4);
    foreach (hot_queue[k])
      hot_queue[k] = 4'(below(16));
    profile_left = 200 + below(3000);
  endfunction

  function automatic logic [33:0] draw_word();
    int roll;
    logic [31:0] data;
    data = 32'(next_random());
    roll = below(100);
    if (roll < flit_percent) begin
      if (hot_queues > 0)
        data[31:28] = hot_queue[below(hot_queues)];
      return {2'b10, data};
    end
    roll -= flit_percent;
    if (roll < static_percent)
      return {2'b01, data};
    roll -= static_percent;
    if (roll < reserved_percent)
      return {2'b11, data};
    return {2'b00, chance(50) ? data : 32'd0};
  endfunction

  // core side of the loop for this input
  // It keeps the row entry and refusal window of the real core for one input, and a random
  // draw stands for the other inputs, the slot and the credit counter, so a nomination is
  // granted only when its row nominated and no window blocks it.
  logic        entry_nominate;
  logic [3:0]  entry_target;
  logic [2:0]  window_valid;
  logic [2:0][3:0] window_output;
  logic [15:0] blocked;
  logic        win;
  logic        request;
  logic        window_open;

  assign request = entry_nominate & ~blocked[entry_target] & win;
  assign window_open = entry_nominate & ~blocked[entry_target] & ~request;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_nominate <= 1'b0;
      window_valid <= '0;
      blocked <= '0;
      grant <= 1'b0;
    end else begin
      entry_nominate <= base_row_nominate;
      window_valid <= {window_valid[1:0], window_open};
      for (int o = 0; o < 16; o++)
        blocked[o] <= (window_open & (entry_target == 4'(o)))
                      | (|(window_valid & {window_output[2] == 4'(o), window_output[1] == 4'(o), window_output[0] == 4'(o)}));
      grant <= request;
    end
  end

  always_ff @(posedge clk) begin
    entry_target <= base_row_word[31:28];
    window_output <= {window_output[1:0], entry_target};
  end

  // counts
  longint seed;
  longint cycles;
  longint cycle;
  longint compared;
  longint nominations;
  longint grants;
  longint refusals;
  longint rewinds;
  longint cancels;
  longint statics;
  longint drops;
  longint credits;
  longint resets;
  int reset_left;

  function automatic string port_text();
    return $sformatf("port %0d seed %0d cycle %0d", PORT, seed, cycle);
  endfunction

  task automatic mismatch(string what, logic [33:0] base_value, logic [33:0] new_value);
    $display("LOCKSTEP FAIL: %s: %s is %h on release 2.0 and %h on the changed unit", port_text(), what,
             base_value, new_value);
    $fatal(1, "LOCKSTEP FAIL");
  endtask

  // compare, then drive the next cycle
  // Both happen at the falling edge, away from the edges that load the units and the gated clocks.
  always @(negedge clk) begin
    if (!done) begin
      if (cycle >= 8) begin
        if (base_row_nominate !== new_row_nominate)
          mismatch("row_nominate", 34'(base_row_nominate), 34'(new_row_nominate));
        if (base_row_word !== new_row_word)
          mismatch("row_word", base_row_word, new_row_word);
        if (base_drop !== new_drop)
          mismatch("drop", 34'(base_drop), 34'(new_drop));
        if (base_tx_credit[4] !== new_tx_credit[4])
          mismatch("tx_credit valid", 34'(base_tx_credit), 34'(new_tx_credit));
        if (base_tx_credit[4] === 1'b1 && base_tx_credit[3:0] !== new_tx_credit[3:0])
          mismatch("tx_credit queue", 34'(base_tx_credit), 34'(new_tx_credit));
        compared++;
      end

      if (!rst) begin
        nominations += base_row_nominate;
        grants += grant;
        refusals += entry_nominate & ~request;
        rewinds += u_base.refusal;
        cancels += u_base.cancel;
        drops += base_drop;
        credits += base_tx_credit[4] === 1'b1;
        statics += base_row_word[33:32] == 2'b01;
      end

      cycle++;
      if (cycle >= cycles) begin
        done = 1;
      end else begin
        profile_left--;
        if (profile_left <= 0)
          draw_profile();

        // rare reset in mid-traffic
        if (reset_left > 0) begin
          reset_left--;
        end else if (cycle > 8 && below(20000) == 0) begin
          reset_left = 1 + below(4);
          resets++;
        end
        rst = cycle < 8 || reset_left > 0;

        rx_word = draw_word();
        for (int o = 0; o < 16; o++)
          packet_idle[o] = chance(idle_percent);
        if (rst)
          pref_count = 4'd0;
        else if (below(64) == 0)
          pref_count = 4'(below(16));
        else
          pref_count = pref_count + 4'd1;
        win = chance(win_percent);
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 50000;
    done = 0;
    state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) << 8) ^ longint'(PORT + 1);
    repeat (4)
      void'(next_random());
    cycle = 0;
    compared = 0;
    nominations = 0;
    grants = 0;
    refusals = 0;
    rewinds = 0;
    cancels = 0;
    statics = 0;
    drops = 0;
    credits = 0;
    resets = 0;
    reset_left = 0;
    rst = 1;
    rx_word = '0;
    packet_idle = '0;
    pref_count = '0;
    win = 0;
    draw_profile();
  end

  // a grant reaches only a live nomination, as the core gives it
  assert property (@(posedge clk) disable iff (rst !== 1'b0) grant |=> u_base.result_live);

  final begin
    $write("LOCKSTEP port %0d: %0d cycles compared, %0d nominations, %0d grants, %0d refusals, ", PORT, compared,
           nominations, grants, refusals);
    $display("%0d rewinds, %0d cancels, %0d credits, %0d static rows, %0d drops, %0d resets", rewinds, cancels,
             credits, statics, drops, resets);
  end

endmodule

module input_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAIRS = 4;
  localparam int PORT_OF [PAIRS] = '{0, 6, 11, 15};

  logic clk;
  longint seed;
  longint cycles;
  wire [PAIRS-1:0] done;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    input_lockstep_pair #(.PORT(PORT_OF[k])) u_pair (
      .clk  (clk),
      .done (done[k])
    );
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 50000;
    clk = 0;
    fork
      forever #0.32 clk = ~clk;
    join_none
    wait (&done);
    $display("LOCKSTEP PASS: seed %0d, %0d cycles on each of ports 0, 6, 11 and 15", seed, cycles);
    $finish;
  end

endmodule
