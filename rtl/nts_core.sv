module nts_core (
  input  logic              clk,
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // kept for the common unit ports, the core has no clock gate
  input  logic              test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]       row_nominate,
  input  logic [15:0][33:0] row_word,
  output logic [15:0]       grant,
  output logic [15:0][33:0] column_word,
  output logic [15:0][3:0]  column_source,
  input  logic [15:0]       slot_capture,
  input  logic [15:0][3:0]  slot_source,
  input  logic [15:0]       slot_packet_idle,
  input  logic              slot_zero,
  input  logic [3:0]        step_number,
  output logic [15:0]       packet_idle,
  output logic [3:0]        pref_count,
  input  logic [15:0]       credit_valid,
  input  logic [15:0][3:0]  credit_queue,
  output logic [15:0]       credit_overflow
);

  // slot fields
  logic [15:0]      field_capture;
  logic [15:0][3:0] field_source;
  logic [15:0]      field_idle;
  logic             field_zero;
  logic [3:0]       field_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_capture <= '0;
      field_idle <= '1;
      field_zero <= 1'b0;
    end else begin
      field_capture <= slot_capture;
      field_idle <= slot_packet_idle;
      field_zero <= slot_zero;
    end
  end

  always_ff @(posedge clk) begin
    field_source <= slot_source;
    field_step <= step_number;
  end

  // preference count
  always_ff @(posedge clk) begin
    if (rst) begin
      pref_count <= 4'd0;
    end else if (field_zero) begin
      pref_count <= field_step;
    end else begin
      pref_count <= pref_count + 4'd1;
    end
  end

  // slot delay to the arbitration cycle
  logic [15:0]      delay_capture [4];
  logic [15:0][3:0] delay_source [4];
  logic [15:0]      delay_idle [4];

  always_ff @(posedge clk) begin
    delay_capture[0] <= field_capture;
    delay_source[0] <= field_source;
    delay_idle[0] <= field_idle;
    for (int k = 1; k < 4; k++) begin
      delay_capture[k] <= delay_capture[k - 1];
      delay_source[k] <= delay_source[k - 1];
      delay_idle[k] <= delay_idle[k - 1];
    end
  end

  assign packet_idle = delay_idle[0];

  // capture select, decoded one cycle ahead
  logic [15:0][15:0] capture_select;
  logic [15:0]       arbitrate_idle;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 16; o++) begin
      for (int i = 0; i < 16; i++) begin
        capture_select[o][i] <= delay_capture[3][o] & (delay_source[3][o] == 4'(i));
      end
    end
    arbitrate_idle <= delay_idle[3];
  end

  // row entries
  logic [15:0]       entry_nominate;
  logic [15:0][33:0] entry_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_nominate <= '0;
    end else begin
      entry_nominate <= row_nominate;
    end
  end

  always_ff @(posedge clk) begin
    entry_word <= row_word;
  end

  // row decode
  // the rows are decoded where they arrive and kept one-hot beside the row entry, which takes
  // the decoders out of stage 4 and leaves them on the wire stage, which has time to spare
  logic [15:0]       entry_static;
  logic [15:0][15:0] entry_target;
  logic [15:0][15:0] entry_next_hop;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      entry_static[i] <= row_word[i][33:32] == 2'b01;
      for (int k = 0; k < 16; k++) begin
        entry_target[i][k] <= row_word[i][31:28] == 4'(k);
        entry_next_hop[i][k] <= row_word[i][27:24] == 4'(k);
      end
    end
  end

  // refusal windows
  logic [15:0][2:0]      window_valid;
  logic [15:0][2:0][3:0] window_output;
  logic [15:0][15:0]     blocked;
  logic [15:0][15:0]     window_open;
  logic [15:0]           granted;

  // only a refusal outside a window opens one, so a rewound nomination is never refused by an old window
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window_open[i] = entry_target[i] & ~blocked[i] & {16{entry_nominate[i] & ~granted[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        window_valid[i] <= {window_valid[i][1:0], |window_open[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      window_output[i] <= {window_output[i][1:0], entry_word[i][31:28]};
    end
  end

  // blocked outputs of the next cycle, kept decoded to take the compare out of stage 4
  always_ff @(posedge clk) begin
    if (rst) begin
      blocked <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        for (int o = 0; o < 16; o++) begin
          blocked[i][o] <= window_open[i][o] | (|(window_valid[i] & {window_output[i][2] == 4'(o), window_output[i][1] == 4'(o), window_output[i][0] == 4'(o)}));
        end
      end
    end
  end

  // requests
  logic [15:0][15:0] credit_available;
  logic [15:0][15:0] request;
  logic [15:0][15:0] output_grant;

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      for (int i = 0; i < 16; i++) begin
        request[o][i] = entry_nominate[i] & entry_target[i][o] & ~blocked[i][o] & arbitrate_idle[o] & (|(entry_next_hop[i] & credit_available[o]));
      end
    end
  end

  // round robin per output
  nts_arbiter u_arbiter_00 (.clk(clk), .rst(rst), .request(request[0]), .grant(output_grant[0]));
  nts_arbiter u_arbiter_01 (.clk(clk), .rst(rst), .request(request[1]), .grant(output_grant[1]));
  nts_arbiter u_arbiter_02 (.clk(clk), .rst(rst), .request(request[2]), .grant(output_grant[2]));
  nts_arbiter u_arbiter_03 (.clk(clk), .rst(rst), .request(request[3]), .grant(output_grant[3]));
  nts_arbiter u_arbiter_04 (.clk(clk), .rst(rst), .request(request[4]), .grant(output_grant[4]));
  nts_arbiter u_arbiter_05 (.clk(clk), .rst(rst), .request(request[5]), .grant(output_grant[5]));
  nts_arbiter u_arbiter_06 (.clk(clk), .rst(rst), .request(request[6]), .grant(output_grant[6]));
  nts_arbiter u_arbiter_07 (.clk(clk), .rst(rst), .request(request[7]), .grant(output_grant[7]));
  nts_arbiter u_arbiter_08 (.clk(clk), .rst(rst), .request(request[8]), .grant(output_grant[8]));
  nts_arbiter u_arbiter_09 (.clk(clk), .rst(rst), .request(request[9]), .grant(output_grant[9]));
  nts_arbiter u_arbiter_10 (.clk(clk), .rst(rst), .request(request[10]), .grant(output_grant[10]));
  nts_arbiter u_arbiter_11 (.clk(clk), .rst(rst), .request(request[11]), .grant(output_grant[11]));
  nts_arbiter u_arbiter_12 (.clk(clk), .rst(rst), .request(request[12]), .grant(output_grant[12]));
  nts_arbiter u_arbiter_13 (.clk(clk), .rst(rst), .request(request[13]), .grant(output_grant[13]));
  nts_arbiter u_arbiter_14 (.clk(clk), .rst(rst), .request(request[14]), .grant(output_grant[14]));
  nts_arbiter u_arbiter_15 (.clk(clk), .rst(rst), .request(request[15]), .grant(output_grant[15]));

  // column multiplexers
  logic [15:0][15:0] column_select;
  logic [15:0][33:0] column_next;
  logic [15:0][3:0]  source_next;

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      column_next[o] = '0;
      source_next[o] = '0;
      for (int i = 0; i < 16; i++) begin
        column_select[o][i] = (capture_select[o][i] & entry_static[i]) | output_grant[o][i];
        column_next[o] = column_next[o] | ({34{column_select[o][i]}} & entry_word[i]);
        source_next[o] = source_next[o] | ({4{column_select[o][i]}} & 4'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    column_word <= column_next;
    column_source <= source_next;
  end

  // grant return
  always_comb begin
    granted = '0;
    for (int o = 0; o < 16; o++) begin
      granted = granted | output_grant[o];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      grant <= granted;
    end
  end

  // returned credits
  logic [15:0]      credit_return_valid;
  logic [15:0][3:0] credit_return_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_valid <= '0;
    end else begin
      credit_return_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_return_queue <= credit_queue;
  end

  // credit counters
  logic [15:0][15:0] credit_increment;
  logic [15:0][15:0] credit_decrement;
  logic [15:0][15:0] credit_full;

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      for (int q = 0; q < 16; q++) begin
        credit_increment[o][q] = credit_return_valid[o] & (credit_return_queue[o] == 4'(q));
      end
      credit_decrement[o] = '0;
      for (int i = 0; i < 16; i++) begin
        credit_decrement[o] = credit_decrement[o] | ({16{output_grant[o][i]}} & entry_next_hop[i]);
      end
    end
  end

  for (genvar o = 0; o < 16; o++) begin : g_output
    for (genvar q = 0; q < 16; q++) begin : g_queue
      nts_credit_counter u_credit (
        .clk       (clk),
        .rst       (rst),
        .increment (credit_increment[o][q]),
        .decrement (credit_decrement[o][q]),
        .available (credit_available[o][q]),
        .full      (credit_full[o][q])
      );
    end
  end

  // credit overflow
  logic [15:0]      full_increment;
  logic [15:0][3:0] full_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_increment <= '0;
    end else begin
      for (int o = 0; o < 16; o++) begin
        full_increment[o] <= |(credit_increment[o] & credit_full[o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    full_queue <= credit_return_queue;
  end

  // the overflow pulse comes one cycle late to keep the decrement off its path. the column then holds
  // the flit granted in the cycle of the increment, and its next hop tells whether that counter also
  // took a decrement.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_overflow <= '0;
    end else begin
      for (int o = 0; o < 16; o++) begin
        credit_overflow[o] <= full_increment[o] & ~((column_word[o][33:32] == 2'b10) & (column_word[o][27:24] == full_queue[o]));
      end
    end
  end

  // grants go only to unblocked nominating packet rows
  for (genvar i = 0; i < 16; i++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !granted[i] || (entry_nominate[i] && entry_word[i][33:32] == 2'b10));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !granted[i] || !(|(blocked[i] & entry_target[i])));
  end

endmodule
