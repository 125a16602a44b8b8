module nts_output #(
  parameter int PORT = 0,
  parameter int TSI_DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        run,
  input  logic        slot_active,
  input  logic [9:0]  slot_number,
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [3:0]  table_port,
  input  logic [7:0]  table_word,
  input  logic [63:0] table_data,
  output logic [63:0] table_read_data,
  output logic        slot_capture,
  output logic [3:0]  slot_source,
  output logic        slot_packet_idle,
  input  logic [33:0] column_word,
  input  logic [3:0]  column_source,
  output logic        credit_valid,
  output logic [3:0]  credit_queue,
  input  logic [4:0]  rx_credit,
  output logic [33:0] tx_word
);

  localparam logic [33:0] IDLE_WORD = '0;

  logic        table_hit;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;
  logic        readback_select;
  logic        schedule_run;
  logic        fetch_active;
  logic [1:0]  fetch_phase;
  logic        entry_active;
  logic [1:0]  entry_phase;
  logic [15:0] entry;
  logic [11:0] local_entry;
  logic [2:0]  delay_pointer;
  logic [7:0][11:0] delayed_entry;
  logic        tx_capture;
  logic [4:0]  tx_write_index;
  logic        tx_send;
  logic [4:0]  tx_read_index;
  logic [33:0] output_column_word;
  logic [3:0]  output_column_source;
  logic        column_static;
  logic        column_packet;
  logic        stored_valid;
  logic [31:0] stored_data;

  // sram port, shared by table commands and slot reads
  assign table_hit = table_valid && table_port == 4'(PORT);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      readback_select <= 1'b0;
    end else begin
      ram_enable <= table_hit || (slot_active && slot_number[1:0] == 2'd0);
      ram_write <= table_hit && table_write;
      if (table_valid) begin
        readback_select <= table_hit && !table_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= table_hit ? table_word : slot_number[9:2];
  end

  nts_slot_ram u_slot_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (table_data),
    .read_data  (ram_data)
  );

  assign table_read_data = readback_select ? ram_data : '0;

  // slot pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_run <= 1'b0;
      fetch_active <= 1'b0;
      fetch_phase <= '0;
      entry_active <= 1'b0;
      entry_phase <= '0;
    end else begin
      schedule_run <= run;
      fetch_active <= slot_active;
      fetch_phase <= slot_number[1:0];
      entry_active <= fetch_active;
      entry_phase <= fetch_phase;
    end
  end

  assign entry = entry_active ? ram_data[16*entry_phase +: 16] : '0;

  // slot entry toward the core, slot s during cycle s-9
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_capture <= 1'b0;
      slot_source <= '0;
      slot_packet_idle <= 1'b1;
    end else begin
      slot_capture <= entry[15];
      slot_source <= entry[14:11];
      slot_packet_idle <= !entry[15] && !entry[5];
    end
  end

  // the local fields wait eight edges in a ring of gated entries, read and rewritten at the same pointer
  assign local_entry = {entry[15], entry[10:6], entry[5], entry[4:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_pointer <= '0;
    end else begin
      delay_pointer <= delay_pointer + 3'd1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_delay
    logic        delay_clk;
    logic [11:0] held_entry;

    nts_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || delay_pointer == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      held_entry <= local_entry;
    end

    assign delayed_entry[i] = held_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {tx_capture, tx_write_index, tx_send, tx_read_index} <= '0;
    end else begin
      {tx_capture, tx_write_index, tx_send, tx_read_index} <= delayed_entry[delay_pointer];
    end
  end

  // output column, stage 5
  always_ff @(posedge clk) begin
    output_column_word <= column_word;
    output_column_source <= column_source;
  end

  assign column_static = output_column_word[33:32] == 2'b01;
  assign column_packet = output_column_word[33:32] == 2'b10;

  nts_interchange #(
    .TSI_DEPTH (TSI_DEPTH)
  ) u_interchange (
    .clk          (clk),
    .test_enable  (test_enable),
    .clear        (rst || !schedule_run),
    .write_enable (tx_capture),
    .write_index  (tx_write_index),
    .write_data   (output_column_word[31:0]),
    .write_valid  (column_static),
    .read_index   (tx_read_index),
    .read_valid   (stored_valid),
    .read_data    (stored_data)
  );

  // tx select and route shift, stage 6
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_word <= IDLE_WORD;
    end else if (tx_send && tx_read_index == 5'd31) begin
      tx_word <= tx_capture && column_static ? output_column_word : IDLE_WORD;
    end else if (tx_send) begin
      tx_word <= stored_valid ? {2'b01, stored_data} : IDLE_WORD;
    end else if (column_packet) begin
      tx_word <= {2'b10, output_column_word[27:20], output_column_source, output_column_word[19:0]};
    end else begin
      tx_word <= IDLE_WORD;
    end
  end

  // rx credit register
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
      credit_queue <= '0;
    end else begin
      credit_valid <= rx_credit[4];
      credit_queue <= rx_credit[3:0];
    end
  end

endmodule
