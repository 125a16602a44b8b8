package nts_model_pkg;

  localparam int PORTS = 16;
  localparam int QUEUE_DEPTH = 8;
`ifdef NTS_TSI_DEPTH
  localparam int TSI_DEPTH = `NTS_TSI_DEPTH;
`else
  localparam int TSI_DEPTH = 18;
`endif
  localparam int SYNC_DELAY = 20;
  localparam int CREDIT_MAX = 8;
  localparam int WAITING = -1;
  localparam int RING = 64;

  localparam logic [1:0] TYPE_IDLE = 2'b00;
  localparam logic [1:0] TYPE_STATIC = 2'b01;
  localparam logic [1:0] TYPE_PACKET = 2'b10;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STEP_LEN = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CREDIT_ERR = 12'h00C;
  localparam logic [11:0] ADDR_DROP_ERR = 12'h010;
  localparam logic [11:0] ADDR_STEP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h020;
  localparam logic [11:0] ADDR_TABLE_DATA1 = 12'h024;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h028;

  typedef logic [33:0] word_t;

  function automatic word_t route_shift(word_t flit, int source);
    logic [3:0] source_nibble;
    source_nibble = source[3:0];
    return {TYPE_PACKET, flit[27:24], flit[23:20], source_nibble, flit[19:0]};
  endfunction

  function automatic logic [15:0] slot_entry(bit capture, int source, int write_index, bit send, int read_index);
    logic [15:0] entry;
    entry[15] = capture;
    entry[14:11] = source[3:0];
    entry[10:6] = write_index[4:0];
    entry[5] = send;
    entry[4:0] = read_index[4:0];
    return entry;
  endfunction

  class nts_model;

    // pins sampled at the current edge
    word_t in_rx_word [PORTS];
    logic [4:0] in_rx_credit [PORTS];
    logic in_step_sync;
    logic in_rst_n;

    // expected registers loaded at the current edge
    word_t tx [PORTS];
    logic [4:0] txc [PORTS];
    bit tx_slot_idle [PORTS];
    int tx_slot;
    bit drop_event [PORTS];

    bit known;
    longint cycle;
    bit reset_now;
    bit reset_history [7];
    bit unspecified_used;
    string unspecified_note;

    // slot table and clk-domain registers
    logic [63:0] table_word [PORTS][256];
    bit table_known [PORTS][256];
    bit run;
    int step_length;
    bit late_sync;
    bit early_sync;
    logic [15:0] credit_error;
    logic [15:0] drop_error;
    logic [31:0] step_count;
    logic [31:0] table_data0;
    logic [31:0] table_data1;
    bit table_data_known;

    // slot counter, computed twenty edges ahead
    int slot_ring [RING];
    int step_ring [RING];
    int pref_count;
    bit pref_known;

    // input units
    word_t stage1 [PORTS];
    logic [31:0] queue_data [PORTS][16][QUEUE_DEPTH];
    int head [PORTS][16];
    int count [PORTS][16];
    int inflight [PORTS][16];
    bit record_valid [PORTS][8];
    int record_queue [PORTS][8];
    bit record_void [PORTS][8];
    bit read_valid [PORTS];
    int read_queue [PORTS];
    logic [31:0] read_data [PORTS];
    word_t row [PORTS];
    bit row_nominate [PORTS];

    // core
    word_t row_entry [PORTS];
    bit row_entry_nominate [PORTS];
    word_t column [PORTS];
    int column_source [PORTS];
    bit grant [PORTS];
    int credit [PORTS][16];
    int last_grant [PORTS];
    logic [4:0] txc_previous [PORTS];
    bit last_known [PORTS];
    longint refuse_until [PORTS][PORTS];
    logic [4:0] credit_port [PORTS];
    logic [4:0] credit_core [PORTS];

    // output units
    word_t stage5 [PORTS];
    int stage5_source [PORTS];
    logic [31:0] interchange_data [PORTS][TSI_DEPTH];
    bit interchange_valid [PORTS][TSI_DEPTH];

    function new();
      known = 0;
      cycle = 0;
      unspecified_used = 0;
      table_data0 = '0;
      table_data1 = '0;
      for (int o = 0; o < PORTS; o++) begin
        for (int w = 0; w < 256; w++) begin
          table_word[o][w] = '0;
          table_known[o][w] = 0;
        end
        for (int q = 0; q < 16; q++)
          for (int e = 0; e < QUEUE_DEPTH; e++)
            queue_data[o][q][e] = '0;
        for (int e = 0; e < TSI_DEPTH; e++)
          interchange_data[o][e] = '0;
        in_rx_word[o] = '0;
        in_rx_credit[o] = '0;
      end
      for (int k = 0; k < 7; k++)
        reset_history[k] = 0;
      in_step_sync = 0;
      in_rst_n = 0;
      clear_state();
    endfunction

    function void clear_state();
      run = 0;
      step_length = 1024;
      late_sync = 0;
      early_sync = 0;
      credit_error = '0;
      drop_error = '0;
      step_count = '0;
      table_data_known = 0;
      pref_count = 0;
      pref_known = 0;
      tx_slot = WAITING;
      for (int k = 0; k < RING; k++) begin
        slot_ring[k] = WAITING;
        step_ring[k] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        tx[p] = '0;
        txc[p] = '0;
        txc_previous[p] = '0;
        tx_slot_idle[p] = 1;
        drop_event[p] = 0;
        stage1[p] = '0;
        read_valid[p] = 0;
        read_queue[p] = 0;
        read_data[p] = '0;
        row[p] = '0;
        row_nominate[p] = 0;
        row_entry[p] = '0;
        row_entry_nominate[p] = 0;
        column[p] = '0;
        column_source[p] = 0;
        grant[p] = 0;
        last_grant[p] = 0;
        last_known[p] = 0;
        credit_port[p] = '0;
        credit_core[p] = '0;
        stage5[p] = '0;
        stage5_source[p] = 0;
        for (int q = 0; q < 16; q++) begin
          head[p][q] = 0;
          count[p][q] = 0;
          inflight[p][q] = 0;
          credit[p][q] = CREDIT_MAX;
        end
        for (int k = 0; k < 8; k++) begin
          record_valid[p][k] = 0;
          record_queue[p][k] = 0;
          record_void[p][k] = 0;
        end
        for (int i = 0; i < PORTS; i++)
          refuse_until[p][i] = -100;
        for (int e = 0; e < TSI_DEPTH; e++)
          interchange_valid[p][e] = 0;
      end
    endfunction

    // slot of the tx register loaded at edge e (at most twenty edges ahead)
    function int slot_at(longint e);
      return slot_ring[e % RING];
    endfunction

    function logic [15:0] entry_at(int port, longint e);
      int slot;
      slot = slot_ring[e % RING];
      if (slot == WAITING)
        return '0;
      if (!table_known[port][slot / 4])
        note_unspecified($sformatf("slot %0d of output %0d uses a table word never written", slot, port));
      return table_word[port][slot / 4][16 * (slot % 4) +: 16];
    endfunction

    function bit packet_idle_at(int port, longint e);
      logic [15:0] entry;
      entry = entry_at(port, e);
      return !entry[15] && !entry[5];
    endfunction

    function void note_unspecified(string note);
      if (!unspecified_used)
        unspecified_note = note;
      unspecified_used = 1;
    endfunction

    function void step();
      cycle++;
      for (int k = 6; k > 0; k--)
        reset_history[k] = reset_history[k - 1];
      reset_history[0] = (in_rst_n !== 1'b1);
      reset_now = reset_history[6];
      for (int p = 0; p < PORTS; p++)
        drop_event[p] = 0;

      if (reset_now) begin
        clear_state();
        known = 1;
        return;
      end
      if (!known)
        return;

      step_outputs();
      step_grant_return();
      step_core();
      step_inputs();
      step_timer();
    endfunction

    // stage 6: tx select, interchange
    function void step_outputs();
      tx_slot = slot_ring[cycle % RING];
      for (int o = 0; o < PORTS; o++) begin
        logic [15:0] entry;
        int write_index;
        int read_index;
        entry = entry_at(o, cycle);
        write_index = entry[10:6];
        read_index = entry[4:0];
        tx_slot_idle[o] = !entry[15] && !entry[5];
        if (entry[5]) begin
          if (read_index == 31)
            tx[o] = (entry[15] && stage5[o][33:32] == TYPE_STATIC) ? stage5[o] : '0;
          else if (read_index < TSI_DEPTH)
            tx[o] = interchange_valid[o][read_index] ? {TYPE_STATIC, interchange_data[o][read_index]} : '0;
          else
            tx[o] = '0;
        end else begin
          tx[o] = (stage5[o][33:32] == TYPE_PACKET) ? route_shift(stage5[o], stage5_source[o]) : '0;
        end
        if (entry[15] && write_index < TSI_DEPTH) begin
          interchange_data[o][write_index] = stage5[o][31:0];
          interchange_valid[o][write_index] = (stage5[o][33:32] == TYPE_STATIC);
        end
        if (!run)
          for (int e = 0; e < TSI_DEPTH; e++)
            interchange_valid[o][e] = 0;
        stage5[o] = column[o];
        stage5_source[o] = column_source[o];
      end
    endfunction

    // tx credit register holds the grant of the nomination five cycles back
    function void step_grant_return();
      for (int i = 0; i < PORTS; i++) begin
        logic [3:0] queue;
        queue = record_queue[i][(cycle - 5) % 8];
        txc[i] = {grant[i], queue};
      end
    endfunction

    // stage 4: column select, arbitration and credit counters for slot cycle+2
    function void step_core();
      int decrement [PORTS][16];
      for (int o = 0; o < PORTS; o++)
        for (int q = 0; q < 16; q++)
          decrement[o][q] = 0;
      for (int i = 0; i < PORTS; i++)
        grant[i] = 0;

      for (int o = 0; o < PORTS; o++) begin
        logic [15:0] entry;
        int source;
        bit candidate [PORTS];
        int candidates;
        int winner;
        entry = entry_at(o, cycle + 2);
        source = entry[14:11];
        column[o] = '0;
        column_source[o] = 0;
        candidates = 0;
        winner = -1;
        for (int i = 0; i < PORTS; i++) begin
          candidate[i] = 0;
          if (row_entry_nominate[i] && row_entry[i][31:28] == o[3:0] && !entry[15] && !entry[5]
              && cycle - 1 > refuse_until[o][i] && credit[o][row_entry[i][27:24]] > 0) begin
            candidate[i] = 1;
            candidates++;
          end
        end
        if (entry[15]) begin
          column_source[o] = source;
          if (row_entry[source][33:32] == TYPE_STATIC)
            column[o] = row_entry[source];
        end else if (candidates > 0) begin
          if (candidates > 1 && !last_known[o])
            note_unspecified($sformatf("output %0d arbitrates before its first grant", o));
          for (int k = 1; k <= PORTS && winner < 0; k++)
            if (candidate[(last_grant[o] + k) % PORTS])
              winner = (last_grant[o] + k) % PORTS;
          column[o] = row_entry[winner];
          column_source[o] = winner;
          decrement[o][row_entry[winner][27:24]] = 1;
          grant[winner] = 1;
          last_grant[o] = winner;
          last_known[o] = 1;
        end
        for (int i = 0; i < PORTS; i++)
          if (row_entry_nominate[i] && row_entry[i][31:28] == o[3:0] && i != winner
              && cycle - 1 > refuse_until[o][i])
            refuse_until[o][i] = cycle - 1 + 4;
      end

      for (int o = 0; o < PORTS; o++) begin
        for (int q = 0; q < 16; q++) begin
          int value;
          value = credit[o][q] - decrement[o][q];
          if (credit_core[o][4] && credit_core[o][3:0] == q[3:0])
            value++;
          if (value > CREDIT_MAX) begin
            value = CREDIT_MAX;
            credit_error[o] = 1;
          end
          credit[o][q] = value;
        end
        credit_core[o] = credit_port[o];
        credit_port[o] = in_rx_credit[o];
        row_entry[o] = row[o];
        row_entry_nominate[o] = row_nominate[o];
      end
    endfunction

    // stages 1 and 2: queue write, nomination for slot cycle+5, cancel, refusal
    function void step_inputs();
      bit idle [16];
      slot_pref();
      for (int q = 0; q < PORTS; q++)
        idle[q] = packet_idle_at(q, cycle + 5);

      for (int i = 0; i < PORTS; i++) begin
        int result_index;
        int granted;
        int refused;
        int cancelled;
        int nominated;
        int eligible;
        bit is_static;
        bit is_packet;
        int wq;

        result_index = (cycle - 6) % 8;
        granted = -1;
        refused = -1;
        if (record_valid[i][result_index] && !record_void[i][result_index]) begin
          if (txc_previous[i][4])
            granted = record_queue[i][result_index];
          else
            refused = record_queue[i][result_index];
        end

        is_static = (stage1[i][33:32] == TYPE_STATIC);
        is_packet = (stage1[i][33:32] == TYPE_PACKET);
        cancelled = (is_static && read_valid[i]) ? read_queue[i] : -1;

        nominated = -1;
        eligible = 0;
        for (int k = 0; k < 16; k++) begin
          int q;
          q = (i ^ pref_count ^ k) & 15;
          if (count[i][q] > inflight[i][q] && idle[q] && q != cancelled && q != refused) begin
            eligible++;
            if (nominated < 0)
              nominated = q;
          end
        end
        if (eligible > 1 && !pref_known)
          note_unspecified($sformatf("input %0d chooses among queues before pref_count is loaded", i));

        // row register
        if (is_static) begin
          row[i] = stage1[i];
          row_nominate[i] = 0;
        end else if (read_valid[i]) begin
          row[i] = {TYPE_PACKET, read_data[i]};
          row_nominate[i] = 1;
        end else begin
          row[i] = '0;
          row_nominate[i] = 0;
        end

        // queue memory read for the new nomination
        read_valid[i] = (nominated >= 0);
        read_queue[i] = (nominated >= 0) ? nominated : 0;
        if (nominated >= 0)
          read_data[i] = queue_data[i][nominated][(head[i][nominated] + inflight[i][nominated]) % QUEUE_DEPTH];

        // records
        if (cancelled >= 0)
          record_void[i][(cycle - 2) % 8] = 1;
        if (refused >= 0)
          for (int d = 2; d <= 5; d++)
            if (record_valid[i][(cycle - d) % 8] && record_queue[i][(cycle - d) % 8] == refused)
              record_void[i][(cycle - d) % 8] = 1;
        record_valid[i][(cycle - 1) % 8] = (nominated >= 0);
        record_queue[i][(cycle - 1) % 8] = (nominated >= 0) ? nominated : 0;
        record_void[i][(cycle - 1) % 8] = 0;

        // queue write uses the count of the cycle before the update
        wq = stage1[i][31:28];
        if (is_packet) begin
          if (count[i][wq] == QUEUE_DEPTH) begin
            drop_error[i] = 1;
            drop_event[i] = 1;
          end else begin
            queue_data[i][wq][(head[i][wq] + count[i][wq]) % QUEUE_DEPTH] = stage1[i][31:0];
          end
        end

        for (int q = 0; q < 16; q++) begin
          if (q == refused)
            inflight[i][q] = 0;
          else
            inflight[i][q] = inflight[i][q] + (q == nominated) - (q == granted) - (q == cancelled);
          if (q == granted) begin
            head[i][q] = (head[i][q] + 1) % QUEUE_DEPTH;
            count[i][q]--;
          end
          if (is_packet && q == wq && !drop_event[i])
            count[i][q]++;
        end

        stage1[i] = (in_rx_word[i][33:32] == 2'b11) ? '0 : in_rx_word[i];
        txc_previous[i] = txc[i];
      end
    endfunction

    // pref_count of the nomination made in the cycle before this edge
    function void slot_pref();
      if (slot_ring[(cycle + 5) % RING] == 0) begin
        pref_count = step_ring[(cycle + 5) % RING] & 15;
        pref_known = 1;
      end else begin
        pref_count = (pref_count + 1) & 15;
      end
    endfunction

    function void step_timer();
      int previous;
      int next;
      previous = slot_ring[(cycle + SYNC_DELAY - 1) % RING];
      if (in_step_sync === 1'b1 && run) begin
        step_count++;
        next = 0;
        if (previous != WAITING && previous < step_length - 1)
          early_sync = 1;
        step_ring[(cycle + SYNC_DELAY) % RING] = step_count[3:0];
      end else if (previous == WAITING) begin
        next = WAITING;
      end else if (previous == step_length - 1) begin
        next = WAITING;
        late_sync = 1;
      end else begin
        next = previous + 1;
      end
      slot_ring[(cycle + SYNC_DELAY) % RING] = next;
    endfunction

    // register access at the end of a transfer, rmask marks the defined bits
    function void apb_access(bit write, logic [11:0] paddr, logic [31:0] wdata,
                             output bit error, output logic [31:0] rdata, output logic [31:0] rmask);
      logic [11:0] address;
      address = {paddr[11:2], 2'b00};
      error = 0;
      rdata = '0;
      rmask = '1;
      case (address)
        ADDR_CTRL: begin
          if (write) begin
            if (run && !wdata[0])
              stop_run();
            run = wdata[0];
          end
          rdata = {31'd0, run};
        end
        ADDR_STEP_LEN: begin
          if (run)
            error = 1;
          else if (write && (wdata == 0 || wdata > 1024))
            error = 1;
          else if (write)
            step_length = wdata;
          rdata = step_length;
        end
        ADDR_STATUS: begin
          if (write) begin
            if (wdata[0])
              late_sync = 0;
            if (wdata[1])
              early_sync = 0;
          end
          rdata = {30'd0, early_sync, late_sync};
        end
        ADDR_CREDIT_ERR: begin
          if (write)
            credit_error = credit_error & ~wdata[15:0];
          rdata = {16'd0, credit_error};
        end
        ADDR_DROP_ERR: begin
          if (write)
            drop_error = drop_error & ~wdata[15:0];
          rdata = {16'd0, drop_error};
        end
        ADDR_STEP_COUNT: begin
          if (write)
            error = 1;
          rdata = step_count;
        end
        ADDR_TABLE_DATA0: begin
          if (write) begin
            table_data0 = wdata;
            table_data_known = 1;
          end
          rdata = table_data0;
          if (!table_data_known)
            rmask = '0;
        end
        ADDR_TABLE_DATA1: begin
          if (write) begin
            table_data1 = wdata;
            table_data_known = 1;
          end
          rdata = table_data1;
          if (!table_data_known)
            rmask = '0;
        end
        ADDR_TABLE_CMD: begin
          if (write && run)
            error = 1;
          else if (write && wdata[31]) begin
            table_word[wdata[11:8]][wdata[7:0]] = {table_data1, table_data0};
            table_known[wdata[11:8]][wdata[7:0]] = table_data_known;
          end else if (write) begin
            {table_data1, table_data0} = table_word[wdata[11:8]][wdata[7:0]];
            table_data_known = table_known[wdata[11:8]][wdata[7:0]];
          end
          rdata = '0;
        end
        default: error = 1;
      endcase
      if (error || write)
        rmask = '0;
    endfunction

    // clearing run returns the counter to waiting at once
    function void stop_run();
      for (longint e = cycle + 1; e <= cycle + SYNC_DELAY; e++)
        slot_ring[e % RING] = WAITING;
    endfunction

    // a write cut by presetn may or may not have been performed
    function void set_step_length(int value);
      step_length = value;
    endfunction

  endclass

endpackage
