module nts_apb (
  input  logic        pclk,
  input  logic        preset,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // the byte offset in apb_paddr[1:0] is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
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

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    REQUEST,
    COMPLETE
  } state_t;

  state_t      state;
  logic        setup;
  logic        access;
  logic        abort;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        switch_reset;
  logic        held_clk;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic        result_clk;
  logic        result_load;
  logic [31:0] result_data;
  logic        result_error;
  logic [31:0] response_data;
  logic        response_error;

  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;

  nts_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst      (preset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  nts_sync u_reset_copy_sync (
    .clk      (pclk),
    .rst      (preset),
    .async_in (rst),
    .sync_out (switch_reset)
  );

  // an access phase with no setup seen out of reset, or during the switch reset, ends at once
  assign abort = access && (state == IDLE || switch_reset);

  assign apb_pready = abort || state == COMPLETE;
  assign apb_pslverr = abort || (state == COMPLETE && result_error);
  assign apb_prdata = result_data;

  always_ff @(posedge pclk) begin
    if (preset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (switch_reset) begin
            state <= IDLE;
          end else if (!acknowledge_sync) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (switch_reset) begin
            state <= IDLE;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= COMPLETE;
            request <= 1'b0;
          end
        end
        COMPLETE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request held for the switch side, no reset so a request is served whole or not at all
  nts_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (preset || (state == IDLE && setup)),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= apb_paddr[11:2];
    held_write <= apb_pwrite;
    held_data <= apb_pwdata;
  end

  // result
  assign result_load = state == REQUEST && acknowledge_sync && !switch_reset;

  nts_clock_gate u_result_gate (
    .clk         (pclk),
    .enable      (preset || result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (preset) begin
      result_data <= '0;
      result_error <= 1'b0;
    end else begin
      result_data <= response_data;
      result_error <= response_error;
    end
  end

  nts_register_file u_register_file (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .request         (request),
    .request_address (held_address),
    .request_write   (held_write),
    .request_data    (held_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .run             (run),
    .step_length     (step_length),
    .step_count      (step_count),
    .late_sync       (late_sync),
    .early_sync      (early_sync),
    .credit_overflow (credit_overflow),
    .drop            (drop),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_port      (table_port),
    .table_word      (table_word),
    .table_data      (table_data),
    .table_read_data (table_read_data)
  );

endmodule
