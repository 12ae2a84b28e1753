// Four-state control output check

`timescale 1ns / 1ps

module four_state_tb;

  import gossamer_pkg::CONTEXTS;
  import gossamer_pkg::CTX_W;
  import gossamer_pkg::SCAN_CHAINS;

  // Count a reset as having acted after this many edges of its domain's clock. The synchroniser, the two plain
  // stages and one register stage take five edges, so eight leave margin.
  localparam int RESET_ACT_EDGES = 8;
  localparam int RESET_RING_CYCLES = 12;
  localparam int IDLE_CYCLES = 200;
  localparam int WALK_OPERANDS = 8;
  localparam int WALK_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int RELEASE_FIRST_CYCLE = 3;
  localparam int RELEASE_LAST_CYCLE = 6;
  localparam real RELEASE_LEAD_NS = 0.020;
  localparam real COMBINED_LAG_NS = 0.040;

  // ring registers
  localparam logic [9:0] REG_DESC_WORD0 = 10'h000;
  localparam logic [9:0] REG_DESC_COMMIT = 10'h008;
  localparam logic [9:0] REG_STATUS = 10'h020;
  localparam logic [31:0] RELEASE_WORD = 32'hDEAD_BEEF;
  localparam logic [31:0] RELEASE_INDEX = 32'd63;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // design ports
  logic                   core_start_valid = 1'b0;
  logic [CTX_W-1:0]       core_start_ctx = '0;
  logic [5:0]             core_start_desc = '0;
  logic [CONTEXTS-1:0]    core_start_ready;
  logic                   core_done_valid;
  logic [CTX_W-1:0]       core_done_ctx;
  logic                   core_rd0_valid;
  logic                   core_rd0_ready = 1'b0;
  logic [127:0]           core_rd0_data;
  logic [CTX_W-1:0]       core_rd0_ctx;
  logic                   core_rd0_last;
  logic                   core_rd1_valid;
  logic                   core_rd1_ready = 1'b0;
  logic [127:0]           core_rd1_data;
  logic [CTX_W-1:0]       core_rd1_ctx;
  logic                   core_rd1_last;
  logic                   core_wr_valid = 1'b0;
  logic [CTX_W-1:0]       core_wr_ctx = '0;
  logic [127:0]           core_wr_data = '0;
  logic [CONTEXTS-1:0]    core_wr_ready;
  logic                   fabric_in_valid = 1'b0;
  logic [31:0]            fabric_in_data = '0;
  logic [4:0]             fabric_in_color = '0;
  logic                   fabric_in_credit;
  logic                   fabric_out_valid;
  logic [31:0]            fabric_out_data;
  logic [4:0]             fabric_out_color;
  logic                   fabric_out_credit = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_write = 1'b0;
  logic [15:0]            ring_in_addr = '0;
  logic [31:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic [15:0]            ring_out_addr;
  logic [31:0]            ring_out_data;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  gossamer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_start_valid(core_start_valid),
    .core_start_ctx  (core_start_ctx),
    .core_start_desc (core_start_desc),
    .core_start_ready(core_start_ready),
    .core_done_valid (core_done_valid),
    .core_done_ctx   (core_done_ctx),
    .core_rd0_valid  (core_rd0_valid),
    .core_rd0_ready  (core_rd0_ready),
    .core_rd0_data   (core_rd0_data),
    .core_rd0_ctx    (core_rd0_ctx),
    .core_rd0_last   (core_rd0_last),
    .core_rd1_valid  (core_rd1_valid),
    .core_rd1_ready  (core_rd1_ready),
    .core_rd1_data   (core_rd1_data),
    .core_rd1_ctx    (core_rd1_ctx),
    .core_rd1_last   (core_rd1_last),
    .core_wr_valid   (core_wr_valid),
    .core_wr_ctx     (core_wr_ctx),
    .core_wr_data    (core_wr_data),
    .core_wr_ready   (core_wr_ready),
    .fabric_in_valid (fabric_in_valid),
    .fabric_in_data  (fabric_in_data),
    .fabric_in_color (fabric_in_color),
    .fabric_in_credit(fabric_in_credit),
    .fabric_out_valid(fabric_out_valid),
    .fabric_out_data (fabric_out_data),
    .fabric_out_color(fabric_out_color),
    .fabric_out_credit(fabric_out_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // gate-level clock-to-output delays
`ifdef GATE_ANNOTATE
  `include "annotate.vh"
`endif

  // check state
  int main_edges = 0;
  int ring_edges = 0;
  bit main_reset_held = 1'b1;
  bit ring_reset_held = 1'b1;
  int main_checked = 0;
  int ring_checked = 0;
  int unknowns = 0;
  int rd0_operands = 0;
  int rd0_last_seen = 0;
  int done_seen = 0;
  logic [31:0] ring_response;
  bit ring_response_valid = 1'b0;
  int release_failures = 0;

  // Count edges since each reset was asserted
  always @(posedge clk) begin
    if (main_reset_held) main_edges <= main_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_reset_held) ring_edges <= ring_edges + 1;
  end

  function automatic void flag(string domain, string name, logic [127:0] value, int width);
    string bits = "";
    unknowns++;
    if (unknowns <= ERROR_LIMIT) begin
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        bits = {bits, $sformatf("%b", value[bit_index])};
      end
      $display("four_state: %0.3f ns %s: %s = %0d'b%s is unknown", $realtime, domain, name, width, bits);
    end
  endfunction

  // Check main-domain control outputs
  always @(negedge clk) begin
    if (main_edges >= RESET_ACT_EDGES) begin
      main_checked++;
      if ($isunknown(core_start_ready)) flag("clk", "core_start_ready", core_start_ready, CONTEXTS);
      if ($isunknown(core_done_valid)) flag("clk", "core_done_valid", core_done_valid, 1);
      if ($isunknown(core_done_ctx)) flag("clk", "core_done_ctx", core_done_ctx, CTX_W);
      if ($isunknown(core_rd0_valid)) flag("clk", "core_rd0_valid", core_rd0_valid, 1);
      if ($isunknown(core_rd0_ctx)) flag("clk", "core_rd0_ctx", core_rd0_ctx, CTX_W);
      if ($isunknown(core_rd0_last)) flag("clk", "core_rd0_last", core_rd0_last, 1);
      if ($isunknown(core_rd1_valid)) flag("clk", "core_rd1_valid", core_rd1_valid, 1);
      if ($isunknown(core_rd1_ctx)) flag("clk", "core_rd1_ctx", core_rd1_ctx, CTX_W);
      if ($isunknown(core_rd1_last)) flag("clk", "core_rd1_last", core_rd1_last, 1);
      if ($isunknown(core_wr_ready)) flag("clk", "core_wr_ready", core_wr_ready, CONTEXTS);
      if ($isunknown(fabric_in_credit)) flag("clk", "fabric_in_credit", fabric_in_credit, 1);
      if ($isunknown(fabric_out_valid)) flag("clk", "fabric_out_valid", fabric_out_valid, 1);
      if (fabric_out_valid === 1'b1 && $isunknown(fabric_out_color)) begin
        flag("clk", "fabric_out_color", fabric_out_color, 5);
      end
    end
  end

  // Check ring-domain control outputs
  always @(negedge ring_clk) begin
    if (ring_edges >= RESET_ACT_EDGES) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) flag("ring_clk", "ring_out_valid", ring_out_valid, 1);
      if ($isunknown(ring_out_write)) flag("ring_clk", "ring_out_write", ring_out_write, 1);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_addr)) flag("ring_clk", "ring_out_addr", ring_out_addr, 16);
    end
  end

  // Count the walk's operands and done
  always @(posedge clk) begin
    if (core_rd0_valid === 1'b1 && core_rd0_ready) begin
      rd0_operands <= rd0_operands + 1;
      if (core_rd0_last === 1'b1) rd0_last_seen <= rd0_last_seen + 1;
    end
    if (core_done_valid === 1'b1 && core_done_ctx === '0) done_seen <= done_seen + 1;
  end

  // Capture ring responses
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_addr[15:10] == 6'd63) begin
      ring_response <= ring_out_data;
      ring_response_valid <= 1'b1;
    end
  end

  task automatic ring_access(bit write, logic [9:0] register, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = {6'd0, register};
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  task automatic wait_not_busy();
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_response_valid = 1'b0;
      ring_access(1'b0, REG_STATUS, '0);
      repeat (2) @(negedge ring_clk);
      if (ring_response_valid && ring_response[0] === 1'b0) begin
        $display("four_state: commit done, STATUS = %h", ring_response);
        return;
      end
    end
    $display("four_state: FAIL STATUS.BUSY never cleared");
    $finish(1);
  endtask

  // Drive one ring transaction in the current ring_clk cycle, and report whether it was forwarded
  task automatic ring_cycle_access(bit write, logic [9:0] register, logic [31:0] data, output bit forwarded);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = {6'd0, register};
    ring_in_data = data;
    @(negedge ring_clk);
    forwarded = ring_out_valid === 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // Release both resets just ahead of a ring_clk edge. With a lag, the input of the ring domain's combined
  // synchroniser is held low past that edge, so that it resolves the rise one edge after the domain's own one.
  task automatic release_both(bit lag);
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    @(posedge ring_clk);
    #(10.0 - RELEASE_LEAD_NS);
`ifndef GATE_ANNOTATE
    if (lag) force dut.u_ring_both_reset_sync.rst_n_in = 1'b0;
`endif
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(COMBINED_LAG_NS);
`ifndef GATE_ANNOTATE
    if (lag) release dut.u_ring_both_reset_sync.rst_n_in;
`endif
  endtask

  // Write DESC_WORD0 or DESC_COMMIT in ring_clk cycle k of a release, counting the cycle ended by the first edge
  // that samples ring_rst_n high as cycle 0. A transaction that ring_in forwards must be performed, and ring_in
  // must forward from cycle 4 of the later of the two synchronisers.
  task automatic release_case(bit lag, bit commit, int k);
    int first = lag ? 5 : 4;
    bit forwarded;
    bit ignored;
    bit busy_after;
    bit [31:0] word;
    string outcome;
    string release_kind = lag ? "with the combined synchronisers one edge late" : "on one edge";
    string access = commit ? "DESC_COMMIT" : "DESC_WORD0 write";
    string verdict;
    release_both(lag);
    repeat (k) @(negedge ring_clk);
    if (commit) begin
      ring_cycle_access(1'b1, REG_DESC_COMMIT, RELEASE_INDEX, forwarded);
      ring_response_valid = 1'b0;
      ring_cycle_access(1'b0, REG_STATUS, '0, ignored);
      @(negedge ring_clk);
      busy_after = ring_response_valid && ring_response[0] === 1'b1;
      outcome = $sformatf("BUSY %0d in the next cycle", busy_after);
      if (forwarded != busy_after || forwarded != (k >= first)) release_failures++;
      if (busy_after) wait_not_busy();
    end else begin
      ring_cycle_access(1'b1, REG_DESC_WORD0, RELEASE_WORD, forwarded);
      repeat (2) @(negedge ring_clk);
      ring_response_valid = 1'b0;
      ring_cycle_access(1'b0, REG_DESC_WORD0, '0, ignored);
      @(negedge ring_clk);
      word = ring_response_valid ? ring_response : 32'hXXXX_XXXX;
      outcome = $sformatf("DESC_WORD0 reads %h", word);
      if (word !== (forwarded ? RELEASE_WORD : 32'h0) || forwarded != (k >= first)) release_failures++;
    end
    verdict = forwarded ? "forwarded" : "dropped";
    $display("four_state: release %s, %s in ring_clk cycle %0d: %s, %s", release_kind, access, k, verdict, outcome);
  endtask

  // One read walk: base 0, 128-bit elements, to core read port 0, 8 elements of stride 16
  logic [31:0] descriptor_words [8] = '{
    32'h0004_0000,
    32'h0001_0000 | WALK_OPERANDS,
    32'h0001_0001,
    32'h0000_0010,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000
  };

  initial begin
    int waited;

    // Hold both resets
    $display("four_state: both resets asserted for %0d ring_clk cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    if (main_checked == 0 || ring_checked == 0) begin
      $display("four_state: FAIL no cycle was checked during reset");
      $finish(1);
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    main_reset_held = 1'b0;
    ring_reset_held = 1'b0;
    $display("four_state: resets released at %0.1f ns", $realtime);

    // Run idle
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("four_state: %0d idle cycles done, %0d unknown so far", IDLE_CYCLES, unknowns);

    // Program descriptor 0
    for (int index = 0; index < 8; index++) begin
      ring_access(1'b1, REG_DESC_WORD0 + 10'(index), descriptor_words[index]);
    end
    ring_access(1'b1, REG_DESC_COMMIT, 32'd0);
    wait_not_busy();

    // Start context 0 on descriptor 0
    core_rd0_ready = 1'b1;
    core_rd1_ready = 1'b1;
    waited = 0;
    @(negedge clk);
    while (core_start_ready[0] !== 1'b1) begin
      @(negedge clk);
      if (++waited > WALK_LIMIT) begin
        $display("four_state: FAIL core_start_ready[0] never rose");
        $finish(1);
      end
    end
    core_start_valid = 1'b1;
    core_start_ctx = '0;
    core_start_desc = '0;
    @(negedge clk);
    core_start_valid = 1'b0;
    $display("four_state: start of context 0 at %0.1f ns", $realtime);

    // Wait for the walk's done
    waited = 0;
    while (done_seen == 0) begin
      @(negedge clk);
      if (++waited > WALK_LIMIT) begin
        $display("four_state: FAIL no core_done for context 0 after %0d cycles", WALK_LIMIT);
        $finish(1);
      end
    end
    $display("four_state: done after %0d cycles", waited);

    // Run idle again
    repeat (IDLE_CYCLES) @(negedge clk);

    // Release the ring domain's synchronisers on one edge and on two
`ifndef GATE_ANNOTATE
    for (int lag = 0; lag < 2; lag++) begin
      for (int commit = 0; commit < 2; commit++) begin
        for (int k = RELEASE_FIRST_CYCLE; k <= RELEASE_LAST_CYCLE; k++) release_case(lag, commit, k);
      end
    end
`else
    $display("four_state: the release cases force an RTL net and are run on the RTL only");
`endif

    // Report
    $display("four_state: %0d operands on core_rd0, %0d marked last", rd0_operands, rd0_last_seen);
    $display("FIGURE four_state_clk_cycles_checked %0d", main_checked);
    $display("FIGURE four_state_ring_cycles_checked %0d", ring_checked);
    $display("FIGURE four_state_unknown_outputs %0d", unknowns);
    if (rd0_operands != WALK_OPERANDS || rd0_last_seen != 1) begin
      $display("four_state: FAIL the walk gave %0d operands (%0d last), expected %0d (1 last)",
               rd0_operands, rd0_last_seen, WALK_OPERANDS);
      $finish(1);
    end
    if (unknowns > 0) begin
      $display("four_state: FAIL %0d unknown control output samples", unknowns);
      $finish(1);
    end
    if (release_failures > 0) begin
      $display("four_state: FAIL %0d release cases dropped a forwarded transaction or forwarded outside the first-transfer cycle",
               release_failures);
      $finish(1);
    end
    $display("four_state: PASS");
    $finish(0);
  end

endmodule
