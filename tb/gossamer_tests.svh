// Gossamer-SAR testbench runs

  // Every context on an interleaved strided stream. Each stream steps through the banks by its own odd count
  // (strides of 16, 48, 80 and 112 bytes) from its own start bank, so the streams meet on banks as they run.
  // Each context keeps to its own band of rows and walks it eight times, one bank further on each pass.
  task automatic test_workload();
    int readers = CONTEXTS - 2;
    int band = 256 / CONTEXTS * 256;
    int steps[4] = '{1, 3, 5, 7};
    int elements = 90;
    int passes = 8;
    int rate;

    report($sformatf("workload: filling the bands of %0d read streams", readers));
    program_descriptor(63, make(0, 4, 1, ENDPOINT_WRITE, band / 16, 16, readers, band));
    start_walk(CONTEXTS - 1, 63);
    wait_done(CONTEXTS - 1);

    report("workload: programming one stream a context");
    for (int c = 0; c < CONTEXTS; c++) begin
      int step = steps[c % 4];
      int start_bank = 16 * c / CONTEXTS;
      int base = c * band + 16 * start_bank;
      bit write = c >= readers;
      string kind = write ? "writes" : "reads";
      report($sformatf("workload: context %0d %s, start bank %0d, stride %0d bytes", c, kind, start_bank, 16 * step));
      program_descriptor(c, make(base, 4, write, write ? ENDPOINT_WRITE : c % 2, elements, 16 * step, passes, 16));
    end

    report("workload: starting every context");
    for (int c = 0; c < CONTEXTS; c++) start_walk(c, c);
    cycles(100);
    window_accesses = 0;
    window_cycles = 0;
    window_open = 1;
    cycles(1000);
    window_open = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (current_walk[c] < 0) error($sformatf("workload: context %0d ended inside the window", c));
    end
    rate = window_accesses * 1000 / window_cycles;
    report($sformatf("workload: %0d accesses in %0d cycles", window_accesses, window_cycles));
    $display("FIGURE accesses_per_kcycle %0d", rate);
    wait_quiet("workload");

    report("workload: reading back the written bands");
    for (int c = readers; c < CONTEXTS; c++) verify(c * band, band / 16, 0, 1);
  endtask

  // Two reads and one write on distinct banks every cycle
  task automatic test_peak();
    int rate;

    report("peak: filling both read regions");
    fill('h0000, 256);
    fill('h1060, 256);

    report("peak: starting two read streams and one write stream");
    program_descriptor(0, make('h0000, 4, 0, ENDPOINT_READ0, 256, 16, 6, 0));
    program_descriptor(1, make('h1060, 4, 0, ENDPOINT_READ1, 256, 16, 6, 0));
    program_descriptor(2, make('h30D0, 4, 1, ENDPOINT_WRITE, 256, 16, 6, 0));
    start_walk(0, 0);
    start_walk(1, 1);
    start_walk(2, 2);
    cycles(100);
    window_accesses = 0;
    window_cycles = 0;
    window_open = 1;
    cycles(1200);
    window_open = 0;
    for (int c = 0; c < 3; c++) begin
      if (current_walk[c] < 0) error($sformatf("peak: context %0d ended inside the window", c));
    end
    rate = window_accesses * 1000 / window_cycles;
    report($sformatf("peak: %0d accesses in %0d cycles", window_accesses, window_cycles));
    $display("FIGURE peak_accesses_per_kcycle %0d", rate);
    wait_quiet("peak");

    report("peak: reading back the written region");
    verify('h30D0, 256, 3, 4);
  endtask

  // Start to first operand on an idle router
  task automatic test_latency();
    int start;

    report("latency: filling two rows");
    fill('h2000, 32);
    program_descriptor(0, make('h2000, 4, 0, ENDPOINT_READ0, 1, 16));
    program_descriptor(1, make('h2010, 4, 0, ENDPOINT_READ1, 4, 16));
    program_descriptor(2, make('h2023, 0, 0, ENDPOINT_READ1, 1, 1));
    program_descriptor(3, make('h20F8, 3, 0, ENDPOINT_READ0, 1, 8));
    program_descriptor(4, make('h2040, 1, 0, ENDPOINT_READ0, 8, 2));
    program_descriptor(5, colored(make('h2104, 2, 0, ENDPOINT_FABRIC, 3, -4), 9));

    for (int i = 0; i < 4; i++) begin
      report($sformatf("latency: single operand walk %0d on an idle router", i));
      start_walk(i, i, 1);
      wait_quiet("latency");
    end

    report("latency: packed walk of eight 16-bit elements in one bank");
    start_walk(5, 4);
    wait_quiet("latency packed");

    report("latency: both ports started back to back");
    start_walk(4, 0, 1);
    start_walk(5, 1);
    wait_quiet("latency both ports");

    report("latency: linked walk from core_rd0 to core_rd1");
    program_descriptor(6, linked(make('h2000, 4, 0, ENDPOINT_READ0, 1, 16), 7));
    program_descriptor(7, make('h2050, 4, 0, ENDPOINT_READ1, 1, 16));
    start = cycle + 1;
    fork
      start_walk(2, 6, 1);
      begin
        int seen;
        next_valid(1, seen);
        start = walks[walks.size() - 1].start_cycle;
        if (seen - start != START_TO_GRANT + 3 + GRANT_TO_DATA) begin
          error($sformatf("latency: the linked descriptor's operand came %0d cycles after the start, expected %0d", seen - start, START_TO_GRANT + 3 + GRANT_TO_DATA));
        end
      end
    join
    wait_quiet("latency linked");

    report("latency: fabric read of three elements");
    fork
      start_walk(4, 5);
      begin
        int seen;
        next_valid(2, seen);
        start = walks[walks.size() - 1].start_cycle;
        report($sformatf("latency: first egress wavelet %0d cycles after the start", seen - start));
        if (seen - start < START_TO_GRANT + 8) error("latency: egress wavelet earlier than 8 cycles after its grant");
      end
    join
    wait_quiet("latency fabric");

    $display("FIGURE read_latency_cycles %0d", read_latency_worst);
    test_bank_timing();
    test_hold_timing();
    test_write_ready();
    test_load_order();
    test_read_turns();
    test_read_pairs();
    test_hold_bound();
    test_read_rotation();
    test_read_share();
    test_write_rotation();
  endtask

  // Check operand cycles against offsets from a start
  function automatic void expect_cycles(string what, int start, int seen[$], int offsets[$]);
    if (seen.size() != offsets.size()) begin
      error($sformatf("%s: %0d operands seen, %0d expected", what, seen.size(), offsets.size()));
      return;
    end
    foreach (offsets[i]) begin
      if (seen[i] - start != offsets[i]) begin
        error($sformatf("%s: operand %0d valid %0d cycles after the start, expected %0d", what, i, seen[i] - start, offsets[i]));
        return;
      end
    end
  endfunction

  // Check a done against the grant of the walk's last element
  function automatic void expect_done(string what, int w, int last_grant);
    int after = walks[w].done_cycle - walks[w].start_cycle;
    if (after < last_grant + 1 || after > last_grant + CONTEXTS) begin
      error($sformatf("%s: done %0d cycles after the start, last grant expected %0d cycles after it", what, after, last_grant));
    end
  endfunction

  // One stream alone in each bank: reads and full writes every second pick, element writes every third
  task automatic test_bank_timing();
    int seen[$];
    int offsets[$];
    report("latency: streams that stay in one bank, every bank");
    fill('h4000, 1024);
    for (int bank = 0; bank < 16; bank++) begin
      program_descriptor(4 * bank, make('h4000 + 16 * bank, 4, 0, ENDPOINT_READ0, 4, 256));
      program_descriptor(4 * bank + 1, make('h4403 + 16 * bank, 0, 0, ENDPOINT_READ1, 8, 256));
      program_descriptor(4 * bank + 2, make('h8000 + 16 * bank, 4, 1, ENDPOINT_WRITE, 12, 256));
      program_descriptor(4 * bank + 3, make('h8C04 + 16 * bank, 2, 1, ENDPOINT_WRITE, 12, 256));
    end
    for (int bank = 0; bank < 16; bank++) begin
      fork
        start_walk(0, 4 * bank);
        transfer_cycles(0, 4, seen);
      join
      offsets = '{9, 11, 13, 15};
      expect_cycles($sformatf("bank %0d reads", bank), walks[walks.size() - 1].start_cycle, seen, offsets);
      wait_quiet("bank reads");

      fork
        start_walk(1, 4 * bank + 1);
        transfer_cycles(1, 1, seen);
      join
      offsets = '{START_TO_GRANT + 14 + GRANT_TO_DATA};
      expect_cycles($sformatf("bank %0d packed reads", bank), walks[walks.size() - 1].start_cycle, seen, offsets);
      wait_quiet("bank packed reads");

      start_walk(2, 4 * bank + 2);
      wait_quiet("bank full writes");
      expect_done($sformatf("bank %0d full writes", bank), walks.size() - 1, 4 + 2 * 11);

      start_walk(3, 4 * bank + 3);
      wait_quiet("bank element writes");
      expect_done($sformatf("bank %0d element writes", bank), walks.size() - 1, 4 + 3 * 11);
    end
    verify('h8000, 16 * 12, 0, 1);
    verify('h8C00, 16 * 12, 0, 1);
  endtask

  // A bank held for a waiting write, and no hold for a write without data
  task automatic test_hold_timing();
    int seen[$];
    int beside[$];
    int offsets[$];
    int read_walk;
    report("latency: a write walk without data does not hold its bank, every bank");
    offsets.delete();
    for (int k = 0; k < 6; k++) offsets.push_back(START_TO_GRANT + GRANT_TO_DATA + 2 * k);
    for (int bank = 0; bank < 16; bank++) begin
      program_descriptor(0, make('h4000 + 16 * bank, 4, 0, ENDPOINT_READ0, 6, 256));
      program_descriptor(1, make('h9000 + 16 * bank, 4, 1, ENDPOINT_WRITE, 1, 256));
      write_hold = 1;
      start_walk(1, 1);
      fork
        start_walk(0, 0);
        transfer_cycles(0, 6, seen);
      join
      read_walk = walks.size() - 1;
      expect_cycles($sformatf("bank %0d read beside a write with no data", bank), walks[read_walk].start_cycle, seen, offsets);
      write_hold = 0;
      wait_quiet("no hold");
    end

    program_descriptor(0, make('h4060, 4, 0, ENDPOINT_READ0, 12, 256));
    program_descriptor(1, make('h9060, 4, 1, ENDPOINT_WRITE, 4, 256));

    report("latency: a read stream yields its bank to a waiting write, beside a stream in another bank");
    program_descriptor(2, make('h4420, 4, 0, ENDPOINT_READ1, 12, 256));
    fork
      start_walk(0, 0);
      transfer_cycles(0, 12, seen);
      transfer_cycles(1, 12, beside);
      begin
        cycles(1);
        start_walk(1, 1);
        start_walk(2, 2);
      end
    join
    read_walk = walks.size() - 3;
    if (walks[read_walk + 1].start_cycle != walks[read_walk].start_cycle + 1) error("hold: the write walk did not start one cycle after the read walk");
    offsets = '{9, 11, 15, 19, 23, 27, 29, 31, 33, 35, 37, 39};
    expect_cycles("read held for a write", walks[read_walk].start_cycle, seen, offsets);
    offsets.delete();
    for (int k = 0; k < 12; k++) offsets.push_back(START_TO_GRANT + GRANT_TO_DATA + 2 * k);
    expect_cycles("read beside the held bank", walks[read_walk + 2].start_cycle, beside, offsets);
    wait_quiet("hold");
    expect_done("held write", read_walk + 1, 18);
    verify('h9000, 64, 0, 1);
  endtask

  // Check core_wr_ready of one context against a pattern of H and L from the cycle after a start
  function automatic void expect_write_ready(string what, int context_id, int start, string pattern);
    for (int i = 0; i < pattern.len(); i++) begin
      int at = start + 1 + i;
      bit high = write_ready_at.exists(at) && write_ready_at[at][context_id];
      if (high != (pattern[i] == "H")) begin
        error($sformatf("%s: core_wr_ready[%0d] is %0d %0d cycles after the start", what, context_id, high, i + 1));
        return;
      end
    end
  endfunction

  // core_wr_ready rises when the walk becomes active and drops while a link loads
  task automatic test_write_ready();
    report("latency: core_wr_ready rises 3 cycles after the start and drops in the two load cycles of a link");
    program_descriptor(8, linked(make('hB000, 4, 1, ENDPOINT_WRITE, 1, 16), 9));
    program_descriptor(9, make('hB010, 4, 1, ENDPOINT_WRITE, 3, 16));
    for (int c = 0; c < CONTEXTS; c++) begin
      write_ready_at.delete();
      record_write_ready = 1;
      start_walk(c, 8, 1);
      wait_quiet("write ready");
      record_write_ready = 0;
      expect_write_ready($sformatf("context %0d write walk with a link", c), c, walks[walks.size() - 1].start_cycle, "LLHHLLH");
    end
    verify('hB000, 4, 0, 1);
  endtask

  // Loads that wait in one cycle are served one a cycle, round-robin from the context after the last one served.
  // A two-element walk and a one-element walk link in the same cycle as a third context starts, and each
  // context's next grant, two cycles after its load, shows in its operand cycles.
  task automatic test_load_order();
    int port0[$];
    int port1[$];
    int offsets[$];
    report("latency: three descriptor loads in one cycle, served round-robin after the last load");
    program_descriptor(10, linked(make('h2010, 4, 0, ENDPOINT_READ0, 2, 16), 11));
    program_descriptor(11, make('h2050, 4, 0, ENDPOINT_READ0, 1, 16));
    program_descriptor(12, linked(make('h2080, 4, 0, ENDPOINT_READ1, 1, 16), 13));
    program_descriptor(13, make('h20A0, 4, 0, ENDPOINT_READ1, 1, 16));
    program_descriptor(14, make('h20C0, 4, 0, ENDPOINT_READ1, 1, 16));
    for (int last = 0; last < CONTEXTS; last++) begin
      int linking = (last + 1) % CONTEXTS;
      int starting = (last + 2) % CONTEXTS;
      int waiting[3] = '{linking, last, starting};
      int served[3];
      int start;

      // order the three loads from the context after the last one served
      for (int i = 0; i < 3; i++) begin
        served[i] = 0;
        for (int j = 0; j < 3; j++) begin
          if ((waiting[j] - last - 1 + CONTEXTS) % CONTEXTS < (waiting[i] - last - 1 + CONTEXTS) % CONTEXTS) served[i]++;
        end
      end

      @(posedge ports.clk);
      start = cycle + 1;
      queue_start(linking, 10, 1, start);
      queue_start(last, 12, 1, start + 1);
      queue_start(starting, 14, 0, start + 4);
      fork
        transfer_cycles(0, 3, port0);
        transfer_cycles(1, 3, port1);
      join
      report($sformatf("latency: loads of contexts %0d, %0d and %0d after context %0d's, served in cycles %0d, %0d and %0d",
                       linking, last, starting, last, 5 + served[0], 5 + served[1], 5 + served[2]));
      offsets = '{9, 10, 5 + served[0] + 2 + GRANT_TO_DATA};
      expect_cycles($sformatf("load order after context %0d, core_rd0", last), start, port0, offsets);
      offsets = '{10, 5 + 2 + GRANT_TO_DATA + (served[1] < served[2] ? served[1] : served[2]),
                  5 + 2 + GRANT_TO_DATA + (served[1] < served[2] ? served[2] : served[1])};
      expect_cycles($sformatf("load order after context %0d, core_rd1", last), start, port1, offsets);
      wait_quiet("load order");
    end
  endtask

  // Two read walks on one port take turns at every pick
  task automatic test_read_turns();
    report("latency: two read walks on core_rd0 take turns, one operand a cycle");
    program_descriptor(15, make('h4000, 4, 0, ENDPOINT_READ0, 8, 16));
    program_descriptor(16, make('h4480, 4, 0, ENDPOINT_READ0, 8, 16));
    for (int c = 0; c < CONTEXTS; c++) begin
      int other = (c + 1) % CONTEXTS;
      int seen[$];
      int start;
      @(posedge ports.clk);
      start = cycle + 1;
      captured[0].delete();
      captured_context[0].delete();
      capture_read[0] = 1;
      queue_start(c, 15, 1, start);
      queue_start(other, 16, 1, start + 1);
      transfer_cycles(0, 16, seen);
      capture_read[0] = 0;
      for (int i = 0; i < 16; i++) begin
        int expected = i % 2 == 0 ? c : other;
        if (i >= seen.size() || seen[i] != start + START_TO_GRANT + GRANT_TO_DATA + i || captured_context[0][i] != expected) begin
          error($sformatf("latency: turns of contexts %0d and %0d, operand %0d is not context %0d's in cycle %0d after the start", c, other, i, expected,
                          START_TO_GRANT + GRANT_TO_DATA + i));
          break;
        end
      end
      wait_quiet("read turns");
    end
  endtask

  // Read walks on the two core ports share every pick, for every ordered pair of contexts, and take slot 0 in
  // turn from the second pick on. Each walk's operands keep their cycles while the other port is stalled, with its
  // ready low in each of the two halves of the ready combinations.
  task automatic test_read_pairs();
    report("latency: read walks on both core ports share every pick, every ordered pair of contexts");
    program_descriptor(17, make('h4000, 4, 0, ENDPOINT_READ0, 16, 16));
    program_descriptor(18, make('h4480, 4, 0, ENDPOINT_READ1, 16, 16));
    program_descriptor(19, make('h4000, 4, 0, ENDPOINT_READ1, 16, 16));
    program_descriptor(20, make('h4480, 4, 0, ENDPOINT_READ0, 16, 16));
    for (int stalled = -1; stalled < 2; stalled++) begin
      for (int first = 0; first < CONTEXTS; first++) begin
        for (int second = 0; second < CONTEXTS; second++) begin
          int port0[$];
          int port1[$];
          int offsets0[$];
          int offsets1[$];
          int start;
          if (second == first) continue;
          for (int i = 0; i < 16; i++) begin
            offsets0.push_back(START_TO_GRANT + GRANT_TO_DATA + i);
            offsets1.push_back(START_TO_GRANT + GRANT_TO_DATA + 1 + i);
          end
          if (stalled >= 0) read_stall[stalled] = 1;
          @(posedge ports.clk);
          start = cycle + 1;
          queue_start(first, stalled == 0 ? 19 : 17, 1, start);
          queue_start(second, stalled == 0 ? 20 : 18, 1, start + 1);
          if (stalled < 0) begin
            fork
              transfer_cycles(0, 16, port0);
              transfer_cycles(1, 16, port1);
            join
            expect_cycles($sformatf("contexts %0d and %0d sharing picks, core_rd0", first, second), start, port0, offsets0);
            expect_cycles($sformatf("contexts %0d and %0d sharing picks, core_rd1", first, second), start, port1, offsets1);
          end else begin
            transfer_cycles(1 - stalled, 16, port0);
            expect_cycles($sformatf("contexts %0d and %0d sharing picks, core_rd%0d stalled", first, second, stalled), start, port0, offsets0);
            read_stall[stalled] = 0;
          end
          wait_quiet("read pairs");
        end
      end
    end
  endtask

  // The hold_pass_over case. A read stream and a run of one-element write walks in bank 6 pass over a waiting
  // write walk. Every grant in the bank shows as a gap between two read operands, of 2 cycles for none, 4 for a
  // full write and 5 for an element write. Each grant other than the waiting walk's own, from the pick at which
  // its data is present, passes it over, and the specification allows at most 3 passes before each of its grants.
  task automatic test_hold_bound();
    report("latency: hold_pass_over, a write walk waits behind a read stream and one-element writes in bank 6");
    program_descriptor(20, make('h4060, 4, 0, ENDPOINT_READ0, 40, 256));
    program_descriptor(21, make('h9860, 4, 1, ENDPOINT_WRITE, 4, 256));
    for (int i = 0; i < 8; i++) program_descriptor(22 + i, make('hA064 + 256 * i, 2, 1, ENDPOINT_WRITE, 1, 4));
    for (int arrangement = 0; arrangement < 2; arrangement++) begin
      int reader = 0;
      int writer = 1 + arrangement;
      int other = 2 - arrangement;
      int seen[$];
      int events[$];
      int kinds[$];
      int start;
      int eligible;
      int passes = 0;
      int most = 0;
      int writer_grants = 0;
      int writer_last = NO_CYCLE;
      int writer_walk;

      @(posedge ports.clk);
      start = cycle + 1;
      write_transfer_cycles[writer].delete();
      queue_start(reader, 20, 0, start);
      queue_start(writer, 21, 0, start + 1);
      fork
        transfer_cycles(0, 40, seen);
        for (int i = 0; i < 8; i++) begin
          start_walk(other, 22 + i);
          wait_done(other, 400);
        end
      join
      writer_walk = current_walk[writer] >= 0 ? current_walk[writer] : walks.size() - 1;
      for (int w = walks.size() - 1; w >= 0; w--) begin
        if (walks[w].context_id == writer && walks[w].start_cycle == start + 1) writer_walk = w;
      end
      wait_quiet("hold pass over");
      if (seen.size() != 40 || write_transfer_cycles[writer].size() == 0) begin
        error("hold_pass_over: the read stream or the write walk did not run");
        continue;
      end

      // list the grants in the bank: 0 read, 1 waiting write walk, 2 one-element write
      for (int i = 0; i < 40; i++) begin
        int grant = seen[i] - GRANT_TO_DATA;
        events.push_back(grant);
        kinds.push_back(0);
        if (i == 39) break;
        case (seen[i + 1] - seen[i])
          2: ;
          4: begin
            events.push_back(grant + 2);
            kinds.push_back(1);
          end
          5: begin
            events.push_back(grant + 2);
            kinds.push_back(2);
          end
          default: error($sformatf("hold_pass_over: read operands %0d cycles apart, which no grant sequence in one bank gives", seen[i + 1] - seen[i]));
        endcase
      end

      // count the passes before each grant of the waiting walk
      eligible = write_transfer_cycles[writer][0] + 1;
      foreach (events[i]) begin
        if (events[i] < eligible || writer_grants == 4) continue;
        if (kinds[i] == 1) begin
          writer_grants++;
          writer_last = events[i];
          if (passes > most) most = passes;
          if (passes > 3) error($sformatf("hold_pass_over: the write walk was passed over %0d times before its grant in cycle %0d", passes, events[i]));
          passes = 0;
        end else begin
          passes++;
        end
      end
      if (writer_grants != 4) error($sformatf("hold_pass_over: %0d of the write walk's 4 grants seen inside the read stream", writer_grants));
      else expect_done("hold_pass_over write walk", writer_walk, writer_last - walks[writer_walk].start_cycle);
      report($sformatf("latency: hold_pass_over with the write walk on context %0d, at most %0d passes before a grant", writer, most));
    end
    verify('h9800, 64, 0, 1);
    verify('hA000, 128, 0, 1);
  endtask

  // The read_rotation case. Two read walks on core_rd0 and one on core_rd1 each keep to four banks of their own,
  // so all three are eligible at every pick while they run. The model replays the picks from the first one, at
  // which only the first walk is ready, so the pointer that earlier walks left does not matter. Every operand of
  // core_rd0 must come from the replayed context and each walk must wait at most READ_WAIT_PICKS picks.
  task automatic test_read_rotation();
    int LENGTH = 32;
    report("latency: read_rotation, two read walks on core_rd0 and one on core_rd1, every arrangement of contexts");
    program_descriptor(30, make('h4000, 4, 0, ENDPOINT_READ0, 4, 16, LENGTH / 4, 256));
    program_descriptor(31, make('h4040, 4, 0, ENDPOINT_READ0, 4, 16, LENGTH / 4, 256));
    program_descriptor(32, make('h4080, 4, 0, ENDPOINT_READ1, 4, 16, LENGTH / 4, 256));
    for (int arrangement = 0; arrangement < 2 * CONTEXTS; arrangement++) begin
      int walk[3];
      int endpoint[3] = '{0, 0, 1};
      int granted[3] = '{0, 0, 0};
      int last_pick[3];
      int expected[$];
      int port0[$];
      int port1[$];
      int pointer = 0;
      int most = 0;
      int start;
      bit late = 0;
      bit reordered = 0;

      // place the walks in context order first, second, third, or with the core_rd1 walk between the others
      walk[0] = arrangement % CONTEXTS;
      walk[1] = (walk[0] + (arrangement < CONTEXTS ? 1 : 2)) % CONTEXTS;
      walk[2] = (walk[0] + (arrangement < CONTEXTS ? 2 : 1)) % CONTEXTS;

      // replay the picks
      @(posedge ports.clk);
      start = cycle + 1;
      for (int i = 0; i < 3; i++) last_pick[i] = start + i + START_TO_GRANT - 1;
      for (int pick = start + START_TO_GRANT; expected.size() < 2 * LENGTH; pick++) begin
        bit [CONTEXTS-1:0] ready = '0;
        int slot0 = -1;
        int slot1 = -1;
        for (int i = 0; i < 3; i++) begin
          if (pick >= start + i + START_TO_GRANT && granted[i] < LENGTH) ready[walk[i]] = 1;
        end
        for (int k = 0; k < CONTEXTS && slot0 < 0; k++) begin
          for (int i = 0; i < 3; i++) if (ready[walk[i]] && walk[i] == (pointer + k) % CONTEXTS) slot0 = i;
        end
        if (slot0 < 0) continue;
        for (int k = 1; k < CONTEXTS && slot1 < 0; k++) begin
          for (int i = 0; i < 3; i++) begin
            if (ready[walk[i]] && walk[i] == (walk[slot0] + k) % CONTEXTS && endpoint[i] != endpoint[slot0]) slot1 = i;
          end
        end
        pointer = model.read_pointer_after(pointer, walk[slot0], slot1 < 0 ? -1 : walk[slot1], ready);
        foreach (granted[i]) begin
          if (i == slot0 || i == slot1) begin
            granted[i]++;
            if (endpoint[i] == 0) expected.push_back(i);
          end
        end
      end

      // run the walks and take the operands in port order
      captured_context[0].delete();
      capture_read[0] = 1;
      queue_start(walk[0], 30, 1, start);
      queue_start(walk[1], 31, 1, start + 1);
      queue_start(walk[2], 32, 1, start + 2);
      fork
        transfer_cycles(0, 2 * LENGTH, port0);
        transfer_cycles(1, LENGTH, port1);
      join
      capture_read[0] = 0;
      wait_quiet("read rotation");

      // compare with the replay and measure each walk's longest wait
      if (port0.size() != 2 * LENGTH || port1.size() != LENGTH) begin
        error($sformatf("read_rotation: %0d and %0d operands on the two ports, expected %0d and %0d", port0.size(), port1.size(), 2 * LENGTH, LENGTH));
        continue;
      end
      foreach (port0[k]) begin
        int i = captured_context[0][k] == walk[0] ? 0 : 1;
        int wait_picks = port0[k] - GRANT_TO_DATA - last_pick[i] - 1;
        if (wait_picks > most) most = wait_picks;
        if (wait_picks > READ_WAIT_PICKS && !late) begin
          error($sformatf("read_rotation: context %0d on core_rd0 waited %0d picks while ready, beside contexts %0d and %0d; the bound is %0d",
                          walk[i], wait_picks, walk[1 - i], walk[2], READ_WAIT_PICKS));
          late = 1;
        end
        if (captured_context[0][k] != walk[expected[k]] && !reordered) begin
          error($sformatf("read_rotation: core_rd0 operand %0d is context %0d's, the replayed picks give context %0d's", k, captured_context[0][k], walk[expected[k]]));
          reordered = 1;
        end
        last_pick[i] = port0[k] - GRANT_TO_DATA;
      end
      foreach (port1[k]) begin
        if (port1[k] != start + 2 + START_TO_GRANT + GRANT_TO_DATA + k) begin
          error($sformatf("read_rotation: context %0d on core_rd1 missed a pick before its operand %0d", walk[2], k));
          break;
        end
      end
      report($sformatf("latency: read_rotation, contexts %0d and %0d on core_rd0 and %0d on core_rd1, longest wait %0d picks",
                       walk[0], walk[1], walk[2], most));
    end
  endtask

  // The read_share case. Two read walks on each core port keep to four banks of their own, so all four are
  // eligible at every pick while they run, and each walk must be granted at least once in every 2 picks, the
  // larger count of walks on one port. Three walks on one port, with the other port's ready held low, must take
  // turns in 3 picks, and their start order lets the pointer land on a context behind the one just granted. The
  // model replays the picks as in read_rotation, and every operand must come from the replayed context.
  task automatic test_read_share();
    int orders[3][4] = '{'{0, 0, 1, 1}, '{1, 1, 0, 0}, '{0, 1, 0, 1}};
    int endpoint[4];
    int walk[4];
    report("latency: read_share, two read walks on each core port, every arrangement of contexts");
    for (int arrangement = 0; arrangement < 3 * CONTEXTS; arrangement++) begin
      for (int i = 0; i < 4; i++) begin
        endpoint[i] = orders[arrangement / CONTEXTS][i];
        walk[i] = (arrangement % CONTEXTS + i) % CONTEXTS;
      end
      read_share_case(4, endpoint, walk, 2);
    end
    report("latency: read_share, three read walks on one core port with the other port stalled");
    for (int arrangement = 0; arrangement < 2 * CONTEXTS; arrangement++) begin
      int port = arrangement / CONTEXTS;
      int first = arrangement % CONTEXTS;
      endpoint = '{port, port, port, port};
      walk[0] = (first + CONTEXTS - 1) % CONTEXTS;
      walk[1] = first;
      walk[2] = (first + 2) % CONTEXTS;
      read_stall[1 - port] = 1;
      read_share_case(3, endpoint, walk, 3);
      read_stall[1 - port] = 0;
    end
  endtask

  // Run count walks of 24 operands from descriptors 36 to 39, started one cycle apart in walk order
  task automatic read_share_case(int count, int endpoint[4], int walk[4], int share);
    int LENGTH = 24;
    int index[4];
    int granted[4] = '{0, 0, 0, 0};
    int last_pick[4];
    int expected[2][$];
    int seen[2][$];
    int counts[4] = '{0, 0, 0, 0};
    int port_walks[2] = '{0, 0};
    int pointer = 0;
    int most = 0;
    int start;
    bit late = 0;
    bit reordered = 0;

    program_descriptor(36, make('h4000, 4, 0, ENDPOINT_READ0, 4, 16, LENGTH / 4, 256));
    program_descriptor(37, make('h4040, 4, 0, ENDPOINT_READ0, 4, 16, LENGTH / 4, 256));
    program_descriptor(38, make('h4080, 4, 0, ENDPOINT_READ1, 4, 16, LENGTH / 4, 256));
    program_descriptor(39, make('h40C0, 4, 0, ENDPOINT_READ1, 4, 16, LENGTH / 4, 256));
    program_descriptor(40, make('h4080, 4, 0, ENDPOINT_READ0, 4, 16, LENGTH / 4, 256));
    program_descriptor(41, make('h4000, 4, 0, ENDPOINT_READ1, 4, 16, LENGTH / 4, 256));

    // give each walk four banks of its own on its port
    for (int i = 0; i < count; i++) begin
      index[i] = 36 + 2 * endpoint[i] + port_walks[endpoint[i]];
      if (port_walks[endpoint[i]] == 2) index[i] = 40 + endpoint[i];
      port_walks[endpoint[i]]++;
    end

    // replay the picks
    @(posedge ports.clk);
    start = cycle + 1;
    for (int i = 0; i < count; i++) last_pick[i] = start + i + START_TO_GRANT - 1;
    for (int pick = start + START_TO_GRANT; expected[0].size() + expected[1].size() < count * LENGTH; pick++) begin
      bit [CONTEXTS-1:0] ready = '0;
      int slot0 = -1;
      int slot1 = -1;
      for (int i = 0; i < count; i++) begin
        if (pick >= start + i + START_TO_GRANT && granted[i] < LENGTH) ready[walk[i]] = 1;
      end
      for (int k = 0; k < CONTEXTS && slot0 < 0; k++) begin
        for (int i = 0; i < count; i++) if (ready[walk[i]] && walk[i] == (pointer + k) % CONTEXTS) slot0 = i;
      end
      if (slot0 < 0) continue;
      for (int k = 1; k < CONTEXTS && slot1 < 0; k++) begin
        for (int i = 0; i < count; i++) begin
          if (ready[walk[i]] && walk[i] == (walk[slot0] + k) % CONTEXTS && endpoint[i] != endpoint[slot0]) slot1 = i;
        end
      end
      pointer = model.read_pointer_after(pointer, walk[slot0], slot1 < 0 ? -1 : walk[slot1], ready);
      for (int i = 0; i < count; i++) begin
        if (i == slot0 || i == slot1) begin
          granted[i]++;
          expected[endpoint[i]].push_back(i);
        end
      end
    end

    // run the walks and take the operands in port order
    // The last walk can meet running walks at its first pick, so its first operand can come one pick late.
    captured_context[0].delete();
    captured_context[1].delete();
    capture_read = '{1, 1};
    for (int i = 0; i < count; i++) queue_start(walk[i], index[i], i < count - 1, start + i);
    fork
      transfer_cycles(0, expected[0].size(), seen[0]);
      transfer_cycles(1, expected[1].size(), seen[1]);
    join
    capture_read = '{0, 0};
    wait_quiet("read share");

    // compare with the replay and measure each walk's longest gap between grants
    for (int port = 0; port < 2; port++) begin
      if (seen[port].size() != expected[port].size()) begin
        error($sformatf("read_share: %0d operands on core_rd%0d, expected %0d", seen[port].size(), port, expected[port].size()));
        late = 1;
        continue;
      end
      foreach (seen[port][k]) begin
        int i = -1;
        int gap;
        for (int j = 0; j < count; j++) if (walk[j] == captured_context[port][k]) i = j;
        if (i < 0) begin
          error($sformatf("read_share: core_rd%0d operand %0d is context %0d's, which runs no walk here", port, k, captured_context[port][k]));
          break;
        end
        gap = seen[port][k] - GRANT_TO_DATA - last_pick[i];
        if (k < LENGTH) counts[i]++;
        if (gap > most) most = gap;
        if (gap > share && !late) begin
          error($sformatf("read_share: context %0d on core_rd%0d was granted %0d picks after its last grant, beside contexts %0d, %0d and %0d; the share is one in %0d",
                          walk[i], port, gap, walk[(i + 1) % 4], walk[(i + 2) % 4], walk[(i + 3) % 4], share));
          late = 1;
        end
        if (i != expected[port][k] && !reordered) begin
          error($sformatf("read_share: core_rd%0d operand %0d is context %0d's, the replayed picks give context %0d's", port, k, walk[i], walk[expected[port][k]]));
          reordered = 1;
        end
        last_pick[i] = seen[port][k] - GRANT_TO_DATA;
      end
    end
    report($sformatf("latency: read_share, contexts %0d %0d %0d %0d on ports %0d %0d %0d %0d, %0d %0d %0d %0d of the first %0d operands of each port, longest gap %0d picks",
                     walk[0], walk[1], walk[2], count > 3 ? walk[3] : -1, endpoint[0], endpoint[1], endpoint[2], count > 3 ? endpoint[3] : -1,
                     counts[0], counts[1], counts[2], counts[3], LENGTH, most));
  endtask

  // The write_rotation case. Two write walks of whole words take turns in bank 6 while a third walk of bytes
  // steps over the odd banks, so it is eligible in the picks at which bank 6 is busy and moves the write pointer
  // there. Each operand of the bytes walk carries 16 elements, so the bench keeps every walk's data present. A
  // grant of a bank 6 walk shows as a rise of its core_wr_ready bit in the next cycle, and two rises may be at
  // most WRITE_WAIT_PICKS + 1 cycles apart.
  task automatic test_write_rotation();
    int LENGTH = 32;
    report("latency: write_rotation, two write walks in bank 6 beside a walk over the odd banks, every arrangement of contexts");
    program_descriptor(33, make('hA060, 4, 1, ENDPOINT_WRITE, LENGTH, 256));
    program_descriptor(34, make('hC060, 4, 1, ENDPOINT_WRITE, LENGTH, 256));
    program_descriptor(35, make('hE010, 0, 1, ENDPOINT_WRITE, 8, 32, 12, 256));
    for (int arrangement = 0; arrangement < CONTEXTS; arrangement++) begin
      int mover = arrangement;
      int bank6[2];
      int most = 0;
      int start;

      bank6[0] = (mover + 1) % CONTEXTS;
      bank6[1] = (mover + 2) % CONTEXTS;
      write_ready_at.delete();
      record_write_ready = 1;
      @(posedge ports.clk);
      start = cycle + 1;
      queue_start(mover, 35, 1, start);
      queue_start(bank6[0], 33, 1, start + 1);
      queue_start(bank6[1], 34, 1, start + 2);
      cycles(4);
      wait_done(bank6[0], 2000);
      wait_done(bank6[1], 2000);
      record_write_ready = 0;
      wait_quiet("write rotation");

      // measure the gaps between grants of each bank 6 walk, from its second operand on
      foreach (bank6[i]) begin
        int context_id = bank6[i];
        int rises[$];
        int from;
        if (write_transfer_cycles[context_id].size() < 2) begin
          error($sformatf("write_rotation: context %0d took no operands", context_id));
          continue;
        end
        from = write_transfer_cycles[context_id][write_transfer_cycles[context_id].size() - LENGTH + 1];
        foreach (write_ready_at[at]) begin
          if (at > from && write_ready_at[at][context_id] && write_ready_at.exists(at - 1) && !write_ready_at[at - 1][context_id]) rises.push_back(at);
        end
        for (int k = 0; k < rises.size(); k++) begin
          int wait_picks = rises[k] - 1 - (k == 0 ? from : rises[k - 1] - 1) - 1;
          if (wait_picks > most) most = wait_picks;
          if (wait_picks > WRITE_WAIT_PICKS) begin
            error($sformatf("write_rotation: context %0d in bank 6 waited %0d picks with its data present, beside contexts %0d and %0d; the bound is %0d",
                            context_id, wait_picks, bank6[1 - i], mover, WRITE_WAIT_PICKS));
            break;
          end
        end
      end
      report($sformatf("latency: write_rotation, contexts %0d and %0d in bank 6 beside context %0d, longest wait %0d picks",
                       bank6[0], bank6[1], mover, most));
    end
    verify('hA000, 32, 0, 1);
  endtask

  // Long stalls on each core read port with packed operands
  task automatic test_stall();
    report("stall: filling 16 KiB");
    fill('h0000, 1024);
    program_descriptor(0, make('h0000, 0, 0, ENDPOINT_READ0, 64, 1, 8, 256));
    program_descriptor(1, make('h0804, 1, 0, ENDPOINT_READ1, 40, 6, 6, 512));
    program_descriptor(2, make('h1000, 2, 0, ENDPOINT_READ0, 256, 16));
    program_descriptor(3, make('h3FFC, 2, 0, ENDPOINT_READ1, 512, -4));
    program_descriptor(4, make('h2000, 3, 0, ENDPOINT_READ0, 128, 8));
    program_descriptor(5, make('h8000, 2, 1, ENDPOINT_WRITE, 300, 4));

    report("stall: core_rd0 stalled for 400 cycles");
    read_stall[0] = 1;
    for (int c = 0; c < 6; c++) start_walk(c, c);
    cycles(400);

    report("stall: core_rd1 stalled for 400 cycles");
    read_stall[0] = 0;
    read_stall[1] = 1;
    cycles(400);
    read_stall[1] = 0;

    report("stall: both ports ready in 30% of cycles");
    read_ready_percent = '{30, 30};
    write_percent = 50;
    wait_quiet("stall");
    read_ready_percent = '{100, 100};
    write_percent = 100;

    report("stall: both ports stalled with full return buffers");
    read_stall = '{1, 1};
    program_descriptor(6, make('h0100, 4, 0, ENDPOINT_READ0, 12, 16));
    program_descriptor(7, make('h0300, 0, 0, ENDPOINT_READ1, 160, 1));
    start_walk(0, 6);
    start_walk(1, 7);
    cycles(300);
    read_stall = '{0, 0};
    wait_quiet("stall full buffers");

    report("stall: every context on each port behind a stalled core");
    program_descriptor(8, make('h0400, 4, 0, ENDPOINT_READ0, 12, 16));
    program_descriptor(9, make('h0600, 1, 0, ENDPOINT_READ1, 100, 2));
    for (int c = 0; c < CONTEXTS; c++) begin
      read_stall = '{1, 1};
      start_walk(c, 8);
      start_walk((c + 1) % CONTEXTS, 9);
      cycles(60);
      read_stall = '{0, 0};
      wait_quiet("stall per context");
    end

    report("stall: core writes go on while both read ports and the egress link are full");
    program_descriptor(10, colored(make('h0800, 2, 0, ENDPOINT_FABRIC, 80, 4), 21));
    program_descriptor(11, make('h9000, 4, 1, ENDPOINT_WRITE, 4, 16));
    for (int c = 0; c < CONTEXTS; c++) begin
      read_stall = '{1, 1};
      neighbour_hold = 1;
      start_walk((c + 1) % CONTEXTS, 8);
      start_walk((c + 2) % CONTEXTS, 9);
      start_walk((c + 3) % CONTEXTS, 10);
      cycles(60);
      start_walk(c, 11);
      wait_done(c, 40);
      read_stall = '{0, 0};
      neighbour_hold = 0;
      wait_quiet("stall writes beside full endpoints");
    end

    test_endpoint_room();
    test_slot_search();

    report("stall: reading back the written region");
    verify('h8000, 75, 2, 3);
  endtask

  // Slot 1 is searched from the context after slot 0's while eligible contexts lie on both sides of it, under
  // each combination of the core read readies. The middle context takes slot 0 at the third pick, with the
  // lower one, started first, and the upper one as slot 1 candidates on the other port.
  task automatic test_slot_search();
    program_descriptor(16, make('h0000, 4, 0, ENDPOINT_READ0, 24, 16));
    program_descriptor(17, make('h1050, 4, 0, ENDPOINT_READ1, 24, 16));
    program_descriptor(18, make('h20A0, 4, 0, ENDPOINT_READ1, 24, 16));
    for (int middle = 1; middle < CONTEXTS - 1; middle++) begin
      for (int lower = 0; lower < middle; lower++) begin
        for (int combo = 0; combo < 3; combo++) begin
          int start;
          report($sformatf("stall: slot 1 beside context %0d, from contexts %0d and %0d, with core_rd0_ready %0d and core_rd1_ready %0d",
                           middle, lower, middle + 1, combo % 2, combo / 2));
          read_stall = '{combo % 2 == 0, combo / 2 == 0};
          @(posedge ports.clk);
          start = cycle + 1;
          queue_start(lower, 17, 0, start);
          queue_start(middle, 16, 0, start + 1);
          queue_start(middle + 1, 18, 0, start + 2);
          cycles(20);
          read_stall = '{0, 0};
          wait_quiet("stall slot search");
        end
      end
    end
  endtask

  // A full return buffer holds back only its own port, and full egress reservations only fabric reads
  task automatic test_endpoint_room();
    program_descriptor(12, colored(make('h0C00, 2, 0, ENDPOINT_FABRIC, 20, 4), 22));
    program_descriptor(13, make('h0A00, 4, 0, ENDPOINT_READ0, 3, 16));
    program_descriptor(14, make('h0B00, 4, 0, ENDPOINT_READ1, 3, 16));
    program_descriptor(15, colored(make('h1000, 2, 0, ENDPOINT_FABRIC, 200, 16), 23));
    for (int c = 0; c < CONTEXTS; c++) begin
      int filler = (c + 1) % CONTEXTS;

      report($sformatf("stall: context %0d reads to the fabric and core_rd0 while core_rd1 is full", c));
      read_stall[1] = 1;
      start_walk(filler, 9);
      cycles(40);
      start_walk(c, 12);
      wait_done(c, 100);
      start_walk(c, 13);
      wait_done(c, 100);
      read_stall[1] = 0;
      wait_quiet("stall room beside core_rd1");

      report($sformatf("stall: context %0d reads to the fabric and core_rd1 while core_rd0 is full", c));
      read_stall[0] = 1;
      start_walk(filler, 8);
      cycles(40);
      start_walk(c, 12);
      wait_done(c, 100);
      start_walk(c, 14);
      wait_done(c, 100);
      read_stall[0] = 0;
      wait_quiet("stall room beside core_rd0");

      report($sformatf("stall: context %0d reads to both core ports, and waits to read to the fabric, while the egress queue is full", c));
      neighbour_hold = 1;
      start_walk(filler, 15);
      cycles(250);
      if (neighbour_owed != QUEUE_ENTRIES || current_walk[filler] < 0) begin
        error($sformatf("stall: %0d wavelets sent and the fabric walk %s before the egress queue filled", neighbour_owed, current_walk[filler] < 0 ? "ended" : "runs"));
      end
      start_walk(c, 13);
      wait_done(c, 100);
      start_walk(c, 14);
      wait_done(c, 100);
      start_walk(c, 12);
      cycles(60);
      if (current_walk[c] < 0) error($sformatf("stall: context %0d read to the fabric past 64 reserved egress wavelets", c));
      neighbour_hold = 0;
      wait_quiet("stall room beside the egress queue");
    end
  endtask

  // Routed, unrouted and waiting wavelets, and egress credits
  task automatic test_fabric();
    report("fabric: filling the egress source rows");
    fill('h4000, 256);

    report("fabric: routing colors 3, 7 and 20, and 25 which has no entry");
    program_route(3, 1, 1);
    program_route(7, 1, 2);
    program_route(20, 1, 3);
    program_route(25, 1, 4);

    report("fabric: three ingress walks");
    sender_percent = 60;
    program_descriptor(1, make('h5000, 2, 1, ENDPOINT_FABRIC, 64, 4));
    program_descriptor(2, make('h57FF, 0, 1, ENDPOINT_FABRIC, 100, -1));
    program_descriptor(3, make('h5A00, 1, 1, ENDPOINT_FABRIC, 8, 2, 6, -32, 2, 256));
    start_walk(1, 1);
    start_walk(2, 2);
    start_walk(3, 3);
    wait_quiet("fabric ingress");
    sender_percent = 100;
    verify('h5000, 16, 2, 3);
    verify('h5700, 16, 2, 3);
    verify('h5800, 48, 2, 3);

    report("fabric: unrouted colors are discarded");
    program_route(8, 1, 15);
    send_unrouted(8, 2);
    send_unrouted(26, 5);
    send_unrouted(5, 3);
    send_unrouted(25, 2);
    wait_quiet("fabric unrouted");
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    clear_sticky(0, 1);
    expect_status_bit(STATUS_UNROUTED, 0, "UNROUTED");

    report("fabric: unrouted_discard, each unrouted color alone returns its credit and sets UNROUTED");
    program_route(10, 0, 2);
    for (int color = 24; color <= 33; color++) begin
      int sent = color < 32 ? color : color == 32 ? 8 : 10;
      send_unrouted(sent, 1);
      wait_quiet("fabric unrouted_discard alone");
      expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
      clear_sticky(0, 1);
      expect_status_bit(STATUS_UNROUTED, 0, "UNROUTED");
    end

    report("fabric: unrouted_discard, unrouted colors between the wavelets of a fabric write walk");
    for (int i = 0; i < 30; i++) begin
      int colors[10] = '{24, 8, 25, 26, 10, 27, 28, 29, 30, 31};
      presend(1, 1);
      if (i % 3 != 2) send_unrouted(colors[i % 10], 1 + i % 2);
    end
    program_descriptor(6, make('h5400, 2, 1, ENDPOINT_FABRIC, 30, 4));
    start_walk(1, 6);
    wait_quiet("fabric unrouted_discard mixed");
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    clear_sticky(0, 1);
    verify('h5400, 8, 2, 3);

    report("fabric: a route commit applies to wavelets queued behind a waiting head");
    program_route(13, 1, 1);
    program_route(14, 1, 2);
    program_route(15, 1, 3);
    presend(1, 1);
    for (int i = 0; i < 6; i++) begin
      send_unrouted(14, 1);
      presend(3, 1);
    end
    cycles(50);
    program_route(14, 0, 2);
    program_descriptor(17, make('h5480, 2, 1, ENDPOINT_FABRIC, 1, 4));
    program_descriptor(18, make('h54C0, 2, 1, ENDPOINT_FABRIC, 6, 4));
    start_walk(1, 17);
    start_walk(3, 18);
    wait_quiet("fabric route commit behind the head");
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    clear_sticky(0, 1);
    verify('h5480, 8, 2, 3);

    report("fabric: a route commit moves the waiting head wavelets to another context");
    program_route(16, 1, 5);
    presend(5, 3);
    cycles(50);
    if (sender_credits != QUEUE_ENTRIES - 3) error($sformatf("fabric: sender holds %0d credits while 3 wavelets wait", sender_credits));
    program_route(16, 1, 4);
    program_descriptor(19, make('h5500, 2, 1, ENDPOINT_FABRIC, 5, 4));
    start_walk(4, 19);
    wait_quiet("fabric route commit at the waiting head");
    expect_status_bit(STATUS_UNROUTED, 0, "UNROUTED");
    verify('h5500, 4, 2, 3);

    report("fabric: a route commit that clears the entry discards the waiting head wavelets");
    program_route(17, 1, 5);
    presend(5, 2);
    cycles(50);
    if (sender_credits != QUEUE_ENTRIES - 2) error($sformatf("fabric: sender holds %0d credits while 2 wavelets wait", sender_credits));
    program_route(17, 0, 5);
    wait_quiet("fabric route commit discarding the waiting head");
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    clear_sticky(0, 1);
    program_route(17, 1, 5);
    program_descriptor(20, make('h5540, 2, 1, ENDPOINT_FABRIC, 3, 4));
    start_walk(5, 20);
    wait_quiet("fabric walk after the discarded head");
    verify('h5540, 4, 2, 3);

    report("fabric: wavelets wait for a context that has no walk");
    program_route(9, 1, 4);
    presend(4, 20);
    program_descriptor(4, make('h5C00, 2, 1, ENDPOINT_FABRIC, 20, 4));
    program_descriptor(5, make('h5D00, 2, 1, ENDPOINT_FABRIC, 30, -4));
    start_walk(1, 5);
    cycles(300);
    if (sender_credits != QUEUE_ENTRIES - 50) error($sformatf("fabric: sender holds %0d credits while 50 wavelets wait", sender_credits));
    if (current_walk[1] < 0) error("fabric: a walk behind a waiting head wavelet ended");
    start_walk(4, 4);
    wait_quiet("fabric waiting head");
    expect_status_bit(STATUS_UNROUTED, 0, "UNROUTED");
    verify('h5C00, 16, 2, 3);
    verify('h5C80, 16, 2, 3);

    report("fabric: a full ingress queue");
    presend(4, 74);
    cycles(250);
    if (sender_credits != 0) error($sformatf("fabric: sender holds %0d credits with 74 wavelets waiting", sender_credits));
    program_descriptor(4, make('h5E00, 2, 1, ENDPOINT_FABRIC, 74, 4));
    start_walk(4, 4);
    wait_quiet("fabric full queue");
    verify('h5E00, 20, 2, 3);

    report("fabric: egress walks held back by the neighbour");
    program_descriptor(10, colored(make('h4000, 2, 0, ENDPOINT_FABRIC, 200, 4), 11));
    program_descriptor(11, colored(make('h4400, 0, 0, ENDPOINT_FABRIC, 100, -3), 12));
    neighbour_hold = 1;
    start_walk(5, 10);
    start_walk(0, 11);
    cycles(400);
    if (neighbour_owed != QUEUE_ENTRIES) error($sformatf("fabric: %0d wavelets sent on 64 credits", neighbour_owed));
    if (egress_credits != 0) error($sformatf("fabric: router still holds %0d egress credits", egress_credits));
    neighbour_hold = 0;
    neighbour_percent = 40;
    wait_quiet("fabric egress");
    neighbour_percent = 100;

    // With the neighbour holding every credit, 64 wavelets are sent and 64 more reserved, so a walk of 128 fabric
    // reads ends and one of 129 waits for its last grant.
    report("fabric: every context reserves exactly 64 egress places beyond the 64 credits");
    program_descriptor(15, colored(make('h4000, 2, 0, ENDPOINT_FABRIC, 2 * QUEUE_ENTRIES, 16), 16));
    program_descriptor(16, colored(make('h4000, 2, 0, ENDPOINT_FABRIC, 2 * QUEUE_ENTRIES + 1, 16), 16));
    for (int c = 0; c < CONTEXTS; c++) begin
      neighbour_hold = 1;
      start_walk(c, 15);
      wait_done(c, 300);
      if (neighbour_owed != QUEUE_ENTRIES) error($sformatf("fabric: context %0d sent %0d wavelets on 64 credits", c, neighbour_owed));
      neighbour_hold = 0;
      wait_quiet("fabric egress per context");
      neighbour_hold = 1;
      start_walk(c, 16);
      cycles(300);
      if (current_walk[c] < 0) error($sformatf("fabric: context %0d granted a fabric read with 64 wavelets reserved", c));
      neighbour_hold = 0;
      wait_quiet("fabric egress per context");
    end

    report("fabric: ingress, egress and core writes together");
    program_route(3, 1, 4);
    program_route(7, 0, 2);
    program_descriptor(12, make('h6000, 2, 1, ENDPOINT_FABRIC, 128, 4));
    program_descriptor(13, make('h6400, 4, 1, ENDPOINT_WRITE, 64, 16));
    program_descriptor(14, colored(make('h4800, 1, 0, ENDPOINT_FABRIC, 150, 2), 13));
    sender_percent = 80;
    neighbour_percent = 70;
    start_walk(4, 12);
    start_walk(0, 13);
    start_walk(2, 14);
    send_unrouted(7, 2);
    wait_quiet("fabric mixed");
    sender_percent = 100;
    neighbour_percent = 100;
    verify('h6000, 32, 1, 3);
    verify('h6400, 64, 1, 3);
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    if (egress_credits != QUEUE_ENTRIES) error($sformatf("fabric: router holds %0d egress credits at the end", egress_credits));

    test_hold_reroute();
  endtask

  // The hold_reroute case. A read walk R streams one bank on core_rd0 and a fabric write walk X of one element
  // waits in the same bank. One color-3 wavelet is sent for X at a chosen cycle after a ROUTE_COMMIT that moves
  // color 3 to Y. When it reaches X first, R's grant takes the bank and sets the hold, and when the route write then
  // comes before X's grant, the wavelet goes to Y and X is left without data. R must keep its operands coming. The
  // case runs in bank 5 and then in every other bank, because each bank keeps its own hold.
  task automatic test_hold_reroute();
    int send_at;

    report("fabric: hold_reroute, colors 3 and 7 to context 1, color 9 to context 4");
    program_route(7, 1, 1);
    program_route(9, 1, 4);
    program_descriptor(26, make('h8190, 0, 1, ENDPOINT_FABRIC, 1, 256));
    hold_reroute_bank(5, 64, 8, 240, 160, send_at);

    // Start each further bank's search one cycle below the last bracket. Its send cycles stay near the route
    // write, so a shorter R and window suffice.
    program_descriptor(27, make('h81A0, 0, 1, ENDPOINT_FABRIC, 1, 256));
    for (int bank = 0; bank < 16; bank++) begin
      if (bank != 5) hold_reroute_bank(bank, send_at - 1, 1, 120, 100, send_at);
    end
    verify('h8000, 16, 0, 2);
    verify('h8190, 2, 0, 2);
  endtask

  // Run hold_reroute in one bank. The route write's cycle is not seen at the ports, so the send cycle is moved
  // down in steps until X writes the wavelet and then up by one until Y takes it, and the first attempt that Y
  // takes had the hold set for X. X writes 'h8000 plus 16 times the bank, and Y writes in bank 9, or in bank 10
  // while X is in bank 9.
  task automatic hold_reroute_bank(int bank, int first_send, int step, int elements, int window, output int send_at);
    int reader = 0;
    int writer = 1;
    int other = 4;
    int attempts = 0;
    bit fine = 0;
    bit to_other;
    bit [31:0] value;
    int commit_edge;
    int seen[$];
    int longest;
    int previous;

    report($sformatf("fabric: hold_reroute in bank %0d, first send %0d cycles after the commit edge", bank, first_send));
    program_descriptor(24, make(16 * bank, 4, 0, ENDPOINT_READ0, 120, 256, elements / 120, 0));
    program_descriptor(25, make('h8000 + 16 * bank, 0, 1, ENDPOINT_FABRIC, 1, 256));
    send_at = first_send;

    while (attempts < 24) begin
      attempts++;
      value = random.next32();
      program_route(3, 1, writer);

      // start R, then X without data
      start_walk(reader, 24);
      cycles(20);
      ingress_ready[writer].push_back(value);
      start_walk(writer, 25);

      // post the route commit just after a ring_clk edge, and send the wavelet send_at cycles later
      begin
        bit [31:0] result;
        ring_wait(ring_post(1, REG_ROUTE_STAGE, {12'h0, 4'(other), 7'h0, 1'b1, 3'h0, 5'd3}), result);
      end
      @(negedge ports.ring_clk);
      #(1.0);
      commit_edge = cycle;
      void'(ring_post(1, REG_ROUTE_COMMIT, 0));
      fork
        transfer_cycles(0, window, seen, window);
        begin
          wavelet_t wavelet;
          cycles(send_at);
          wavelet.color = 5'd3;
          wavelet.data = value;
          wavelet.known = 4'hF;
          sender_queue.push_back(wavelet);
          sender_walk.push_back(-1);
        end
      join
      wait_not_busy();

      // hand the wavelet to Y if X did not write it, and send X a color-7 wavelet
      to_other = current_walk[writer] >= 0;
      if (to_other) begin
        wavelet_t wavelet;
        ingress_ready[other].push_back(value);
        start_walk(other, bank == 9 ? 27 : 26);
        wavelet.color = 5'd7;
        wavelet.data = value;
        wavelet.known = 4'hF;
        sender_queue.push_back(wavelet);
        sender_walk.push_back(-1);
      end
      wait_quiet("fabric hold_reroute");

      // find R's longest gap in the window
      longest = 0;
      previous = commit_edge;
      foreach (seen[i]) begin
        if (seen[i] - previous > longest) longest = seen[i] - previous;
        previous = seen[i];
      end
      if (commit_edge + window - previous > longest) longest = commit_edge + window - previous;
      report($sformatf("fabric: hold_reroute in bank %0d, wavelet sent %0d cycles after the commit edge, written by context %0d, R's longest gap %0d cycles",
                       bank, send_at, to_other ? other : writer, longest));
      if (longest > READ_WAIT_PICKS) begin
        error($sformatf("hold_reroute: R took no operand in bank %0d for %0d cycles with the wavelet sent %0d cycles after the commit edge",
                        bank, longest, send_at));
      end

      // Step down until X writes the wavelet, then up until Y takes it. A coarse search must start above the route
      // write, and a search by single cycles may start below it.
      if (!fine && attempts == 1 && !to_other && step > 1) begin
        error("hold_reroute: the first wavelet came before the route write, so the search cannot bracket it");
        break;
      end
      if (fine && to_other) break;
      if (!to_other) fine = 1;
      if (fine) send_at++;
      else send_at -= step;
      if (send_at < 0) begin
        error($sformatf("hold_reroute: no send cycle before the route write found in bank %0d", bank));
        break;
      end
    end
    if (!fine || !to_other) error($sformatf("hold_reroute: the route write was not bracketed in bank %0d in %0d attempts", bank, attempts));
    report($sformatf("fabric: hold_reroute in bank %0d, route write bracketed in %0d attempts", bank, attempts));
  endtask

  // Register map, responses and forwarding
  task automatic test_ring();
    bit [31:0] value;
    int id;
    int first;

    report("ring: identity and unused addresses");
    ring_read(REG_ID, value);
    for (int address = 'h009; address < 'h400; address += 'h0B3) ring_read(address, value);
    ring_read(REG_DESC_COMMIT, value);
    ring_read(REG_ROUTE_COMMIT, value);
    ring_read(REG_CONTROL_COMMIT, value);
    ring_write('h100, 32'hDEAD_BEEF);
    ring_read('h100, value);
    ring_write(REG_ID, 0);
    ring_read(REG_ID, value);
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    read_status(value);
    if (value != 0) error($sformatf("ring: STATUS is %08h on an idle router", value));

    report("ring: staging registers read back");
    for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(1, REG_DESC_WORD0 + k, random.next32());
    for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(0, REG_DESC_WORD0 + k, 0);
    ring_wait(id, value);
    ring_write(REG_ROUTE_STAGE, 32'h0005_0117);
    ring_read(REG_ROUTE_STAGE, value);

    report("ring: transactions for other nodes and responses pass through");
    ring_write(REG_DESC_WORD0 + 3, 32'h1234_5678, 5);
    ring_write(REG_DESC_WORD0 + 3, 32'h8765_4321, 63);
    ring_read(REG_DESC_WORD0 + 4, value, 1);
    ring_read(REG_ID, value, 62);
    ring_read(REG_DESC_WORD0 + 3, value);
    for (int i = 0; i < 24; i++) id = ring_post(i % 3 == 0, REG_DESC_WORD0 + i % 8, random.next32(), (i * 7) % 64);
    ring_wait(id, value);
    for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(0, REG_DESC_WORD0 + k, 0);
    ring_wait(id, value);

    report("ring: writes are ignored while BUSY");
    fill('h0000, 64);
    program_descriptor(10, make('h0000, 4, 0, ENDPOINT_READ0, 4, 16));
    begin
      descriptor d = make('h0200, 2, 0, ENDPOINT_READ1, 6, 4);
      bit [255:0] word = d.pack();
      for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(1, REG_DESC_WORD0 + k, word[32*k +: 32]);
      id = ring_post(1, REG_DESC_COMMIT, 10);
      first = ring_post(0, REG_STATUS, 0);
      id = ring_post(1, REG_DESC_WORD0, 32'hFFFF_FFFF);
      id = ring_post(1, REG_DESC_COMMIT, 11);
      id = ring_post(0, REG_STATUS, 0);
      ring_wait(id, value);
      if (!value[STATUS_BUSY] || !ring_result[first][STATUS_BUSY]) error("ring: STATUS.BUSY is clear in the cycles after a commit");
      wait_not_busy();
      ring_read(REG_DESC_WORD0, value);
      ring_write(REG_DESC_COMMIT, 11);
      wait_not_busy();
    end
    start_walk(3, 11);
    start_walk(2, 10);
    wait_quiet("ring descriptor");

    report("ring: STATUS shows the active contexts");
    program_descriptor(12, make('h0000, 0, 0, ENDPOINT_READ0, 1024, 1));
    read_stall[0] = 1;
    start_walk(CONTEXTS - 1, 12);
    expect_status_bit(STATUS_ACTIVE + CONTEXTS - 1, 1, "active");
    read_status(value);
    if (value[STATUS_ACTIVE +: CONTEXTS] != (1 << (CONTEXTS - 1))) error($sformatf("ring: STATUS active contexts %b", value[STATUS_ACTIVE +: CONTEXTS]));
    read_stall[0] = 0;
    wait_quiet("ring active");
    expect_status_bit(STATUS_ACTIVE + CONTEXTS - 1, 0, "active");

    report("ring: route staging and commit");
    program_route(2, 1, 3);
    program_descriptor(13, make('h0400, 2, 1, ENDPOINT_FABRIC, 16, 4));
    start_walk(3, 13);
    wait_quiet("ring route");
    verify('h0400, 4, 0, 1);
    ring_read(REG_ROUTE_STAGE, value);
  endtask

  // Tiled walks through links, and three walks that end in one pick
  task automatic test_links();
    int done_after[3];
    bit three_in_one_pick = 0;

    report("links: filling a 32 x 32 matrix of 32-bit elements");
    fill('h6000, 256);

    report("links: four 16 x 16 tiles through links");
    program_descriptor(10, linked(make('h6000, 2, 0, ENDPOINT_READ0, 16, 4, 16, 128), 11));
    program_descriptor(11, linked(make('h6040, 2, 0, ENDPOINT_READ0, 16, 4, 16, 128), 12));
    program_descriptor(12, linked(make('h6800, 2, 0, ENDPOINT_READ1, 16, 4, 16, 128), 13));
    program_descriptor(13, make('h6840, 2, 0, ENDPOINT_READ1, 16, 4, 16, 128));
    start_walk(2, 10);
    wait_quiet("links tiles");

    report("links: write, read back in the same walk, then send on the fabric");
    program_descriptor(20, linked(make('h7000, 1, 1, ENDPOINT_WRITE, 24, 2), 21));
    program_descriptor(21, linked(make('h7000, 1, 0, ENDPOINT_READ1, 24, 2), 22));
    program_descriptor(22, colored(make('h7000, 0, 0, ENDPOINT_FABRIC, 16, 1), 14));
    start_walk(3, 20);
    wait_quiet("links write then read");

    report("links: partial operands at every link");
    program_descriptor(30, linked(make('h6100, 2, 0, ENDPOINT_READ0, 5, 4), 31));
    program_descriptor(31, linked(make('h6200, 2, 0, ENDPOINT_READ0, 3, -8), 32));
    program_descriptor(32, make('h6301, 0, 0, ENDPOINT_READ1, 7, 3, 2, -64));
    start_walk(4, 30);
    start_walk(5, 32);
    wait_quiet("links partial operands");

    report("links: a start to a busy context waits for its done");
    program_descriptor(33, make('h6000, 4, 0, ENDPOINT_READ0, 200, 16));
    start_walk(1, 33);
    begin
      int first = current_walk[1];
      start_walk(1, 30);
      if (walks[current_walk[1]].start_cycle <= walks[first].done_cycle) error("links: a start was accepted before the done of the running walk");
    end
    wait_quiet("links busy start");

    report("links: three walks ending in one pick");
    fill('h9000, 64);
    program_descriptor(40, make('h9000, 4, 0, ENDPOINT_READ0, 9, 16));
    program_descriptor(41, make('h9180, 4, 0, ENDPOINT_READ1, 9, 16));
    program_descriptor(42, make('h9A50, 4, 1, ENDPOINT_WRITE, 1, 16));
    for (int offset = 0; offset < 6; offset++) begin
      int release_cycle;
      bit [3:0] reported = 0;
      read_stall = '{1, 1};
      write_hold = 1;
      start_walk(0, 40);
      start_walk(1, 41);
      start_walk(2, 42);
      cycles(40);
      write_hold = 0;
      cycles(offset);
      read_stall = '{0, 0};
      release_cycle = cycle;
      wait_quiet("links three ends");
      for (int c = 0; c < 3; c++) done_after[c] = done_seen_cycle[c] - release_cycle;
      report($sformatf("links: write offered %0d cycles early, dones %0d, %0d and %0d cycles after the read release",
                       offset, done_after[0], done_after[1], done_after[2]));
      for (int c = 0; c < 2; c++) begin
        if (done_after[c] < 1 || done_after[c] > CONTEXTS) error($sformatf("links: done of context %0d came %0d cycles after its last grant", c, done_after[c]));
      end
      for (int c = 0; c < 3; c++) begin
        if (done_after[c] >= 1 && done_after[c] <= 3) reported[done_after[c]] = 1;
      end
      if (reported == 4'b1110) three_in_one_pick = 1;
    end
    if (!three_in_one_pick) error("links: no offset made the three walks end in one pick");
    verify('h9A00, 16, 3, 4);
  endtask

  // Every kind of illegal descriptor
  task automatic test_illegal();
    descriptor bad[$];

    report("illegal: filling the rows behind the descriptors");
    fill('hA000, 192);
    program_descriptor(1, make('hA000, 4, 0, ENDPOINT_READ0, 4, 16));

    bad.push_back(make('hA000, 2, 0, ENDPOINT_READ0, 0, 4));
    bad.push_back(make('hA000, 2, 0, ENDPOINT_READ1, 4, 4, 1, 0, 1, 0, 1025, 0));
    bad.push_back(make('hA000, 2, 0, ENDPOINT_READ0, 4, 4, 2047, 0));
    bad.push_back(make('hA000, 2, 0, ENDPOINT_READ0, 4, 4, 1, 0, 0, 0));
    bad.push_back(make('hA000, 5, 0, ENDPOINT_READ0, 4, 16));
    bad.push_back(make('hA000, 6, 0, ENDPOINT_READ1, 4, 16));
    bad.push_back(make('hA000, 7, 1, ENDPOINT_WRITE, 4, 16));
    bad.push_back(make('hA002, 2, 0, ENDPOINT_READ0, 4, 4));
    bad.push_back(make('hA008, 4, 1, ENDPOINT_WRITE, 4, 16));
    bad.push_back(make('hA000, 1, 0, ENDPOINT_READ1, 4, 3));
    bad.push_back(make('hA000, 3, 1, ENDPOINT_WRITE, 4, 8, 2, 64, 2, 4));
    bad.push_back(make('hA000, 2, 0, ENDPOINT_FABRIC, 4, 4, 2, 16, 2, 16, 2, 2));
    bad.push_back(make('hA000, 2, 0, ENDPOINT_WRITE, 4, 4));
    bad.push_back(make('hA800, 2, 1, ENDPOINT_READ0, 4, 4));
    bad.push_back(make('hA800, 4, 1, ENDPOINT_READ1, 4, 16));
    bad.push_back(make('hA000, 3, 0, ENDPOINT_FABRIC, 4, 8));
    bad.push_back(make('hA800, 4, 1, ENDPOINT_FABRIC, 4, 16));

    foreach (bad[i]) begin
      report($sformatf("illegal: descriptor %0d, %s", i, bad[i].illegal_reason()));
      if (bad[i].illegal_reason() == "") error("illegal: the model takes a bad descriptor as legal");
      program_descriptor(10 + i, linked(bad[i], 1));
      start_walk(i % CONTEXTS, 10 + i);
      wait_quiet("illegal descriptor");
      expect_status_bit(STATUS_ILLEGAL, 1, "ILLEGAL");
      clear_sticky(1, 0);
      expect_status_bit(STATUS_ILLEGAL, 0, "ILLEGAL");
    end

    report("illegal: an illegal descriptor behind a link");
    program_descriptor(40, linked(make('hA100, 4, 0, ENDPOINT_READ1, 3, 16), 10));
    program_descriptor(41, linked(make('hA400, 2, 1, ENDPOINT_WRITE, 8, 4), 13));
    start_walk(3, 40);
    start_walk(4, 41);
    wait_quiet("illegal link");
    expect_status_bit(STATUS_ILLEGAL, 1, "ILLEGAL");

    report("illegal: clearing ILLEGAL leaves UNROUTED set");
    send_unrouted(31, 1);
    wait_quiet("illegal unrouted");
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    clear_sticky(1, 0);
    expect_status_bit(STATUS_ILLEGAL, 0, "ILLEGAL");
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    clear_sticky(0, 1);
    expect_status_bit(STATUS_UNROUTED, 0, "UNROUTED");

    report("illegal: memory behind the illegal writes is unchanged");
    verify('hA000, 192, 0, 1);
  endtask

  // Element sizes, negative strides, wrap and accesses to one row
  task automatic test_elements();
    report("elements: filling the low 8 KiB and the top 4 KiB");
    fill('h0000, 512);
    fill('hF000, 256);
    program_route(6, 1, 5);

    for (int type_code = 0; type_code <= 4; type_code++) begin
      int size = 1 << type_code;
      report($sformatf("elements: %0d-bit reads", 8 * size));
      program_descriptor(1, make('h0800, type_code, 0, type_code % 2, 5, -size, 3, size * 7, 2, -256, 2, 512));
      program_descriptor(2, make('hFFF0 - 8 * size, type_code, 0, 1 - type_code % 2, 12, size * 3, 2, 16));
      start_walk(0, 1);
      start_walk(1, 2);
      if (type_code <= 2) begin
        program_descriptor(4, colored(make('h1F00, type_code, 0, ENDPOINT_FABRIC, 6, -size, 3, -48), 17 + type_code));
        start_walk(3, 4);
      end
      wait_quiet("elements reads");

      report($sformatf("elements: %0d-bit writes", 8 * size));
      program_descriptor(3, make('h0010 + 16 * type_code, type_code, 1, ENDPOINT_WRITE, 9, -size * 5, 2, 4096));
      start_walk(2, 3);
      if (type_code <= 2) begin
        program_descriptor(5, make('h1800 + 64 * type_code, type_code, 1, ENDPOINT_FABRIC, 7, -size * 2, 2, 32));
        start_walk(5, 5);
      end
      wait_quiet("elements writes");
    end
    verify('h0000, 512, 0, 1);
    verify('hF000, 256, 0, 1);

    // Each walk moves every byte offset of every bank to every lane, as lane i0 takes offset i0 + i1.
    report("elements: all-zero and all-one rows, every byte offset to every lane through both read slots in every bank");
    program_descriptor(20, make('h3000, 0, 0, ENDPOINT_READ0, 16, 17, 16, 1, 16, 16));
    program_descriptor(21, make('h3080, 0, 0, ENDPOINT_READ1, 16, 17, 16, 1, 16, 16));
    for (int pattern = 1; pattern <= 2; pattern++) begin
      model.write_pattern = pattern;
      fill('h3000, 288);
      model.write_pattern = 0;
      // The walks take slot 0 in turn, and the one started later takes it at their first shared pick. A start two
      // cycles after the other gives the first walk one more pick alone, so each walk's even and odd elements
      // pass through slot 1 in one of the orders.
      for (int order = 0; order < 3; order++) begin
        start_walk(order % 2, order < 2 ? 20 : 21);
        if (order > 0) cycles(1);
        start_walk(1 - order % 2, order < 2 ? 21 : 20);
        wait_quiet("elements patterns");
      end
    end

    report("elements: all-zero and all-one element writes into every bank");
    program_descriptor(22, make('h5007, 0, 1, ENDPOINT_WRITE, 256, 17));
    for (int pattern = 1; pattern <= 2; pattern++) begin
      model.write_pattern = 3 - pattern;
      fill('h5000, 272);
      model.write_pattern = pattern;
      start_walk(2, 22);
      wait_quiet("elements pattern writes");
      model.write_pattern = 0;
      verify('h5000, 272, 0, 1);
    end

    report("elements: back-to-back element writes to one row");
    program_descriptor(10, make('h1200, 0, 1, ENDPOINT_WRITE, 16, 1));
    program_descriptor(11, make('h1210, 1, 1, ENDPOINT_WRITE, 8, 0));
    start_walk(2, 10);
    start_walk(3, 11);
    wait_quiet("elements one row");
    verify('h1200, 2, 0, 1);

    report("elements: two read walks on one row");
    program_descriptor(12, make('h1300, 2, 0, ENDPOINT_READ0, 8, 4));
    program_descriptor(13, make('h1300, 2, 0, ENDPOINT_READ1, 8, 4));
    start_walk(0, 12);
    start_walk(1, 13);
    wait_quiet("elements shared row");

    report("elements: reads after element writes in one walk");
    program_descriptor(14, linked(make('h1400, 0, 1, ENDPOINT_WRITE, 16, 1), 15));
    program_descriptor(15, linked(make('h1400, 0, 0, ENDPOINT_READ0, 16, 1), 16));
    program_descriptor(16, linked(make('h1400, 2, 1, ENDPOINT_WRITE, 4, 4), 17));
    program_descriptor(17, make('h1400, 4, 0, ENDPOINT_READ1, 1, 16));
    start_walk(4, 14);
    wait_quiet("elements write then read");

    // Two element writes take their bank at picks 4 and 7 after the start, the link loads in 8 and 9, and the
    // read of the row is granted in 10, the first pick at which the bank is free again.
    report("elements: element_write_then_read, two lanes of one row written back to back and read at once, every bank");
    for (int bank = 0; bank < 16; bank++) begin
      int seen[$];
      int offsets[$] = '{START_TO_GRANT + 7 + GRANT_TO_DATA};
      program_descriptor(18, linked(make('h1605 + 16 * bank, 0, 1, ENDPOINT_WRITE, 2, 1), 19));
      program_descriptor(19, make('h1600 + 16 * bank, 4, 0, ENDPOINT_READ0, 1, 16));
      fork
        start_walk(bank % CONTEXTS, 18, 1);
        transfer_cycles(0, 1, seen);
      join
      expect_cycles($sformatf("bank %0d element writes then read", bank), walks[walks.size() - 1].start_cycle, seen, offsets);
      wait_quiet("elements element_write_then_read");
    end
  endtask

  // Endless reads on both ports and the fabric, a core write and a fabric write
  task automatic start_traffic();
    program_descriptor(0, linked(make('h0000, 4, 0, ENDPOINT_READ0, 256, 16), 0));
    program_descriptor(1, linked(make('h1000, 2, 0, ENDPOINT_READ1, 512, 4), 1));
    program_descriptor(2, colored(linked(make('h0800, 2, 0, ENDPOINT_FABRIC, 256, 4), 2), 10));
    program_descriptor(3, make('h8000, 4, 1, ENDPOINT_WRITE, 1024, 16));
    program_descriptor(4, make('h9000, 2, 1, ENDPOINT_FABRIC, 100, 4));
    program_route(4, 1, 4);
    neighbour_hold = 0;
    neighbour_keep = 40;
    for (int c = 0; c < 5; c++) start_walk(c, c);
    cycles(150);
  endtask

  // Assert rst_n between clock edges, with a start, a write and a wavelet offered from inside the reset
  task automatic pulse_main_reset(int length, int context_id, int index, bit exact = 0);
    @(posedge ports.clk);
    #(clock_period * 0.3);
    report("rst_n asserted");
    ports.rst_n = 0;
    write_probe = 1;
    fork
      begin
        cycles(5);
        start_walk(context_id, index, exact);
      end
    join_none
    cycles(length);
    #(clock_period * 0.6);
    ports.rst_n = 1;
    report("rst_n released");
    send_unrouted(31, 1, 0);
    cycles(40);
    write_probe = 0;
  endtask

  // Egress credits, ingress credits and status after a reset of rst_n alone
  task automatic check_after_main_reset(string what);
    report($sformatf("%s: the neighbour still holds %0d wavelets", what, neighbour_owed));
    neighbour_hold = 1;
    neighbour_keep = 0;
    program_descriptor(20, colored(make('h0800, 2, 0, ENDPOINT_FABRIC, 100, 4), 11));
    start_walk(2, 20);
    cycles(300);
    if (neighbour_owed != QUEUE_ENTRIES) error($sformatf("%s: %0d egress wavelets outstanding after the reset, 64 allowed", what, neighbour_owed));
    neighbour_hold = 0;
    wait_quiet(what);
    if (sender_credits != QUEUE_ENTRIES) error($sformatf("%s: sender holds %0d credits", what, sender_credits));
    if (egress_credits != QUEUE_ENTRIES) error($sformatf("%s: router holds %0d egress credits", what, egress_credits));
    expect_status_bit(STATUS_MAIN_RESET, 0, "MAIN_RESET");
    expect_status_bit(STATUS_ILLEGAL, 0, "ILLEGAL");
    clear_sticky(0, 1);
    expect_status_bit(STATUS_UNROUTED, 0, "UNROUTED");
  endtask

  // Make the next commit leave the count at the given parity
  task automatic parity_before(int parity);
    if ((model.commits + 1) % 2 != parity) program_descriptor(50, make('h0000, 4, 0, ENDPOINT_READ0, 1, 16));
  endtask

  // Reset of rst_n alone in mid-traffic
  task automatic test_reset_main();
    bit [31:0] value;
    descriptor next;
    int id;

    report("reset_main: filling the read regions");
    fill('h0000, 512);

    report("reset_main: odd commit count, staging half rewritten, ingress queue holding 40");
    start_traffic();
    wait_done(4);
    program_route(5, 1, 5);
    presend(5, 40);
    parity_before(1);
    program_descriptor(9, make('h0140, 2, 0, ENDPOINT_READ1, 10, 4));
    next = make('h1F00, 0, 0, ENDPOINT_READ0, 30, 1);
    begin
      bit [255:0] word = next.pack();
      for (int k = 0; k < 4; k++) id = ring_post(1, REG_DESC_WORD0 + k, word[32*k +: 32]);
      ring_wait(id, value);
    end
    if (sender_credits != QUEUE_ENTRIES - 40) error($sformatf("reset_main: sender holds %0d credits before the reset", sender_credits));
    report("reset_main: egress_credit_in_reset, the neighbour keeps its credits until rst_n is low and returns them all in the reset");
    neighbour_hold = 1;
    fork
      pulse_main_reset(100, 5, 9);
      begin
        int owed;
        cycles(10);
        owed = neighbour_owed;
        neighbour_keep = 0;
        neighbour_hold = 0;
        send_unrouted(30, 6, 0);
        expect_status_bit(STATUS_MAIN_RESET, 1, "MAIN_RESET", 6);
        while (neighbour_owed > 0 && resetting()) @(posedge ports.clk);
        if (neighbour_owed > 0 || owed == 0) error($sformatf("reset_main: the neighbour returned %0d of %0d egress credits in the reset", owed - neighbour_owed, owed));
        else report($sformatf("reset_main: the neighbour returned %0d egress credits while rst_n was low", owed));
      end
    join
    if (wavelets_sent_in_reset == 0) error("reset_main: no wavelet was sent during the reset");
    check_after_main_reset("reset_main odd");

    report("reset_main: even commit count ending with a route, route staging rewritten, a core write walk started in release cycle 4");
    start_traffic();
    program_descriptor(8, make('h8400, 4, 1, ENDPOINT_WRITE, 4, 16));
    parity_before(0);
    program_route(5, 1, 5);
    ring_write(REG_ROUTE_STAGE, {12'h0, 4'(1), 7'h0, 1'b1, 3'h0, 5'(6)});
    presend(5, 30);
    cycles(50);
    pulse_main_reset(25, 5, 8, 1);
    if (first_start_after_release != RELEASE_CYCLES || first_write_after_release != RELEASE_CYCLES + START_TO_GRANT) begin
      error($sformatf("reset_main: core write walk started in release cycle %0d took its first operand in cycle %0d, expected %0d and %0d",
                      first_start_after_release, first_write_after_release, RELEASE_CYCLES, RELEASE_CYCLES + START_TO_GRANT));
    end
    send_unrouted(5, 3);
    send_unrouted(6, 3);
    cycles(200);
    if (sender_credits != QUEUE_ENTRIES) error($sformatf("reset_main: colors 5 and 6 still routed after the reset (%0d credits)", sender_credits));
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    check_after_main_reset("reset_main even");
    ring_read(REG_ROUTE_STAGE, value);

    report("reset_main: a commit sent while the main domain is in reset");
    program_descriptor(12, make('h01A0, 4, 0, ENDPOINT_READ0, 2, 16));
    next = make('h0180, 4, 0, ENDPOINT_READ1, 3, 16);
    fork
      pulse_main_reset(150, 5, 9);
      begin
        bit [255:0] word = next.pack();
        cycles(20);
        for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(1, REG_DESC_WORD0 + k, word[32*k +: 32]);
        id = ring_post(1, REG_DESC_COMMIT, 12);
        id = ring_post(0, REG_STATUS, 0);
        ring_wait(id, value);
        if (!value[STATUS_BUSY] || !value[STATUS_MAIN_RESET]) error($sformatf("reset_main: STATUS %08h in the reset with a commit pending", value));
      end
    join
    wait_not_busy();
    wait_quiet("reset_main walk after the reset");
    start_walk(3, 12);
    wait_quiet("reset_main pending commit");

    report("reset_main: a commit that the main domain has not yet seen at the reset");
    program_descriptor(13, make('h01C0, 4, 0, ENDPOINT_READ1, 2, 16));
    next = make('h01E0, 2, 0, ENDPOINT_READ0, 8, 4);
    begin
      bit [255:0] word = next.pack();
      for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(1, REG_DESC_WORD0 + k, word[32*k +: 32]);
      ring_wait(id, value);
      id = ring_post(1, REG_DESC_COMMIT, 13);
      while (!(ports.ring_in_valid && ports.ring_in_addr[9:0] == REG_DESC_COMMIT)) @(negedge ports.ring_clk);
      @(posedge ports.ring_clk);
      #(0.4);
      ports.rst_n = 0;
      report("rst_n asserted just after the commit left the ring node");
      cycles(30);
      #(clock_period * 0.6);
      ports.rst_n = 1;
      report("rst_n released");
      ring_wait(id, value);
    end
    wait_not_busy();
    start_walk(3, 13);
    wait_quiet("reset_main commit at the reset");
    start_walk(4, 12);
    wait_quiet("reset_main commit once");
    neighbour_keep = 0;
    verify('h0000, 512, 0, 1);
    test_credit_edges();
    test_writes_at_reset();
    test_release_wavelets();
    test_read_ahead_at_reset();
  endtask

  // The rst_n_credit_edges case. rst_n falls while owed credits are being returned, and the sender sends in
  // every cycle from release cycle 0 to 5.
  task automatic test_credit_edges();
    int returned;
    int first;
    report("reset_main: rst_n_credit_edges, owed credits returning at the fall and wavelets in release cycles 0 to 5");
    send_unrouted(27, 30, 0);
    while (sender_queue.size() > 0 || sender_credits < QUEUE_ENTRIES - 30 + 8) @(posedge ports.clk);
    returned = sender_credits - (QUEUE_ENTRIES - 30);
    @(posedge ports.clk);
    #(clock_period * 0.3);
    ports.rst_n = 0;
    report($sformatf("rst_n asserted with %0d of 30 credits returned", returned));
    cycles(20);
    ingress_sent_cycles.delete();
    send_unrouted(28, 6, 0);
    #(clock_period * 0.6);
    ports.rst_n = 1;
    report("rst_n released with six wavelets to send");
    cycles(10);
    first = ingress_sent_cycles.size() > 0 ? ingress_sent_cycles[0] - release_cycle0 : NO_CYCLE;
    if (ingress_sent_cycles.size() != 6 || first != 0 || ingress_sent_cycles[5] - ingress_sent_cycles[0] != 5) begin
      error($sformatf("reset_main: %0d wavelets sent from release cycle %0d, expected 6 from cycle 0", ingress_sent_cycles.size(), first));
    end
    wait_quiet("reset_main rst_n_credit_edges");
    clear_sticky(0, 1);
  endtask

  // Put one color-4 wavelet on the ingress link in the current cycle
  function automatic void send_release_wavelet(int release_cycle);
    wavelet_t wavelet;
    wavelet.color = 5'd4;
    wavelet.data = 32'hDEAD_0000 | 32'(release_cycle);
    wavelet.known = 4'hF;
    sender_queue.push_back(wavelet);
    sender_walk.push_back(-1);
  endfunction

  // The release_cycle_wavelet case. One color-4 wavelet is sent in release cycle k of rst_n, for k from 0 to 3,
  // with two wavelets waiting in the queue at the fall. Color 4 is either routed during the reset to a fabric
  // write walk that starts in cycle 4, or not routed at all. The wavelet must be flushed, so the three owed credits
  // come back in release cycles 4 to 6, the walk writes only its own two wavelets and UNROUTED stays clear.
  task automatic test_release_wavelets();
    bit [31:0] status;
    int release0;
    int id;
    sender_percent = 100;
    program_descriptor(30, make('hD000, 2, 1, ENDPOINT_FABRIC, 2, 4));
    for (int routed = 1; routed >= 0; routed--) begin
      for (int k = 0; k < RELEASE_CYCLES; k++) begin
        string route_case = routed ? "routed in the reset to a walk started in cycle 4" : "not routed";
        report($sformatf("reset_main: release_cycle_wavelet, a color-4 wavelet in release cycle %0d, color 4 %s", k, route_case));

        // queue two wavelets that wait for a walk
        program_route(5, 1, 5);
        presend(5, 2);
        while (sender_queue.size() > 0) @(posedge ports.clk);
        cycles(10);

        // route color 4 from inside the reset
        @(posedge ports.clk);
        #(clock_period * 0.3);
        ports.rst_n = 0;
        report("rst_n asserted with two wavelets waiting");
        cycles(5);
        if (routed) begin
          ingress_color[2] = 4;
          id = ring_post(1, REG_ROUTE_STAGE, {12'h0, 4'(2), 7'h0, 1'b1, 3'h0, 5'(4)});
          id = ring_post(1, REG_ROUTE_COMMIT, 0);
          ring_wait(id, status);
          queue_start(2, 30, 1);
        end
        cycles(10);

        // release, with the wavelet in cycle k
        ingress_sent_cycles.delete();
        ingress_credit_cycles.delete();
        @(posedge ports.clk);
        release0 = cycle;
        if (k == 0) send_release_wavelet(k);
        #(clock_period * 0.6);
        ports.rst_n = 1;
        report("rst_n released");
        if (k > 0) begin
          repeat (k) @(posedge ports.clk);
          send_release_wavelet(k);
        end
        cycles(24);

        // check the send, the start and the owed credits
        if (release_cycle0 != release0) error($sformatf("reset_main: release cycle 0 is %0d, expected %0d", release_cycle0, release0));
        if (ingress_sent_cycles.size() == 0 || ingress_sent_cycles[0] != release0 + k) begin
          error($sformatf("reset_main: the color-4 wavelet was not sent in release cycle %0d", k));
        end
        if (routed && first_start_after_release != RELEASE_CYCLES) begin
          error($sformatf("reset_main: the fabric write walk started in release cycle %0d", first_start_after_release));
        end
        for (int n = 0; n < 3; n++) begin
          int expected = release0 + RELEASE_CYCLES + n;
          if (ingress_credit_cycles.size() <= n || ingress_credit_cycles[n] != expected) begin
            error($sformatf("reset_main: owed credit %0d of 3 in release cycle %0d, expected %0d", n + 1,
                            ingress_credit_cycles.size() > n ? ingress_credit_cycles[n] - release0 : NO_CYCLE, expected - release0));
          end
        end
        if (!routed && ingress_credit_cycles.size() != 3) begin
          error($sformatf("reset_main: %0d credits returned after the release, expected the 3 owed", ingress_credit_cycles.size()));
        end
        report($sformatf("reset_main: %0d credits returned, the first three in release cycles %0d, %0d and %0d", ingress_credit_cycles.size(),
                         ingress_credit_cycles.size() > 0 ? ingress_credit_cycles[0] - release0 : NO_CYCLE,
                         ingress_credit_cycles.size() > 1 ? ingress_credit_cycles[1] - release0 : NO_CYCLE,
                         ingress_credit_cycles.size() > 2 ? ingress_credit_cycles[2] - release0 : NO_CYCLE));

        // check the written elements and UNROUTED
        wait_not_busy();
        wait_quiet("reset_main release_cycle_wavelet");
        if (routed) verify('hD000, 1, 0, 1);
        read_status(status);
        if (status[STATUS_UNROUTED]) error($sformatf("reset_main: UNROUTED set by the wavelet of release cycle %0d", k));
      end
    end
  endtask

  // The rst_n_read_ahead case. rst_n falls 1 to 5 cycles after the cycle in which one wavelet is sent into the empty
  // ingress queue, so that at one of these offsets the queue reads the wavelet ahead into the head slots in the last cycle before
  // the logic is in reset (cycle a+1 of the specification, Resets). The wavelet is flushed whatever the offset: the
  // sender gets exactly its one credit back, in release cycle 4, and UNROUTED stays clear, since no wavelet
  // reaches the head after the release.
  task automatic test_read_ahead_at_reset();
    bit [31:0] status;
    int release0;
    sender_percent = 100;
    for (int offset = 0; offset <= 4; offset++) begin
      report($sformatf("reset_main: rst_n_read_ahead, rst_n to fall %0d cycles after a wavelet is sent into the empty queue", offset + 1));
      wait_quiet("reset_main rst_n_read_ahead before the send");
      program_route(5, 1, 5);

      // one wavelet for a context with no walk, then the fall
      ingress_sent_cycles.delete();
      presend(5, 1);
      while (ingress_sent_cycles.size() == 0) @(posedge ports.clk);
      repeat (offset) @(posedge ports.clk);
      #(clock_period * 0.3);
      ports.rst_n = 0;
      report($sformatf("rst_n asserted %0d cycles after the send", cycle - ingress_sent_cycles[0]));
      cycles(10);

      // release, then count the credits
      ingress_credit_cycles.delete();
      @(posedge ports.clk);
      release0 = cycle;
      #(clock_period * 0.6);
      ports.rst_n = 1;
      report("rst_n released");
      cycles(24);
      if (ingress_credit_cycles.size() != 1 || ingress_credit_cycles[0] != release0 + RELEASE_CYCLES) begin
        error($sformatf("reset_main: %0d ingress credits after the release, the first in release cycle %0d, expected 1 in cycle %0d",
                        ingress_credit_cycles.size(), ingress_credit_cycles.size() > 0 ? ingress_credit_cycles[0] - release0 : NO_CYCLE,
                        RELEASE_CYCLES));
      end
      read_status(status);
      if (status[STATUS_UNROUTED]) error($sformatf("reset_main: UNROUTED set after a reset %0d cycles after the send", offset + 1));
      wait_quiet("reset_main rst_n_read_ahead");
    end
  endtask

  // Element writes in flight in partition 0 when rst_n falls each land whole or not at all, and the rest of
  // their rows keeps its value
  task automatic test_writes_at_reset();
    bit [31:0] previous[32];
    bit [31:0] written[32];
    int landed = 0;
    report("reset_main: element writes in flight in partition 0 at the fall land whole or not at all");
    fill('hC000, 128);
    program_descriptor(21, make('hC004, 2, 1, ENDPOINT_WRITE, 4, 16, 8, 256));
    program_descriptor(22, make('hC000, 4, 0, ENDPOINT_READ0, 4, 16, 8, 256));
    for (int k = 0; k < 32; k++) for (int b = 0; b < 4; b++) previous[k][8*b +: 8] = model.memory['hC004 + 256 * (k / 4) + 16 * (k % 4) + b];
    start_walk(0, 21, 1);
    for (int k = 0; k < 32; k++) for (int b = 0; b < 4; b++) written[k][8*b +: 8] = model.memory['hC004 + 256 * (k / 4) + 16 * (k % 4) + b];
    cycles(12);
    #(clock_period * 0.3);
    ports.rst_n = 0;
    report("rst_n asserted with the write walk half done");
    cycles(20);
    #(clock_period * 0.6);
    ports.rst_n = 1;
    report("rst_n released");
    cycles(10);

    captured[0].delete();
    capture_read[0] = 1;
    start_walk(1, 22);
    wait_quiet("reset_main writes at the reset");
    capture_read[0] = 0;
    if (captured[0].size() != 32) error($sformatf("reset_main: %0d of 32 rows read back", captured[0].size()));
    foreach (captured[0][k]) begin
      bit [31:0] element = captured[0][k][63:32];
      if (element == written[k]) landed++;
      else if (element != previous[k]) error($sformatf("reset_main: element %0d reads %08h, neither its old %08h nor its new %08h", k, element, previous[k], written[k]));
    end
    report($sformatf("reset_main: %0d of 32 element writes landed", landed));
  endtask

  // Assert ring_rst_n between ring clock edges
  task automatic pulse_ring_reset(int length);
    @(posedge ports.ring_clk);
    #(ring_period * 0.4);
    report("ring_rst_n asserted");
    ports.ring_rst_n = 0;
    repeat (length) @(posedge ports.ring_clk);
    #(ring_period * 0.7);
    ports.ring_rst_n = 1;
    report("ring_rst_n released");
  endtask

  // Reset of ring_rst_n alone in mid-traffic
  task automatic test_reset_ring();
    bit [31:0] value;
    int id;
    descriptor survivor = make('h0200, 4, 0, ENDPOINT_READ0, 8, 16);

    report("reset_ring: filling the read regions");
    fill('h0000, 512);
    program_route(0, 1, 3);

    for (int parity = 1; parity >= 0; parity--) begin
      report($sformatf("reset_ring: %s commit count, staging partly rewritten", parity ? "odd" : "even"));
      program_descriptor(5, make('h0000, 4, 0, ENDPOINT_READ0, 512, 16));
      program_descriptor(6, make('h0800, 1, 0, ENDPOINT_READ1, 600, 2));
      program_descriptor(7, colored(make('h1000, 2, 0, ENDPOINT_FABRIC, 300, 4), 15));
      program_descriptor(8, make('h8000, 4, 1, ENDPOINT_WRITE, 500, 16));
      program_descriptor(9, make('hB000, 2, 1, ENDPOINT_FABRIC, 200, 4));
      if ((model.commits + 1) % 2 != parity) program_descriptor(0, survivor);
      program_descriptor(0, survivor);
      for (int k = 0; k < 3; k++) id = ring_post(1, REG_DESC_WORD0 + k, random.next32());
      ring_wait(id, value);
      read_ready_percent = '{70, 70};
      start_walk(0, 5);
      start_walk(1, 6);
      start_walk(2, 7);
      start_walk(4, 8);
      start_walk(3, 9);
      cycles(50);
      fork
        pulse_ring_reset(12);
        begin
          repeat (5) @(posedge ports.ring_clk);
          id = ring_post(1, REG_DESC_WORD0 + 5, 32'hA5A5_A5A5);
          id = ring_post(0, REG_ID, 0);
          ring_wait(id, value);
          if (ring_outcome[id] != 2) error("reset_ring: a transaction during the reset was not dropped");
        end
      join
      begin
        int status_id[6];
        id = ring_post(1, REG_DESC_WORD0 + 5, 32'h5A5A_5A5A);
        for (int k = 0; k < 6; k++) status_id[k] = ring_post(0, REG_STATUS, 0);
        for (int k = 0; k < 6; k++) id = ring_post(1, REG_DESC_WORD0 + k, 32'h0100_0000 * k + 32'(ring_cycle));
        ring_wait(id, value);
        for (int k = 0; k < 2; k++) begin
          bit [31:0] status = ring_result.exists(status_id[k + 2]) ? ring_result[status_id[k + 2]] : 32'hFFFF_FFFF;
          if (!status[STATUS_MAIN_RESET] || status[STATUS_ILLEGAL] || status[STATUS_UNROUTED] || status[31:STATUS_ACTIVE] != 0) begin
            error($sformatf("reset_ring: STATUS %08h in the ring cycle %0d after the ring logic left reset", status, k));
          end
        end
      end
      for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(0, REG_DESC_WORD0 + k, 0);
      ring_wait(id, value);
      wait_quiet("reset_ring traffic");
      read_ready_percent = '{100, 100};
      read_status(value);
      if (value[STATUS_BUSY]) error("reset_ring: BUSY set with no commit");

      report("reset_ring: descriptor 0 and the route of color 0 survive");
      start_walk(5, 0);
      program_descriptor(10, make('hA000, 2, 1, ENDPOINT_FABRIC, 32, 4));
      start_walk(3, 10);
      wait_quiet("reset_ring survivors");
      verify('hA000, 8, 0, 1);
    end

    report("reset_ring: a commit pending at the reset");
    program_descriptor(14, make('h0340, 2, 0, ENDPOINT_READ0, 5, 4));
    begin
      bit [255:0] word = make('h0300, 4, 0, ENDPOINT_READ1, 5, 16).pack();
      for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(1, REG_DESC_WORD0 + k, word[32*k +: 32]);
      id = ring_post(1, REG_DESC_COMMIT, 14);
      ring_wait(id, value);
      #(ring_period * 0.3);
      ports.ring_rst_n = 0;
      report("ring_rst_n asserted with a commit pending");
      repeat (10) @(posedge ports.ring_clk);
      #(ring_period * 0.5);
      ports.ring_rst_n = 1;
      report("ring_rst_n released");
      repeat (8) @(posedge ports.ring_clk);
    end
    wait_not_busy();
    start_walk(5, 14);
    wait_quiet("reset_ring pending commit");

    report("reset_ring: the finished commit is not repeated");
    for (int k = 0; k < 4; k++) id = ring_post(1, REG_DESC_WORD0 + k, random.next32());
    ring_wait(id, value);
    pulse_ring_reset(6);
    repeat (8) @(posedge ports.ring_clk);
    read_status(value);
    if (value[STATUS_BUSY]) error("reset_ring: BUSY set after the reset with no commit");
    start_walk(5, 14);
    wait_quiet("reset_ring commit once");
    verify('h8000, 500, 0, 1);
    test_combined_reset();
  endtask

  // Pulse rst_n low across a number of clock edges. A pulse between two edges still asserts the reset
  // synchroniser, so the bench takes its cycle as both the fall and release cycle 0.
  task automatic short_main_pulse(int edges);
    @(posedge ports.clk);
    #(clock_period * 0.3);
    ports.rst_n = 0;
    if (edges == 0) begin
      #(clock_period * 0.3);
      ports.rst_n = 1;
      reset_fall = cycle;
      release_cycle0 = cycle;
      after_release = 1;
      first_start_after_release = NO_CYCLE;
      first_write_after_release = NO_CYCLE;
      first_credit_after_release = NO_CYCLE;
      report("rst_n pulsed low between two edges");
      return;
    end
    report($sformatf("rst_n asserted across %0d edges", edges));
    cycles(edges);
    #(clock_period * 0.6);
    ports.rst_n = 1;
    report("rst_n released");
  endtask

  // Release ring_rst_n after some ring cycles and wait until the ring accepts transactions
  task automatic release_ring(int length);
    repeat (length) @(posedge ports.ring_clk);
    #(ring_period * 0.7);
    ports.ring_rst_n = 1;
    report("ring_rst_n released");
    repeat (RELEASE_CYCLES + 2) @(posedge ports.ring_clk);
  endtask

  task automatic expect_not_busy(string what);
    bit [31:0] value;
    read_status_forwarded(value);
    if (value[STATUS_BUSY]) error($sformatf("%s: STATUS.BUSY is set after the combined reset", what));
  endtask

  // Resets of both domains that overlap for less than a ring_clk cycle
  task automatic test_combined_reset();
    bit [31:0] value;
    bit [255:0] kept;
    int id;

    report("reset_ring: combined_reset_short_overlap, a descriptor commit pending when ring_rst_n falls, 2 cycles before rst_n rises");
    fill('h0000, 64);
    program_descriptor(0, make('h0200, 4, 0, ENDPOINT_READ0, 8, 16));
    program_descriptor(20, make('h0280, 4, 0, ENDPOINT_READ1, 8, 16));
    kept = model.store[20];
    @(posedge ports.clk);
    #(clock_period * 0.3);
    ports.rst_n = 0;
    report("rst_n asserted");
    cycles(10);
    begin
      bit [255:0] word = make('h0300, 2, 0, ENDPOINT_READ1, 6, 4).pack();
      for (int k = 0; k < STAGING_WORDS; k++) id = ring_post(1, REG_DESC_WORD0 + k, word[32*k +: 32]);
      id = ring_post(1, REG_DESC_COMMIT, 20);
      id = ring_post(0, REG_STATUS, 0);
      ring_wait(id, value);
      if (!value[STATUS_BUSY]) error("reset_ring: STATUS.BUSY clear with a commit pending in the main reset");
    end
    @(posedge ports.ring_clk);
    #(ring_period * 0.4);
    ports.ring_rst_n = 0;
    report("ring_rst_n asserted with the commit pending");
    cycles(2);
    #(clock_period * 0.6);
    ports.rst_n = 1;
    report("rst_n released 2 cycles later");
    combined_reset_taken();
    model.store[20] = kept;
    queue_start(3, 0, 1);
    release_ring(5);
    expect_not_busy("combined_reset_short_overlap with a commit pending");
    start_walk(4, 20);
    wait_quiet("reset_ring dropped commit");

    report("reset_ring: combined_reset_short_overlap, an odd number of commits done, rst_n low for 2 cycles inside ring_rst_n");
    parity_before(1);
    program_route(12, 1, 2);
    @(posedge ports.ring_clk);
    #(ring_period * 0.4);
    ports.ring_rst_n = 0;
    report("ring_rst_n asserted");
    repeat (3) @(posedge ports.ring_clk);
    short_main_pulse(2);
    combined_reset_taken();
    queue_start(3, 0, 1);
    release_ring(3);
    expect_not_busy("combined_reset_short_overlap after an odd number of commits");
    wait_quiet("reset_ring walk after the combined reset");
    send_unrouted(12, 3);
    wait_quiet("reset_ring route cleared");
    expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
    clear_sticky(0, 1);

    program_descriptor(21, make('hC000, 2, 1, ENDPOINT_FABRIC, 70, 4));
    for (int edges = 2; edges >= 0; edges--) begin
      report($sformatf("reset_ring: combined_reset_queue_full, 40 wavelets queued, rst_n low across %0d edges inside ring_rst_n", edges));
      program_route(5, 1, 5);
      presend(5, 40);
      while (sender_queue.size() > 0) @(posedge ports.clk);
      cycles(20);
      if (sender_credits != QUEUE_ENTRIES - 40) error($sformatf("reset_ring: sender holds %0d credits with 40 wavelets queued", sender_credits));
      @(posedge ports.ring_clk);
      #(ring_period * 0.4);
      ports.ring_rst_n = 0;
      report("ring_rst_n asserted");
      repeat (3) @(posedge ports.ring_clk);
      short_main_pulse(edges);
      combined_reset_taken();
      release_ring(3);
      program_route(5, 1, 5);
      presend(5, 70);
      cycles(200);
      if (sender_credits != 0 || sender_queue.size() != 6) begin
        error($sformatf("reset_ring: %0d credits and %0d wavelets left after filling the flushed queue", sender_credits, sender_queue.size()));
      end
      start_walk(5, 21);
      wait_quiet("reset_ring combined_reset_queue_full");
      verify('hC000, 18, 0, 1);
    end
  endtask

  // A legal descriptor whose walk stays inside one 4 KiB region
  function automatic descriptor random_descriptor(int region);
    descriptor d = new();
    int size;
    int low;
    int high;
    d.write = random.chance(40);
    if (d.write) d.endpoint = random.chance(60) ? 2'(ENDPOINT_WRITE) : 2'(ENDPOINT_FABRIC);
    else d.endpoint = random.chance(70) ? 2'(random.below(2)) : 2'(ENDPOINT_FABRIC);
    d.element_type = 3'(d.endpoint == ENDPOINT_FABRIC ? random.below(3) : random.below(5));
    size = d.element_bytes();
    for (int k = 0; k < 4; k++) begin
      // Draw an outer length above 8 now and then, so that every index bit of the outer dimensions toggles
      if (k == 0) d.length[k] = 11'(random.between(1, 24));
      else if (random.chance(10)) d.length[k] = 11'(random.between(9, 16));
      else d.length[k] = 11'(random.chance(40) ? random.between(1, 4) : 1);
      d.stride[k] = 16'(random.between(-12, 12) * size * (random.chance(30) ? 16 : 1));
    end
    forever begin
      low = 0;
      high = 0;
      for (int k = 0; k < 4; k++) begin
        int reach = (int'(d.length[k]) - 1) * int'($signed(d.stride[k]));
        if (reach < 0) low += reach;
        else high += reach;
      end
      if (high - low + size <= 4096 && d.length[0] * d.length[1] * d.length[2] * d.length[3] <= 384) break;
      for (int k = 0; k < 4; k++) begin
        if (d.length[k] > 1) begin
          d.length[k] = d.length[k] / 2;
          break;
        end
      end
    end
    d.base = 16'(region - low + size * random.below((4096 - (high - low + size)) / size + 1));
    return d;
  endfunction

  // Random walks on disjoint regions
  task automatic test_random();
    int rounds = 40;
    void'($value$plusargs("rounds=%d", rounds));
    report("random: filling the whole memory");
    fill('h0000, 4096, CONTEXTS - 1);
    for (int round = 0; round < rounds; round++) begin
      int regions[16];
      report($sformatf("random: round %0d", round));
      for (int r = 0; r < 16; r++) regions[r] = r;
      for (int r = 15; r > 0; r--) begin
        int other = random.below(r + 1);
        int keep = regions[r];
        regions[r] = regions[other];
        regions[other] = keep;
      end
      read_ready_percent[0] = random.between(20, 100);
      read_ready_percent[1] = random.between(20, 100);
      write_percent = random.between(30, 100);
      sender_percent = random.between(30, 100);
      neighbour_percent = random.between(30, 100);
      for (int c = 0; c < CONTEXTS; c++) begin
        descriptor d = random_descriptor(regions[c % 16] * 4096);
        if (d.write && d.endpoint == ENDPOINT_FABRIC) program_route(c, 1, c);
        if (!d.write && d.endpoint == ENDPOINT_FABRIC) d.color = 5'(c + 8);
        report($sformatf("random: context %0d, %s", c, d.show()));
        program_descriptor(c, d);
      end
      for (int c = 0; c < CONTEXTS; c++) start_walk(c, c);
      if (random.chance(30)) send_unrouted(random.between(24, 31), random.between(1, 4));
      wait_quiet("random");
      if (model.unrouted) begin
        expect_status_bit(STATUS_UNROUTED, 1, "UNROUTED");
        clear_sticky(0, 1);
      end
    end
    read_ready_percent = '{100, 100};
    write_percent = 100;
    sender_percent = 100;
    neighbour_percent = 100;
    verify('h0000, 4096, 0, 1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "latency": test_latency();
      "stall": test_stall();
      "fabric": test_fabric();
      "ring": test_ring();
      "links": test_links();
      "illegal": test_illegal();
      "elements": test_elements();
      "reset_main": test_reset_main();
      "reset_ring": test_reset_ring();
      "random": test_random();
      default: error($sformatf("no test named %s", test_name));
    endcase
    report("checking that nothing is left over");
    wait_quiet("end of test");
    if (model.busy) error("a ring commit is still pending at the end");
  endtask
