module duty_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  import nts_model_pkg::PORTS;

  localparam int KINDS = 3;
  localparam int PHASE_LIMIT = 64;
  localparam string KIND_NAME [KINDS] = '{"slot_clk", "queue_rclk", "queue_wclk"};

  localparam int RESET = 0;
  localparam int IDLE = 1;
  localparam int RUN = 2;
  localparam int MEASURE = 3;

  wire [PORTS-1:0] slot_clk;
  wire [PORTS-1:0] queue_rclk;
  wire [PORTS-1:0] queue_wclk;

  // macro clock pins
  // The netlist is flat, so its instance names are escaped and keep the RTL path as text.
`ifdef DUTY_NETLIST
  assign slot_clk[0] = nts_tb.dut.\u_output_00.u_slot_ram.u_macro .clk;
  assign queue_rclk[0] = nts_tb.dut.\u_input_00.u_voq_ram.u_macro .rclk;
  assign queue_wclk[0] = nts_tb.dut.\u_input_00.u_voq_ram.u_macro .wclk;
  assign slot_clk[1] = nts_tb.dut.\u_output_01.u_slot_ram.u_macro .clk;
  assign queue_rclk[1] = nts_tb.dut.\u_input_01.u_voq_ram.u_macro .rclk;
  assign queue_wclk[1] = nts_tb.dut.\u_input_01.u_voq_ram.u_macro .wclk;
  assign slot_clk[2] = nts_tb.dut.\u_output_02.u_slot_ram.u_macro .clk;
  assign queue_rclk[2] = nts_tb.dut.\u_input_02.u_voq_ram.u_macro .rclk;
  assign queue_wclk[2] = nts_tb.dut.\u_input_02.u_voq_ram.u_macro .wclk;
  assign slot_clk[3] = nts_tb.dut.\u_output_03.u_slot_ram.u_macro .clk;
  assign queue_rclk[3] = nts_tb.dut.\u_input_03.u_voq_ram.u_macro .rclk;
  assign queue_wclk[3] = nts_tb.dut.\u_input_03.u_voq_ram.u_macro .wclk;
  assign slot_clk[4] = nts_tb.dut.\u_output_04.u_slot_ram.u_macro .clk;
  assign queue_rclk[4] = nts_tb.dut.\u_input_04.u_voq_ram.u_macro .rclk;
  assign queue_wclk[4] = nts_tb.dut.\u_input_04.u_voq_ram.u_macro .wclk;
  assign slot_clk[5] = nts_tb.dut.\u_output_05.u_slot_ram.u_macro .clk;
  assign queue_rclk[5] = nts_tb.dut.\u_input_05.u_voq_ram.u_macro .rclk;
  assign queue_wclk[5] = nts_tb.dut.\u_input_05.u_voq_ram.u_macro .wclk;
  assign slot_clk[6] = nts_tb.dut.\u_output_06.u_slot_ram.u_macro .clk;
  assign queue_rclk[6] = nts_tb.dut.\u_input_06.u_voq_ram.u_macro .rclk;
  assign queue_wclk[6] = nts_tb.dut.\u_input_06.u_voq_ram.u_macro .wclk;
  assign slot_clk[7] = nts_tb.dut.\u_output_07.u_slot_ram.u_macro .clk;
  assign queue_rclk[7] = nts_tb.dut.\u_input_07.u_voq_ram.u_macro .rclk;
  assign queue_wclk[7] = nts_tb.dut.\u_input_07.u_voq_ram.u_macro .wclk;
  assign slot_clk[8] = nts_tb.dut.\u_output_08.u_slot_ram.u_macro .clk;
  assign queue_rclk[8] = nts_tb.dut.\u_input_08.u_voq_ram.u_macro .rclk;
  assign queue_wclk[8] = nts_tb.dut.\u_input_08.u_voq_ram.u_macro .wclk;
  assign slot_clk[9] = nts_tb.dut.\u_output_09.u_slot_ram.u_macro .clk;
  assign queue_rclk[9] = nts_tb.dut.\u_input_09.u_voq_ram.u_macro .rclk;
  assign queue_wclk[9] = nts_tb.dut.\u_input_09.u_voq_ram.u_macro .wclk;
  assign slot_clk[10] = nts_tb.dut.\u_output_10.u_slot_ram.u_macro .clk;
  assign queue_rclk[10] = nts_tb.dut.\u_input_10.u_voq_ram.u_macro .rclk;
  assign queue_wclk[10] = nts_tb.dut.\u_input_10.u_voq_ram.u_macro .wclk;
  assign slot_clk[11] = nts_tb.dut.\u_output_11.u_slot_ram.u_macro .clk;
  assign queue_rclk[11] = nts_tb.dut.\u_input_11.u_voq_ram.u_macro .rclk;
  assign queue_wclk[11] = nts_tb.dut.\u_input_11.u_voq_ram.u_macro .wclk;
  assign slot_clk[12] = nts_tb.dut.\u_output_12.u_slot_ram.u_macro .clk;
  assign queue_rclk[12] = nts_tb.dut.\u_input_12.u_voq_ram.u_macro .rclk;
  assign queue_wclk[12] = nts_tb.dut.\u_input_12.u_voq_ram.u_macro .wclk;
  assign slot_clk[13] = nts_tb.dut.\u_output_13.u_slot_ram.u_macro .clk;
  assign queue_rclk[13] = nts_tb.dut.\u_input_13.u_voq_ram.u_macro .rclk;
  assign queue_wclk[13] = nts_tb.dut.\u_input_13.u_voq_ram.u_macro .wclk;
  assign slot_clk[14] = nts_tb.dut.\u_output_14.u_slot_ram.u_macro .clk;
  assign queue_rclk[14] = nts_tb.dut.\u_input_14.u_voq_ram.u_macro .rclk;
  assign queue_wclk[14] = nts_tb.dut.\u_input_14.u_voq_ram.u_macro .wclk;
  assign slot_clk[15] = nts_tb.dut.\u_output_15.u_slot_ram.u_macro .clk;
  assign queue_rclk[15] = nts_tb.dut.\u_input_15.u_voq_ram.u_macro .rclk;
  assign queue_wclk[15] = nts_tb.dut.\u_input_15.u_voq_ram.u_macro .wclk;
`else
  assign slot_clk[0] = nts_tb.dut.u_output_00.u_slot_ram.u_macro.clk;
  assign queue_rclk[0] = nts_tb.dut.u_input_00.u_voq_ram.u_macro.rclk;
  assign queue_wclk[0] = nts_tb.dut.u_input_00.u_voq_ram.u_macro.wclk;
  assign slot_clk[1] = nts_tb.dut.u_output_01.u_slot_ram.u_macro.clk;
  assign queue_rclk[1] = nts_tb.dut.u_input_01.u_voq_ram.u_macro.rclk;
  assign queue_wclk[1] = nts_tb.dut.u_input_01.u_voq_ram.u_macro.wclk;
  assign slot_clk[2] = nts_tb.dut.u_output_02.u_slot_ram.u_macro.clk;
  assign queue_rclk[2] = nts_tb.dut.u_input_02.u_voq_ram.u_macro.rclk;
  assign queue_wclk[2] = nts_tb.dut.u_input_02.u_voq_ram.u_macro.wclk;
  assign slot_clk[3] = nts_tb.dut.u_output_03.u_slot_ram.u_macro.clk;
  assign queue_rclk[3] = nts_tb.dut.u_input_03.u_voq_ram.u_macro.rclk;
  assign queue_wclk[3] = nts_tb.dut.u_input_03.u_voq_ram.u_macro.wclk;
  assign slot_clk[4] = nts_tb.dut.u_output_04.u_slot_ram.u_macro.clk;
  assign queue_rclk[4] = nts_tb.dut.u_input_04.u_voq_ram.u_macro.rclk;
  assign queue_wclk[4] = nts_tb.dut.u_input_04.u_voq_ram.u_macro.wclk;
  assign slot_clk[5] = nts_tb.dut.u_output_05.u_slot_ram.u_macro.clk;
  assign queue_rclk[5] = nts_tb.dut.u_input_05.u_voq_ram.u_macro.rclk;
  assign queue_wclk[5] = nts_tb.dut.u_input_05.u_voq_ram.u_macro.wclk;
  assign slot_clk[6] = nts_tb.dut.u_output_06.u_slot_ram.u_macro.clk;
  assign queue_rclk[6] = nts_tb.dut.u_input_06.u_voq_ram.u_macro.rclk;
  assign queue_wclk[6] = nts_tb.dut.u_input_06.u_voq_ram.u_macro.wclk;
  assign slot_clk[7] = nts_tb.dut.u_output_07.u_slot_ram.u_macro.clk;
  assign queue_rclk[7] = nts_tb.dut.u_input_07.u_voq_ram.u_macro.rclk;
  assign queue_wclk[7] = nts_tb.dut.u_input_07.u_voq_ram.u_macro.wclk;
  assign slot_clk[8] = nts_tb.dut.u_output_08.u_slot_ram.u_macro.clk;
  assign queue_rclk[8] = nts_tb.dut.u_input_08.u_voq_ram.u_macro.rclk;
  assign queue_wclk[8] = nts_tb.dut.u_input_08.u_voq_ram.u_macro.wclk;
  assign slot_clk[9] = nts_tb.dut.u_output_09.u_slot_ram.u_macro.clk;
  assign queue_rclk[9] = nts_tb.dut.u_input_09.u_voq_ram.u_macro.rclk;
  assign queue_wclk[9] = nts_tb.dut.u_input_09.u_voq_ram.u_macro.wclk;
  assign slot_clk[10] = nts_tb.dut.u_output_10.u_slot_ram.u_macro.clk;
  assign queue_rclk[10] = nts_tb.dut.u_input_10.u_voq_ram.u_macro.rclk;
  assign queue_wclk[10] = nts_tb.dut.u_input_10.u_voq_ram.u_macro.wclk;
  assign slot_clk[11] = nts_tb.dut.u_output_11.u_slot_ram.u_macro.clk;
  assign queue_rclk[11] = nts_tb.dut.u_input_11.u_voq_ram.u_macro.rclk;
  assign queue_wclk[11] = nts_tb.dut.u_input_11.u_voq_ram.u_macro.wclk;
  assign slot_clk[12] = nts_tb.dut.u_output_12.u_slot_ram.u_macro.clk;
  assign queue_rclk[12] = nts_tb.dut.u_input_12.u_voq_ram.u_macro.rclk;
  assign queue_wclk[12] = nts_tb.dut.u_input_12.u_voq_ram.u_macro.wclk;
  assign slot_clk[13] = nts_tb.dut.u_output_13.u_slot_ram.u_macro.clk;
  assign queue_rclk[13] = nts_tb.dut.u_input_13.u_voq_ram.u_macro.rclk;
  assign queue_wclk[13] = nts_tb.dut.u_input_13.u_voq_ram.u_macro.wclk;
  assign slot_clk[14] = nts_tb.dut.u_output_14.u_slot_ram.u_macro.clk;
  assign queue_rclk[14] = nts_tb.dut.u_input_14.u_voq_ram.u_macro.rclk;
  assign queue_wclk[14] = nts_tb.dut.u_input_14.u_voq_ram.u_macro.wclk;
  assign slot_clk[15] = nts_tb.dut.u_output_15.u_slot_ram.u_macro.clk;
  assign queue_rclk[15] = nts_tb.dut.u_input_15.u_voq_ram.u_macro.rclk;
  assign queue_wclk[15] = nts_tb.dut.u_input_15.u_voq_ram.u_macro.wclk;
`endif

  // phase record
  int phase;
  int phase_state [PHASE_LIMIT];
  int phase_schedule [PHASE_LIMIT];
  realtime phase_start [PHASE_LIMIT];
  longint clk_edges [PHASE_LIMIT];
  longint gated_edges [PHASE_LIMIT][KINDS][PORTS];
  int schedule;
  bit phase_overflow;

  // fixed window
  bit window_given;
  realtime window_from;
  realtime window_to;
  longint window_clk;
  longint window_gated [KINDS][PORTS];

  function automatic int bench_state();
    if (nts_tb.rst_n !== 1'b1)
      return RESET;
    if (nts_tb.measuring)
      return MEASURE;
    if (nts_tb.model.run)
      return RUN;
    return IDLE;
  endfunction

  function automatic bit in_window();
    return window_given && $realtime >= window_from && $realtime < window_to;
  endfunction

  function automatic void count(int kind, int port);
    gated_edges[phase][kind][port]++;
    if (in_window())
      window_gated[kind][port]++;
  endfunction

  initial begin
    window_from = 0.0;
    window_to = 0.0;
    window_given = $value$plusargs("duty_from_ns=%f", window_from);
    if ($value$plusargs("duty_to_ns=%f", window_to) != window_given)
      $fatal(1, "DUTY FAIL: +duty_from_ns and +duty_to_ns must be given together");
    schedule = -1;
    phase = 0;
    phase_state[0] = RESET;
    phase_schedule[0] = -1;
    phase_start[0] = 0.0;
  end

  // A phase changes only on the falling edge of clk, so that every rising edge and the
  // gated edges that it makes fall in the same phase.
  always @(negedge nts_tb.dut.clk) begin
    int state;
    state = bench_state();
    if (state != phase_state[phase]) begin
      if (state == RUN && phase_state[phase] != MEASURE)
        schedule++;
      if (phase + 1 == PHASE_LIMIT) begin
        phase_overflow = 1;
      end else begin
        phase++;
        phase_state[phase] = state;
        phase_schedule[phase] = schedule;
        phase_start[phase] = $realtime;
      end
    end
  end

  // edge counts
  always @(posedge nts_tb.dut.clk)
    if (nts_tb.dut.clk === 1'b1) begin
      clk_edges[phase]++;
      if (in_window())
        window_clk++;
    end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge slot_clk[p])
      if (slot_clk[p] === 1'b1)
        count(0, p);
    always @(posedge queue_rclk[p])
      if (queue_rclk[p] === 1'b1)
        count(1, p);
    always @(posedge queue_wclk[p])
      if (queue_wclk[p] === 1'b1)
        count(2, p);
  end

  function automatic string phase_name(int index);
    int state;
    state = phase_state[index];
    if (state == RESET)
      return "reset";
    if (state == MEASURE)
      return $sformatf("measure_%0d", phase_schedule[index]);
    if (state == RUN)
      return $sformatf("%s_%0d", (index > 0 && phase_state[index - 1] == MEASURE) ? "stop" : "run",
                       phase_schedule[index]);
    if (index == phase)
      return phase_schedule[index] < 0 ? "idle" : "drain";
    return $sformatf("load_%0d", phase_schedule[index] + 1);
  endfunction

  // mean, least and most duty of one kind in percent
  function automatic string duty_columns(longint edges [PORTS], longint clocks);
    real duty;
    real total;
    real least;
    real most;
    if (clocks == 0)
      return "     -      -      -";
    total = 0.0;
    least = 100.0;
    most = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      duty = 100.0 * real'(edges[p]) / real'(clocks);
      total += duty;
      if (duty < least)
        least = duty;
      if (duty > most)
        most = duty;
    end
    return $sformatf("%6.2f %6.2f %6.2f", total / PORTS, least, most);
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string row(string name, realtime from, realtime to, longint clocks,
                                longint edges [KINDS][PORTS]);
    return $sformatf("DUTY %s %10.3f %10.3f %7d   %s   %s   %s", pad(name, 10), from, to, clocks,
                     duty_columns(edges[0], clocks), duty_columns(edges[1], clocks),
                     duty_columns(edges[2], clocks));
  endfunction

  final begin
    longint run_clk;
    longint run_gated [KINDS][PORTS];
    string failures [$];
    string header;

    // totals and checks
    run_clk = 0;
    foreach (run_gated[kind, port])
      run_gated[kind][port] = 0;
    for (int index = 0; index <= phase; index++) begin
      run_clk += clk_edges[index];
      foreach (run_gated[kind, port])
        run_gated[kind][port] += gated_edges[index][kind][port];
    end
    if (run_clk == 0)
      failures.push_back("no rising edge of clk was counted");
    for (int port = 0; port < PORTS; port++) begin
      if (run_gated[0][port] == 0)
        failures.push_back($sformatf("no edge at the slot SRAM clock of output %0d", port));
      if (run_gated[1][port] == 0)
        failures.push_back($sformatf("no edge at the queue SRAM read clock of input %0d", port));
      if (run_gated[2][port] == 0)
        failures.push_back($sformatf("no edge at the queue SRAM write clock of input %0d", port));
    end
    if (phase_overflow)
      failures.push_back($sformatf("more than %0d phases", PHASE_LIMIT));
    if (window_given && $realtime < window_to)
      failures.push_back($sformatf("the run ended at %0.3f ns, inside the window", $realtime));
    if (window_given && window_clk == 0)
      failures.push_back("no rising edge of clk inside the window");

    // tables
    header = $sformatf("DUTY %s %10s %10s %7s   %s   %s   %s", pad("phase", 10), "start_ns", "end_ns", "clk",
                       pad("slot clk mean/min/max", 20), pad("queue rclk", 20), "queue wclk");
    $display("%s", header);
    for (int index = 0; index <= phase; index++)
      $display("%s", row(phase_name(index), phase_start[index], index < phase ? phase_start[index + 1] : $realtime,
                         clk_edges[index], gated_edges[index]));
    $display("%s", row("whole_run", 0.0, $realtime, run_clk, run_gated));
    if (window_given)
      $display("%s", row("window", window_from, window_to, window_clk, window_gated));

    // edges of each gate, for a comparison between runs
    for (int index = 0; index <= phase; index++)
      foreach (run_gated[kind, port])
        $display("DUTY-GATE %s %s %02d %0d", phase_name(index), KIND_NAME[kind], port, gated_edges[index][kind][port]);
    foreach (window_gated[kind, port])
      if (window_given)
        $display("DUTY-GATE window %s %02d %0d", KIND_NAME[kind], port, window_gated[kind][port]);

    if (failures.size() == 0) begin
      $display("DUTY DONE");
    end else begin
      foreach (failures[index])
        $display("DUTY FAIL: %s", failures[index]);
    end
  end

endmodule

// bound into the bench, which stays the only top
bind nts_tb duty_monitor u_duty_monitor ();
