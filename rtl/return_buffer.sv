// Core read port return buffer

module return_buffer
  import gossamer_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 scan_en,

  input  logic [RET_DEPTH-1:0] element_write,
  input  logic [127:0]         element_data,
  input  logic                 element_complete,
  input  logic                 element_last,
  input  logic [CTX_W-1:0]     element_context,

  output logic                 core_valid,
  input  logic                 core_ready,
  output logic [127:0]         core_data,
  output logic [CTX_W-1:0]     core_ctx,
  output logic                 core_last
);

  logic [127:0]         entry_data [RET_DEPTH];
  logic [CTX_W-1:0]     entry_context [RET_DEPTH];
  logic [RET_DEPTH-1:0] entry_last;
  logic [RET_DEPTH-1:0] entry_complete;
  logic [RET_DEPTH-1:0] entry_unload;
  logic [RET_DEPTH-1:0] entry_clear;

  logic [RET_DEPTH-1:0] next_entry;
  logic                 next_hit;
  logic                 candidate_complete;
  logic [127:0]         head_data;
  logic [CTX_W-1:0]     head_context;
  logic                 head_last;
  logic [127:0]         candidate_data;
  logic [CTX_W-1:0]     candidate_context;
  logic                 candidate_last;
  logic                 load;
  logic                 output_clock;

  // merge elements into the entries
  for (genvar entry = 0; entry < RET_DEPTH; entry++) begin : g_entry
    logic [127:0]     data_q;
    logic [CTX_W-1:0] context_q;
    logic             last_q;
    logic             entry_clock;

    assign entry_unload[entry] = load & next_entry[entry];

    always_ff @(posedge clk) begin
      entry_clear[entry] <= entry_unload[entry];
    end

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (srst | element_write[entry] | entry_clear[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    // Clear an entry in the cycle after its operand moves to the output
    // register, so that a free entry holds zeros before the first element of
    // its next operand arrives, at least five cycles after the grant that
    // allocates it. The first element then merges like any other, and neither
    // a first-element select nor the load reaches the 128 data flops.
    always_ff @(posedge entry_clock) begin
      if (srst | entry_clear[entry]) begin
        data_q <= '0;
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
      end else if (entry_unload[entry]) begin
        entry_complete[entry] <= 1'b0;
      end else if (element_write[entry]) begin
        entry_complete[entry] <= element_complete;
      end
    end
  end

  // select the head entry
  always_comb begin
    head_data = '0;
    head_context = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < RET_DEPTH; entry++) begin
      head_data |= {128{next_entry[entry]}} & entry_data[entry];
      head_context |= {CTX_W{next_entry[entry]}} & entry_context[entry];
      head_last |= next_entry[entry] & entry_last[entry];
    end
  end

  // look ahead at the head with the arriving element
  assign next_hit = |(element_write & next_entry);
  assign candidate_complete = |(entry_complete & next_entry) | (next_hit & element_complete);
  assign candidate_data = head_data | ({128{next_hit}} & element_data);
  assign candidate_context = next_hit ? element_context : head_context;
  assign candidate_last = next_hit ? element_last : head_last;

  // present a complete operand
  assign load = (~core_valid | core_ready) & candidate_complete;

  always_ff @(posedge clk) begin
    if (srst) begin
      next_entry <= RET_DEPTH'(1);
      core_valid <= 1'b0;
    end else begin
      if (load) begin
        next_entry <= {next_entry[RET_DEPTH-2:0], next_entry[RET_DEPTH-1]};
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
