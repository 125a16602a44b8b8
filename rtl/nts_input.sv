module nts_input #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [33:0] rx_word,
  output logic [4:0]  tx_credit,
  input  logic [15:0] packet_idle,
  input  logic [3:0]  pref_count,
  output logic        row_nominate,
  output logic [33:0] row_word,
  input  logic        grant,
  output logic        drop
);

  // rx word register (stage 1)
  logic [1:0]  rx_type;
  logic [31:0] rx_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_type <= 2'b00;
    end else begin
      rx_type <= rx_word[33:32];
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= rx_word[31:0];
  end

  logic       rx_static;
  logic       rx_flit;
  logic [3:0] rx_queue;

  assign rx_static = rx_type == 2'b01;
  assign rx_flit = rx_type == 2'b10;
  assign rx_queue = rx_data[31:28];

  // slot state from the core
  logic [15:0] slot_idle;
  logic [3:0]  search_base;

  always_ff @(posedge clk) begin
    slot_idle <= packet_idle;
    search_base <= pref_count ^ 4'(PORT);
  end

  // queue pointers
  // tail and next entry are kept beside head and count so that neither SRAM address needs an adder
  logic [15:0][2:0] tail;
  logic [15:0][2:0] next_entry;
  logic [15:0][3:0] count;
  logic [15:0][2:0] inflight;

  // nomination records, index k holds the nomination of k+1 cycles ago
  logic [4:0]      record_valid;
  logic [4:1]      record_void;
  logic [4:0][3:0] record_queue;
  logic            grant_return;

  // results of nomination t, seen in cycle t+5
  logic        result_live;
  logic        refusal;
  logic [15:0] granted_queue;
  logic [15:0] refused_queue;

  assign result_live = record_valid[4] & ~record_void[4];
  assign refusal = result_live & ~grant_return;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      granted_queue[q] = grant_return & (record_queue[4] == 4'(q));
      refused_queue[q] = refusal & (record_queue[4] == 4'(q));
    end
  end

  // a static word in stage 1 takes the row from the nomination of the previous cycle
  logic        cancel;
  logic [15:0] cancel_queue;

  assign cancel = record_valid[0] & rx_static;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      cancel_queue[q] = cancel & (record_queue[0] == 4'(q));
    end
  end

  // queue write
  logic [15:0] write_queue;
  logic        write_enable;
  logic [2:0]  write_entry;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      write_queue[q] = rx_flit & (rx_queue == 4'(q)) & ~count[q][3];
    end
  end

  assign write_enable = |write_queue;
  assign write_entry = tail[rx_queue];

  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= rx_flit & count[rx_queue][3];
    end
  end

  // eligibility
  logic [15:0] eligible;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      eligible[q] = (count[q] > {1'b0, inflight[q]}) & slot_idle[q] & ~cancel_queue[q] & ~refused_queue[q];
    end
  end

  // search in the order base xor k, as a tree of eligible blocks
  logic [15:0] block_any [4];
  logic [15:0] nominate;

  always_comb begin
    block_any[0] = eligible;
    for (int level = 1; level < 4; level++) begin
      for (int q = 0; q < 16; q++) begin
        block_any[level][q] = block_any[level - 1][q] | block_any[level - 1][q ^ (1 << (level - 1))];
      end
    end
    for (int q = 0; q < 16; q++) begin
      nominate[q] = eligible[q];
      for (int level = 0; level < 4; level++) begin
        nominate[q] = nominate[q] & ((q[level] == search_base[level]) | ~block_any[level][q ^ (1 << level)]);
      end
    end
  end

  // nominated entry
  logic       nominate_any;
  logic [3:0] nominate_queue;
  logic [2:0] nominate_entry;

  always_comb begin
    nominate_queue = '0;
    nominate_entry = '0;
    for (int q = 0; q < 16; q++) begin
      nominate_queue = nominate_queue | ({4{nominate[q]}} & 4'(q));
      nominate_entry = nominate_entry | ({3{nominate[q]}} & next_entry[q]);
    end
  end

  assign nominate_any = |eligible;

  // queue memory
  logic [31:0] read_data;

  nts_voq_ram u_voq_ram (
    .clk           (clk),
    .read_enable   (nominate_any),
    .read_address  ({nominate_queue, nominate_entry}),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address ({rx_queue, write_entry}),
    .write_data    (rx_data)
  );

  // pointer update per queue
  for (genvar q = 0; q < 16; q++) begin : g_queue
    logic       pointer_enable;
    logic       gated_clk;
    logic [2:0] head_reg;
    logic [2:0] tail_reg;
    logic [2:0] next_reg;
    logic [3:0] count_reg;
    logic [2:0] inflight_reg;

    assign pointer_enable = rst | write_queue[q] | nominate[q] | granted_queue[q] | refused_queue[q] | cancel_queue[q];

    nts_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pointer_enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        head_reg <= '0;
        tail_reg <= '0;
        next_reg <= '0;
        count_reg <= '0;
        inflight_reg <= '0;
      end else begin
        head_reg <= head_reg + 3'(granted_queue[q]);
        tail_reg <= tail_reg + 3'(write_queue[q]);
        count_reg <= count_reg + 4'(write_queue[q]) - 4'(granted_queue[q]);
        if (refused_queue[q]) begin
          inflight_reg <= '0;
          next_reg <= head_reg;
        end else begin
          inflight_reg <= inflight_reg + 3'(nominate[q]) - 3'(granted_queue[q]) - 3'(cancel_queue[q]);
          next_reg <= next_reg + 3'(nominate[q]) - 3'(cancel_queue[q]);
        end
      end
    end

    assign tail[q] = tail_reg;
    assign next_entry[q] = next_reg;
    assign count[q] = count_reg;
    assign inflight[q] = inflight_reg;

    assert property (@(posedge clk) disable iff (rst !== 1'b0) {1'b0, inflight_reg} <= count_reg);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) inflight_reg <= 3'd5);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) tail_reg == 3'(head_reg + count_reg[2:0]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) next_reg == 3'(head_reg + inflight_reg));
  end

  // records and grant return
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      grant_return <= 1'b0;
    end else begin
      record_valid <= {record_valid[3:0], nominate_any};
      grant_return <= grant;
    end
  end

  // a refusal voids the younger records of its queue
  always_ff @(posedge clk) begin
    record_queue <= {record_queue[3:0], nominate_queue};
    record_void[1] <= cancel | (refusal & (record_queue[0] == record_queue[4]));
    for (int k = 2; k < 5; k++) begin
      record_void[k] <= record_void[k - 1] | (refusal & (record_queue[k - 1] == record_queue[4]));
    end
  end

  assign tx_credit = {grant_return, record_queue[4]};

  // row register (stage 2)
  always_ff @(posedge clk) begin
    if (rst) begin
      row_nominate <= 1'b0;
    end else begin
      row_nominate <= record_valid[0] & ~rx_static;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_static) begin
      row_word <= {rx_type, rx_data};
    end else if (record_valid[0]) begin
      row_word <= {2'b10, read_data};
    end else begin
      row_word <= '0;
    end
  end

  // a void or missing nomination is never granted
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !grant_return || result_live);

endmodule
