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
  output logic [CONTEXTS-1:0]           write_grant,
  output logic [3:0][CONTEXTS-1:0]      write_grant_option
);

  localparam int BANKS = 16;
  localparam int COUNT_W = $clog2(RET_DEPTH + 1);
  localparam int EGRESS_W = $clog2(QUEUE_DEPTH + 1);

  // rank the contexts from a picker pointer: ahead[i][j] is set when context j comes ahead of context i
  function automatic logic [CONTEXTS-1:0][CONTEXTS-1:0] order_from(input logic [CONTEXTS-1:0] from);
    logic [CONTEXTS*CONTEXTS-1:0] ahead;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        ahead[i*CONTEXTS + j] = (from[j] && !from[i]) || ((from[j] == from[i]) && (j < i));
      end
    end
    return ahead;
  endfunction

  // grant the request that no other request comes ahead of
  function automatic logic [CONTEXTS-1:0] pick(input logic [CONTEXTS-1:0] request,
                                                input logic [CONTEXTS*CONTEXTS-1:0] ahead);
    logic [CONTEXTS-1:0] grant;
    for (int i = 0; i < CONTEXTS; i++) begin
      grant[i] = request[i] && !(|(request & ahead[i*CONTEXTS +: CONTEXTS]));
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
  logic [CONTEXTS-1:0]                  read_unheld;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_bank_free[c] = |(context_bank_select[c] & bank_free);
      read_base[c] = context_read_active[c] && (|(context_bank_select[c] & bank_open));
      read_unheld[c] = context_read_active[c] && !(|(context_bank_select[c] & hold));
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
  logic [CONTEXTS-1:0]                  write_ready;
  logic [CONTEXTS-1:0]                  write_candidate;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_endpoint[c] == EP_FABRIC) begin
        write_data_present[c] = ingress_head_valid && ingress_head_routed
                                && (ingress_head_context == CTX_W'(c));
      end else begin
        write_data_present[c] = context_buffer_valid[c];
      end
      write_ready[c] = context_write_active[c] && write_data_present[c];
      write_candidate[c] = write_ready[c] && context_bank_free[c];
    end
  end

  // mark banks that ready write contexts wait on
  // Only a write with its data present keeps a hold, because a hold for a write that cannot be granted would stop
  // the bank's reads for as long as its data stays away.
  logic [BANKS-1:0]                     write_waiting_bank;

  always_comb begin
    write_waiting_bank = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (write_ready[c]) begin
        write_waiting_bank |= context_bank_select[c];
      end
    end
  end

  // move a picker pointer past a grant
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

  // start a picker pointer at a context
  function automatic logic [CONTEXTS-1:0] positions_from(input logic [CONTEXTS-1:0] first);
    logic [CONTEXTS-1:0] from;
    from[0] = first[0];
    for (int i = 1; i < CONTEXTS; i++) begin
      from[i] = from[i-1] || first[i];
    end
    return from;
  endfunction

  // rank the contexts for the read and write pickers
  // Synthesis keeps the write order as its own nets, so that a change to the write priority can be made on the
  // routed netlist with a few gates on these nets rather than in every write pick.
  logic [CONTEXTS-1:0][CONTEXTS-1:0]    read_ahead;
  (* keep *) logic [CONTEXTS-1:0][CONTEXTS-1:0] write_ahead;

  assign read_ahead = order_from(read_from);
  assign write_ahead = order_from(write_from);

  // find the first ready write context from the write pointer, in the plain order
  logic [CONTEXTS-1:0]                  write_first_ready;

  assign write_first_ready = pick(write_ready, order_from(write_from));

  // The core read readies arrive late in the cycle, so the grants and the next loop state are
  // worked out for each of the four ready combinations, and the readies only select the result.
  typedef struct packed {
    logic [CONTEXTS-1:0]    read0_grant;
    logic [CONTEXTS-1:0]    read1_grant;
    logic [CONTEXTS-1:0]    write_grant;
    logic [CONTEXTS-1:0]    context_grant;
    logic                   ingress_pop;
    logic [BANKS-1:0][1:0]  bank_count;
    logic [BANKS-1:0]       hold;
    logic [BANKS-1:0]       bank_free;
    logic [BANKS-1:0]       bank_open;
    logic [CONTEXTS-1:0]    read_from;
    logic [CONTEXTS-1:0]    write_from;
    logic [COUNT_W-1:0]     return_count0;
    logic [COUNT_W-1:0]     return_count1;
    logic                   return_open0;
    logic                   return_open1;
    logic [RET_W-1:0]       alloc_entry0;
    logic [RET_W-1:0]       alloc_entry1;
    logic [EGRESS_W-1:0]    egress_reserved;
    logic                   egress_room;
  } loop_next_t;

  loop_next_t [3:0]                     combo_next;

  for (genvar combo = 0; combo < 4; combo++) begin : g_combo
    logic [CONTEXTS-1:0] eligible;
    logic [CONTEXTS-1:0] ready;
    logic [CONTEXTS-1:0] first_ready;
    logic [CONTEXTS-1:0][CONTEXTS-1:0] read1_after;
    logic [CONTEXTS-1:0] read0;
    logic [CONTEXTS-1:0] read1;
    logic [CONTEXTS-1:0] bank_taken;
    logic [CONTEXTS-1:0] write;
    loop_next_t next;

    // add the room freed by the core transfers of this combination
    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic room;
        room = room_fixed[c]
               || (room_on_transfer0[c] && (combo % 2 == 1))
               || (room_on_transfer1[c] && (combo / 2 == 1));
        ready[c] = read_unheld[c] && room;
        eligible[c] = read_base[c] && room;
      end
    end

    // pick read slot 0, and the first ready read context that the pointer must not pass
    assign read0 = pick(eligible, read_ahead);
    assign first_ready = pick(ready, read_ahead);

    // pick read slot 1 for every possible slot 0 context
    for (genvar first = 0; first < CONTEXTS; first++) begin : g_first
      assign read1_after[first] = pick(eligible & ~read_conflict[first], order_from(~CONTEXTS'(0) << ((first + 1) % CONTEXTS)));
    end

    // keep the slot 1 pick that follows the real slot 0
    always_comb begin
      read1 = '0;
      for (int first = 0; first < CONTEXTS; first++) begin
        if (read0[first]) begin
          read1 |= read1_after[first];
        end
      end
    end

    // Find where the read pointer goes for every possible slot 0 context: the first ready context after it that
    // slot 1 did not take, or one past it. The ready contexts after it and those before it are thermometer coded
    // apart, so no pick is needed behind slot 1.
    logic [CONTEXTS-1:0][CONTEXTS-1:0] read_from_after;

    for (genvar first = 0; first < CONTEXTS; first++) begin : g_pointer_first
      logic [CONTEXTS-1:0] rest;
      logic [CONTEXTS-1:0] rest_after;
      logic [CONTEXTS-1:0] rest_before;

      assign rest = ready & ~read1_after[first];
      assign rest_after = rest & (~CONTEXTS'(0) << (first + 1));
      assign rest_before = rest & ~(~CONTEXTS'(0) << first);

      always_comb begin
        if (|rest_after) begin
          read_from_after[first] = positions_from(rest_after);
        end else if (|rest_before) begin
          read_from_after[first] = positions_from(rest_before);
        end else begin
          read_from_after[first] = positions_after(CONTEXTS'(1) << first);
        end
      end
    end

    // Pick the write slot on banks that no read took. The banks that the reads take follow from the slot 0
    // context alone, so the write pick is worked out for every possible slot 0 context, beside the slot 0
    // pick rather than after it, and the real slot 0 grant selects it.
    logic [CONTEXTS-1:0][CONTEXTS-1:0] taken_after;
    logic [CONTEXTS-1:0][CONTEXTS-1:0] write_after;
    logic [CONTEXTS-1:0] write_alone;

    for (genvar first = 0; first < CONTEXTS; first++) begin : g_write_first
      logic [CONTEXTS-1:0] taken;

      always_comb begin
        for (int c = 0; c < CONTEXTS; c++) begin
          taken[c] = same_bank[first][c] || (|(same_bank[c] & read1_after[first]));
        end
      end
      assign taken_after[first] = taken;
      assign write_after[first] = pick(write_candidate & ~taken, write_ahead);
    end

    assign write_alone = pick(write_candidate, write_ahead);

    always_comb begin
      bank_taken = '0;
      write = (|read0) ? '0 : write_alone;
      for (int first = 0; first < CONTEXTS; first++) begin
        if (read0[first]) begin
          bank_taken |= taken_after[first];
          write |= write_after[first];
        end
      end
    end

    // classify the grants and work out the next loop state
    always_comb begin
      logic [BANKS-1:0] read_bank;
      logic [BANKS-1:0] write_bank;
      logic write_element;
      logic [BANKS-1:0] hold_set;
      logic fabric_read;
      logic allocate0;
      logic allocate1;
      logic free0;
      logic free1;
      logic [BANKS-1:0][1:0] count_next;
      logic [BANKS-1:0] free_next;

      read_bank = '0;
      write_bank = '0;
      write_element = 1'b0;
      hold_set = '0;
      fabric_read = 1'b0;
      allocate0 = 1'b0;
      allocate1 = 1'b0;
      next.ingress_pop = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (read0[c] || read1[c]) begin
          read_bank |= context_bank_select[c];
          fabric_read |= (context_endpoint[c] == EP_FABRIC);
          allocate0 |= context_operand_start[c] && (context_endpoint[c] == EP_RD0);
          allocate1 |= context_operand_start[c] && (context_endpoint[c] == EP_RD1);
        end
        if (write[c]) begin
          write_bank |= context_bank_select[c];
          write_element |= (context_element_type[c] != TYPE_128);
          next.ingress_pop |= (context_endpoint[c] == EP_FABRIC);
        end
        if (write_candidate[c] && bank_taken[c]) begin
          hold_set |= context_bank_select[c];
        end
      end

      next.read0_grant = read0;
      next.read1_grant = read1;
      next.write_grant = write;
      next.context_grant = read0 | read1 | write;

      // update the scoreboard and bank holds
      for (int b = 0; b < BANKS; b++) begin
        if (read_bank[b]) begin
          count_next[b] = 2'd1;
        end else if (write_bank[b]) begin
          count_next[b] = write_element ? 2'd2 : 2'd1;
        end else if (bank_count[b] != 2'd0) begin
          count_next[b] = bank_count[b] - 2'd1;
        end else begin
          count_next[b] = 2'd0;
        end
        free_next[b] = (count_next[b] == 2'd0);
      end
      next.bank_count = count_next;
      next.bank_free = free_next;
      next.hold = hold_set | (hold & ~write_bank & write_waiting_bank);
      next.bank_open = next.bank_free & ~next.hold;

      // Move each pointer to the first ready context that the pick did not grant. Without the stop, a grant
      // elsewhere in a busy pick could carry the pointer past a context that waits on a busy bank every time, and
      // it would never be granted. A ready context ahead of slot 0 was not granted, because slot 1 follows slot 0.
      if (|read0) begin
        next.read_from = positions_from(first_ready);
        if (first_ready == read0) begin
          next.read_from = '0;
          for (int first = 0; first < CONTEXTS; first++) begin
            if (read0[first]) begin
              next.read_from |= read_from_after[first];
            end
          end
        end
      end else begin
        next.read_from = read_from;
      end
      if (|write) begin
        next.write_from = (write_first_ready == write) ? positions_after(write) : positions_from(write_first_ready);
      end else begin
        next.write_from = write_from;
      end

      // count return entries and egress places
      free0 = core_rd0_valid && (combo % 2 == 1);
      free1 = core_rd1_valid && (combo / 2 == 1);
      next.return_count0 = return_count0 + COUNT_W'(allocate0) - COUNT_W'(free0);
      next.return_count1 = return_count1 + COUNT_W'(allocate1) - COUNT_W'(free1);
      next.return_open0 = (next.return_count0 != COUNT_W'(RET_DEPTH));
      next.return_open1 = (next.return_count1 != COUNT_W'(RET_DEPTH));
      if (allocate0) begin
        next.alloc_entry0 = (alloc_entry0 == RET_W'(RET_DEPTH - 1)) ? '0 : alloc_entry0 + 1'b1;
      end else begin
        next.alloc_entry0 = alloc_entry0;
      end
      if (allocate1) begin
        next.alloc_entry1 = (alloc_entry1 == RET_W'(RET_DEPTH - 1)) ? '0 : alloc_entry1 + 1'b1;
      end else begin
        next.alloc_entry1 = alloc_entry1;
      end
      next.egress_reserved = egress_reserved + EGRESS_W'(fabric_read) - EGRESS_W'(egress_sent);
      next.egress_room = (next.egress_reserved != EGRESS_W'(QUEUE_DEPTH));
    end

    assign combo_next[combo] = next;
  end

  // select by the core read readies
  loop_next_t loop_next;

  late_select #(.WIDTH($bits(loop_next_t)), .CHOICES(4)) u_ready_select (
    .select   ({core_rd1_ready, core_rd0_ready}),
    .option   (combo_next),
    .selected (loop_next)
  );

  assign read0_grant = loop_next.read0_grant;
  assign read1_grant = loop_next.read1_grant;
  assign write_grant = loop_next.write_grant;

  // hand the write grant of each combination to the request path, which selects its write slot the same way
  for (genvar combo = 0; combo < 4; combo++) begin : g_write_option
    assign write_grant_option[combo] = combo_next[combo].write_grant;
  end
  assign context_grant = loop_next.context_grant;
  assign ingress_pop = loop_next.ingress_pop;

  // Register the bank state of the next pick as well as the counters, so that eligibility
  // starts from flops.
  always_ff @(posedge clk) begin
    if (srst) begin
      bank_count <= '0;
      hold <= '0;
      bank_free <= '1;
      bank_open <= '1;
      read_from <= '1;
      write_from <= '1;
    end else begin
      bank_count <= loop_next.bank_count;
      hold <= loop_next.hold;
      bank_free <= loop_next.bank_free;
      bank_open <= loop_next.bank_open;
      read_from <= loop_next.read_from;
      write_from <= loop_next.write_from;
    end
  end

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
      return_count0 <= loop_next.return_count0;
      return_count1 <= loop_next.return_count1;
      return_open0 <= loop_next.return_open0;
      return_open1 <= loop_next.return_open1;
      alloc_entry0 <= loop_next.alloc_entry0;
      alloc_entry1 <= loop_next.alloc_entry1;
      egress_reserved <= loop_next.egress_reserved;
      egress_room <= loop_next.egress_room;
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
