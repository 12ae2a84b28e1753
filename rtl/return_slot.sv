// Read slot return register

module return_slot
  import gossamer_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   scan_en,

  input  logic                   tag_valid,
  input  logic [1:0]             tag_endpoint,
  input  logic [RET_W-1:0]       tag_entry,
  input  logic                   tag_complete,
  input  logic                   tag_last,
  input  logic [CTX_W-1:0]       tag_context,
  input  logic [4:0]             tag_color,

  input  logic [7:0]             group_valid,
  input  logic [7:0][127:0]      group_data,

  output logic                   slot_valid,
  output logic [127:0]           slot_data,
  output logic                   slot_to_rd0,
  output logic                   slot_to_rd1,
  output logic                   slot_to_egress,
  output logic [RET_DEPTH-1:0]   slot_entry,
  output logic                   slot_complete,
  output logic                   slot_last,
  output logic [CTX_W-1:0]       slot_context,
  output logic [4:0]             slot_color
);

  localparam int TAG_STAGES = 4;
  localparam int TAG_BITS = 2 + RET_W + 2 + CTX_W + 5;

  logic [TAG_STAGES-2:0] stage_valid;
  logic [TAG_BITS-1:0]   tag_in;
  logic [TAG_BITS-1:0]   tag_late;
  logic [1:0]            late_endpoint;
  logic [RET_W-1:0]      late_entry;
  logic                  late_complete;
  logic                  late_last;
  logic [CTX_W-1:0]      late_context;
  logic [4:0]            late_color;
  logic [127:0]          merged_groups;
  logic                  data_clock;

  assign tag_in = {tag_endpoint, tag_entry, tag_complete, tag_last, tag_context, tag_color};

  // Carry no valid in the last tag stage, because the returned valid
  // registered beside it stands for it.
  always_ff @(posedge clk) begin
    if (srst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TAG_STAGES-3:0], tag_valid};
    end
  end

  // delay the tag toward the return register
  for (genvar stage = 0; stage < TAG_STAGES - 1; stage++) begin : g_stage
    logic                previous_valid;
    logic [TAG_BITS-1:0] previous_tag;
    logic [TAG_BITS-1:0] tag_q;
    logic                stage_clock;

    if (stage == 0) begin : g_first
      assign previous_valid = tag_valid;
      assign previous_tag = tag_in;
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

  assign tag_late = g_stage[TAG_STAGES - 2].tag_q;
  assign {late_endpoint, late_entry, late_complete, late_last, late_context, late_color} = tag_late;

  // Decode the endpoint and the entry into the last stage, so that the
  // steering behind the return register starts from flops.
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (stage_valid[TAG_STAGES - 2]),
    .test_enable(scan_en),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge data_clock) begin
    slot_to_rd0 <= late_endpoint == EP_RD0;
    slot_to_rd1 <= late_endpoint == EP_RD1;
    slot_to_egress <= late_endpoint == EP_FABRIC;
    slot_entry <= RET_DEPTH'(1) << late_entry;
    slot_complete <= late_complete;
    slot_last <= late_last;
    slot_context <= late_context;
    slot_color <= late_color;
  end

  // merge the eight groups
  always_comb begin
    merged_groups = '0;
    for (int group = 0; group < 8; group++) begin
      merged_groups = merged_groups | group_data[group];
    end
  end

  // register the returned slot
  always_ff @(posedge clk) begin
    if (srst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= |group_valid;
    end
  end

  always_ff @(posedge data_clock) begin
    slot_data <= merged_groups;
  end

endmodule
