// Core read port return buffer

module return_buffer
  import gossamer_pkg::*;
(
  input  logic             clk,
  input  logic             srst,
  input  logic             scan_en,

  input  logic             element_valid,
  input  logic [127:0]     element_data,
  input  logic [RET_W-1:0] element_entry,
  input  logic             element_first,
  input  logic             element_complete,
  input  logic             element_last,
  input  logic [CTX_W-1:0] element_context,

  output logic             core_valid,
  input  logic             core_ready,
  output logic [127:0]     core_data,
  output logic [CTX_W-1:0] core_ctx,
  output logic             core_last
);

  logic [127:0]         entry_data [RET_DEPTH];
  logic [CTX_W-1:0]     entry_context [RET_DEPTH];
  logic [RET_DEPTH-1:0] entry_last;
  logic [RET_DEPTH-1:0] entry_complete;
  logic [RET_DEPTH-1:0] entry_write;

  logic [RET_W-1:0] next_index;
  logic             next_hit;
  logic             candidate_complete;
  logic [127:0]     candidate_data;
  logic [CTX_W-1:0] candidate_context;
  logic             candidate_last;
  logic             load;
  logic             output_clock;

  // merge elements into the entries
  for (genvar entry = 0; entry < RET_DEPTH; entry++) begin : g_entry
    logic [127:0]     data_q;
    logic [CTX_W-1:0] context_q;
    logic             last_q;
    logic             entry_clock;

    assign entry_write[entry] = element_valid & (element_entry == RET_W'(entry));

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (srst | entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    // The entry clears through the overwrite arm, because the return path
    // holds element_data at zero while srst is asserted.
    always_ff @(posedge entry_clock) begin
      if (element_first | srst) begin
        data_q <= element_data;
      end else begin
        data_q <= data_q | element_data;
      end
      if (srst) begin
        context_q <= '0;
        last_q <= 1'b0;
      end else begin
        context_q <= element_context;
        last_q <= element_last;
      end
    end

    assign entry_data[entry] = data_q;
    assign entry_context[entry] = context_q;
    assign entry_last[entry] = last_q;
  end

  // track complete entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RET_DEPTH; entry++) begin
      if (srst) begin
        entry_complete[entry] <= 1'b0;
      end else if (load & (next_index == RET_W'(entry))) begin
        entry_complete[entry] <= 1'b0;
      end else if (entry_write[entry]) begin
        entry_complete[entry] <= element_complete;
      end
    end
  end

  // look ahead at the next entry in allocation order
  assign next_hit = entry_write[next_index];
  assign candidate_complete = entry_complete[next_index] | (next_hit & element_complete);
  assign candidate_context = next_hit ? element_context : entry_context[next_index];
  assign candidate_last = next_hit ? element_last : entry_last[next_index];

  always_comb begin
    if (next_hit & element_first) begin
      candidate_data = element_data;
    end else if (next_hit) begin
      candidate_data = entry_data[next_index] | element_data;
    end else begin
      candidate_data = entry_data[next_index];
    end
  end

  // present a complete operand
  assign load = (~core_valid | core_ready) & candidate_complete;

  always_ff @(posedge clk) begin
    if (srst) begin
      next_index <= '0;
      core_valid <= 1'b0;
    end else begin
      if (load) begin
        next_index <= (next_index == RET_W'(RET_DEPTH - 1)) ? '0 : next_index + 1'b1;
      end
      core_valid <= (core_valid & ~core_ready) | candidate_complete;
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (srst | load),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (srst) begin
      core_data <= '0;
      core_ctx <= '0;
      core_last <= 1'b0;
    end else begin
      core_data <= candidate_data;
      core_ctx <= candidate_context;
      core_last <= candidate_last;
    end
  end

endmodule
