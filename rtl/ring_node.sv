// Register ring node

module ring_node
  import gossamer_pkg::*;
(
  input  logic                ring_clk,
  input  logic                srst,
  input  logic                both_srst,
  input  logic                scan_en,

  input  logic                ring_in_valid,
  input  logic                ring_in_write,
  input  logic [15:0]         ring_in_addr,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic                ring_out_write,
  output logic [15:0]         ring_out_addr,
  output logic [31:0]         ring_out_data,

  output logic                commit_request_toggle,
  output logic [1:0]          commit_kind,
  output logic [5:0]          commit_index,
  output logic [255:0]        commit_descriptor,
  output logic [4:0]          commit_route_color,
  output logic                commit_route_valid,
  output logic [3:0]          commit_route_context,
  output logic [1:0]          commit_control,
  input  logic                commit_acknowledge_toggle,

  input  logic                main_reset_n,
  input  logic                illegal,
  input  logic                unrouted,
  input  logic [CONTEXTS-1:0] active_contexts
);

  localparam logic [9:0] ADDR_DESC_COMMIT = 10'h008;
  localparam logic [9:0] ADDR_ROUTE_STAGE = 10'h010;
  localparam logic [9:0] ADDR_ROUTE_COMMIT = 10'h011;
  localparam logic [9:0] ADDR_CONTROL_COMMIT = 10'h018;
  localparam logic [9:0] ADDR_STATUS = 10'h020;
  localparam logic [9:0] ADDR_ID = 10'h021;
  localparam logic [31:0] NODE_ID = 32'h5341_0001;

  localparam logic [5:0] HOP_LOCAL = 6'd0;
  localparam logic [5:0] HOP_RESPONSE = 6'd63;

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_ROUTE = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd2;

  logic [5:0]  hop;
  logic [9:0]  word;
  logic        local_access;
  logic        local_write;
  logic        busy;
  logic        acknowledge_sync;
  logic        main_reset_n_sync;
  logic        illegal_sync;
  logic        unrouted_sync;
  logic [CONTEXTS-1:0] active_sync;

  logic [7:0]  word_write;
  logic        route_write;
  logic        descriptor_commit;
  logic        route_commit;
  logic        control_commit;
  logic        any_commit;

  logic [31:0] descriptor_word [8];
  logic [7:0]  word_clock;
  logic        route_clock;
  logic        commit_clock;

  logic [31:0] route_stage_value;
  logic [15:0] active_field;
  logic [31:0] status_value;
  logic [31:0] read_value;

  // split the address
  assign hop = ring_in_addr[15:10];
  assign word = ring_in_addr[9:0];

  // decode local accesses
  assign local_access = ring_in_valid & (hop == HOP_LOCAL) & ~srst;
  assign local_write = local_access & ring_in_write & ~busy;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      word_write[index] = local_write & (word == 10'(index));
    end
  end

  assign route_write = local_write & (word == ADDR_ROUTE_STAGE);
  assign descriptor_commit = local_write & (word == ADDR_DESC_COMMIT);
  assign route_commit = local_write & (word == ADDR_ROUTE_COMMIT);
  assign control_commit = local_write & (word == ADDR_CONTROL_COMMIT);
  assign any_commit = descriptor_commit | route_commit | control_commit;

  // stage descriptor words
  for (genvar index = 0; index < 8; index++) begin : g_descriptor_word
    clock_gate u_word_gate (
      .clk        (ring_clk),
      .enable     (both_srst | word_write[index]),
      .test_enable(scan_en),
      .gated_clk  (word_clock[index])
    );

    logic [31:0] word_value;

    always_ff @(posedge word_clock[index]) begin
      if (both_srst) begin
        word_value <= '0;
      end else begin
        word_value <= ring_in_data;
      end
    end

    assign descriptor_word[index] = word_value;
    assign commit_descriptor[32*index +: 32] = word_value;
  end

  // stage route entry
  clock_gate u_route_gate (
    .clk        (ring_clk),
    .enable     (both_srst | route_write),
    .test_enable(scan_en),
    .gated_clk  (route_clock)
  );

  always_ff @(posedge route_clock) begin
    if (both_srst) begin
      commit_route_color <= '0;
      commit_route_valid <= 1'b0;
      commit_route_context <= '0;
    end else begin
      commit_route_color <= ring_in_data[4:0];
      commit_route_valid <= ring_in_data[8];
      commit_route_context <= ring_in_data[19:16];
    end
  end

  // capture commit kind and operands
  clock_gate u_commit_gate (
    .clk        (ring_clk),
    .enable     (both_srst | any_commit),
    .test_enable(scan_en),
    .gated_clk  (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    if (both_srst) begin
      commit_kind <= KIND_DESCRIPTOR;
      commit_index <= '0;
      commit_control <= '0;
    end else if (descriptor_commit) begin
      commit_kind <= KIND_DESCRIPTOR;
      commit_index <= ring_in_data[5:0];
    end else if (route_commit) begin
      commit_kind <= KIND_ROUTE;
    end else begin
      commit_kind <= KIND_CONTROL;
      commit_control <= ring_in_data[1:0];
    end
  end

  // flip the request toggle
  always_ff @(posedge ring_clk) begin
    if (both_srst) begin
      commit_request_toggle <= 1'b0;
    end else if (any_commit) begin
      commit_request_toggle <= ~commit_request_toggle;
    end
  end

  // synchronise the acknowledge toggle
  sync_2ff u_acknowledge_sync (
    .clk  (ring_clk),
    .clear(both_srst),
    .d    (commit_acknowledge_toggle),
    .q    (acknowledge_sync)
  );

  assign busy = commit_request_toggle ^ acknowledge_sync;

  // synchronise main-domain status
  sync_2ff u_main_reset_status_sync (
    .clk  (ring_clk),
    .clear(srst),
    .d    (main_reset_n),
    .q    (main_reset_n_sync)
  );

  sync_2ff u_illegal_sync (
    .clk  (ring_clk),
    .clear(srst),
    .d    (illegal),
    .q    (illegal_sync)
  );

  sync_2ff u_unrouted_sync (
    .clk  (ring_clk),
    .clear(srst),
    .d    (unrouted),
    .q    (unrouted_sync)
  );

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_active_sync
    sync_2ff u_active_sync (
      .clk  (ring_clk),
      .clear(srst),
      .d    (active_contexts[context_index]),
      .q    (active_sync[context_index])
    );
  end

  // assemble readable registers
  assign route_stage_value = {12'd0, commit_route_context, 7'd0, commit_route_valid, 3'd0, commit_route_color};
  assign active_field = 16'(active_sync);
  assign status_value = {active_field, 12'd0, unrouted_sync, illegal_sync, ~main_reset_n_sync, busy};

  always_comb begin
    read_value = '0;
    if (word < 10'd8) begin
      read_value = descriptor_word[word[2:0]];
    end else if (word == ADDR_ROUTE_STAGE) begin
      read_value = route_stage_value;
    end else if (word == ADDR_STATUS) begin
      read_value = status_value;
    end else if (word == ADDR_ID) begin
      read_value = NODE_ID;
    end
  end

  // forward one cycle later
  always_ff @(posedge ring_clk) begin
    if (srst) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      if (hop == HOP_LOCAL) begin
        ring_out_addr <= {HOP_RESPONSE, word};
      end else if (hop == HOP_RESPONSE) begin
        ring_out_addr <= ring_in_addr;
      end else begin
        ring_out_addr <= {hop - 6'd1, word};
      end
      if (local_access & ~ring_in_write) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
