// Descriptor store

module desc_store
  import gossamer_pkg::*;
(
  input  logic                          clk,
  input  logic                          srst,
  input  logic                          both_srst,

  // ring commit, held stable by the ring node while pending
  input  logic                          commit_request_toggle,
  input  logic [1:0]                    commit_kind,
  input  logic [5:0]                    commit_index,
  input  logic [255:0]                  commit_descriptor,
  input  logic [4:0]                    commit_route_color,
  input  logic                          commit_route_valid,
  input  logic [3:0]                    commit_route_context,
  input  logic [1:0]                    commit_control,
  output logic                          commit_acknowledge_toggle,

  // route table and sticky status
  output logic                          route_write,
  output logic [4:0]                    route_color,
  output logic                          route_valid,
  output logic [CTX_W-1:0]              route_context,
  output logic                          clear_illegal,
  output logic                          clear_unrouted,

  // context loads
  input  logic [CONTEXTS-1:0]           load_request,
  input  logic [CONTEXTS-1:0][5:0]      load_index,
  output logic [CONTEXTS-1:0]           load_grant,
  output logic [CONTEXTS-1:0]           load_valid,
  output logic [255:0]                  load_data
);

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_ROUTE = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd2;

  // synchronise the request toggle
  logic request_toggle;
  logic commit_pending;
  logic commit_descriptor_write;

  sync_2ff u_request_sync (
    .clk   (clk),
    .clear (both_srst),
    .d     (commit_request_toggle),
    .q     (request_toggle)
  );

  // Commits wait while the main logic is in reset, so that one pending at a reset of rst_n
  // alone still reaches the route table and the store once the reset ends.
  assign commit_pending = (request_toggle != commit_acknowledge_toggle) && !srst;
  assign commit_descriptor_write = commit_pending && (commit_kind == KIND_DESCRIPTOR);

  // acknowledge in the cycle of the commit
  always_ff @(posedge clk) begin
    if (both_srst) begin
      commit_acknowledge_toggle <= 1'b0;
    end else if (commit_pending) begin
      commit_acknowledge_toggle <= !commit_acknowledge_toggle;
    end
  end

  // write the route table and clear status
  logic route_in_range;

  assign route_in_range = (32'(commit_route_context) < CONTEXTS);
  assign route_write = commit_pending && (commit_kind == KIND_ROUTE);
  assign route_color = commit_route_color;
  assign route_valid = commit_route_valid && route_in_range;
  assign route_context = CTX_W'(commit_route_context);
  assign clear_illegal = commit_pending && (commit_kind == KIND_CONTROL) && commit_control[0];
  assign clear_unrouted = commit_pending && (commit_kind == KIND_CONTROL) && commit_control[1];

  // pick a context load
  logic [CONTEXTS-1:0] load_token;
  logic [CONTEXTS-1:0] load_pick;
  logic [5:0] load_address;

  round_robin_picker #(.WIDTH(CONTEXTS)) u_load_picker (
    .request (load_request),
    .token   (load_token),
    .grant   (load_pick)
  );

  assign load_grant = commit_descriptor_write ? '0 : load_pick;

  always_comb begin
    load_address = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (load_grant[c]) begin
        load_address |= load_index[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      load_token <= CONTEXTS'(1);
      load_valid <= '0;
    end else begin
      if (|load_grant) begin
        load_token <= {load_grant[CONTEXTS-2:0], load_grant[CONTEXTS-1]};
      end
      load_valid <= load_grant;
    end
  end

  // access the descriptor memory
  sram_64x256 u_sram (
    .clk   (clk),
    .ce    (commit_descriptor_write || (|load_grant)),
    .we    (commit_descriptor_write),
    .addr  (commit_descriptor_write ? commit_index : load_address),
    .wdata (commit_descriptor),
    .rdata (load_data)
  );

endmodule
