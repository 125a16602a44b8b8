module nts_register_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        run,
  output logic [10:0] step_length,
  input  logic [31:0] step_count,
  input  logic        late_sync,
  input  logic        early_sync,
  input  logic [15:0] credit_overflow,
  input  logic [15:0] drop,
  output logic        table_valid,
  output logic        table_write,
  output logic [3:0]  table_port,
  output logic [7:0]  table_word,
  output logic [63:0] table_data,
  input  logic [63:0] table_read_data
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STEP_LEN = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] CREDIT_ERR = 10'h003;
  localparam logic [9:0] DROP_ERR = 10'h004;
  localparam logic [9:0] STEP_COUNT = 10'h005;
  localparam logic [9:0] TABLE_DATA0 = 10'h008;
  localparam logic [9:0] TABLE_DATA1 = 10'h009;
  localparam logic [9:0] TABLE_CMD = 10'h00A;

  // table access from accept to ack, sized to the readback pipeline
  localparam logic [2:0] TABLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    WAIT_LOW,
    READY,
    TABLE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        accept;
  logic        mapped;
  logic        read_only;
  logic        stopped_only;
  logic        bad_length;
  logic        error;
  logic        perform;
  logic        table_start;
  logic        table_done;
  logic [2:0]  table_count;
  logic [31:0] read_value;
  logic [1:0]  sync_status;
  logic [15:0] credit_error;
  logic [15:0] drop_error;
  logic [1:0]  status_clear;
  logic [15:0] credit_clear;
  logic [15:0] drop_clear;
  logic        response_clk;
  logic        table_data_clk;
  logic        table_data_load;

  nts_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  // decode
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    stopped_only = 1'b0;
    case (request_address)
      CTRL: read_value = {31'd0, run};
      STEP_LEN: begin
        read_value = {21'd0, step_length};
        stopped_only = 1'b1;
      end
      STATUS: read_value = {30'd0, sync_status};
      CREDIT_ERR: read_value = {16'd0, credit_error};
      DROP_ERR: read_value = {16'd0, drop_error};
      STEP_COUNT: begin
        read_value = step_count;
        read_only = 1'b1;
      end
      TABLE_DATA0: read_value = table_data[31:0];
      TABLE_DATA1: read_value = table_data[63:32];
      TABLE_CMD: stopped_only = request_write;
      default: mapped = 1'b0;
    endcase
  end

  assign bad_length = request_data == 32'd0 || request_data > 32'd1024;
  assign error = !mapped || (request_write && read_only) || (run && stopped_only) || (request_write && request_address == STEP_LEN && bad_length);

  assign accept = state == READY && request_sync;
  assign perform = accept && !error && request_write;
  assign table_start = perform && request_address == TABLE_CMD;
  assign table_done = state == TABLE && table_count == 3'd0;

  // handshake, a request seen high before the first low after reset is never served
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      table_count <= '0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= READY;
            acknowledge <= 1'b0;
          end
        end
        READY: begin
          if (table_start) begin
            state <= TABLE;
            table_count <= TABLE_CYCLES;
          end else if (accept) begin
            state <= WAIT_LOW;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (table_done) begin
            state <= WAIT_LOW;
            acknowledge <= 1'b1;
          end else begin
            table_count <= table_count - 3'd1;
          end
        end
      endcase
    end
  end

  // response
  nts_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst || accept),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response_data <= '0;
      response_error <= 1'b0;
    end else begin
      response_data <= error || request_write ? 32'd0 : read_value;
      response_error <= error;
    end
  end

  // control and step length
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      step_length <= 11'd1024;
    end else if (perform && request_address == CTRL) begin
      run <= request_data[0];
    end else if (perform && request_address == STEP_LEN) begin
      step_length <= request_data[10:0];
    end
  end

  // sticky bits, a set in the cycle of a clear wins
  assign status_clear = perform && request_address == STATUS ? request_data[1:0] : '0;
  assign credit_clear = perform && request_address == CREDIT_ERR ? request_data[15:0] : '0;
  assign drop_clear = perform && request_address == DROP_ERR ? request_data[15:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_status <= '0;
      credit_error <= '0;
      drop_error <= '0;
    end else begin
      sync_status <= (sync_status & ~status_clear) | {early_sync, late_sync};
      credit_error <= (credit_error & ~credit_clear) | credit_overflow;
      drop_error <= (drop_error & ~drop_clear) | drop;
    end
  end

  // table command
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= table_start;
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_write <= request_data[31];
      table_port <= request_data[11:8];
      table_word <= request_data[7:0];
    end
  end

  assign table_data_load = perform && (request_address == TABLE_DATA0 || request_address == TABLE_DATA1);

  nts_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (rst || table_data_load || (table_done && !table_write)),
    .test_enable (test_enable),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    if (rst) begin
      table_data <= '0;
    end else if (table_done) begin
      table_data <= table_read_data;
    end else if (request_address == TABLE_DATA0) begin
      table_data[31:0] <= request_data;
    end else begin
      table_data[63:32] <= request_data;
    end
  end

endmodule
