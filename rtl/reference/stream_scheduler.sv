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

  // hold the loop state
  logic [BANKS-1:0][1:0]                bank_count;
  logic [BANKS-1:0]                     hold;
  logic [CONTEXTS-1:0]                  read_token;
  logic [CONTEXTS-1:0]                  write_token;
  logic [CONTEXTS-1:0]                  done_token;
  logic [CONTEXTS-1:0]                  done_pending;
  logic [CONTEXTS-1:0]                  context_busy;
  logic [COUNT_W-1:0]                   return_count0;
  logic [COUNT_W-1:0]                   return_count1;
  logic [EGRESS_W-1:0]                  egress_reserved;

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
  logic [BANKS-1:0]                     bank_free;
  logic [CONTEXTS-1:0]                  context_bank_free;
  logic [CONTEXTS-1:0]                  context_bank_held;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = (bank_count[b] == 2'd0);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      context_bank_free[c] = |(context_bank_select[c] & bank_free);
      context_bank_held[c] = |(context_bank_select[c] & hold);
    end
  end

  // check endpoint room
  logic                                 return_room0;
  logic                                 return_room1;
  logic                                 egress_room;
  logic [CONTEXTS-1:0]                  endpoint_room;

  assign return_room0 = (return_count0 != COUNT_W'(RET_DEPTH)) || (core_rd0_valid && core_rd0_ready);
  assign return_room1 = (return_count1 != COUNT_W'(RET_DEPTH)) || (core_rd1_valid && core_rd1_ready);
  assign egress_room = (egress_reserved != EGRESS_W'(QUEUE_DEPTH));

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      case (context_endpoint[c])
        EP_RD0:    endpoint_room[c] = !context_operand_start[c] || return_room0;
        EP_RD1:    endpoint_room[c] = !context_operand_start[c] || return_room1;
        EP_FABRIC: endpoint_room[c] = egress_room;
        default:   endpoint_room[c] = 1'b0;
      endcase
    end
  end

  // pick read slot 0
  logic [CONTEXTS-1:0]                  read_ready;
  logic [CONTEXTS-1:0]                  read_eligible;
  logic                                 read0_found;
  logic [BANKS-1:0]                     read0_bank;
  logic [1:0]                           read0_endpoint;

  assign read_ready = context_read_active & ~context_bank_held & endpoint_room;
  assign read_eligible = read_ready & context_bank_free;

  round_robin_picker #(.WIDTH(CONTEXTS)) u_read0_picker (
    .request (read_eligible),
    .token   (read_token),
    .grant   (read0_grant)
  );

  assign read0_found = |read0_grant;

  always_comb begin
    read0_bank = '0;
    read0_endpoint = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (read0_grant[c]) begin
        read0_bank |= context_bank_select[c];
        read0_endpoint |= context_endpoint[c];
      end
    end
  end

  // pick read slot 1
  logic [CONTEXTS-1:0]                  read1_eligible;
  logic [CONTEXTS-1:0]                  read1_token;
  logic [BANKS-1:0]                     read1_bank;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      read1_eligible[c] = read_eligible[c]
                          && !(|(context_bank_select[c] & read0_bank))
                          && (context_endpoint[c] != read0_endpoint);
    end
  end

  assign read1_token = {read0_grant[CONTEXTS-2:0], read0_grant[CONTEXTS-1]};

  round_robin_picker #(.WIDTH(CONTEXTS)) u_read1_picker (
    .request (read1_eligible),
    .token   (read1_token),
    .grant   (read1_grant)
  );

  always_comb begin
    read1_bank = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (read1_grant[c]) begin
        read1_bank |= context_bank_select[c];
      end
    end
  end

  // pick the write slot
  logic [CONTEXTS-1:0]                  write_data_present;
  logic [CONTEXTS-1:0]                  write_ready;
  logic [CONTEXTS-1:0]                  write_candidate;
  logic [CONTEXTS-1:0]                  write_bank_taken;
  logic [CONTEXTS-1:0]                  write_eligible;
  logic [BANKS-1:0]                     read_bank;

  assign read_bank = read0_bank | read1_bank;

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
      write_bank_taken[c] = |(context_bank_select[c] & read_bank);
    end
  end

  assign write_eligible = write_candidate & ~write_bank_taken;

  round_robin_picker #(.WIDTH(CONTEXTS)) u_write_picker (
    .request (write_eligible),
    .token   (write_token),
    .grant   (write_grant)
  );

  // find the first ready write context, which the pointer does not pass
  logic [CONTEXTS-1:0]                  write_first_ready;

  round_robin_picker #(.WIDTH(CONTEXTS)) u_write_ready_picker (
    .request (write_ready),
    .token   (write_token),
    .grant   (write_first_ready)
  );

  // find the first ready read context that neither slot granted, where the read pointer goes next
  logic [CONTEXTS-1:0]                  read_rest_ready;

  round_robin_picker #(.WIDTH(CONTEXTS)) u_read_rest_picker (
    .request (read_ready & ~read0_grant & ~read1_grant),
    .token   (read_token),
    .grant   (read_rest_ready)
  );

  assign context_grant = read0_grant | read1_grant | write_grant;

  // classify the grants
  logic [BANKS-1:0]                     write_bank;
  logic                                 write_element;
  logic [BANKS-1:0]                     write_waiting_bank;
  logic [BANKS-1:0]                     hold_set;
  logic                                 fabric_write;
  logic                                 fabric_read;
  logic                                 allocate0;
  logic                                 allocate1;

  always_comb begin
    write_bank = '0;
    write_element = 1'b0;
    write_waiting_bank = '0;
    hold_set = '0;
    fabric_write = 1'b0;
    fabric_read = 1'b0;
    allocate0 = 1'b0;
    allocate1 = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (write_grant[c]) begin
        write_bank |= context_bank_select[c];
        write_element |= (context_element_type[c] != TYPE_128);
        fabric_write |= (context_endpoint[c] == EP_FABRIC);
      end
      if (write_ready[c]) begin
        write_waiting_bank |= context_bank_select[c];
      end
      if (write_candidate[c] && write_bank_taken[c]) begin
        hold_set |= context_bank_select[c];
      end
      if (read0_grant[c] || read1_grant[c]) begin
        fabric_read |= (context_endpoint[c] == EP_FABRIC);
        allocate0 |= context_operand_start[c] && (context_endpoint[c] == EP_RD0);
        allocate1 |= context_operand_start[c] && (context_endpoint[c] == EP_RD1);
      end
    end
  end

  assign ingress_pop = fabric_write;

  // update the scoreboard and bank holds
  always_ff @(posedge clk) begin
    if (srst) begin
      bank_count <= '0;
      hold <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (read_bank[b]) begin
          bank_count[b] <= 2'd1;
        end else if (write_bank[b]) begin
          bank_count[b] <= write_element ? 2'd2 : 2'd1;
        end else if (bank_count[b] != 2'd0) begin
          bank_count[b] <= bank_count[b] - 2'd1;
        end
      end
      hold <= hold_set | (hold & ~write_bank & write_waiting_bank);
    end
  end

  // Move the read token to the first ready context that neither slot granted, or past slot 0 when every ready
  // context was granted. Move the write token past its grant, or to the first ready context if one comes ahead
  // of the grant.
  always_ff @(posedge clk) begin
    if (srst) begin
      read_token <= CONTEXTS'(1);
      write_token <= CONTEXTS'(1);
    end else begin
      if (read0_found) begin
        if (|read_rest_ready) begin
          read_token <= read_rest_ready;
        end else begin
          read_token <= {read0_grant[CONTEXTS-2:0], read0_grant[CONTEXTS-1]};
        end
      end
      if (|write_grant) begin
        if (write_first_ready == write_grant) begin
          write_token <= {write_grant[CONTEXTS-2:0], write_grant[CONTEXTS-1]};
        end else begin
          write_token <= write_first_ready;
        end
      end
    end
  end

  // count return entries and egress places
  logic free0;
  logic free1;

  assign free0 = core_rd0_valid && core_rd0_ready;
  assign free1 = core_rd1_valid && core_rd1_ready;

  always_ff @(posedge clk) begin
    if (srst) begin
      return_count0 <= '0;
      return_count1 <= '0;
      alloc_entry0 <= '0;
      alloc_entry1 <= '0;
      egress_reserved <= '0;
    end else begin
      return_count0 <= return_count0 + COUNT_W'(allocate0) - COUNT_W'(free0);
      return_count1 <= return_count1 + COUNT_W'(allocate1) - COUNT_W'(free1);
      if (allocate0) begin
        alloc_entry0 <= (alloc_entry0 == RET_W'(RET_DEPTH - 1)) ? '0 : alloc_entry0 + 1'b1;
      end
      if (allocate1) begin
        alloc_entry1 <= (alloc_entry1 == RET_W'(RET_DEPTH - 1)) ? '0 : alloc_entry1 + 1'b1;
      end
      egress_reserved <= egress_reserved + EGRESS_W'(fabric_read) - EGRESS_W'(egress_sent);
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
