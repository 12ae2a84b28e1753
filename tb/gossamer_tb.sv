// Gossamer-SAR top-level testbench

interface gossamer_ports;
  import gossamer_pkg::CONTEXTS;
  import gossamer_pkg::CTX_W;
  import gossamer_pkg::SCAN_CHAINS;

  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic core_start_valid = 0;
  logic [CTX_W-1:0] core_start_ctx = 0;
  logic [5:0] core_start_desc = 0;
  logic [CONTEXTS-1:0] core_start_ready;
  logic core_done_valid;
  logic [CTX_W-1:0] core_done_ctx;
  logic core_rd0_valid;
  logic core_rd0_ready = 0;
  logic [127:0] core_rd0_data;
  logic [CTX_W-1:0] core_rd0_ctx;
  logic core_rd0_last;
  logic core_rd1_valid;
  logic core_rd1_ready = 0;
  logic [127:0] core_rd1_data;
  logic [CTX_W-1:0] core_rd1_ctx;
  logic core_rd1_last;
  logic core_wr_valid = 0;
  logic [CTX_W-1:0] core_wr_ctx = 0;
  logic [127:0] core_wr_data = 0;
  logic [CONTEXTS-1:0] core_wr_ready;
  logic fabric_in_valid = 0;
  logic [31:0] fabric_in_data = 0;
  logic [4:0] fabric_in_color = 0;
  logic fabric_in_credit;
  logic fabric_out_valid;
  logic [31:0] fabric_out_data;
  logic [4:0] fabric_out_color;
  logic fabric_out_credit = 0;
  logic ring_in_valid = 0;
  logic ring_in_write = 0;
  logic [15:0] ring_in_addr = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_out_valid;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
endinterface

import gossamer_pkg::CONTEXTS;
import gossamer_pkg::CTX_W;
import gossamer_pkg::SCAN_CHAINS;
import gossamer_model_pkg::*;

class gossamer_bench;

  localparam int NO_CYCLE = -1000000;
  localparam int RELEASE_CYCLES = 4;
  localparam int INGRESS_CREDIT_DELAY = 6;
  localparam int EGRESS_CREDIT_DELAY = 4;

  virtual gossamer_ports ports;

  // run options
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  bit verbose = 0;
  real clock_period = 1.111;
  real ring_period = 10.0;
  random_source random;
  router_model model;
  int errors = 0;
  int error_limit = 20;
  int reset_cycles = 40;

  // clocks
  int cycle = 0;
  int ring_cycle = 0;
  bit main_reset_at_edge = 1;
  bit ring_reset_at_edge = 1;
  bit outputs_defined = 0;
  bit ring_outputs_defined = 0;

  // walk records, by walk number
  typedef struct {
    int context_id;
    int first_index;
    int start_cycle;
    bit exact;
    bit finished;
    int done_cycle;
    int first_valid_cycle;
    int final_valid_cycle;
    int last_write_cycle;
    int writes_left;
    int ingress_left;
    bit endless;
  } walk_record_t;

  walk_record_t walks[$];
  walk_plan plans[$];

  typedef struct {
    operand_t operand;
    int walk;
    bit first;
  } expected_operand_t;

  typedef struct {
    wavelet_t wavelet;
    int walk;
  } expected_wavelet_t;

  typedef struct {
    int context_id;
    int index;
    bit exact;
    int not_before;
  } start_request_t;

  // per-context state
  int current_walk[CONTEXTS];
  int done_seen_cycle[CONTEXTS];
  int walks_started[CONTEXTS];
  int ingress_color[CONTEXTS];

  // Size the arrays of queues to a power of two: Verilator 5.046 empties the whole queue when pop_front is applied
  // through a variable index into an array of queues of another size.
  expected_operand_t expect_read[2][1 << CTX_W][$];
  bit [127:0] write_queue[1 << CTX_W][$];
  int write_walk[1 << CTX_W][$];
  int write_elements[1 << CTX_W][$];
  bit [31:0] ingress_ready[1 << CTX_W][$];
  expected_wavelet_t expect_egress[32][$];

  // directed records
  bit capture_read[2] = '{0, 0};
  bit [127:0] captured[2][$];
  int captured_context[2][$];
  int write_transfer_cycles[1 << CTX_W][$];
  int ingress_sent_cycles[$];
  int ingress_credit_cycles[$];
  bit record_write_ready = 0;
  bit [CONTEXTS-1:0] write_ready_at[int];

  // core-side drivers
  start_request_t start_queue[$];
  int read_ready_percent[2] = '{100, 100};
  bit read_stall[2] = '{0, 0};
  int write_percent = 100;
  int write_pointer = 0;
  bit write_probe = 0;
  bit write_hold = 0;

  // fabric sender and neighbour
  wavelet_t sender_queue[$];
  int sender_walk[$];
  int sender_credits = QUEUE_ENTRIES;
  int sender_percent = 100;
  int egress_credits = QUEUE_ENTRIES;
  int neighbour_owed = 0;
  int neighbour_percent = 100;
  bit neighbour_hold = 0;
  int neighbour_keep = 0;

  // monitors
  bit read_previous_stalled[2];
  bit [127:0] read_previous_data[2];
  bit [CTX_W-1:0] read_previous_ctx[2];
  bit read_previous_last[2];
  int main_reset_cycles = 0;
  int reset_fall = NO_CYCLE;
  int release_cycle0 = NO_CYCLE;
  bit after_release = 0;
  int first_start_after_release = NO_CYCLE;
  int first_write_after_release = NO_CYCLE;
  int first_credit_after_release = NO_CYCLE;
  int wavelets_sent_in_reset = 0;
  int owed_at_release = 0;
  int sent_cycles[$];
  bit [127:0] read_hold_data[2];
  bit [CTX_W-1:0] read_hold_ctx[2];
  bit read_hold_last[2];
  bit [31:0] egress_hold_data = 0;
  bit [4:0] egress_hold_color = 0;
  int egress_earliest = 0;
  int ring_release0 = NO_CYCLE;

  // throughput window
  bit window_open = 0;
  int window_accesses = 0;
  int window_cycles = 0;
  int read_latency_worst = 0;

  // ring
  typedef struct {
    bit write;
    bit [5:0] hop;
    bit [9:0] address;
    bit [31:0] data;
    int id;
  } ring_request_t;

  ring_request_t ring_queue[$];
  ring_request_t ring_previous;
  bit ring_previous_valid = 0;
  bit [31:0] ring_result[int];
  int ring_outcome[int];
  int ring_next_id = 0;
  int ring_reset_cycles = 0;

  function new(virtual gossamer_ports bench_ports);
    ports = bench_ports;
    for (int c = 0; c < CONTEXTS; c++) begin
      current_walk[c] = -1;
      done_seen_cycle[c] = NO_CYCLE;
      walks_started[c] = 0;
      ingress_color[c] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    trace = $test$plusargs("trace");
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    random = new(64'(seed));
    model = new(random);
  endfunction

  // Report a failed check
  function automatic void error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void report(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // Clocks

  task automatic main_clock();
    real high = $rtoi(clock_period * 500.0) / 1000.0;
    #(0.5);
    forever begin
      cycle++;
      main_reset_at_edge = !ports.rst_n;
      ports.clk = 1;
      #(high);
      ports.clk = 0;
      #(clock_period - high);
    end
  endtask

  // Start the ring clock away from the main clock's edges
  task automatic ring_clock();
    #(3.37);
    forever begin
      ring_cycle++;
      ring_reset_at_edge = !ports.ring_rst_n;
      ports.ring_clk = 1;
      #(ring_period / 2.0);
      ports.ring_clk = 0;
      #(ring_period / 2.0);
    end
  endtask

  // Drive after the falling edge and check late in the cycle
  task automatic main_loop();
    forever begin
      @(negedge ports.clk);
      drive();
      #(clock_period / 4.0);
      observe();
      if (trace && outputs_defined && ring_outputs_defined) $display("TRACE %0d %016h", cycle, trace_hash());
    end
  endtask

  task automatic ring_loop();
    forever begin
      @(negedge ports.ring_clk);
      if (verbose) begin
        $display("ring cycle %0d: in %0d %0d %04h %08h out %0d %0d %04h %08h", ring_cycle, ports.ring_in_valid, ports.ring_in_write,
                 ports.ring_in_addr, ports.ring_in_data, ports.ring_out_valid, ports.ring_out_write, ports.ring_out_addr, ports.ring_out_data);
      end
      ring_observe();
      ring_drive();
    end
  endtask

  // Fold every port into one word
  function automatic bit [63:0] trace_hash();
    bit [1023:0] all;
    bit [63:0] hash = 64'hCBF2_9CE4_8422_2325;
    all = {ports.core_start_ready, ports.core_done_valid, ports.core_done_ctx,
           ports.core_rd0_valid, ports.core_rd0_data, ports.core_rd0_ctx, ports.core_rd0_last,
           ports.core_rd1_valid, ports.core_rd1_data, ports.core_rd1_ctx, ports.core_rd1_last,
           ports.core_wr_ready, ports.fabric_in_credit, ports.fabric_out_valid, ports.fabric_out_data, ports.fabric_out_color,
           ports.ring_out_valid, ports.ring_out_write, ports.ring_out_addr, ports.ring_out_data, ports.scan_out,
           ports.rst_n, ports.ring_rst_n, ports.core_start_valid, ports.core_start_ctx, ports.core_start_desc,
           ports.core_rd0_ready, ports.core_rd1_ready, ports.core_wr_valid, ports.core_wr_ctx, ports.core_wr_data,
           ports.fabric_in_valid, ports.fabric_in_data, ports.fabric_in_color, ports.fabric_out_credit,
           ports.ring_in_valid, ports.ring_in_write, ports.ring_in_addr, ports.ring_in_data};
    for (int i = 0; i < 1024; i += 32) begin
      hash = (hash ^ {32'h0, all[i +: 32]}) * 64'h0000_0100_0000_01B3;
    end
    return hash;
  endfunction

  // Drivers

  function automatic void drive();
    ports.core_start_valid = 0;
    ports.core_start_ctx = CTX_W'(random.below(CONTEXTS));
    ports.core_start_desc = 6'(random.next32());
    if (start_queue.size() > 0 && cycle >= start_queue[0].not_before) begin
      ports.core_start_valid = 1;
      ports.core_start_ctx = CTX_W'(start_queue[0].context_id);
      ports.core_start_desc = 6'(start_queue[0].index);
    end

    ports.core_rd0_ready = !read_stall[0] && random.chance(read_ready_percent[0]);
    ports.core_rd1_ready = !read_stall[1] && random.chance(read_ready_percent[1]);

    ports.core_wr_valid = 0;
    ports.core_wr_ctx = CTX_W'(random.below(CONTEXTS));
    ports.core_wr_data = random.next128();
    if (!write_hold && random.chance(write_percent)) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        int c = (write_pointer + i) % CONTEXTS;
        if (write_queue[c].size() > 0 && ports.core_wr_ready[c]) begin
          ports.core_wr_valid = 1;
          ports.core_wr_ctx = CTX_W'(c);
          ports.core_wr_data = write_queue[c][0];
          write_pointer = c + 1;
          break;
        end
      end
    end
    if (!ports.core_wr_valid && write_probe && random.chance(30) && !ports.core_wr_ready[ports.core_wr_ctx]) begin
      ports.core_wr_valid = 1;
    end

    ports.fabric_in_valid = 0;
    ports.fabric_in_color = 5'(random.next32());
    ports.fabric_in_data = random.next32();
    if (sender_credits > 0 && sender_queue.size() > 0 && random.chance(sender_percent)) begin
      ports.fabric_in_valid = 1;
      ports.fabric_in_color = sender_queue[0].color;
      ports.fabric_in_data = sender_queue[0].data;
    end

    ports.fabric_out_credit = neighbour_owed > neighbour_keep && !neighbour_hold && random.chance(neighbour_percent);
  endfunction

  // Monitors

  function automatic void observe();
    bit [CONTEXTS-1:0] start_ready = ports.core_start_ready;
    bit [CONTEXTS-1:0] write_ready = ports.core_wr_ready;

    // reset of the main domain, which falls in cycle reset_fall
    if (main_reset_at_edge) begin
      if (main_reset_cycles == 0) reset_fall = cycle - 1;
      main_reset_cycles++;
      after_release = 0;
      if (start_ready != 0) error($sformatf("core_start_ready is %b while rst_n is low", start_ready));
      if (write_ready != 0) error($sformatf("core_wr_ready is %b while rst_n is low", write_ready));
      if (ports.fabric_in_credit) error("fabric_in_credit is high while rst_n is low");
      if (ports.fabric_in_valid) wavelets_sent_in_reset++;
    end else if (main_reset_cycles > 0) begin
      main_reset_cycles = 0;
      release_cycle0 = cycle - 1;
      after_release = 1;
      first_start_after_release = NO_CYCLE;
      first_write_after_release = NO_CYCLE;
      first_credit_after_release = NO_CYCLE;
    end
    if (after_release && cycle - release_cycle0 > 50) after_release = 0;

    // A pulse shorter than the reset pipeline still holds the logic in reset up to release cycle 3.
    if (reset_fall != NO_CYCLE && cycle == reset_fall + 3) begin
      abort_walks();
      outputs_defined = 1;
    end
    if (resetting() && cycle >= reset_fall + 3) begin
      if (ports.core_rd0_valid || ports.core_rd1_valid) error("core read valid while the main domain is in reset");
      if (ports.core_done_valid) error("core_done_valid while the main domain is in reset");
      if (ports.fabric_out_valid) error("fabric_out_valid while the main domain is in reset");
    end
    if (!outputs_defined) return;

    if (verbose && (ports.core_rd0_valid || ports.core_rd1_valid)) begin
      $display("cycle %0d: rd0 %0d/%0d ctx %0d last %0d, rd1 %0d/%0d ctx %0d last %0d", cycle, ports.core_rd0_valid, ports.core_rd0_ready, ports.core_rd0_ctx,
               ports.core_rd0_last, ports.core_rd1_valid, ports.core_rd1_ready, ports.core_rd1_ctx, ports.core_rd1_last);
    end
    if (verbose && (ports.fabric_in_valid || ports.fabric_in_credit || ports.core_done_valid || (ports.core_start_valid && start_ready[ports.core_start_ctx]))) begin
      $display("cycle %0d: in %0d color %0d credit %0d, done %0d ctx %0d, start %0d ctx %0d desc %0d", cycle, ports.fabric_in_valid, ports.fabric_in_color,
               ports.fabric_in_credit, ports.core_done_valid, ports.core_done_ctx, ports.core_start_valid && start_ready[ports.core_start_ctx],
               ports.core_start_ctx, ports.core_start_desc);
    end
    if (record_write_ready) write_ready_at[cycle] = write_ready;
    check_ready_vectors(start_ready, write_ready);
    observe_start(start_ready);
    for (int port = 0; port < 2; port++) observe_read(port);
    observe_write(write_ready);
    observe_fabric();
    observe_done();
    if (window_open) window_cycles++;
  endfunction

  // From the cycle after rst_n falls to release cycle 3
  function automatic bit resetting();
    if (reset_fall == NO_CYCLE || cycle <= reset_fall) return 0;
    return release_cycle0 < reset_fall || cycle < release_cycle0 + RELEASE_CYCLES;
  endfunction

  // Readies against the context states
  function automatic void check_ready_vectors(bit [CONTEXTS-1:0] start_ready, bit [CONTEXTS-1:0] write_ready);
    bit settled = !main_reset_at_edge && release_cycle0 != NO_CYCLE && cycle >= release_cycle0 + RELEASE_CYCLES;
    for (int c = 0; c < CONTEXTS; c++) begin
      int w = current_walk[c];
      if (w >= 0) begin
        if (start_ready[c] && cycle > walks[w].start_cycle) error($sformatf("core_start_ready[%0d] is high while its walk runs", c));
        if (write_ready[c] && cycle <= walks[w].start_cycle + 2) error($sformatf("core_wr_ready[%0d] is high while it loads", c));
        if (write_ready[c] && !plans[w].uses_core_write) error($sformatf("core_wr_ready[%0d] is high on a walk with no core write", c));
        if (walks[w].exact && plans[w].first_write && plans[w].first_endpoint == ENDPOINT_WRITE && cycle == walks[w].start_cycle + START_TO_GRANT && !write_ready[c]) begin
          error($sformatf("core_wr_ready[%0d] is low %0d cycles after the start of a core write walk", c, START_TO_GRANT));
        end
      end else begin
        if (write_ready[c]) error($sformatf("core_wr_ready[%0d] is high while the context is idle", c));
        if (!main_reset_at_edge && !settled && cycle > reset_fall && start_ready[c]) begin
          error($sformatf("core_start_ready[%0d] is high in cycle %0d of the release, before the logic leaves reset", c, cycle - release_cycle0));
        end
        if (settled && !start_ready[c] && (done_seen_cycle[c] == NO_CYCLE || cycle > done_seen_cycle[c])) begin
          if (done_seen_cycle[c] == NO_CYCLE) error($sformatf("core_start_ready[%0d] is low in cycle %0d of the release", c, cycle - release_cycle0));
          else error($sformatf("core_start_ready[%0d] is low %0d cycles after its done", c, cycle - done_seen_cycle[c]));
        end
      end
    end
  endfunction

  function automatic void observe_start(bit [CONTEXTS-1:0] start_ready);
    start_request_t request;
    if (!ports.core_start_valid || !start_ready[ports.core_start_ctx]) return;
    if (start_queue.size() == 0) begin
      error("a start transferred that the core did not offer");
      return;
    end
    request = start_queue.pop_front();
    if (after_release && first_start_after_release == NO_CYCLE) begin
      first_start_after_release = cycle - release_cycle0;
      report($sformatf("first start after the reset, in cycle %0d of the release", first_start_after_release));
    end
    begin_walk(request.context_id, request.index, request.exact);
  endfunction

  // Expand a started walk into the expectations
  function automatic void begin_walk(int c, int index, bit exact);
    walk_record_t record;
    walk_plan plan;
    int w = walks.size();
    int already_sent = ingress_ready[c].size();
    if (current_walk[c] >= 0) error($sformatf("context %0d started while its walk %0d runs", c, current_walk[c]));
    plan = model.expand(c, index, ingress_ready[c]);
    already_sent -= ingress_ready[c].size();
    record.context_id = c;
    record.first_index = index;
    record.start_cycle = cycle;
    record.exact = exact;
    record.finished = 0;
    record.done_cycle = NO_CYCLE;
    record.first_valid_cycle = NO_CYCLE;
    record.final_valid_cycle = NO_CYCLE;
    record.last_write_cycle = NO_CYCLE;
    record.writes_left = plan.write_operands.size();
    record.ingress_left = plan.ingress.size() - already_sent;
    record.endless = plan.endless;
    walks.push_back(record);
    plans.push_back(plan);
    current_walk[c] = w;
    walks_started[c]++;
    for (int port = 0; port < 2; port++) begin
      foreach (plan.read_operands[port][i]) begin
        expected_operand_t entry;
        entry.operand = plan.read_operands[port][i];
        entry.walk = w;
        entry.first = i == 0;
        expect_read[port][c].push_back(entry);
      end
    end
    foreach (plan.egress[i]) begin
      expected_wavelet_t entry;
      entry.wavelet = plan.egress[i];
      entry.walk = w;
      expect_egress[plan.egress[i].color].push_back(entry);
    end
    foreach (plan.write_operands[i]) begin
      write_queue[c].push_back(plan.write_operands[i]);
      write_walk[c].push_back(w);
      write_elements[c].push_back(plan.write_operand_elements[i]);
    end
    if (plan.ingress.size() > 0 && ingress_color[c] < 0) error($sformatf("context %0d has a fabric write walk and no routed color", c));
    foreach (plan.ingress[i]) begin
      wavelet_t wavelet;
      if (i < already_sent) continue;
      wavelet.color = 5'(ingress_color[c]);
      wavelet.data = plan.ingress[i];
      wavelet.known = 4'hF;
      sender_queue.push_back(wavelet);
      sender_walk.push_back(w);
    end
  endfunction

  // A read port: protocol, data and order
  function automatic void observe_read(int port);
    bit valid = port == 0 ? ports.core_rd0_valid : ports.core_rd1_valid;
    bit ready = port == 0 ? ports.core_rd0_ready : ports.core_rd1_ready;
    bit [127:0] data = port == 0 ? ports.core_rd0_data : ports.core_rd1_data;
    bit [CTX_W-1:0] context_id = port == 0 ? ports.core_rd0_ctx : ports.core_rd1_ctx;
    bit last = port == 0 ? ports.core_rd0_last : ports.core_rd1_last;
    expected_operand_t entry;
    int w;

    // hold while stalled
    if (read_previous_stalled[port] && !resetting()) begin
      if (!valid) error($sformatf("core_rd%0d_valid dropped before the transfer", port));
      else if (data != read_previous_data[port] || context_id != read_previous_ctx[port] || last != read_previous_last[port]) begin
        error($sformatf("core_rd%0d operand changed while stalled", port));
      end
    end
    read_previous_stalled[port] = valid && !ready;
    read_previous_data[port] = data;
    read_previous_ctx[port] = context_id;
    read_previous_last[port] = last;

    // hold, or zero after a reset, while not valid
    if (cycle == reset_fall + 3) begin
      read_hold_data[port] = 0;
      read_hold_ctx[port] = 0;
      read_hold_last[port] = 0;
    end
    if (!valid && (data != read_hold_data[port] || context_id != read_hold_ctx[port] || last != read_hold_last[port])) begin
      error($sformatf("core_rd%0d data, ctx or last changed while valid is low", port));
    end
    read_hold_data[port] = data;
    read_hold_ctx[port] = context_id;
    read_hold_last[port] = last;
    if (!valid) return;
    if (expect_read[port][context_id].size() == 0) begin
      error($sformatf("core_rd%0d offers an operand for context %0d, which expects none", port, context_id));
      read_previous_stalled[port] = 0;
      return;
    end

    // first and final operand timing
    entry = expect_read[port][context_id][0];
    w = entry.walk;
    if (entry.first && walks[w].first_valid_cycle == NO_CYCLE) begin
      int latency = cycle - walks[w].start_cycle;
      walks[w].first_valid_cycle = cycle;
      if (walks[w].exact && plans[w].first_endpoint == port && !plans[w].first_write) begin
        if (latency != START_TO_GRANT + GRANT_TO_DATA) begin
          error($sformatf("walk %0d: first operand on core_rd%0d %0d cycles after the start, expected %0d", w, port, latency, START_TO_GRANT + GRANT_TO_DATA));
        end
        if (latency - START_TO_GRANT > read_latency_worst) read_latency_worst = latency - START_TO_GRANT;
      end
    end
    if (entry.operand.last && walks[w].final_valid_cycle == NO_CYCLE) begin
      walks[w].final_valid_cycle = cycle;
      check_done_bound(w);
    end
    if (!ready) return;

    // data and last
    void'(expect_read[port][context_id].pop_front());
    if (capture_read[port]) begin
      captured[port].push_back(data);
      captured_context[port].push_back(int'(context_id));
    end
    if (window_open) window_accesses += entry.operand.elements;
    for (int b = 0; b < 16; b++) begin
      if (entry.operand.known[b] && data[8*b +: 8] != entry.operand.data[8*b +: 8]) begin
        error($sformatf("core_rd%0d context %0d walk %0d: data %032h, expected %032h (known bytes %04h)", port, context_id, w, data, entry.operand.data, entry.operand.known));
        break;
      end
    end
    if (last != entry.operand.last) begin
      error($sformatf("core_rd%0d context %0d walk %0d: last is %0d, expected %0d", port, context_id, w, last, entry.operand.last));
    end
  endfunction

  // Done follows the final grant by at most CONTEXTS cycles, and the final operand by 6 more
  function automatic void check_done_bound(int w);
    if (walks[w].done_cycle == NO_CYCLE || walks[w].final_valid_cycle == NO_CYCLE) return;
    if (walks[w].done_cycle > walks[w].final_valid_cycle - GRANT_TO_DATA + CONTEXTS) begin
      error($sformatf("walk %0d: done in cycle %0d, but its final operand was valid in cycle %0d", w, walks[w].done_cycle, walks[w].final_valid_cycle));
    end
  endfunction

  function automatic void observe_write(bit [CONTEXTS-1:0] write_ready);
    int c = int'(ports.core_wr_ctx);
    int w;
    if (!ports.core_wr_valid || !write_ready[c]) return;
    if (write_queue[c].size() == 0 || ports.core_wr_data != write_queue[c][0]) begin
      error($sformatf("core write for context %0d transferred that the core did not intend", c));
      return;
    end
    w = write_walk[c].pop_front();
    void'(write_queue[c].pop_front());
    write_transfer_cycles[c].push_back(cycle);
    walks[w].writes_left--;
    walks[w].last_write_cycle = cycle;
    if (window_open) window_accesses += write_elements[c][0];
    void'(write_elements[c].pop_front());
    if (after_release && first_write_after_release == NO_CYCLE) begin
      first_write_after_release = cycle - release_cycle0;
      report($sformatf("first write operand after the reset, in cycle %0d of the release", first_write_after_release));
    end
  endfunction

  function automatic void observe_fabric();
    // ingress sender
    if (ports.fabric_in_valid) begin
      int w = sender_walk.pop_front();
      ingress_sent_cycles.push_back(cycle);
      void'(sender_queue.pop_front());
      sender_credits--;

      // a wavelet that arrives while the logic is in reset never enters the queue
      if (main_reset_at_edge || (release_cycle0 != NO_CYCLE && cycle - release_cycle0 < RELEASE_CYCLES)) sent_cycles.push_back(NO_CYCLE);
      else sent_cycles.push_back(cycle);
      if (w >= 0) begin
        walks[w].ingress_left--;
        walks[w].last_write_cycle = cycle;
        if (window_open) window_accesses++;
      end
    end
    if (!main_reset_at_edge && release_cycle0 != NO_CYCLE) begin
      int since = cycle - release_cycle0;
      if (since < RELEASE_CYCLES && ports.fabric_in_credit) error($sformatf("fabric_in_credit in cycle %0d of the release", since));
      if (since == RELEASE_CYCLES - 1) owed_at_release = QUEUE_ENTRIES - sender_credits;
      if (since >= RELEASE_CYCLES && since < RELEASE_CYCLES + owed_at_release && !ports.fabric_in_credit) begin
        error($sformatf("owed ingress credit %0d of %0d not returned in cycle %0d of the release", since - RELEASE_CYCLES + 1, owed_at_release, since));
        owed_at_release = 0;
      end
    end
    if (ports.fabric_in_credit) begin
      sender_credits++;
      ingress_credit_cycles.push_back(cycle);
      if (sender_credits > QUEUE_ENTRIES) error("fabric_in_credit returned a credit that the sender never spent");
      if (sent_cycles.size() > 0) begin
        int sent = sent_cycles.pop_front();
        if (cycle < sent + INGRESS_CREDIT_DELAY) error($sformatf("ingress credit returned %0d cycles after its wavelet was sent", cycle - sent));
      end
      if (after_release && first_credit_after_release == NO_CYCLE) begin
        first_credit_after_release = cycle - release_cycle0;
        report($sformatf("first ingress credit after the reset, in cycle %0d of the release", first_credit_after_release));
      end
    end

    // egress neighbour
    if (ports.fabric_out_credit) begin
      if (egress_credits == 0) egress_earliest = cycle + EGRESS_CREDIT_DELAY;
      egress_credits++;
      neighbour_owed--;
    end
    if (cycle == reset_fall + 3) begin
      egress_hold_data = 0;
      egress_hold_color = 0;
    end
    if (!ports.fabric_out_valid && (ports.fabric_out_data != egress_hold_data || ports.fabric_out_color != egress_hold_color)) begin
      error("fabric_out_data or fabric_out_color changed while fabric_out_valid is low");
    end
    egress_hold_data = ports.fabric_out_data;
    egress_hold_color = ports.fabric_out_color;
    if (ports.fabric_out_valid) begin
      int color = int'(ports.fabric_out_color);
      if (egress_credits <= 0) error("fabric_out_valid with no egress credit");
      else if (cycle < egress_earliest) error($sformatf("egress wavelet %0d cycles after the credit that allowed it", cycle - egress_earliest + EGRESS_CREDIT_DELAY));
      egress_credits--;
      neighbour_owed++;
      if (expect_egress[color].size() == 0) begin
        error($sformatf("egress wavelet %08h on color %0d, which expects none", ports.fabric_out_data, color));
      end else begin
        expected_wavelet_t entry = expect_egress[color].pop_front();
        for (int b = 0; b < 4; b++) begin
          if (entry.wavelet.known[b] && ports.fabric_out_data[8*b +: 8] != entry.wavelet.data[8*b +: 8]) begin
            error($sformatf("egress color %0d walk %0d: data %08h, expected %08h", color, entry.walk, ports.fabric_out_data, entry.wavelet.data));
            break;
          end
        end
        if (window_open) window_accesses++;
      end
    end
  endfunction

  function automatic void observe_done();
    int c;
    int w;
    if (!ports.core_done_valid) return;
    c = int'(ports.core_done_ctx);
    w = current_walk[c];
    if (w < 0) begin
      error($sformatf("core_done for context %0d, which runs no walk", c));
      return;
    end
    if (walks[w].endless) error($sformatf("core_done for the endless walk %0d of context %0d", w, c));
    if (cycle < walks[w].start_cycle + START_TO_GRANT + (plans[w].elements > 0 ? 1 : 0)) begin
      error($sformatf("walk %0d: done %0d cycles after the start", w, cycle - walks[w].start_cycle));
    end
    if (walks[w].writes_left > 0) error($sformatf("walk %0d: done with %0d write operands not yet sent", w, walks[w].writes_left));
    if (walks[w].ingress_left > 0) error($sformatf("walk %0d: done with %0d ingress wavelets not yet sent", w, walks[w].ingress_left));
    if (walks[w].last_write_cycle != NO_CYCLE && cycle < walks[w].last_write_cycle + 2) begin
      error($sformatf("walk %0d: done in cycle %0d, before its last write data (cycle %0d) could be granted", w, cycle, walks[w].last_write_cycle));
    end
    walks[w].finished = 1;
    walks[w].done_cycle = cycle;
    check_done_bound(w);
    current_walk[c] = -1;
    done_seen_cycle[c] = cycle;
  endfunction

  // Reset of the main domain reached the logic: drop every walk
  function automatic void abort_walks();
    report("main domain in reset, walks aborted");
    foreach (walks[w]) begin
      if (walks[w].finished && walks[w].done_cycle > cycle - 12) model.abort(plans[w]);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (current_walk[c] >= 0) model.abort(plans[current_walk[c]]);
      current_walk[c] = -1;
      done_seen_cycle[c] = NO_CYCLE;
      for (int port = 0; port < 2; port++) expect_read[port][c].delete();
      write_queue[c].delete();
      write_walk[c].delete();
      write_elements[c].delete();
      ingress_ready[c].delete();
      ingress_color[c] = -1;
    end
    for (int color = 0; color < 32; color++) expect_egress[color].delete();
    sender_queue.delete();
    sender_walk.delete();
    model.reset_main();
    read_previous_stalled[0] = 0;
    read_previous_stalled[1] = 0;
  endfunction

  // Ring

  function automatic void ring_drive();
    ring_request_t request;
    ports.ring_in_valid = 0;
    ports.ring_in_write = random.next32() % 2 == 1;
    ports.ring_in_addr = 16'(random.next32());
    ports.ring_in_data = random.next32();
    ring_previous_valid = 0;
    if (ring_queue.size() == 0) return;
    request = ring_queue.pop_front();
    ports.ring_in_valid = 1;
    ports.ring_in_write = request.write;
    ports.ring_in_addr = {request.hop, request.address};
    ports.ring_in_data = request.data;
    ring_previous = request;
    ring_previous_valid = 1;
  endfunction

  function automatic void ring_observe();
    ring_request_t request = ring_previous;
    bit [5:0] hop = request.hop;
    bit [31:0] data = request.data;
    bit check_data = 1;

    // reset of the ring domain
    if (ring_reset_at_edge) begin
      ring_reset_cycles++;
      if (ring_reset_cycles >= 3) ring_outputs_defined = 1;
      if (ring_reset_cycles >= 3 && (ports.ring_out_valid || ports.ring_out_write || ports.ring_out_addr != 0 || ports.ring_out_data != 0)) begin
        error("ring_out is not zero while ring_rst_n is low");
      end
    end else if (ring_reset_cycles > 0) begin
      ring_reset_cycles = 0;
      ring_release0 = ring_cycle - 1;
    end
    if (!ring_outputs_defined) begin
      if (ring_previous_valid) ring_outcome[request.id] = 2;
      return;
    end

    // nothing to forward, or dropped from the third cycle of a reset
    if (!ring_previous_valid) begin
      if (ports.ring_out_valid) error("ring_out_valid with no transaction to forward");
      return;
    end
    if (ring_reset_cycles >= 3) begin
      if (ports.ring_out_valid) error("a ring transaction was forwarded while the ring domain was in reset");
      ring_outcome[request.id] = 2;
      return;
    end
    if (ring_cycle - 1 - ring_release0 < RELEASE_CYCLES) begin
      if (ports.ring_out_valid) error($sformatf("ring transaction in cycle %0d of the release was forwarded", ring_cycle - 1 - ring_release0));
      ring_outcome[request.id] = 2;
      return;
    end
    if (!ports.ring_out_valid) begin
      error($sformatf("ring transaction to 0x%03h hop %0d was not forwarded", request.address, request.hop));
      ring_outcome[request.id] = 2;
      return;
    end

    // forwarded transaction and the register it reached
    if (hop == 0) begin
      hop = 63;
      if (!request.write && request.address == REG_STATUS) check_data = 0;
      data = model.ring_access(request.write, int'(request.address), request.data);
    end else if (hop != 63) begin
      hop = hop - 1;
    end
    if (ports.ring_out_write != request.write || ports.ring_out_addr != {hop, request.address} || (check_data && ports.ring_out_data != data)) begin
      error($sformatf("ring forwarded write %0d addr %04h data %08h, expected write %0d addr %04h data %08h",
                      ports.ring_out_write, ports.ring_out_addr, ports.ring_out_data, request.write, {hop, request.address}, data));
    end
    if (request.hop == 0 && !request.write && request.address == REG_STATUS && !ports.ring_out_data[STATUS_BUSY]) model.busy = 0;
    ring_result[request.id] = ports.ring_out_data;
    ring_outcome[request.id] = 1;
  endfunction

  function automatic int ring_post(bit write, int address, bit [31:0] data, int hop = 0);
    ring_request_t request;
    request.write = write;
    request.hop = 6'(hop);
    request.address = 10'(address);
    request.data = data;
    request.id = ring_next_id++;
    ring_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ring_wait(int id, output bit [31:0] result);
    int limit = 0;
    while (!ring_outcome.exists(id) && limit < 2000) begin
      @(negedge ports.ring_clk);
      limit++;
    end
    if (!ring_outcome.exists(id)) error("ring transaction never completed");
    result = ring_result.exists(id) ? ring_result[id] : 32'h0;
  endtask

  task automatic ring_write(int address, bit [31:0] data, int hop = 0);
    bit [31:0] result;
    ring_wait(ring_post(1, address, data, hop), result);
  endtask

  task automatic ring_read(int address, output bit [31:0] result, input int hop = 0);
    ring_wait(ring_post(0, address, 0, hop), result);
  endtask

  task automatic read_status(output bit [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic wait_not_busy();
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (!status[STATUS_BUSY]) return;
    end
    error("STATUS.BUSY never cleared after a commit");
  endtask

  // Poll STATUS until a bit takes a value
  task automatic expect_status_bit(int position, bit value, string what, int limit = 40);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[position] == value) return;
    end
    error($sformatf("STATUS bit %0d (%s) did not become %0d", position, what, value));
  endtask

  task automatic program_descriptor(int index, descriptor d);
    bit [255:0] word = d.pack();
    bit [31:0] result;
    int id;
    for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(1, REG_DESC_WORD0 + k, word[32*k +: 32]);
    ring_wait(ring_post(1, REG_DESC_COMMIT, 32'(index)), result);
    wait_not_busy();
  endtask

  task automatic program_route(int color, bit valid, int context_id);
    bit [31:0] result;
    int id = ring_post(1, REG_ROUTE_STAGE, {12'h0, 4'(context_id), 7'h0, valid, 3'h0, 5'(color)});
    ring_wait(ring_post(1, REG_ROUTE_COMMIT, 0), result);
    wait_not_busy();
    route_waiting(color);
    if (color < ROUTED_COLORS && valid && context_id < CONTEXTS) ingress_color[context_id] = color;
  endtask

  // Hand the wavelets that wait for a context with no walk to the model after a route commit for their color
  function automatic void route_waiting(int color);
    for (int c = 0; c < CONTEXTS; c++) begin
      int target;
      if (ingress_color[c] != color || current_walk[c] >= 0 || ingress_ready[c].size() == 0) continue;
      target = model.reroute_waiting(color, c);
      if (target == c) continue;
      report($sformatf("route commit: %0d waiting wavelets of color %0d %s", ingress_ready[c].size(), color,
                       target < 0 ? "are discarded" : $sformatf("move to context %0d", target)));
      if (target >= 0) begin
        if (current_walk[target] >= 0 || ingress_ready[target].size() > 0) begin
          error($sformatf("route commit: context %0d already has wavelets or a walk, so the order is not modelled", target));
        end
        ingress_ready[target] = ingress_ready[c];
      end
      ingress_ready[c].delete();
    end
  endfunction

  task automatic clear_sticky(bit illegal, bit unrouted);
    ring_write(REG_CONTROL_COMMIT, {30'h0, unrouted, illegal});
    wait_not_busy();
  endtask

  // Test helpers

  function automatic descriptor make(int base, int element_type, bit write, int endpoint,
                                     int length0, int stride0, int length1 = 1, int stride1 = 0,
                                     int length2 = 1, int stride2 = 0, int length3 = 1, int stride3 = 0);
    descriptor d = new();
    d.base = 16'(base);
    d.element_type = 3'(element_type);
    d.write = write;
    d.endpoint = 2'(endpoint);
    d.length[0] = 11'(length0);
    d.length[1] = 11'(length1);
    d.length[2] = 11'(length2);
    d.length[3] = 11'(length3);
    d.stride[0] = 16'(stride0);
    d.stride[1] = 16'(stride1);
    d.stride[2] = 16'(stride2);
    d.stride[3] = 16'(stride3);
    return d;
  endfunction

  // Give a descriptor its egress color
  function automatic descriptor colored(descriptor d, int color);
    d.color = 5'(color);
    return d;
  endfunction

  // Give a descriptor a link
  function automatic descriptor linked(descriptor d, int index);
    d.link_valid = 1;
    d.link = 6'(index);
    return d;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge ports.clk);
  endtask

  // Offer a start from a given cycle on, without waiting for it
  function automatic void queue_start(int context_id, int index, bit exact = 0, int not_before = 0);
    start_request_t request;
    request.context_id = context_id;
    request.index = index;
    request.exact = exact;
    request.not_before = not_before;
    start_queue.push_back(request);
  endfunction

  task automatic start_walk(int context_id, int index, bit exact = 0);
    int started_before = walks_started[context_id];
    int waited = 0;
    queue_start(context_id, index, exact);
    while (walks_started[context_id] == started_before && waited < 5000) begin
      @(posedge ports.clk);
      waited++;
    end
    if (walks_started[context_id] == started_before) begin
      error($sformatf("the start of context %0d was never accepted", context_id));
      start_queue.delete();
    end
  endtask

  // Cycle of the next valid operand on a core read port
  task automatic next_valid(int port, output int found, input int limit = 200);
    int waited = 0;
    found = NO_CYCLE;
    while (waited < limit) begin
      @(negedge ports.clk);
      #(clock_period / 4.0);
      if (port == 0 ? ports.core_rd0_valid : port == 1 ? ports.core_rd1_valid : ports.fabric_out_valid) begin
        found = cycle;
        return;
      end
      waited++;
    end
  endtask

  // Cycles of the next transfers on a core read port
  task automatic transfer_cycles(int port, int count, ref int seen[$], input int limit = 500);
    int waited = 0;
    seen.delete();
    while (seen.size() < count && waited < limit) begin
      @(negedge ports.clk);
      #(clock_period / 4.0);
      if (port == 0 ? ports.core_rd0_valid && ports.core_rd0_ready : ports.core_rd1_valid && ports.core_rd1_ready) seen.push_back(cycle);
      waited++;
    end
  endtask

  task automatic wait_done(int context_id, int limit = 10000);
    int waited = 0;
    while (current_walk[context_id] >= 0 && waited < limit) begin
      @(posedge ports.clk);
      waited++;
    end
    if (current_walk[context_id] >= 0) error($sformatf("context %0d: no core_done after %0d cycles", context_id, limit));
  endtask

  function automatic int pending_work();
    int count = start_queue.size() + sender_queue.size();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (current_walk[c] >= 0) count++;
      count += expect_read[0][c].size() + expect_read[1][c].size() + write_queue[c].size();
    end
    for (int color = 0; color < 32; color++) count += expect_egress[color].size();
    return count;
  endfunction

  function automatic bit quiet();
    return pending_work() == 0 && sender_credits == QUEUE_ENTRIES && (neighbour_hold || neighbour_owed <= neighbour_keep);
  endfunction

  // Wait until every walk has ended and every operand, wavelet and credit has moved
  task automatic wait_quiet(string what, int limit = 10000);
    int waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge ports.clk);
      waited++;
    end
    if (quiet()) return;
    error($sformatf("%s: not quiet after %0d cycles (%0d items pending, %0d sender credits, %0d egress owed)",
                    what, limit, pending_work(), sender_credits, neighbour_owed));
    for (int c = 0; c < CONTEXTS; c++) begin
      if (current_walk[c] >= 0 || expect_read[0][c].size() + expect_read[1][c].size() + write_queue[c].size() > 0) begin
        $display("  context %0d: walk %0d, %0d/%0d operands expected, %0d to write", c, current_walk[c],
                 expect_read[0][c].size(), expect_read[1][c].size(), write_queue[c].size());
      end
    end
    for (int color = 0; color < 32; color++) begin
      if (expect_egress[color].size() > 0) $display("  color %0d: %0d wavelets expected", color, expect_egress[color].size());
    end
  endtask

  // Write a region of whole words through the core write port
  task automatic fill(int base, int words, int context_id = CONTEXTS - 1, int index = 63);
    int length0 = words > 1024 ? 1024 : words;
    program_descriptor(index, make(base, 4, 1, ENDPOINT_WRITE, length0, 16, words / length0, length0 * 16));
    start_walk(context_id, index);
    wait_done(context_id);
  endtask

  // Read a region of whole words back through both read ports
  task automatic verify(int base, int words, int context0, int context1, int index = 62);
    int half = words / 2;
    if (half > 0) program_descriptor(index, make(base, 4, 0, ENDPOINT_READ0, half, 16));
    program_descriptor(index - 1, make(base + half * 16, 4, 0, ENDPOINT_READ1, words - half, 16));
    if (half > 0) start_walk(context0, index);
    start_walk(context1, index - 1);
    wait_quiet("verify");
  endtask

  // Queue wavelets for a fabric write walk that has not started yet
  function automatic void presend(int context_id, int count);
    for (int i = 0; i < count; i++) begin
      wavelet_t wavelet;
      wavelet.color = 5'(ingress_color[context_id]);
      wavelet.data = random.next32();
      wavelet.known = 4'hF;
      ingress_ready[context_id].push_back(wavelet.data);
      sender_queue.push_back(wavelet);
      sender_walk.push_back(-1);
    end
  endfunction

  // Queue wavelets that no route leads anywhere
  function automatic void send_unrouted(int color, int count, bit discarded = 1);
    for (int i = 0; i < count; i++) begin
      wavelet_t wavelet;
      wavelet.color = 5'(color);
      wavelet.data = random.next32();
      wavelet.known = 4'hF;
      sender_queue.push_back(wavelet);
      sender_walk.push_back(-1);
    end
    if (discarded) model.unrouted = 1;
  endfunction

  // The fabric neighbours and the ring side leave a combined reset with the router, so the sender holds 64 credits
  // again and the neighbour owes none.
  function automatic void combined_reset_taken();
    report("combined reset: both fabric neighbours and the ring staging start afresh");
    model.reset_both();
    sent_cycles.delete();
    sender_queue.delete();
    sender_walk.delete();
    sender_credits = QUEUE_ENTRIES;
    egress_credits = QUEUE_ENTRIES;
    neighbour_owed = 0;
    egress_earliest = 0;
  endfunction

  // Read STATUS once the ring accepts transactions again, and fail on a dropped read
  task automatic read_status_forwarded(output bit [31:0] status);
    int id = ring_post(0, REG_STATUS, 0);
    ring_wait(id, status);
    if (!ring_outcome.exists(id) || ring_outcome[id] != 1) error("a STATUS read after a ring reset was dropped");
  endtask

  task automatic reset_both();
    report("reset of both domains");
    ports.rst_n = 0;
    ports.ring_rst_n = 0;
    cycles(reset_cycles);
    model.reset_both();
    sent_cycles.delete();
    sender_credits = QUEUE_ENTRIES;
    egress_credits = QUEUE_ENTRIES;
    neighbour_owed = 0;
    #(0.3);
    ports.rst_n = 1;
    ports.ring_rst_n = 1;
    cycles(100);
  endtask

  // Runs

  `include "gossamer_tests.svh"

  task automatic run();
    report($sformatf("test %s, seed %0d, CONTEXTS %0d", test_name, seed, CONTEXTS));
    fork
      main_clock();
      ring_clock();
      main_loop();
      ring_loop();
    join_none
    #(2.0);
    reset_both();
    run_test();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endtask

endclass

module gossamer_tb;

  gossamer_ports ports();
  gossamer_bench bench;

  // Copy the bench's inputs onto the pins from module scope, because Verilator does not re-evaluate logic fed
  // through a virtual interface written from a class, such as the combined reset and clock gate enables.
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic core_start_valid;
  logic [CTX_W-1:0] core_start_ctx;
  logic [5:0] core_start_desc;
  logic core_rd0_ready;
  logic core_rd1_ready;
  logic core_wr_valid;
  logic [CTX_W-1:0] core_wr_ctx;
  logic [127:0] core_wr_data;
  logic fabric_in_valid;
  logic [31:0] fabric_in_data;
  logic [4:0] fabric_in_color;
  logic fabric_out_credit;
  logic ring_in_valid;
  logic ring_in_write;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;

  initial begin
    forever begin
      clk = ports.clk;
      rst_n = ports.rst_n;
      ring_clk = ports.ring_clk;
      ring_rst_n = ports.ring_rst_n;
      core_start_valid = ports.core_start_valid;
      core_start_ctx = ports.core_start_ctx;
      core_start_desc = ports.core_start_desc;
      core_rd0_ready = ports.core_rd0_ready;
      core_rd1_ready = ports.core_rd1_ready;
      core_wr_valid = ports.core_wr_valid;
      core_wr_ctx = ports.core_wr_ctx;
      core_wr_data = ports.core_wr_data;
      fabric_in_valid = ports.fabric_in_valid;
      fabric_in_data = ports.fabric_in_data;
      fabric_in_color = ports.fabric_in_color;
      fabric_out_credit = ports.fabric_out_credit;
      ring_in_valid = ports.ring_in_valid;
      ring_in_write = ports.ring_in_write;
      ring_in_addr = ports.ring_in_addr;
      ring_in_data = ports.ring_in_data;
      scan_en = ports.scan_en;
      test_mode = ports.test_mode;
      scan_in = ports.scan_in;
      @(ports.clk or ports.rst_n or ports.ring_clk or ports.ring_rst_n or ports.core_start_valid or
        ports.core_start_ctx or ports.core_start_desc or ports.core_rd0_ready or ports.core_rd1_ready or
        ports.core_wr_valid or ports.core_wr_ctx or ports.core_wr_data or ports.fabric_in_valid or
        ports.fabric_in_data or ports.fabric_in_color or ports.fabric_out_credit or ports.ring_in_valid or
        ports.ring_in_write or ports.ring_in_addr or ports.ring_in_data or ports.scan_en or
        ports.test_mode or ports.scan_in);
    end
  end

  gossamer dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_start_valid(core_start_valid),
    .core_start_ctx(core_start_ctx),
    .core_start_desc(core_start_desc),
    .core_start_ready(ports.core_start_ready),
    .core_done_valid(ports.core_done_valid),
    .core_done_ctx(ports.core_done_ctx),
    .core_rd0_valid(ports.core_rd0_valid),
    .core_rd0_ready(core_rd0_ready),
    .core_rd0_data(ports.core_rd0_data),
    .core_rd0_ctx(ports.core_rd0_ctx),
    .core_rd0_last(ports.core_rd0_last),
    .core_rd1_valid(ports.core_rd1_valid),
    .core_rd1_ready(core_rd1_ready),
    .core_rd1_data(ports.core_rd1_data),
    .core_rd1_ctx(ports.core_rd1_ctx),
    .core_rd1_last(ports.core_rd1_last),
    .core_wr_valid(core_wr_valid),
    .core_wr_ctx(core_wr_ctx),
    .core_wr_data(core_wr_data),
    .core_wr_ready(ports.core_wr_ready),
    .fabric_in_valid(fabric_in_valid),
    .fabric_in_data(fabric_in_data),
    .fabric_in_color(fabric_in_color),
    .fabric_in_credit(ports.fabric_in_credit),
    .fabric_out_valid(ports.fabric_out_valid),
    .fabric_out_data(ports.fabric_out_data),
    .fabric_out_color(ports.fabric_out_color),
    .fabric_out_credit(fabric_out_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ports.ring_out_valid),
    .ring_out_write(ports.ring_out_write),
    .ring_out_addr(ports.ring_out_addr),
    .ring_out_data(ports.ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ports.scan_out)
  );

  initial begin
    bench = new(ports);
    bench.run();
  end

  // Watchdog
  initial begin
    real limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog: still running after %0.0f ns", limit_ns);
    $finish;
  end

endmodule
