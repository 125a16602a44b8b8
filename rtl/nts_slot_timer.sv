module nts_slot_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        step_sync,
  input  logic        run,
  input  logic [10:0] step_length,
  output logic        slot_active,
  output logic [9:0]  slot_number,
  output logic        slot_zero,
  output logic [3:0]  step_number,
  output logic [31:0] step_count,
  output logic        late_sync,
  output logic        early_sync
);

  logic             sync_sample;
  logic [5:0]       start_delay;
  logic             start;
  logic [10:0]      next_slot;
  logic             last_slot;
  logic [4:0]       zero_delay;
  logic [3:0][3:0]  number_delay;

  // step_sync pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_sample <= 1'b0;
    end else begin
      sync_sample <= step_sync;
    end
  end

  // a step_sync sampled at edge n loads slot 0 at edge n+7, thirteen edges before it leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[4:0], sync_sample && run};
    end
  end

  assign start = start_delay[5] && run;

  // slot counter
  assign next_slot = {1'b0, slot_number} + 11'd1;
  assign last_slot = next_slot == step_length;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      slot_active <= 1'b0;
    end else if (start) begin
      slot_active <= 1'b1;
    end else if (last_slot) begin
      slot_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      slot_number <= '0;
    end else begin
      slot_number <= next_slot[9:0];
    end
  end

  // sync status
  always_ff @(posedge clk) begin
    if (rst) begin
      late_sync <= 1'b0;
      early_sync <= 1'b0;
    end else begin
      late_sync <= run && slot_active && last_slot && !start;
      early_sync <= start && slot_active && !last_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= '0;
    end else if (start) begin
      step_count <= step_count + 32'd1;
    end
  end

  // step start toward the core, four edges behind the counter
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_delay <= '0;
    end else begin
      zero_delay <= {zero_delay[3:0], start};
    end
  end

  always_ff @(posedge clk) begin
    number_delay <= {number_delay[2:0], step_count[3:0]};
  end

  assign slot_zero = zero_delay[4];
  assign step_number = number_delay[3];

endmodule
