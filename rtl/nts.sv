module nts #(
  parameter int TSI_DEPTH = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_sync,
  input  logic [33:0] cluster00_rx_word,
  input  logic [4:0]  cluster00_rx_credit,
  output logic [33:0] cluster00_tx_word,
  output logic [4:0]  cluster00_tx_credit,
  input  logic [33:0] cluster01_rx_word,
  input  logic [4:0]  cluster01_rx_credit,
  output logic [33:0] cluster01_tx_word,
  output logic [4:0]  cluster01_tx_credit,
  input  logic [33:0] cluster02_rx_word,
  input  logic [4:0]  cluster02_rx_credit,
  output logic [33:0] cluster02_tx_word,
  output logic [4:0]  cluster02_tx_credit,
  input  logic [33:0] cluster03_rx_word,
  input  logic [4:0]  cluster03_rx_credit,
  output logic [33:0] cluster03_tx_word,
  output logic [4:0]  cluster03_tx_credit,
  input  logic [33:0] cluster04_rx_word,
  input  logic [4:0]  cluster04_rx_credit,
  output logic [33:0] cluster04_tx_word,
  output logic [4:0]  cluster04_tx_credit,
  input  logic [33:0] cluster05_rx_word,
  input  logic [4:0]  cluster05_rx_credit,
  output logic [33:0] cluster05_tx_word,
  output logic [4:0]  cluster05_tx_credit,
  input  logic [33:0] cluster06_rx_word,
  input  logic [4:0]  cluster06_rx_credit,
  output logic [33:0] cluster06_tx_word,
  output logic [4:0]  cluster06_tx_credit,
  input  logic [33:0] cluster07_rx_word,
  input  logic [4:0]  cluster07_rx_credit,
  output logic [33:0] cluster07_tx_word,
  output logic [4:0]  cluster07_tx_credit,
  input  logic [33:0] cluster08_rx_word,
  input  logic [4:0]  cluster08_rx_credit,
  output logic [33:0] cluster08_tx_word,
  output logic [4:0]  cluster08_tx_credit,
  input  logic [33:0] cluster09_rx_word,
  input  logic [4:0]  cluster09_rx_credit,
  output logic [33:0] cluster09_tx_word,
  output logic [4:0]  cluster09_tx_credit,
  input  logic [33:0] cluster10_rx_word,
  input  logic [4:0]  cluster10_rx_credit,
  output logic [33:0] cluster10_tx_word,
  output logic [4:0]  cluster10_tx_credit,
  input  logic [33:0] cluster11_rx_word,
  input  logic [4:0]  cluster11_rx_credit,
  output logic [33:0] cluster11_tx_word,
  output logic [4:0]  cluster11_tx_credit,
  input  logic [33:0] link12_rx_word,
  input  logic [4:0]  link12_rx_credit,
  output logic [33:0] link12_tx_word,
  output logic [4:0]  link12_tx_credit,
  input  logic [33:0] link13_rx_word,
  input  logic [4:0]  link13_rx_credit,
  output logic [33:0] link13_tx_word,
  output logic [4:0]  link13_tx_credit,
  input  logic [33:0] link14_rx_word,
  input  logic [4:0]  link14_rx_credit,
  output logic [33:0] link14_tx_word,
  output logic [4:0]  link14_tx_credit,
  input  logic [33:0] link15_rx_word,
  input  logic [4:0]  link15_rx_credit,
  output logic [33:0] link15_tx_word,
  output logic [4:0]  link15_tx_credit,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  // chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // reset copy for each quarter of the block, west to east
  localparam int PORT_QUARTER [16] = '{0, 1, 1, 2, 3, 3, 0, 1, 1, 2, 3, 3, 0, 0, 3, 3};

  logic [15:0][33:0] rx_word;
  logic [15:0][4:0]  rx_credit;
  logic [15:0][33:0] tx_word;
  logic [15:0][4:0]  tx_credit;
  logic              rst_sync;
  logic              reset_stage1;
  logic              reset_stage2;
  logic [3:0]        reset_quarter;
  logic              rst_control;
  logic              rst_core;
  logic [15:0]       rst_input;
  logic [15:0]       rst_output;
  logic              preset_sync;
  logic              preset;
  logic              run;
  logic [10:0]       step_length;
  logic [31:0]       step_count;
  logic              late_sync;
  logic              early_sync;
  logic              timer_active;
  logic [9:0]        timer_slot;
  logic              slot_run;
  logic              slot_active;
  logic [9:0]        slot_number;
  logic              slot_zero;
  logic [3:0]        step_number;
  logic              table_valid;
  logic              table_write;
  logic [3:0]        table_port;
  logic [7:0]        table_word;
  logic [63:0]       table_data;
  logic              port_table_valid;
  logic              port_table_write;
  logic [3:0]        port_table_port;
  logic [7:0]        port_table_word;
  logic [63:0]       port_table_data;
  logic [15:0][63:0] table_read_data;
  logic [63:0]       east_read_data;
  logic [63:0]       west_read_data;
  logic [63:0]       east_read_stage;
  logic [15:0]       drop;
  logic [15:0]       drop_stage;
  logic [15:0]       packet_idle;
  logic [3:0]        pref_count;
  logic [15:0]       row_nominate;
  logic [15:0][33:0] row_word;
  logic [15:0]       grant;
  logic [15:0][33:0] column_word;
  logic [15:0][3:0]  column_source;
  logic [15:0]       slot_capture;
  logic [15:0][3:0]  slot_source;
  logic [15:0]       slot_packet_idle;
  logic [15:0]       credit_valid;
  logic [15:0][3:0]  credit_queue;
  logic [15:0]       credit_overflow;

  // port buses
  assign rx_word[0] = cluster00_rx_word;
  assign rx_credit[0] = cluster00_rx_credit;
  assign cluster00_tx_word = tx_word[0];
  assign cluster00_tx_credit = tx_credit[0];
  assign rx_word[1] = cluster01_rx_word;
  assign rx_credit[1] = cluster01_rx_credit;
  assign cluster01_tx_word = tx_word[1];
  assign cluster01_tx_credit = tx_credit[1];
  assign rx_word[2] = cluster02_rx_word;
  assign rx_credit[2] = cluster02_rx_credit;
  assign cluster02_tx_word = tx_word[2];
  assign cluster02_tx_credit = tx_credit[2];
  assign rx_word[3] = cluster03_rx_word;
  assign rx_credit[3] = cluster03_rx_credit;
  assign cluster03_tx_word = tx_word[3];
  assign cluster03_tx_credit = tx_credit[3];
  assign rx_word[4] = cluster04_rx_word;
  assign rx_credit[4] = cluster04_rx_credit;
  assign cluster04_tx_word = tx_word[4];
  assign cluster04_tx_credit = tx_credit[4];
  assign rx_word[5] = cluster05_rx_word;
  assign rx_credit[5] = cluster05_rx_credit;
  assign cluster05_tx_word = tx_word[5];
  assign cluster05_tx_credit = tx_credit[5];
  assign rx_word[6] = cluster06_rx_word;
  assign rx_credit[6] = cluster06_rx_credit;
  assign cluster06_tx_word = tx_word[6];
  assign cluster06_tx_credit = tx_credit[6];
  assign rx_word[7] = cluster07_rx_word;
  assign rx_credit[7] = cluster07_rx_credit;
  assign cluster07_tx_word = tx_word[7];
  assign cluster07_tx_credit = tx_credit[7];
  assign rx_word[8] = cluster08_rx_word;
  assign rx_credit[8] = cluster08_rx_credit;
  assign cluster08_tx_word = tx_word[8];
  assign cluster08_tx_credit = tx_credit[8];
  assign rx_word[9] = cluster09_rx_word;
  assign rx_credit[9] = cluster09_rx_credit;
  assign cluster09_tx_word = tx_word[9];
  assign cluster09_tx_credit = tx_credit[9];
  assign rx_word[10] = cluster10_rx_word;
  assign rx_credit[10] = cluster10_rx_credit;
  assign cluster10_tx_word = tx_word[10];
  assign cluster10_tx_credit = tx_credit[10];
  assign rx_word[11] = cluster11_rx_word;
  assign rx_credit[11] = cluster11_rx_credit;
  assign cluster11_tx_word = tx_word[11];
  assign cluster11_tx_credit = tx_credit[11];
  assign rx_word[12] = link12_rx_word;
  assign rx_credit[12] = link12_rx_credit;
  assign link12_tx_word = tx_word[12];
  assign link12_tx_credit = tx_credit[12];
  assign rx_word[13] = link13_rx_word;
  assign rx_credit[13] = link13_rx_credit;
  assign link13_tx_word = tx_word[13];
  assign link13_tx_credit = tx_credit[13];
  assign rx_word[14] = link14_rx_word;
  assign rx_credit[14] = link14_rx_credit;
  assign link14_tx_word = tx_word[14];
  assign link14_tx_credit = tx_credit[14];
  assign rx_word[15] = link15_rx_word;
  assign rx_credit[15] = link15_rx_credit;
  assign link15_tx_word = tx_word[15];
  assign link15_tx_credit = tx_credit[15];

  assign scan_out = '0;

  // switch reset, six edges from pin to every unit
  nts_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst_sync)
  );

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_sync;
    reset_stage2 <= reset_stage1;
    reset_quarter <= {4{reset_stage2}};
    rst_control <= reset_quarter[0];
    rst_core <= reset_quarter[1];
    for (int p = 0; p < 16; p++) begin
      rst_input[p] <= reset_quarter[PORT_QUARTER[p]];
      rst_output[p] <= reset_quarter[PORT_QUARTER[p]];
    end
  end

  // apb reset, served from the third edge after release
  nts_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (preset_sync)
  );

  always_ff @(posedge pclk) begin
    preset <= preset_sync;
  end

  // control at the west end
  nts_slot_timer u_slot_timer (
    .clk         (clk),
    .rst         (rst_control),
    .step_sync   (step_sync),
    .run         (run),
    .step_length (step_length),
    .slot_active (timer_active),
    .slot_number (timer_slot),
    .slot_zero   (slot_zero),
    .step_number (step_number),
    .step_count  (step_count),
    .late_sync   (late_sync),
    .early_sync  (early_sync)
  );

  nts_apb u_apb (
    .pclk            (pclk),
    .preset          (preset),
    .clk             (clk),
    .rst             (rst_control),
    .test_enable     (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .run             (run),
    .step_length     (step_length),
    .step_count      (step_count),
    .late_sync       (late_sync),
    .early_sync      (early_sync),
    .credit_overflow (credit_overflow),
    .drop            (drop_stage),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_port      (table_port),
    .table_word      (table_word),
    .table_data      (table_data),
    .table_read_data (west_read_data | east_read_stage)
  );

  // wire stages in the centre column, each span under 270 um
  nts_wire_stage #(
    .WIDTH (12)
  ) u_slot_stage (
    .clk      (clk),
    .data_in  ({run, timer_active, timer_slot}),
    .data_out ({slot_run, slot_active, slot_number})
  );

  nts_wire_stage #(
    .WIDTH (78)
  ) u_table_stage (
    .clk      (clk),
    .data_in  ({table_valid, table_write, table_port, table_word, table_data}),
    .data_out ({port_table_valid, port_table_write, port_table_port, port_table_word, port_table_data})
  );

  nts_wire_stage #(
    .WIDTH (64)
  ) u_read_stage (
    .clk      (clk),
    .data_in  (east_read_data),
    .data_out (east_read_stage)
  );

  nts_wire_stage #(
    .WIDTH (16)
  ) u_drop_stage (
    .clk      (clk),
    .data_in  (drop),
    .data_out (drop_stage)
  );

  // table read-back, the east half is registered in the centre
  always_comb begin
    east_read_data = table_read_data[3] | table_read_data[4] | table_read_data[5] | table_read_data[9]
      | table_read_data[10] | table_read_data[11] | table_read_data[14] | table_read_data[15];
    west_read_data = table_read_data[0] | table_read_data[1] | table_read_data[2] | table_read_data[6]
      | table_read_data[7] | table_read_data[8] | table_read_data[12] | table_read_data[13];
  end

  // inputs
  nts_input #(
    .PORT (0)
  ) u_input_00 (
    .clk          (clk),
    .rst          (rst_input[0]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[0]),
    .tx_credit    (tx_credit[0]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[0]),
    .row_word     (row_word[0]),
    .grant        (grant[0]),
    .drop         (drop[0])
  );

  nts_input #(
    .PORT (1)
  ) u_input_01 (
    .clk          (clk),
    .rst          (rst_input[1]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[1]),
    .tx_credit    (tx_credit[1]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[1]),
    .row_word     (row_word[1]),
    .grant        (grant[1]),
    .drop         (drop[1])
  );

  nts_input #(
    .PORT (2)
  ) u_input_02 (
    .clk          (clk),
    .rst          (rst_input[2]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[2]),
    .tx_credit    (tx_credit[2]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[2]),
    .row_word     (row_word[2]),
    .grant        (grant[2]),
    .drop         (drop[2])
  );

  nts_input #(
    .PORT (3)
  ) u_input_03 (
    .clk          (clk),
    .rst          (rst_input[3]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[3]),
    .tx_credit    (tx_credit[3]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[3]),
    .row_word     (row_word[3]),
    .grant        (grant[3]),
    .drop         (drop[3])
  );

  nts_input #(
    .PORT (4)
  ) u_input_04 (
    .clk          (clk),
    .rst          (rst_input[4]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[4]),
    .tx_credit    (tx_credit[4]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[4]),
    .row_word     (row_word[4]),
    .grant        (grant[4]),
    .drop         (drop[4])
  );

  nts_input #(
    .PORT (5)
  ) u_input_05 (
    .clk          (clk),
    .rst          (rst_input[5]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[5]),
    .tx_credit    (tx_credit[5]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[5]),
    .row_word     (row_word[5]),
    .grant        (grant[5]),
    .drop         (drop[5])
  );

  nts_input #(
    .PORT (6)
  ) u_input_06 (
    .clk          (clk),
    .rst          (rst_input[6]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[6]),
    .tx_credit    (tx_credit[6]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[6]),
    .row_word     (row_word[6]),
    .grant        (grant[6]),
    .drop         (drop[6])
  );

  nts_input #(
    .PORT (7)
  ) u_input_07 (
    .clk          (clk),
    .rst          (rst_input[7]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[7]),
    .tx_credit    (tx_credit[7]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[7]),
    .row_word     (row_word[7]),
    .grant        (grant[7]),
    .drop         (drop[7])
  );

  nts_input #(
    .PORT (8)
  ) u_input_08 (
    .clk          (clk),
    .rst          (rst_input[8]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[8]),
    .tx_credit    (tx_credit[8]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[8]),
    .row_word     (row_word[8]),
    .grant        (grant[8]),
    .drop         (drop[8])
  );

  nts_input #(
    .PORT (9)
  ) u_input_09 (
    .clk          (clk),
    .rst          (rst_input[9]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[9]),
    .tx_credit    (tx_credit[9]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[9]),
    .row_word     (row_word[9]),
    .grant        (grant[9]),
    .drop         (drop[9])
  );

  nts_input #(
    .PORT (10)
  ) u_input_10 (
    .clk          (clk),
    .rst          (rst_input[10]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[10]),
    .tx_credit    (tx_credit[10]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[10]),
    .row_word     (row_word[10]),
    .grant        (grant[10]),
    .drop         (drop[10])
  );

  nts_input #(
    .PORT (11)
  ) u_input_11 (
    .clk          (clk),
    .rst          (rst_input[11]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[11]),
    .tx_credit    (tx_credit[11]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[11]),
    .row_word     (row_word[11]),
    .grant        (grant[11]),
    .drop         (drop[11])
  );

  nts_input #(
    .PORT (12)
  ) u_input_12 (
    .clk          (clk),
    .rst          (rst_input[12]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[12]),
    .tx_credit    (tx_credit[12]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[12]),
    .row_word     (row_word[12]),
    .grant        (grant[12]),
    .drop         (drop[12])
  );

  nts_input #(
    .PORT (13)
  ) u_input_13 (
    .clk          (clk),
    .rst          (rst_input[13]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[13]),
    .tx_credit    (tx_credit[13]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[13]),
    .row_word     (row_word[13]),
    .grant        (grant[13]),
    .drop         (drop[13])
  );

  nts_input #(
    .PORT (14)
  ) u_input_14 (
    .clk          (clk),
    .rst          (rst_input[14]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[14]),
    .tx_credit    (tx_credit[14]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[14]),
    .row_word     (row_word[14]),
    .grant        (grant[14]),
    .drop         (drop[14])
  );

  nts_input #(
    .PORT (15)
  ) u_input_15 (
    .clk          (clk),
    .rst          (rst_input[15]),
    .test_enable  (scan_en),
    .rx_word      (rx_word[15]),
    .tx_credit    (tx_credit[15]),
    .packet_idle  (packet_idle),
    .pref_count   (pref_count),
    .row_nominate (row_nominate[15]),
    .row_word     (row_word[15]),
    .grant        (grant[15]),
    .drop         (drop[15])
  );

  nts_core u_core (
    .clk              (clk),
    .rst              (rst_core),
    .test_enable      (scan_en),
    .row_nominate     (row_nominate),
    .row_word         (row_word),
    .grant            (grant),
    .column_word      (column_word),
    .column_source    (column_source),
    .slot_capture     (slot_capture),
    .slot_source      (slot_source),
    .slot_packet_idle (slot_packet_idle),
    .slot_zero        (slot_zero),
    .step_number      (step_number),
    .packet_idle      (packet_idle),
    .pref_count       (pref_count),
    .credit_valid     (credit_valid),
    .credit_queue     (credit_queue),
    .credit_overflow  (credit_overflow)
  );

  // outputs
  nts_output #(
    .PORT      (0),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_00 (
    .clk              (clk),
    .rst              (rst_output[0]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[0]),
    .slot_capture     (slot_capture[0]),
    .slot_source      (slot_source[0]),
    .slot_packet_idle (slot_packet_idle[0]),
    .column_word      (column_word[0]),
    .column_source    (column_source[0]),
    .credit_valid     (credit_valid[0]),
    .credit_queue     (credit_queue[0]),
    .rx_credit        (rx_credit[0]),
    .tx_word          (tx_word[0])
  );

  nts_output #(
    .PORT      (1),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_01 (
    .clk              (clk),
    .rst              (rst_output[1]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[1]),
    .slot_capture     (slot_capture[1]),
    .slot_source      (slot_source[1]),
    .slot_packet_idle (slot_packet_idle[1]),
    .column_word      (column_word[1]),
    .column_source    (column_source[1]),
    .credit_valid     (credit_valid[1]),
    .credit_queue     (credit_queue[1]),
    .rx_credit        (rx_credit[1]),
    .tx_word          (tx_word[1])
  );

  nts_output #(
    .PORT      (2),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_02 (
    .clk              (clk),
    .rst              (rst_output[2]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[2]),
    .slot_capture     (slot_capture[2]),
    .slot_source      (slot_source[2]),
    .slot_packet_idle (slot_packet_idle[2]),
    .column_word      (column_word[2]),
    .column_source    (column_source[2]),
    .credit_valid     (credit_valid[2]),
    .credit_queue     (credit_queue[2]),
    .rx_credit        (rx_credit[2]),
    .tx_word          (tx_word[2])
  );

  nts_output #(
    .PORT      (3),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_03 (
    .clk              (clk),
    .rst              (rst_output[3]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[3]),
    .slot_capture     (slot_capture[3]),
    .slot_source      (slot_source[3]),
    .slot_packet_idle (slot_packet_idle[3]),
    .column_word      (column_word[3]),
    .column_source    (column_source[3]),
    .credit_valid     (credit_valid[3]),
    .credit_queue     (credit_queue[3]),
    .rx_credit        (rx_credit[3]),
    .tx_word          (tx_word[3])
  );

  nts_output #(
    .PORT      (4),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_04 (
    .clk              (clk),
    .rst              (rst_output[4]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[4]),
    .slot_capture     (slot_capture[4]),
    .slot_source      (slot_source[4]),
    .slot_packet_idle (slot_packet_idle[4]),
    .column_word      (column_word[4]),
    .column_source    (column_source[4]),
    .credit_valid     (credit_valid[4]),
    .credit_queue     (credit_queue[4]),
    .rx_credit        (rx_credit[4]),
    .tx_word          (tx_word[4])
  );

  nts_output #(
    .PORT      (5),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_05 (
    .clk              (clk),
    .rst              (rst_output[5]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[5]),
    .slot_capture     (slot_capture[5]),
    .slot_source      (slot_source[5]),
    .slot_packet_idle (slot_packet_idle[5]),
    .column_word      (column_word[5]),
    .column_source    (column_source[5]),
    .credit_valid     (credit_valid[5]),
    .credit_queue     (credit_queue[5]),
    .rx_credit        (rx_credit[5]),
    .tx_word          (tx_word[5])
  );

  nts_output #(
    .PORT      (6),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_06 (
    .clk              (clk),
    .rst              (rst_output[6]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[6]),
    .slot_capture     (slot_capture[6]),
    .slot_source      (slot_source[6]),
    .slot_packet_idle (slot_packet_idle[6]),
    .column_word      (column_word[6]),
    .column_source    (column_source[6]),
    .credit_valid     (credit_valid[6]),
    .credit_queue     (credit_queue[6]),
    .rx_credit        (rx_credit[6]),
    .tx_word          (tx_word[6])
  );

  nts_output #(
    .PORT      (7),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_07 (
    .clk              (clk),
    .rst              (rst_output[7]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[7]),
    .slot_capture     (slot_capture[7]),
    .slot_source      (slot_source[7]),
    .slot_packet_idle (slot_packet_idle[7]),
    .column_word      (column_word[7]),
    .column_source    (column_source[7]),
    .credit_valid     (credit_valid[7]),
    .credit_queue     (credit_queue[7]),
    .rx_credit        (rx_credit[7]),
    .tx_word          (tx_word[7])
  );

  nts_output #(
    .PORT      (8),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_08 (
    .clk              (clk),
    .rst              (rst_output[8]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[8]),
    .slot_capture     (slot_capture[8]),
    .slot_source      (slot_source[8]),
    .slot_packet_idle (slot_packet_idle[8]),
    .column_word      (column_word[8]),
    .column_source    (column_source[8]),
    .credit_valid     (credit_valid[8]),
    .credit_queue     (credit_queue[8]),
    .rx_credit        (rx_credit[8]),
    .tx_word          (tx_word[8])
  );

  nts_output #(
    .PORT      (9),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_09 (
    .clk              (clk),
    .rst              (rst_output[9]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[9]),
    .slot_capture     (slot_capture[9]),
    .slot_source      (slot_source[9]),
    .slot_packet_idle (slot_packet_idle[9]),
    .column_word      (column_word[9]),
    .column_source    (column_source[9]),
    .credit_valid     (credit_valid[9]),
    .credit_queue     (credit_queue[9]),
    .rx_credit        (rx_credit[9]),
    .tx_word          (tx_word[9])
  );

  nts_output #(
    .PORT      (10),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_10 (
    .clk              (clk),
    .rst              (rst_output[10]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[10]),
    .slot_capture     (slot_capture[10]),
    .slot_source      (slot_source[10]),
    .slot_packet_idle (slot_packet_idle[10]),
    .column_word      (column_word[10]),
    .column_source    (column_source[10]),
    .credit_valid     (credit_valid[10]),
    .credit_queue     (credit_queue[10]),
    .rx_credit        (rx_credit[10]),
    .tx_word          (tx_word[10])
  );

  nts_output #(
    .PORT      (11),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_11 (
    .clk              (clk),
    .rst              (rst_output[11]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[11]),
    .slot_capture     (slot_capture[11]),
    .slot_source      (slot_source[11]),
    .slot_packet_idle (slot_packet_idle[11]),
    .column_word      (column_word[11]),
    .column_source    (column_source[11]),
    .credit_valid     (credit_valid[11]),
    .credit_queue     (credit_queue[11]),
    .rx_credit        (rx_credit[11]),
    .tx_word          (tx_word[11])
  );

  nts_output #(
    .PORT      (12),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_12 (
    .clk              (clk),
    .rst              (rst_output[12]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[12]),
    .slot_capture     (slot_capture[12]),
    .slot_source      (slot_source[12]),
    .slot_packet_idle (slot_packet_idle[12]),
    .column_word      (column_word[12]),
    .column_source    (column_source[12]),
    .credit_valid     (credit_valid[12]),
    .credit_queue     (credit_queue[12]),
    .rx_credit        (rx_credit[12]),
    .tx_word          (tx_word[12])
  );

  nts_output #(
    .PORT      (13),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_13 (
    .clk              (clk),
    .rst              (rst_output[13]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[13]),
    .slot_capture     (slot_capture[13]),
    .slot_source      (slot_source[13]),
    .slot_packet_idle (slot_packet_idle[13]),
    .column_word      (column_word[13]),
    .column_source    (column_source[13]),
    .credit_valid     (credit_valid[13]),
    .credit_queue     (credit_queue[13]),
    .rx_credit        (rx_credit[13]),
    .tx_word          (tx_word[13])
  );

  nts_output #(
    .PORT      (14),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_14 (
    .clk              (clk),
    .rst              (rst_output[14]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[14]),
    .slot_capture     (slot_capture[14]),
    .slot_source      (slot_source[14]),
    .slot_packet_idle (slot_packet_idle[14]),
    .column_word      (column_word[14]),
    .column_source    (column_source[14]),
    .credit_valid     (credit_valid[14]),
    .credit_queue     (credit_queue[14]),
    .rx_credit        (rx_credit[14]),
    .tx_word          (tx_word[14])
  );

  nts_output #(
    .PORT      (15),
    .TSI_DEPTH (TSI_DEPTH)
  ) u_output_15 (
    .clk              (clk),
    .rst              (rst_output[15]),
    .test_enable      (scan_en),
    .run              (slot_run),
    .slot_active      (slot_active),
    .slot_number      (slot_number),
    .table_valid      (port_table_valid),
    .table_write      (port_table_write),
    .table_port       (port_table_port),
    .table_word       (port_table_word),
    .table_data       (port_table_data),
    .table_read_data  (table_read_data[15]),
    .slot_capture     (slot_capture[15]),
    .slot_source      (slot_source[15]),
    .slot_packet_idle (slot_packet_idle[15]),
    .column_word      (column_word[15]),
    .column_source    (column_source[15]),
    .credit_valid     (credit_valid[15]),
    .credit_queue     (credit_queue[15]),
    .rx_credit        (rx_credit[15]),
    .tx_word          (tx_word[15])
  );


endmodule
