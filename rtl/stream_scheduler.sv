// Stream scheduler

module stream_scheduler
  import gossamer_pkg::*;
(
  input  logic                          clk,
  input  logic                          srst,
  input  logic                          port_enable,

  // core start and done
  input  logic                          core_start_valid,
  input  logic [CTX_W-1:0]              core_start_ctx,
  output logic [CONTEXTS-1:0]           core_start_ready,
  output logic                          core_done_valid,
  output logic [CTX_W-1:0]              core_done_ctx,

  // core write port
  input  logic                          core_wr_valid,
  input  logic [CTX_W-1:0]              core_wr_ctx,
  output logic [CONTEXTS-1:0]           core_wr_ready,

  // core read ports
  input  logic                          core_rd0_valid,
  input  logic                          core_rd0_ready,
  input  logic                          core_rd1_valid,
  input  logic                          core_rd1_ready,

  // fabric port
  input  logic                          ingress_head_valid,
  input  logic                          ingress_head_routed,
  input  logic [CTX_W-1:0]              ingress_head_context,
  output logic                          ingress_pop,
  input  logic                          egress_sent,

  // status
  output logic [CONTEXTS-1:0]           status_active,
  output logic                          status_illegal,
  input  logic                          clear_illegal,

  // contexts
  output logic [CONTEXTS-1:0]           context_start,
  output logic [CONTEXTS-1:0]           context_write_push,
  output logic [CONTEXTS-1:0]           context_grant,
  output logic [RET_W-1:0]              alloc_entry0,
  output logic [RET_W-1:0]              alloc_entry1,
  input  logic [CONTEXTS-1:0]           context_read_active,
  input  logic [CONTEXTS-1:0]           context_write_active,
  input  logic [CONTEXTS-1:0][1:0]      context_endpoint,
  input  logic [CONTEXTS-1:0][15:0]     context_bank_select,
  input  logic [CONTEXTS-1:0][2:0]      context_element_type,
  input  logic [CONTEXTS-1:0]           context_operand_start,
  input  logic [CONTEXTS-1:0]           context_buffer_valid,
  input  logic [CONTEXTS-1:0]           context_write_ready,
  input  logic [CONTEXTS-1:0]           context_walk_end,
  input  logic [CONTEXTS-1:0]           context_illegal,

  // grants
  output logic [CONTEXTS-1:0]           read0_grant,
  output logic [CONTEXTS-1:0]           read1_grant,
  output logic [CONTEXTS-1:0]           write_grant
);

  localparam int BANKS = 16;
  localparam int COUNT_W = $clog2(RET_DEPTH + 1);
  localparam int EGRESS_W = $clog2(QUEUE_DEPTH + 1);

  // grant the first request at or after the start mask, else the first request
  function automatic logic [CONTEXTS-1:0] pick(input logic [CONTEXTS-1:0] request,
                                                input logic [CONTEXTS-1:0] from);
    logic [CONTEXTS-1:0] upper;
    logic [CONTEXTS-1:0] grant;
    logic upper_seen;
    logic request_seen;
    upper = request & from;
    upper_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      grant[i] = (upper[i] && !upper_seen) || (request[i] && !request_seen && !(|upper));
      upper_seen = upper_seen || upper[i];
      request_seen = request_seen || request[i];
    end
    return grant;
  endfunction

  // hold the loop state
  logic [BANKS-1:0][1:0]                bank_count;
  logic [BANKS-1:0]                     hold;
  logic [BANKS-1:0]                     bank_free;
  logic [BANKS-1:0]                     bank_open;
  logic [CONTEXTS-1:0]                  read_from;
  logic [CONTEXTS-1:0]                  write_from;
  logic [CONTEXTS-1:0]                  done_token;
  logic [CONTEXTS-1:0]                  done_pending;
  logic [CONTEXTS-1:0]                  context_busy;
  logic [COUNT_W-1:0]                   return_count0;
  logic [COUNT_W-1:0]                   return_count1;
  logic                                 return_open0;
  logic                                 return_open1;
  logic [EGRESS_W-1:0]                  egress_reserved;
  logic                                 egress_room;

  // accept starts and write operands
  // Gate the readies with srst as well, because port_enable rises one cycle before srst falls.
  assign core_start_ready = ~context_busy & {CONTEXTS{port_enable && !srst}};
  assign core_wr_ready = context_write_ready & {CONTEXTS{port_enable && !srst}};

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_start[c] = core_start_valid && (core_start_ctx == CTX_W'(c)) && core_start_ready[c];
      context_write_push[c] = core_wr_valid && (core_wr_ctx == CTX_W'(c)) && core_wr_ready[c];
    end
  end

  // look up each context's bank
  logic [CONTEXTS-1:0]                  context_bank_free;
  logic [CONTEXTS-1:0]                  read_base;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_bank_free[c] = |(context_bank_select[c] & bank_free);
      read_base[c] = context_read_active[c] && (|(context_bank_select[c] & bank_open));
    end
  end

  // match banks and endpoints between contexts
  logic [CONTEXTS-1:0][CONTEXTS-1:0]    same_bank;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]    read_conflict;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_match
    for (genvar d = 0; d < CONTEXTS; d++) begin : g_other
      assign same_bank[c][d] = |(context_bank_select[c] & context_bank_select[d]);
      assign read_conflict[c][d] = same_bank[c][d] || (context_endpoint[c] == context_endpoint[d]);
    end
  end

  // check endpoint room before this cycle's core transfers
  logic [CONTEXTS-1:0]                  room_fixed;
  logic [CONTEXTS-1:0]                  room_on_transfer0;
  logic [CONTEXTS-1:0]                  room_on_transfer1;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      case (context_endpoint[c])
        EP_RD0:    room_fixed[c] = !context_operand_start[c] || return_open0;
        EP_RD1:    room_fixed[c] = !context_operand_start[c] || return_open1;
        EP_FABRIC: room_fixed[c] = egress_room;
        default:   room_fixed[c] = 1'b0;
      endcase
      room_on_transfer0[c] = (context_endpoint[c] == EP_RD0) && core_rd0_valid;
      room_on_transfer1[c] = (context_endpoint[c] == EP_RD1) && core_rd1_valid;
    end
  end

  // find write contexts with data on a free bank
  logic [CONTEXTS-1:0]                  write_data_present;
  logic [CONTEXTS-1:0]                  write_candidate;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_endpoint[c] == EP_FABRIC) begin
        write_data_present[c] = ingress_head_valid && ingress_head_routed
                                && (ingress_head_context == CTX_W'(c));
      end else begin
        write_data_present[c] = context_buffer_valid[c];
      end
      write_candidate[c] = context_write_active[c] && write_data_present[c] && context_bank_free[c];
    end
  end

  // The core read readies arrive late in the cycle, so both read slots are picked for each of
  // the four ready combinations and the readies only select among the results.
  logic [3:0][CONTEXTS-1:0]             combo_read0;
  logic [3:0][CONTEXTS-1:0]             combo_read1;
  logic [3:0][CONTEXTS-1:0]             combo_bank_taken;

  for (genvar combo = 0; combo < 4; combo++) begin : g_combo
    logic [CONTEXTS-1:0] eligible;
    logic [CONTEXTS-1:0][CONTEXTS-1:0] read1_after;

    // add the room freed by the core transfers of this combination
    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        eligible[c] = read_base[c] && (room_fixed[c]
                                       || (room_on_transfer0[c] && (combo % 2 == 1))
                                       || (room_on_transfer1[c] && (combo / 2 == 1)));
      end
    end

    // pick read slot 0
    assign combo_read0[combo] = pick(eligible, read_from);

    // pick read slot 1 for every possible slot 0 context
    for (genvar first = 0; first < CONTEXTS; first++) begin : g_first
      assign read1_after[first] = pick(eligible & ~read_conflict[first], ~CONTEXTS'(0) << ((first + 1) % CONTEXTS));
    end

    // keep the slot 1 pick that follows the real slot 0
    always_comb begin
      combo_read1[combo] = '0;
      for (int first = 0; first < CONTEXTS; first++) begin
        if (combo_read0[combo][first]) begin
          combo_read1[combo] |= read1_after[first];
        end
      end
    end

    // mark write contexts whose bank a read took
    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        combo_bank_taken[combo][c] = |(same_bank[c] & (combo_read0[combo] | combo_read1[combo]));
      end
    end
  end

  // select by the core read readies
  logic [1:0]                           ready_combo;
  logic [CONTEXTS-1:0]                  write_bank_taken;

  assign ready_combo = {core_rd1_ready, core_rd0_ready};
  assign read0_grant = combo_read0[ready_combo];
  assign read1_grant = combo_read1[ready_combo];
  assign write_bank_taken = combo_bank_taken[ready_combo];

  // pick the write slot
  logic [CONTEXTS-1:0]                  write_eligible;

  assign write_eligible = write_candidate & ~write_bank_taken;

  assign write_grant = pick(write_eligible, write_from);

  assign context_grant = read0_grant | read1_grant | write_grant;

  // classify the grants
  logic [BANKS-1:0]                     read_bank;
  logic [BANKS-1:0]                     write_bank;
  logic                                 write_element;
  logic [BANKS-1:0]                     write_waiting_bank;
  logic [BANKS-1:0]                     hold_set;
  logic                                 fabric_write;
  logic                                 fabric_read;
  logic                                 allocate0;
  logic                                 allocate1;

  always_comb begin
    read_bank = '0;
    write_bank = '0;
    write_element = 1'b0;
    write_waiting_bank = '0;
    hold_set = '0;
    fabric_write = 1'b0;
    fabric_read = 1'b0;
    allocate0 = 1'b0;
    allocate1 = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (read0_grant[c] || read1_grant[c]) begin
        read_bank |= context_bank_select[c];
        fabric_read |= (context_endpoint[c] == EP_FABRIC);
        allocate0 |= context_operand_start[c] && (context_endpoint[c] == EP_RD0);
        allocate1 |= context_operand_start[c] && (context_endpoint[c] == EP_RD1);
      end
      if (write_grant[c]) begin
        write_bank |= context_bank_select[c];
        write_element |= (context_element_type[c] != TYPE_128);
        fabric_write |= (context_endpoint[c] == EP_FABRIC);
      end
      if (context_write_active[c]) begin
        write_waiting_bank |= context_bank_select[c];
      end
      if (write_candidate[c] && write_bank_taken[c]) begin
        hold_set |= context_bank_select[c];
      end
    end
  end

  assign ingress_pop = fabric_write;

  // update the scoreboard and bank holds
  logic [BANKS-1:0][1:0]                bank_count_next;
  logic [BANKS-1:0]                     bank_free_next;
  logic [BANKS-1:0]                     hold_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank[b]) begin
        bank_count_next[b] = 2'd1;
      end else if (write_bank[b]) begin
        bank_count_next[b] = write_element ? 2'd2 : 2'd1;
      end else if (bank_count[b] != 2'd0) begin
        bank_count_next[b] = bank_count[b] - 2'd1;
      end else begin
        bank_count_next[b] = 2'd0;
      end
      bank_free_next[b] = (bank_count_next[b] == 2'd0);
    end
    hold_next = hold_set | (hold & ~write_bank & write_waiting_bank);
  end

  // Register the bank state of the next pick as well as the counters, so that eligibility
  // starts from flops.
  always_ff @(posedge clk) begin
    if (srst) begin
      bank_count <= '0;
      hold <= '0;
      bank_free <= '1;
      bank_open <= '1;
    end else begin
      bank_count <= bank_count_next;
      hold <= hold_next;
      bank_free <= bank_free_next;
      bank_open <= bank_free_next & ~hold_next;
    end
  end

  // move the picker pointers
  function automatic logic [CONTEXTS-1:0] positions_after(input logic [CONTEXTS-1:0] grant);
    logic [CONTEXTS-1:0] start;
    logic [CONTEXTS-1:0] from;
    start = {grant[CONTEXTS-2:0], grant[CONTEXTS-1]};
    from[0] = start[0];
    for (int i = 1; i < CONTEXTS; i++) begin
      from[i] = from[i-1] || start[i];
    end
    return from;
  endfunction

  always_ff @(posedge clk) begin
    if (srst) begin
      read_from <= '1;
      write_from <= '1;
    end else begin
      if (|read1_grant) begin
        read_from <= positions_after(read1_grant);
      end else if (|read0_grant) begin
        read_from <= positions_after(read0_grant);
      end
      if (|write_grant) begin
        write_from <= positions_after(write_grant);
      end
    end
  end

  // count return entries and egress places
  logic                                 free0;
  logic                                 free1;
  logic [COUNT_W-1:0]                   return_count0_next;
  logic [COUNT_W-1:0]                   return_count1_next;
  logic [EGRESS_W-1:0]                  egress_reserved_next;

  assign free0 = core_rd0_valid && core_rd0_ready;
  assign free1 = core_rd1_valid && core_rd1_ready;
  assign return_count0_next = return_count0 + COUNT_W'(allocate0) - COUNT_W'(free0);
  assign return_count1_next = return_count1 + COUNT_W'(allocate1) - COUNT_W'(free1);
  assign egress_reserved_next = egress_reserved + EGRESS_W'(fabric_read) - EGRESS_W'(egress_sent);

  always_ff @(posedge clk) begin
    if (srst) begin
      return_count0 <= '0;
      return_count1 <= '0;
      return_open0 <= 1'b1;
      return_open1 <= 1'b1;
      alloc_entry0 <= '0;
      alloc_entry1 <= '0;
      egress_reserved <= '0;
      egress_room <= 1'b1;
    end else begin
      return_count0 <= return_count0_next;
      return_count1 <= return_count1_next;
      return_open0 <= (return_count0_next != COUNT_W'(RET_DEPTH));
      return_open1 <= (return_count1_next != COUNT_W'(RET_DEPTH));
      if (allocate0) begin
        alloc_entry0 <= (alloc_entry0 == RET_W'(RET_DEPTH - 1)) ? '0 : alloc_entry0 + 1'b1;
      end
      if (allocate1) begin
        alloc_entry1 <= (alloc_entry1 == RET_W'(RET_DEPTH - 1)) ? '0 : alloc_entry1 + 1'b1;
      end
      egress_reserved <= egress_reserved_next;
      egress_room <= (egress_reserved_next != EGRESS_W'(QUEUE_DEPTH));
    end
  end

  // report one done a cycle
  logic [CONTEXTS-1:0] done_report;

  round_robin_picker #(.WIDTH(CONTEXTS)) u_done_picker (
    .request (done_pending),
    .token   (done_token),
    .grant   (done_report)
  );

  assign core_done_valid = |done_pending;

  always_comb begin
    core_done_ctx = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (done_report[c]) begin
        core_done_ctx |= CTX_W'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      done_pending <= '0;
      done_token <= CONTEXTS'(1);
      context_busy <= '0;
    end else begin
      done_pending <= (done_pending & ~done_report) | context_walk_end;
      if (core_done_valid) begin
        done_token <= {done_report[CONTEXTS-2:0], done_report[CONTEXTS-1]};
      end
      context_busy <= (context_busy & ~done_report) | context_start;
    end
  end

  assign status_active = context_busy;

  // keep the illegal descriptor status
  always_ff @(posedge clk) begin
    if (srst) begin
      status_illegal <= 1'b0;
    end else if (|context_illegal) begin
      status_illegal <= 1'b1;
    end else if (clear_illegal) begin
      status_illegal <= 1'b0;
    end
  end

endmodule
