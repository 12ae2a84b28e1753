// Gossamer stream address router

module gossamer
  import gossamer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   core_start_valid,
  input  logic [CTX_W-1:0]       core_start_ctx,
  input  logic [5:0]             core_start_desc,
  output logic [CONTEXTS-1:0]    core_start_ready,
  output logic                   core_done_valid,
  output logic [CTX_W-1:0]       core_done_ctx,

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

  input  logic                   core_wr_valid,
  input  logic [CTX_W-1:0]       core_wr_ctx,
  input  logic [127:0]           core_wr_data,
  output logic [CONTEXTS-1:0]    core_wr_ready,

  input  logic                   fabric_in_valid,
  input  logic [31:0]            fabric_in_data,
  input  logic [4:0]             fabric_in_color,
  output logic                   fabric_in_credit,

  output logic                   fabric_out_valid,
  output logic [31:0]            fabric_out_data,
  output logic [4:0]             fabric_out_color,
  input  logic                   fabric_out_credit,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [15:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic [15:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chains are stitched at scan insertion and read nothing before.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic main_reset_n_sync;
  logic main_reset_stage;
  logic main_reset_hold;
  logic ring_reset_n_sync;
  logic ring_reset_stage;
  logic ring_reset_hold;
  logic both_reset_n;
  logic main_both_reset_n_sync;
  logic main_both_reset_stage;
  logic main_both_reset_hold;
  logic ring_both_reset_n_sync;
  logic ring_both_reset_stage;
  logic ring_both_reset_hold;
  logic srst;
  logic both_srst;
  logic port_enable;
  logic ring_srst;
  logic ring_both_srst;
  logic ring_both_reset_seen;
  logic ring_both_reset_wait;
  logic both_reset_start;
  logic commit_both_srst;

  // ring commit
  logic         commit_request_toggle;
  logic [1:0]   commit_kind;
  logic [5:0]   commit_index;
  logic [255:0] commit_descriptor;
  logic [4:0]   commit_route_color;
  logic         commit_route_valid;
  logic [3:0]   commit_route_context;
  logic [1:0]   commit_control;
  logic         commit_acknowledge_toggle;

  // route table and status
  logic                route_write;
  logic [4:0]          route_color;
  logic                route_valid;
  logic [CTX_W-1:0]    route_context;
  logic                clear_illegal;
  logic                clear_unrouted;
  logic                status_illegal;
  logic                status_unrouted;
  logic [CONTEXTS-1:0] status_active;

  // descriptor loads
  logic [CONTEXTS-1:0]      load_request;
  logic [CONTEXTS-1:0][5:0] load_index;
  logic [CONTEXTS-1:0]      load_grant;
  logic [CONTEXTS-1:0]      load_valid;
  logic [255:0]             load_data;

  // contexts
  logic [CONTEXTS-1:0]              context_start;
  logic [CONTEXTS-1:0]              context_write_push;
  logic [CONTEXTS-1:0]              context_grant;
  logic [RET_W-1:0]                 alloc_entry0;
  logic [RET_W-1:0]                 alloc_entry1;
  logic [CONTEXTS-1:0]              context_read_active;
  logic [CONTEXTS-1:0]              context_write_active;
  logic [CONTEXTS-1:0][1:0]         context_endpoint;
  logic [CONTEXTS-1:0][15:0]        context_bank_select;
  logic [CONTEXTS-1:0][2:0]         context_element_type;
  logic [CONTEXTS-1:0]              context_operand_start;
  logic [CONTEXTS-1:0]              context_buffer_valid;
  logic [CONTEXTS-1:0]              context_write_ready;
  logic [CONTEXTS-1:0]              context_walk_end;
  logic [CONTEXTS-1:0]              context_illegal;
  logic [CONTEXTS-1:0][127:0]       context_write_operand;
  logic [CONTEXTS-1:0][15:0]        context_address;
  logic [CONTEXTS-1:0][3:0]         context_lane;
  logic [CONTEXTS-1:0][RET_W-1:0]   context_entry;
  logic [CONTEXTS-1:0]              context_operand_complete;
  logic [CONTEXTS-1:0]              context_walk_last;
  logic [CONTEXTS-1:0][4:0]         context_color;

  // grants
  logic [CONTEXTS-1:0] read0_grant;
  logic [CONTEXTS-1:0] read1_grant;
  logic [CONTEXTS-1:0] write_grant;
  // The first verified loop in rtl/reference, built with GOSSAMER_REFERENCE_LOOP by the trace comparison,
  // selects the write slot by the final write grant and has no per-combination grants.
  logic [3:0][CONTEXTS-1:0] write_grant_option;

  // fabric
  logic             ingress_head_valid;
  logic             ingress_head_routed;
  logic [CTX_W-1:0] ingress_head_context;
  logic [31:0]      ingress_head_data;
  logic             ingress_pop;
  logic             egress_sent;
  logic             egress_push;
  logic [31:0]      egress_data;
  logic [4:0]       egress_color;
  // Keep the ingress fill level for the write priority of the late change.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]       ingress_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // requests to the partitions
  logic [7:0]         req_read0_valid;
  logic [3:0]         req_read0_bank;
  logic [3:0][7:0]    req_read0_row;
  logic [3:0][3:0]    req_read0_offset;
  logic [3:0][2:0]    req_read0_size;
  logic [3:0][3:0]    req_read0_lane;
  logic [7:0]         req_read1_valid;
  logic [3:0]         req_read1_bank;
  logic [3:0][7:0]    req_read1_row;
  logic [3:0][3:0]    req_read1_offset;
  logic [3:0][2:0]    req_read1_size;
  logic [3:0][3:0]    req_read1_lane;
  logic [7:0]         req_write_valid;
  logic [3:0]         req_write_bank;
  logic [3:0][7:0]    req_write_row;
  logic [3:0][3:0]    req_write_offset;
  logic [3:0][2:0]    req_write_size;
  logic [3:0][3:0]    req_write_lane;
  logic [3:0][127:0]  req_write_data;

  // return tags
  logic             tag_read0_valid;
  logic [1:0]       tag_read0_endpoint;
  logic [RET_W-1:0] tag_read0_entry;
  logic             tag_read0_complete;
  logic             tag_read0_last;
  logic [CTX_W-1:0] tag_read0_context;
  logic [4:0]       tag_read0_color;
  logic             tag_read1_valid;
  logic [1:0]       tag_read1_endpoint;
  logic [RET_W-1:0] tag_read1_entry;
  logic             tag_read1_complete;
  logic             tag_read1_last;
  logic [CTX_W-1:0] tag_read1_context;
  logic [4:0]       tag_read1_color;

  // The return buffers no longer read the first-element flag of a tag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             tag_read0_first;
  logic             tag_read1_first;
  /* verilator lint_on UNUSEDSIGNAL */

  // returns from the partitions, one group per bank pair
  logic [7:0]        ret_read0_valid;
  logic [7:0][127:0] ret_read0_data;
  logic [7:0]        ret_read1_valid;
  logic [7:0][127:0] ret_read1_data;

  // synchronise each reset
  reset_sync u_main_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(main_reset_n_sync)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_reset_n_sync)
  );

  // combine the two resets
  assign both_reset_n = rst_n | ring_rst_n;

  reset_sync u_main_both_reset_sync (
    .clk      (clk),
    .rst_n_in (both_reset_n),
    .rst_n_out(main_both_reset_n_sync)
  );

  reset_sync u_ring_both_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (both_reset_n),
    .rst_n_out(ring_both_reset_n_sync)
  );

  // Drop the port enables one cycle ahead of the logic resets, so that no
  // transfer completes in the cycle in which a reset takes hold. The stages of
  // each domain's own reset also wait for its combined synchroniser, so that the
  // own reset always covers the combined one even when the two synchronisers
  // resolve on different edges.
  always_ff @(posedge clk) begin
    main_reset_stage <= main_reset_n_sync & main_both_reset_n_sync;
    main_reset_hold <= main_reset_stage;
    main_both_reset_stage <= main_both_reset_n_sync;
    main_both_reset_hold <= main_both_reset_stage;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_stage <= ring_reset_n_sync & ring_both_reset_n_sync;
    ring_reset_hold <= ring_reset_stage;
    ring_both_reset_stage <= ring_both_reset_n_sync;
    ring_both_reset_hold <= ring_both_reset_stage;
  end

  assign port_enable = main_reset_stage;
  assign srst = ~main_reset_hold;
  assign both_srst = ~main_both_reset_hold;
  assign ring_srst = ~ring_reset_hold;
  assign ring_both_srst = ~ring_both_reset_hold;

  // see the ring copy of the combined reset
  sync_2ff u_ring_both_reset_seen_sync (
    .clk  (clk),
    .clear(1'b0),
    .d    (ring_both_srst),
    .q    (ring_both_reset_seen)
  );

  // A short combined reset ends in the clk domain before the ring copy has
  // asserted, which takes up to two ring_clk edges, and the request toggle
  // keeps its old value until then. Hold the clk side of the commit handshake
  // from the start of both_srst until the ring copy has been seen and has
  // ended again. The synchroniser has no clear, so that a ring copy that ends
  // inside a long both_srst is still seen.
  assign both_reset_start = main_both_reset_hold & ~main_both_reset_stage;

  always_ff @(posedge clk) begin
    if (both_reset_start) begin
      ring_both_reset_wait <= 1'b1;
    end else if (ring_both_reset_seen) begin
      ring_both_reset_wait <= 1'b0;
    end
  end

  assign commit_both_srst = both_srst | ring_both_reset_wait | ring_both_reset_seen;

  // ring node
  ring_node u_ring_node (
    .ring_clk                 (ring_clk),
    .srst                     (ring_srst),
    .both_srst                (ring_both_srst),
    .scan_en                  (scan_en),
    .ring_in_valid            (ring_in_valid),
    .ring_in_write            (ring_in_write),
    .ring_in_addr             (ring_in_addr),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_write           (ring_out_write),
    .ring_out_addr            (ring_out_addr),
    .ring_out_data            (ring_out_data),
    .commit_request_toggle    (commit_request_toggle),
    .commit_kind              (commit_kind),
    .commit_index             (commit_index),
    .commit_descriptor        (commit_descriptor),
    .commit_route_color       (commit_route_color),
    .commit_route_valid       (commit_route_valid),
    .commit_route_context     (commit_route_context),
    .commit_control           (commit_control),
    .commit_acknowledge_toggle(commit_acknowledge_toggle),
    .main_reset_n             (main_reset_hold),
    .illegal                  (status_illegal),
    .unrouted                 (status_unrouted),
    .active_contexts          (status_active)
  );

  // descriptor store
  desc_store u_desc_store (
    .clk                      (clk),
    .srst                     (srst),
    .both_srst                (commit_both_srst),
    .commit_request_toggle    (commit_request_toggle),
    .commit_kind              (commit_kind),
    .commit_index             (commit_index),
    .commit_descriptor        (commit_descriptor),
    .commit_route_color       (commit_route_color),
    .commit_route_valid       (commit_route_valid),
    .commit_route_context     (commit_route_context),
    .commit_control           (commit_control),
    .commit_acknowledge_toggle(commit_acknowledge_toggle),
    .route_write              (route_write),
    .route_color              (route_color),
    .route_valid              (route_valid),
    .route_context            (route_context),
    .clear_illegal            (clear_illegal),
    .clear_unrouted           (clear_unrouted),
    .load_request             (load_request),
    .load_index               (load_index),
    .load_grant               (load_grant),
    .load_valid               (load_valid),
    .load_data                (load_data)
  );

  // stream contexts
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    stream_context u_stream_context (
      .clk             (clk),
      .srst            (srst),
      .scan_en         (scan_en),
      .start           (context_start[index]),
      .start_descriptor(core_start_desc),
      .load_request    (load_request[index]),
      .load_index      (load_index[index]),
      .load_grant      (load_grant[index]),
      .load_valid      (load_valid[index]),
      .load_data       (load_data),
      .write_push      (context_write_push[index]),
      .write_data      (core_wr_data),
      .write_ready     (context_write_ready[index]),
      .buffer_valid    (context_buffer_valid[index]),
      .write_operand   (context_write_operand[index]),
      .grant           (context_grant[index]),
      .alloc_entry0    (alloc_entry0),
      .alloc_entry1    (alloc_entry1),
      .read_active     (context_read_active[index]),
      .write_active    (context_write_active[index]),
      .endpoint        (context_endpoint[index]),
      .bank_select     (context_bank_select[index]),
      .operand_start   (context_operand_start[index]),
      .address         (context_address[index]),
      .element_type    (context_element_type[index]),
      .lane            (context_lane[index]),
      .entry           (context_entry[index]),
      .operand_complete(context_operand_complete[index]),
      .walk_last       (context_walk_last[index]),
      .color           (context_color[index]),
      .walk_end        (context_walk_end[index]),
      .illegal         (context_illegal[index])
    );
  end

  // scheduler
  stream_scheduler u_stream_scheduler (
    .clk                  (clk),
    .srst                 (srst),
    .port_enable          (port_enable),
    .core_start_valid     (core_start_valid),
    .core_start_ctx       (core_start_ctx),
    .core_start_ready     (core_start_ready),
    .core_done_valid      (core_done_valid),
    .core_done_ctx        (core_done_ctx),
    .core_wr_valid        (core_wr_valid),
    .core_wr_ctx          (core_wr_ctx),
    .core_wr_ready        (core_wr_ready),
    .core_rd0_valid       (core_rd0_valid),
    .core_rd0_ready       (core_rd0_ready),
    .core_rd1_valid       (core_rd1_valid),
    .core_rd1_ready       (core_rd1_ready),
    .ingress_head_valid   (ingress_head_valid),
    .ingress_head_routed  (ingress_head_routed),
    .ingress_head_context (ingress_head_context),
    .ingress_pop          (ingress_pop),
    .egress_sent          (egress_sent),
    .status_active        (status_active),
    .status_illegal       (status_illegal),
    .clear_illegal        (clear_illegal),
    .context_start        (context_start),
    .context_write_push   (context_write_push),
    .context_grant        (context_grant),
    .alloc_entry0         (alloc_entry0),
    .alloc_entry1         (alloc_entry1),
    .context_read_active  (context_read_active),
    .context_write_active (context_write_active),
    .context_endpoint     (context_endpoint),
    .context_bank_select  (context_bank_select),
    .context_element_type (context_element_type),
    .context_operand_start(context_operand_start),
    .context_buffer_valid (context_buffer_valid),
    .context_write_ready  (context_write_ready),
    .context_walk_end     (context_walk_end),
    .context_illegal      (context_illegal),
    .read0_grant          (read0_grant),
    .read1_grant          (read1_grant),
`ifndef GOSSAMER_REFERENCE_LOOP
    .write_grant_option   (write_grant_option),
`endif
    .write_grant          (write_grant)
  );

  // request path
  request_path u_request_path (
    .clk                     (clk),
    .srst                    (srst),
    .read0_grant             (read0_grant),
    .read1_grant             (read1_grant),
`ifdef GOSSAMER_REFERENCE_LOOP
    .scan_en                 (scan_en),
    .write_grant             (write_grant),
`else
    .write_grant_option      (write_grant_option),
    .ready_select            ({core_rd1_ready, core_rd0_ready}),
`endif
    .context_address         (context_address),
    .context_element_type    (context_element_type),
    .context_lane            (context_lane),
    .context_endpoint        (context_endpoint),
    .context_entry           (context_entry),
    .context_operand_start   (context_operand_start),
    .context_operand_complete(context_operand_complete),
    .context_walk_last       (context_walk_last),
    .context_color           (context_color),
    .context_write_operand   (context_write_operand),
    .ingress_head_data       (ingress_head_data),
    .req_read0_valid         (req_read0_valid),
    .req_read1_valid         (req_read1_valid),
    .req_write_valid         (req_write_valid),
`ifdef GOSSAMER_REFERENCE_LOOP
    .req_read0_bank          (req_read0_bank[0]),
    .req_read0_row           (req_read0_row[0]),
    .req_read0_offset        (req_read0_offset[0]),
    .req_read0_size          (req_read0_size[0]),
    .req_read0_lane          (req_read0_lane[0]),
    .req_read1_bank          (req_read1_bank[0]),
    .req_read1_row           (req_read1_row[0]),
    .req_read1_offset        (req_read1_offset[0]),
    .req_read1_size          (req_read1_size[0]),
    .req_read1_lane          (req_read1_lane[0]),
    .req_write_bank          (req_write_bank[0]),
    .req_write_row           (req_write_row[0]),
    .req_write_offset        (req_write_offset[0]),
    .req_write_size          (req_write_size[0]),
    .req_write_lane          (req_write_lane[0]),
    .req_write_data          (req_write_data[0]),
`else
    .req_read0_bank          (req_read0_bank),
    .req_read0_row           (req_read0_row),
    .req_read0_offset        (req_read0_offset),
    .req_read0_size          (req_read0_size),
    .req_read0_lane          (req_read0_lane),
    .req_read1_bank          (req_read1_bank),
    .req_read1_row           (req_read1_row),
    .req_read1_offset        (req_read1_offset),
    .req_read1_size          (req_read1_size),
    .req_read1_lane          (req_read1_lane),
    .req_write_bank          (req_write_bank),
    .req_write_row           (req_write_row),
    .req_write_offset        (req_write_offset),
    .req_write_size          (req_write_size),
    .req_write_lane          (req_write_lane),
    .req_write_data          (req_write_data),
`endif
    .tag_read0_valid         (tag_read0_valid),
    .tag_read0_endpoint      (tag_read0_endpoint),
    .tag_read0_entry         (tag_read0_entry),
    .tag_read0_first         (tag_read0_first),
    .tag_read0_complete      (tag_read0_complete),
    .tag_read0_last          (tag_read0_last),
    .tag_read0_context       (tag_read0_context),
    .tag_read0_color         (tag_read0_color),
    .tag_read1_valid         (tag_read1_valid),
    .tag_read1_endpoint      (tag_read1_endpoint),
    .tag_read1_entry         (tag_read1_entry),
    .tag_read1_first         (tag_read1_first),
    .tag_read1_complete      (tag_read1_complete),
    .tag_read1_last          (tag_read1_last),
    .tag_read1_context       (tag_read1_context),
    .tag_read1_color         (tag_read1_color)
  );

`ifdef GOSSAMER_REFERENCE_LOOP
  // The first verified loop has one register for each field, which every partition reads.
  for (genvar partition = 1; partition < 4; partition++) begin : g_reference_copy
    assign req_read0_bank[partition] = req_read0_bank[0];
    assign req_read0_row[partition] = req_read0_row[0];
    assign req_read0_offset[partition] = req_read0_offset[0];
    assign req_read0_size[partition] = req_read0_size[0];
    assign req_read0_lane[partition] = req_read0_lane[0];
    assign req_read1_bank[partition] = req_read1_bank[0];
    assign req_read1_row[partition] = req_read1_row[0];
    assign req_read1_offset[partition] = req_read1_offset[0];
    assign req_read1_size[partition] = req_read1_size[0];
    assign req_read1_lane[partition] = req_read1_lane[0];
    assign req_write_bank[partition] = req_write_bank[0];
    assign req_write_row[partition] = req_write_row[0];
    assign req_write_offset[partition] = req_write_offset[0];
    assign req_write_size[partition] = req_write_size[0];
    assign req_write_lane[partition] = req_write_lane[0];
    assign req_write_data[partition] = req_write_data[0];
  end
`endif

  // bank groups
  assign scan_out[TOP_CHAINS-1:0] = '0;

  bank_group u_bank_group_0 (
    .clk                  (clk),
    .rst_n                (main_reset_hold),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 0*BG_CHAINS +: BG_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 0*BG_CHAINS +: BG_CHAINS]),
    .west_req_read0_valid (req_read0_valid[0]),
    .west_req_read0_bank  (req_read0_bank[0]),
    .west_req_read0_row   (req_read0_row[0]),
    .west_req_read0_offset(req_read0_offset[0]),
    .west_req_read0_size  (req_read0_size[0]),
    .west_req_read0_lane  (req_read0_lane[0]),
    .west_req_read1_valid (req_read1_valid[0]),
    .west_req_read1_bank  (req_read1_bank[0]),
    .west_req_read1_row   (req_read1_row[0]),
    .west_req_read1_offset(req_read1_offset[0]),
    .west_req_read1_size  (req_read1_size[0]),
    .west_req_read1_lane  (req_read1_lane[0]),
    .west_req_write_valid (req_write_valid[0]),
    .west_req_write_bank  (req_write_bank[0]),
    .west_req_write_row   (req_write_row[0]),
    .west_req_write_offset(req_write_offset[0]),
    .west_req_write_size  (req_write_size[0]),
    .west_req_write_lane  (req_write_lane[0]),
    .west_req_write_data  (req_write_data[0]),
    .west_ret_read0_valid (ret_read0_valid[0]),
    .west_ret_read0_data  (ret_read0_data[0]),
    .west_ret_read1_valid (ret_read1_valid[0]),
    .west_ret_read1_data  (ret_read1_data[0]),
    .east_req_read0_valid (req_read0_valid[1]),
    .east_req_read0_bank  (req_read0_bank[0]),
    .east_req_read0_row   (req_read0_row[0]),
    .east_req_read0_offset(req_read0_offset[0]),
    .east_req_read0_size  (req_read0_size[0]),
    .east_req_read0_lane  (req_read0_lane[0]),
    .east_req_read1_valid (req_read1_valid[1]),
    .east_req_read1_bank  (req_read1_bank[0]),
    .east_req_read1_row   (req_read1_row[0]),
    .east_req_read1_offset(req_read1_offset[0]),
    .east_req_read1_size  (req_read1_size[0]),
    .east_req_read1_lane  (req_read1_lane[0]),
    .east_req_write_valid (req_write_valid[1]),
    .east_req_write_bank  (req_write_bank[0]),
    .east_req_write_row   (req_write_row[0]),
    .east_req_write_offset(req_write_offset[0]),
    .east_req_write_size  (req_write_size[0]),
    .east_req_write_lane  (req_write_lane[0]),
    .east_req_write_data  (req_write_data[0]),
    .east_ret_read0_valid (ret_read0_valid[1]),
    .east_ret_read0_data  (ret_read0_data[1]),
    .east_ret_read1_valid (ret_read1_valid[1]),
    .east_ret_read1_data  (ret_read1_data[1])
  );

  bank_group u_bank_group_1 (
    .clk                  (clk),
    .rst_n                (main_reset_hold),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 1*BG_CHAINS +: BG_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 1*BG_CHAINS +: BG_CHAINS]),
    .west_req_read0_valid (req_read0_valid[2]),
    .west_req_read0_bank  (req_read0_bank[1]),
    .west_req_read0_row   (req_read0_row[1]),
    .west_req_read0_offset(req_read0_offset[1]),
    .west_req_read0_size  (req_read0_size[1]),
    .west_req_read0_lane  (req_read0_lane[1]),
    .west_req_read1_valid (req_read1_valid[2]),
    .west_req_read1_bank  (req_read1_bank[1]),
    .west_req_read1_row   (req_read1_row[1]),
    .west_req_read1_offset(req_read1_offset[1]),
    .west_req_read1_size  (req_read1_size[1]),
    .west_req_read1_lane  (req_read1_lane[1]),
    .west_req_write_valid (req_write_valid[2]),
    .west_req_write_bank  (req_write_bank[1]),
    .west_req_write_row   (req_write_row[1]),
    .west_req_write_offset(req_write_offset[1]),
    .west_req_write_size  (req_write_size[1]),
    .west_req_write_lane  (req_write_lane[1]),
    .west_req_write_data  (req_write_data[1]),
    .west_ret_read0_valid (ret_read0_valid[2]),
    .west_ret_read0_data  (ret_read0_data[2]),
    .west_ret_read1_valid (ret_read1_valid[2]),
    .west_ret_read1_data  (ret_read1_data[2]),
    .east_req_read0_valid (req_read0_valid[3]),
    .east_req_read0_bank  (req_read0_bank[1]),
    .east_req_read0_row   (req_read0_row[1]),
    .east_req_read0_offset(req_read0_offset[1]),
    .east_req_read0_size  (req_read0_size[1]),
    .east_req_read0_lane  (req_read0_lane[1]),
    .east_req_read1_valid (req_read1_valid[3]),
    .east_req_read1_bank  (req_read1_bank[1]),
    .east_req_read1_row   (req_read1_row[1]),
    .east_req_read1_offset(req_read1_offset[1]),
    .east_req_read1_size  (req_read1_size[1]),
    .east_req_read1_lane  (req_read1_lane[1]),
    .east_req_write_valid (req_write_valid[3]),
    .east_req_write_bank  (req_write_bank[1]),
    .east_req_write_row   (req_write_row[1]),
    .east_req_write_offset(req_write_offset[1]),
    .east_req_write_size  (req_write_size[1]),
    .east_req_write_lane  (req_write_lane[1]),
    .east_req_write_data  (req_write_data[1]),
    .east_ret_read0_valid (ret_read0_valid[3]),
    .east_ret_read0_data  (ret_read0_data[3]),
    .east_ret_read1_valid (ret_read1_valid[3]),
    .east_ret_read1_data  (ret_read1_data[3])
  );

  bank_group u_bank_group_2 (
    .clk                  (clk),
    .rst_n                (main_reset_hold),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 2*BG_CHAINS +: BG_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 2*BG_CHAINS +: BG_CHAINS]),
    .west_req_read0_valid (req_read0_valid[4]),
    .west_req_read0_bank  (req_read0_bank[2]),
    .west_req_read0_row   (req_read0_row[2]),
    .west_req_read0_offset(req_read0_offset[2]),
    .west_req_read0_size  (req_read0_size[2]),
    .west_req_read0_lane  (req_read0_lane[2]),
    .west_req_read1_valid (req_read1_valid[4]),
    .west_req_read1_bank  (req_read1_bank[2]),
    .west_req_read1_row   (req_read1_row[2]),
    .west_req_read1_offset(req_read1_offset[2]),
    .west_req_read1_size  (req_read1_size[2]),
    .west_req_read1_lane  (req_read1_lane[2]),
    .west_req_write_valid (req_write_valid[4]),
    .west_req_write_bank  (req_write_bank[2]),
    .west_req_write_row   (req_write_row[2]),
    .west_req_write_offset(req_write_offset[2]),
    .west_req_write_size  (req_write_size[2]),
    .west_req_write_lane  (req_write_lane[2]),
    .west_req_write_data  (req_write_data[2]),
    .west_ret_read0_valid (ret_read0_valid[4]),
    .west_ret_read0_data  (ret_read0_data[4]),
    .west_ret_read1_valid (ret_read1_valid[4]),
    .west_ret_read1_data  (ret_read1_data[4]),
    .east_req_read0_valid (req_read0_valid[5]),
    .east_req_read0_bank  (req_read0_bank[2]),
    .east_req_read0_row   (req_read0_row[2]),
    .east_req_read0_offset(req_read0_offset[2]),
    .east_req_read0_size  (req_read0_size[2]),
    .east_req_read0_lane  (req_read0_lane[2]),
    .east_req_read1_valid (req_read1_valid[5]),
    .east_req_read1_bank  (req_read1_bank[2]),
    .east_req_read1_row   (req_read1_row[2]),
    .east_req_read1_offset(req_read1_offset[2]),
    .east_req_read1_size  (req_read1_size[2]),
    .east_req_read1_lane  (req_read1_lane[2]),
    .east_req_write_valid (req_write_valid[5]),
    .east_req_write_bank  (req_write_bank[2]),
    .east_req_write_row   (req_write_row[2]),
    .east_req_write_offset(req_write_offset[2]),
    .east_req_write_size  (req_write_size[2]),
    .east_req_write_lane  (req_write_lane[2]),
    .east_req_write_data  (req_write_data[2]),
    .east_ret_read0_valid (ret_read0_valid[5]),
    .east_ret_read0_data  (ret_read0_data[5]),
    .east_ret_read1_valid (ret_read1_valid[5]),
    .east_ret_read1_data  (ret_read1_data[5])
  );

  bank_group u_bank_group_3 (
    .clk                  (clk),
    .rst_n                (main_reset_hold),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 3*BG_CHAINS +: BG_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 3*BG_CHAINS +: BG_CHAINS]),
    .west_req_read0_valid (req_read0_valid[6]),
    .west_req_read0_bank  (req_read0_bank[3]),
    .west_req_read0_row   (req_read0_row[3]),
    .west_req_read0_offset(req_read0_offset[3]),
    .west_req_read0_size  (req_read0_size[3]),
    .west_req_read0_lane  (req_read0_lane[3]),
    .west_req_read1_valid (req_read1_valid[6]),
    .west_req_read1_bank  (req_read1_bank[3]),
    .west_req_read1_row   (req_read1_row[3]),
    .west_req_read1_offset(req_read1_offset[3]),
    .west_req_read1_size  (req_read1_size[3]),
    .west_req_read1_lane  (req_read1_lane[3]),
    .west_req_write_valid (req_write_valid[6]),
    .west_req_write_bank  (req_write_bank[3]),
    .west_req_write_row   (req_write_row[3]),
    .west_req_write_offset(req_write_offset[3]),
    .west_req_write_size  (req_write_size[3]),
    .west_req_write_lane  (req_write_lane[3]),
    .west_req_write_data  (req_write_data[3]),
    .west_ret_read0_valid (ret_read0_valid[6]),
    .west_ret_read0_data  (ret_read0_data[6]),
    .west_ret_read1_valid (ret_read1_valid[6]),
    .west_ret_read1_data  (ret_read1_data[6]),
    .east_req_read0_valid (req_read0_valid[7]),
    .east_req_read0_bank  (req_read0_bank[3]),
    .east_req_read0_row   (req_read0_row[3]),
    .east_req_read0_offset(req_read0_offset[3]),
    .east_req_read0_size  (req_read0_size[3]),
    .east_req_read0_lane  (req_read0_lane[3]),
    .east_req_read1_valid (req_read1_valid[7]),
    .east_req_read1_bank  (req_read1_bank[3]),
    .east_req_read1_row   (req_read1_row[3]),
    .east_req_read1_offset(req_read1_offset[3]),
    .east_req_read1_size  (req_read1_size[3]),
    .east_req_read1_lane  (req_read1_lane[3]),
    .east_req_write_valid (req_write_valid[7]),
    .east_req_write_bank  (req_write_bank[3]),
    .east_req_write_row   (req_write_row[3]),
    .east_req_write_offset(req_write_offset[3]),
    .east_req_write_size  (req_write_size[3]),
    .east_req_write_lane  (req_write_lane[3]),
    .east_req_write_data  (req_write_data[3]),
    .east_ret_read0_valid (ret_read0_valid[7]),
    .east_ret_read0_data  (ret_read0_data[7]),
    .east_ret_read1_valid (ret_read1_valid[7]),
    .east_ret_read1_data  (ret_read1_data[7])
  );
  // return path
  return_path u_return_path (
    .clk               (clk),
    .srst              (srst),
    .scan_en           (scan_en),
    .tag_read0_valid   (tag_read0_valid),
    .tag_read0_endpoint(tag_read0_endpoint),
    .tag_read0_entry   (tag_read0_entry),
    .tag_read0_complete(tag_read0_complete),
    .tag_read0_last    (tag_read0_last),
    .tag_read0_context (tag_read0_context),
    .tag_read0_color   (tag_read0_color),
    .tag_read1_valid   (tag_read1_valid),
    .tag_read1_endpoint(tag_read1_endpoint),
    .tag_read1_entry   (tag_read1_entry),
    .tag_read1_complete(tag_read1_complete),
    .tag_read1_last    (tag_read1_last),
    .tag_read1_context (tag_read1_context),
    .tag_read1_color   (tag_read1_color),
    .ret_read0_valid   (ret_read0_valid),
    .ret_read0_data    (ret_read0_data),
    .ret_read1_valid   (ret_read1_valid),
    .ret_read1_data    (ret_read1_data),
    .core_rd0_valid    (core_rd0_valid),
    .core_rd0_ready    (core_rd0_ready),
    .core_rd0_data     (core_rd0_data),
    .core_rd0_ctx      (core_rd0_ctx),
    .core_rd0_last     (core_rd0_last),
    .core_rd1_valid    (core_rd1_valid),
    .core_rd1_ready    (core_rd1_ready),
    .core_rd1_data     (core_rd1_data),
    .core_rd1_ctx      (core_rd1_ctx),
    .core_rd1_last     (core_rd1_last),
    .egress_push       (egress_push),
    .egress_data       (egress_data),
    .egress_color      (egress_color)
  );

  // fabric port
  fabric_port u_fabric_port (
    .clk                 (clk),
    .srst                (srst),
    .both_srst           (both_srst),
    .port_enable         (port_enable),
    .scan_en             (scan_en),
    .fabric_in_valid     (fabric_in_valid),
    .fabric_in_data      (fabric_in_data),
    .fabric_in_color     (fabric_in_color),
    .fabric_in_credit    (fabric_in_credit),
    .fabric_out_valid    (fabric_out_valid),
    .fabric_out_data     (fabric_out_data),
    .fabric_out_color    (fabric_out_color),
    .fabric_out_credit   (fabric_out_credit),
    .route_write         (route_write),
    .route_write_color   (route_color),
    .route_write_valid   (route_valid),
    .route_write_context (route_context),
    .ingress_head_valid  (ingress_head_valid),
    .ingress_head_routed (ingress_head_routed),
    .ingress_head_context(ingress_head_context),
    .ingress_head_data   (ingress_head_data),
    .ingress_pop         (ingress_pop),
    .ingress_count       (ingress_count),
    .egress_push         (egress_push),
    .egress_data         (egress_data),
    .egress_color        (egress_color),
    .egress_sent         (egress_sent),
    .clear_unrouted      (clear_unrouted),
    .unrouted            (status_unrouted)
  );

endmodule
