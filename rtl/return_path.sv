// Read return path

module return_path
  import gossamer_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   scan_en,

  input  logic                   tag_read0_valid,
  input  logic [1:0]             tag_read0_endpoint,
  input  logic [RET_W-1:0]       tag_read0_entry,
  input  logic                   tag_read0_first,
  input  logic                   tag_read0_complete,
  input  logic                   tag_read0_last,
  input  logic [CTX_W-1:0]       tag_read0_context,
  input  logic [4:0]             tag_read0_color,

  input  logic                   tag_read1_valid,
  input  logic [1:0]             tag_read1_endpoint,
  input  logic [RET_W-1:0]       tag_read1_entry,
  input  logic                   tag_read1_first,
  input  logic                   tag_read1_complete,
  input  logic                   tag_read1_last,
  input  logic [CTX_W-1:0]       tag_read1_context,
  input  logic [4:0]             tag_read1_color,

  input  logic [7:0]             ret_read0_valid,
  input  logic [7:0][127:0]      ret_read0_data,
  input  logic [7:0]             ret_read1_valid,
  input  logic [7:0][127:0]      ret_read1_data,

  output logic                   core_rd0_valid,
  input  logic                   core_rd0_ready,
  output logic [127:0]           core_rd0_data,
  output logic [CTX_W-1:0]       core_rd0_ctx,
  output logic                   core_rd0_last,

  output logic                   core_rd1_valid,
  input  logic                   core_rd1_ready,
  output logic [127:0]           core_rd1_data,
  output logic [CTX_W-1:0]       core_rd1_ctx,
  output logic                   core_rd1_last,

  output logic                   egress_push,
  output logic [31:0]            egress_data,
  output logic [4:0]             egress_color
);

  localparam int TAG_STAGES = 4;

  typedef struct packed {
    logic [1:0]       endpoint;
    logic [RET_W-1:0] entry;
    logic             first;
    logic             complete;
    logic             last;
    logic [CTX_W-1:0] context_index;
    logic [4:0]       color;
  } return_tag_t;

  logic [1:0][7:0]        group_valid;
  logic [1:0][7:0][127:0] group_data;

  logic [1:0]  tag_valid;
  return_tag_t tag_in [2];
  logic [1:0]  return_enable;
  return_tag_t return_tag [2];

  logic [1:0]       return_valid;
  logic [127:0]     return_data [2];

  logic [1:0]       slot_to_port [2];
  logic [1:0]       slot_to_egress;

  logic [1:0]       port_valid;
  logic [127:0]     port_data [2];
  return_tag_t      port_tag [2];

  logic [1:0]       port_ready;
  logic [1:0]       presented_valid;
  logic [127:0]     presented_data [2];
  logic [CTX_W-1:0] presented_context [2];
  logic [1:0]       presented_last;

  // pack the tags per read slot
  assign tag_valid[0] = tag_read0_valid;
  assign tag_valid[1] = tag_read1_valid;

  assign tag_in[0] = '{
    endpoint: tag_read0_endpoint,
    entry: tag_read0_entry,
    first: tag_read0_first,
    complete: tag_read0_complete,
    last: tag_read0_last,
    context_index: tag_read0_context,
    color: tag_read0_color
  };

  assign tag_in[1] = '{
    endpoint: tag_read1_endpoint,
    entry: tag_read1_entry,
    first: tag_read1_first,
    complete: tag_read1_complete,
    last: tag_read1_last,
    context_index: tag_read1_context,
    color: tag_read1_color
  };

  // gather the groups per read slot
  assign group_valid[0] = ret_read0_valid;
  assign group_valid[1] = ret_read1_valid;
  assign group_data[0] = ret_read0_data;
  assign group_data[1] = ret_read1_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [TAG_STAGES-2:0] stage_valid;
    logic [127:0] merged_groups;
    logic [127:0] data_q;
    logic         return_clock;

    // delay the tag to the return register
    // The last stage carries no valid, because the returned valid stands for it.
    always_ff @(posedge clk) begin
      if (srst) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[TAG_STAGES - 3:0], tag_valid[slot]};
      end
    end

    for (genvar stage = 0; stage < TAG_STAGES; stage++) begin : g_stage
      logic        previous_valid;
      return_tag_t previous_tag;
      return_tag_t tag_q;
      logic        stage_clock;

      if (stage == 0) begin : g_first
        assign previous_valid = tag_valid[slot];
        assign previous_tag = tag_in[slot];
      end else begin : g_next
        assign previous_valid = stage_valid[stage - 1];
        assign previous_tag = g_stage[stage - 1].tag_q;
      end

      clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (previous_valid),
        .test_enable(scan_en),
        .gated_clk  (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        tag_q <= previous_tag;
      end
    end

    assign return_enable[slot] = stage_valid[TAG_STAGES - 2];
    assign return_tag[slot] = g_stage[TAG_STAGES - 1].tag_q;

    // merge the eight groups into the return register
    always_comb begin
      merged_groups = '0;
      for (int group = 0; group < 8; group++) begin
        merged_groups = merged_groups | group_data[slot][group];
      end
    end

    always_ff @(posedge clk) begin
      if (srst) begin
        return_valid[slot] <= 1'b0;
      end else begin
        return_valid[slot] <= |group_valid[slot];
      end
    end

    clock_gate u_return_gate (
      .clk        (clk),
      .enable     (return_enable[slot]),
      .test_enable(scan_en),
      .gated_clk  (return_clock)
    );

    always_ff @(posedge return_clock) begin
      data_q <= merged_groups;
    end

    assign return_data[slot] = data_q;

    // steer the slot by endpoint
    assign slot_to_port[slot][0] = return_valid[slot] & ~srst & (return_tag[slot].endpoint == EP_RD0);
    assign slot_to_port[slot][1] = return_valid[slot] & ~srst & (return_tag[slot].endpoint == EP_RD1);
    assign slot_to_egress[slot] = return_valid[slot] & ~srst & (return_tag[slot].endpoint == EP_FABRIC);
  end

  // send fabric elements to the egress queue
  assign egress_push = |slot_to_egress;
  assign egress_data = ({32{slot_to_egress[0]}} & return_data[0][31:0]) | ({32{slot_to_egress[1]}} & return_data[1][31:0]);
  assign egress_color = slot_to_egress[1] ? return_tag[1].color : return_tag[0].color;

  assign port_ready[0] = core_rd0_ready;
  assign port_ready[1] = core_rd1_ready;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [127:0]     entry_data [RET_DEPTH];
    logic [CTX_W-1:0] entry_context [RET_DEPTH];
    logic             entry_last [RET_DEPTH];
    logic [RET_DEPTH-1:0] entry_complete;
    logic [RET_DEPTH-1:0] entry_write;

    logic [RET_W-1:0] next_index;
    logic             next_hit;
    logic             candidate_complete;
    logic [127:0]     candidate_data;
    logic [CTX_W-1:0] candidate_context;
    logic             candidate_last;
    logic             load;
    logic             out_valid;
    logic [127:0]     out_data;
    logic [CTX_W-1:0] out_context;
    logic             out_last;
    logic             presented_clock;

    // select the slot for this port
    assign port_valid[port] = slot_to_port[0][port] | slot_to_port[1][port];
    assign port_data[port] = ({128{slot_to_port[0][port]}} & return_data[0]) | ({128{slot_to_port[1][port]}} & return_data[1]);
    assign port_tag[port] = slot_to_port[1][port] ? return_tag[1] : return_tag[0];

    // merge elements into the return entries
    for (genvar entry = 0; entry < RET_DEPTH; entry++) begin : g_entry
      logic [127:0]     data_q;
      logic [CTX_W-1:0] context_q;
      logic             last_q;
      logic             entry_clock;

      assign entry_write[entry] = port_valid[port] & (port_tag[port].entry == RET_W'(entry));

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (srst | entry_write[entry]),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      // Zero the entry on reset through the merge, because the port data is
      // already forced to zero while srst is asserted.
      always_ff @(posedge entry_clock) begin
        if (port_tag[port].first | srst) begin
          data_q <= port_data[port];
        end else begin
          data_q <= data_q | port_data[port];
        end
        if (srst) begin
          context_q <= '0;
          last_q <= 1'b0;
        end else begin
          context_q <= port_tag[port].context_index;
          last_q <= port_tag[port].last;
        end
      end

      assign entry_data[entry] = data_q;
      assign entry_context[entry] = context_q;
      assign entry_last[entry] = last_q;

      always_ff @(posedge clk) begin
        if (srst) begin
          entry_complete[entry] <= 1'b0;
        end else if (load & (next_index == RET_W'(entry))) begin
          entry_complete[entry] <= 1'b0;
        end else if (entry_write[entry]) begin
          entry_complete[entry] <= port_tag[port].complete;
        end
      end
    end

    // look ahead at the next entry in allocation order
    assign next_hit = entry_write[next_index];
    assign candidate_complete = entry_complete[next_index] | (next_hit & port_tag[port].complete);
    assign candidate_context = next_hit ? port_tag[port].context_index : entry_context[next_index];
    assign candidate_last = next_hit ? port_tag[port].last : entry_last[next_index];

    always_comb begin
      if (next_hit & port_tag[port].first) begin
        candidate_data = port_data[port];
      end else if (next_hit) begin
        candidate_data = entry_data[next_index] | port_data[port];
      end else begin
        candidate_data = entry_data[next_index];
      end
    end

    // present a complete operand to the core
    assign load = (~out_valid | port_ready[port]) & candidate_complete;

    always_ff @(posedge clk) begin
      if (srst) begin
        next_index <= '0;
        out_valid <= 1'b0;
      end else begin
        if (load) begin
          next_index <= (next_index == RET_W'(RET_DEPTH - 1)) ? '0 : next_index + 1'b1;
        end
        out_valid <= (out_valid & ~port_ready[port]) | candidate_complete;
      end
    end

    clock_gate u_presented_gate (
      .clk        (clk),
      .enable     (srst | load),
      .test_enable(scan_en),
      .gated_clk  (presented_clock)
    );

    always_ff @(posedge presented_clock) begin
      if (srst) begin
        out_data <= '0;
        out_context <= '0;
        out_last <= 1'b0;
      end else begin
        out_data <= candidate_data;
        out_context <= candidate_context;
        out_last <= candidate_last;
      end
    end

    assign presented_valid[port] = out_valid;
    assign presented_data[port] = out_data;
    assign presented_context[port] = out_context;
    assign presented_last[port] = out_last;
  end

  assign core_rd0_valid = presented_valid[0];
  assign core_rd0_data = presented_data[0];
  assign core_rd0_ctx = presented_context[0];
  assign core_rd0_last = presented_last[0];

  assign core_rd1_valid = presented_valid[1];
  assign core_rd1_data = presented_data[1];
  assign core_rd1_ctx = presented_context[1];
  assign core_rd1_last = presented_last[1];

endmodule
