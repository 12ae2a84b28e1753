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
  input  logic                   tag_read0_complete,
  input  logic                   tag_read0_last,
  input  logic [CTX_W-1:0]       tag_read0_context,
  input  logic [4:0]             tag_read0_color,

  input  logic                   tag_read1_valid,
  input  logic [1:0]             tag_read1_endpoint,
  input  logic [RET_W-1:0]       tag_read1_entry,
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

  logic [1:0]           slot_valid;
  logic [127:0]         slot_data [2];
  logic [1:0]           slot_to_rd0;
  logic [1:0]           slot_to_rd1;
  logic [1:0]           slot_to_egress;
  logic [RET_DEPTH-1:0] slot_entry [2];
  logic [1:0]           slot_complete;
  logic [1:0]           slot_last;
  logic [CTX_W-1:0]     slot_context [2];
  logic [4:0]           slot_color [2];

  logic [1:0]           to_rd0;
  logic [1:0]           to_rd1;
  logic [1:0]           to_egress;

  logic [RET_DEPTH-1:0] rd0_write;
  logic [127:0]         rd0_data;
  logic [RET_DEPTH-1:0] rd1_write;
  logic [127:0]         rd1_data;

  // register each read slot
  return_slot u_slot0 (
    .clk           (clk),
    .srst          (srst),
    .scan_en       (scan_en),
    .tag_valid     (tag_read0_valid),
    .tag_endpoint  (tag_read0_endpoint),
    .tag_entry     (tag_read0_entry),
    .tag_complete  (tag_read0_complete),
    .tag_last      (tag_read0_last),
    .tag_context   (tag_read0_context),
    .tag_color     (tag_read0_color),
    .group_valid   (ret_read0_valid),
    .group_data    (ret_read0_data),
    .slot_valid    (slot_valid[0]),
    .slot_data     (slot_data[0]),
    .slot_to_rd0   (slot_to_rd0[0]),
    .slot_to_rd1   (slot_to_rd1[0]),
    .slot_to_egress(slot_to_egress[0]),
    .slot_entry    (slot_entry[0]),
    .slot_complete (slot_complete[0]),
    .slot_last     (slot_last[0]),
    .slot_context  (slot_context[0]),
    .slot_color    (slot_color[0])
  );

  return_slot u_slot1 (
    .clk           (clk),
    .srst          (srst),
    .scan_en       (scan_en),
    .tag_valid     (tag_read1_valid),
    .tag_endpoint  (tag_read1_endpoint),
    .tag_entry     (tag_read1_entry),
    .tag_complete  (tag_read1_complete),
    .tag_last      (tag_read1_last),
    .tag_context   (tag_read1_context),
    .tag_color     (tag_read1_color),
    .group_valid   (ret_read1_valid),
    .group_data    (ret_read1_data),
    .slot_valid    (slot_valid[1]),
    .slot_data     (slot_data[1]),
    .slot_to_rd0   (slot_to_rd0[1]),
    .slot_to_rd1   (slot_to_rd1[1]),
    .slot_to_egress(slot_to_egress[1]),
    .slot_entry    (slot_entry[1]),
    .slot_complete (slot_complete[1]),
    .slot_last     (slot_last[1]),
    .slot_context  (slot_context[1]),
    .slot_color    (slot_color[1])
  );

  // steer each slot by endpoint
  // Leave srst out of the steering, because it arrives late through its
  // buffer tree. The return buffers and the egress queue take it themselves.
  assign to_rd0 = slot_valid & slot_to_rd0;
  assign to_rd1 = slot_valid & slot_to_rd1;
  assign to_egress = slot_valid & slot_to_egress;

  // Slot 1 never shares an endpoint with slot 0 in one cycle, so the two
  // slots are merged with AND-OR terms.
  assign rd0_write = ({RET_DEPTH{to_rd0[0]}} & slot_entry[0]) | ({RET_DEPTH{to_rd0[1]}} & slot_entry[1]);
  assign rd0_data = ({128{to_rd0[0]}} & slot_data[0]) | ({128{to_rd0[1]}} & slot_data[1]);
  assign rd1_write = ({RET_DEPTH{to_rd1[0]}} & slot_entry[0]) | ({RET_DEPTH{to_rd1[1]}} & slot_entry[1]);
  assign rd1_data = ({128{to_rd1[0]}} & slot_data[0]) | ({128{to_rd1[1]}} & slot_data[1]);

  // buffer operands for core read port 0
  return_buffer u_rd0_buffer (
    .clk             (clk),
    .srst            (srst),
    .scan_en         (scan_en),
    .element_write   (rd0_write),
    .element_data    (rd0_data),
    .element_complete(to_rd0[1] ? slot_complete[1] : slot_complete[0]),
    .element_last    (to_rd0[1] ? slot_last[1] : slot_last[0]),
    .element_context (to_rd0[1] ? slot_context[1] : slot_context[0]),
    .core_valid      (core_rd0_valid),
    .core_ready      (core_rd0_ready),
    .core_data       (core_rd0_data),
    .core_ctx        (core_rd0_ctx),
    .core_last       (core_rd0_last)
  );

  // buffer operands for core read port 1
  return_buffer u_rd1_buffer (
    .clk             (clk),
    .srst            (srst),
    .scan_en         (scan_en),
    .element_write   (rd1_write),
    .element_data    (rd1_data),
    .element_complete(to_rd1[1] ? slot_complete[1] : slot_complete[0]),
    .element_last    (to_rd1[1] ? slot_last[1] : slot_last[0]),
    .element_context (to_rd1[1] ? slot_context[1] : slot_context[0]),
    .core_valid      (core_rd1_valid),
    .core_ready      (core_rd1_ready),
    .core_data       (core_rd1_data),
    .core_ctx        (core_rd1_ctx),
    .core_last       (core_rd1_last)
  );

  // send fabric elements to the egress queue
  assign egress_push = |to_egress;
  assign egress_data = ({32{to_egress[0]}} & slot_data[0][31:0]) | ({32{to_egress[1]}} & slot_data[1][31:0]);
  assign egress_color = to_egress[1] ? slot_color[1] : slot_color[0];

endmodule
