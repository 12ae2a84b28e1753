ECO revision of Gossamer-SAR: while the ingress queue holds INGRESS_PRIORITY_LEVEL (48) wavelets or more, the
write picker grants the fabric write walk of the ingress head ahead of core writes, and a pick that grants that
walk at that level ends every bank hold, because the core writes that it passes over cannot be granted. The fabric
port registers the level flag, the scheduler ranks that walk first in its write order and clears the holds behind
its grant, the reference loop gets the same rules in their plain form, the write pointer keeps the base revision's
rule, and the fabric run of the testbench checks the write picks against the model, the wait of a core write in
the ingress walk's bank from the pick at which the level falls below 48, and the reads of a bank that a passed-over
core write shares. Apply with patch -p1 to a copy of the sources (scripts/eco_copy.sh).

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -364,7 +364,17 @@
 
 In the ECO revision the write picker also follows this rule: while the ingress queue holds 48 or more wavelets
 (``INGRESS_PRIORITY_LEVEL``), the next write grant goes to the ingress stream, which is the fabric write walk bound
-to the head wavelet's color, ahead of core writes. The base revision has no such priority.
+to the head wavelet's color, ahead of core writes. At a pick at which the ingress walk is not eligible, the write
+slot is picked as in the base revision. The level is taken at the start of the pick's cycle, so the pick of cycle n
+counts the wavelets that arrived on the ingress link in cycle n-2 or earlier, less those that left the queue before
+cycle n. The write pointer then moves by the base revision's rule, so it stops at the first ready context that
+comes before the ingress walk, if there is one. While the level is at or above 48, a core write has no wait bound,
+because the ingress walk takes every write pick at which it is eligible and its bank at every pick at which that
+bank is free. The bound of 29 picks for a core write counts from the pick at which the level falls below 48, and
+starts again if the level comes back to 48. A pick at which the level is at or above 48 and the write grant goes to
+the ingress walk ends every hold and sets none, so no bank is held at the next pick. A core write that the ingress
+walk passes over cannot be granted at that pick, and a hold for it would keep reads off its bank for as long as the
+level stays up. The base revision has no such priority.
 
 Pointer moves and wait bounds
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
diff -ruN a/rtl/fabric_port.sv b/rtl/fabric_port.sv
--- a/rtl/fabric_port.sv
+++ b/rtl/fabric_port.sv
@@ -29,7 +29,7 @@
   output logic [CTX_W-1:0] ingress_head_context,
   output logic [31:0]      ingress_head_data,
   input  logic             ingress_pop,
-  output logic [6:0]       ingress_count,
+  output logic             ingress_priority,
 
   input  logic             egress_push,
   input  logic [31:0]      egress_data,
@@ -92,6 +92,7 @@
   logic [31:0]      settled_data [SLOTS];
   logic        discard;
   logic        pop_any;
+  logic [6:0]  ingress_count;
   logic [6:0]  count_after_write;
   logic [6:0]  count_settled;
 
@@ -282,9 +283,10 @@
   end
 
   // Select on the pop in a kept module, so that synthesis cannot fold the late pop into the slot and count
-  // logic. The count after a pop is prepared here as well.
+  // logic. The count after a pop is prepared here as well, and so is the priority level of the next pick, which
+  // is compared on both counts so that the flag adds nothing behind the pop.
   localparam int SLOT_W = 2 + CTX_W + 5 + 32;
-  localparam int POP_W = SLOTS * SLOT_W + 7;
+  localparam int POP_W = SLOTS * SLOT_W + 8;
 
   logic [1:0][POP_W-1:0] pop_option;
   logic [POP_W-1:0]      pop_selected;
@@ -296,8 +298,8 @@
       pop_option[1][index*SLOT_W +: SLOT_W] = {popped_valid[index], popped_routed[index], popped_context[index],
                                                popped_color[index], popped_data[index]};
     end
-    pop_option[0][POP_W-1 -: 7] = count_settled;
-    pop_option[1][POP_W-1 -: 7] = count_after_write - 7'd1;
+    pop_option[0][POP_W-1 -: 8] = {count_settled >= 7'(INGRESS_PRIORITY_LEVEL), count_settled};
+    pop_option[1][POP_W-1 -: 8] = {count_after_write > 7'(INGRESS_PRIORITY_LEVEL), count_after_write - 7'd1};
   end
 
   late_select #(.WIDTH(POP_W), .CHOICES(2)) u_pop_select (
@@ -330,8 +332,9 @@
   always_ff @(posedge clk) begin
     if (srst) begin
       ingress_count <= '0;
+      ingress_priority <= 1'b0;
     end else begin
-      ingress_count <= pop_selected[POP_W-1 -: 7];
+      {ingress_priority, ingress_count} <= pop_selected[POP_W-1 -: 8];
     end
   end
 
diff -ruN a/rtl/gossamer.sv b/rtl/gossamer.sv
--- a/rtl/gossamer.sv
+++ b/rtl/gossamer.sv
@@ -155,10 +155,7 @@
   logic             egress_push;
   logic [31:0]      egress_data;
   logic [4:0]       egress_color;
-  // Keep the ingress fill level for the write priority of the late change.
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [6:0]       ingress_count;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic             ingress_priority;
 
   // requests to the partitions
   logic [7:0]         req_read0_valid;
@@ -403,6 +400,7 @@
     .ingress_head_routed  (ingress_head_routed),
     .ingress_head_context (ingress_head_context),
     .ingress_pop          (ingress_pop),
+    .ingress_priority     (ingress_priority),
     .egress_sent          (egress_sent),
     .status_active        (status_active),
     .status_illegal       (status_illegal),
@@ -816,7 +814,7 @@
     .ingress_head_context(ingress_head_context),
     .ingress_head_data   (ingress_head_data),
     .ingress_pop         (ingress_pop),
-    .ingress_count       (ingress_count),
+    .ingress_priority    (ingress_priority),
     .egress_push         (egress_push),
     .egress_data         (egress_data),
     .egress_color        (egress_color),
diff -ruN a/rtl/reference/stream_scheduler.sv b/rtl/reference/stream_scheduler.sv
--- a/rtl/reference/stream_scheduler.sv
+++ b/rtl/reference/stream_scheduler.sv
@@ -30,6 +30,7 @@
   input  logic                          ingress_head_routed,
   input  logic [CTX_W-1:0]              ingress_head_context,
   output logic                          ingress_pop,
+  input  logic                          ingress_priority,
   input  logic                          egress_sent,
 
   // status
@@ -189,6 +190,8 @@
   logic [CONTEXTS-1:0]                  write_candidate;
   logic [CONTEXTS-1:0]                  write_bank_taken;
   logic [CONTEXTS-1:0]                  write_eligible;
+  logic [CONTEXTS-1:0]                  round_robin_grant;
+  logic [CONTEXTS-1:0]                  ingress_eligible;
   logic [BANKS-1:0]                     read_bank;
 
   assign read_bank = read0_bank | read1_bank;
@@ -212,7 +215,7 @@
   round_robin_picker #(.WIDTH(CONTEXTS)) u_write_picker (
     .request (write_eligible),
     .token   (write_token),
-    .grant   (write_grant)
+    .grant   (round_robin_grant)
   );
 
   // find the first ready write context, which the pointer does not pass
@@ -224,6 +227,15 @@
     .grant   (write_first_ready)
   );
 
+  // grant the ingress walk first while the queue is at or above its priority level
+  always_comb begin
+    for (int c = 0; c < CONTEXTS; c++) begin
+      ingress_eligible[c] = ingress_priority && (context_endpoint[c] == EP_FABRIC) && write_eligible[c];
+    end
+  end
+
+  assign write_grant = (|ingress_eligible) ? ingress_eligible : round_robin_grant;
+
   // find the first ready read context that neither slot granted, where the read pointer goes next
   logic [CONTEXTS-1:0]                  read_rest_ready;
 
@@ -291,7 +303,11 @@
           bank_count[b] <= bank_count[b] - 2'd1;
         end
       end
-      hold <= hold_set | (hold & ~write_bank & write_waiting_bank);
+      if (ingress_priority && fabric_write) begin
+        hold <= '0;
+      end else begin
+        hold <= hold_set | (hold & ~write_bank & write_waiting_bank);
+      end
     end
   end
 
diff -ruN a/rtl/stream_scheduler.sv b/rtl/stream_scheduler.sv
--- a/rtl/stream_scheduler.sv
+++ b/rtl/stream_scheduler.sv
@@ -30,6 +30,7 @@
   input  logic                          ingress_head_routed,
   input  logic [CTX_W-1:0]              ingress_head_context,
   output logic                          ingress_pop,
+  input  logic                          ingress_priority,
   input  logic                          egress_sent,
 
   // status
@@ -76,6 +77,18 @@
     return ahead;
   endfunction
 
+  // rank the marked contexts ahead of every other context
+  function automatic logic [CONTEXTS-1:0][CONTEXTS-1:0] put_first(input logic [CONTEXTS*CONTEXTS-1:0] ahead,
+                                                                  input logic [CONTEXTS-1:0] first);
+    logic [CONTEXTS*CONTEXTS-1:0] ranked;
+    for (int i = 0; i < CONTEXTS; i++) begin
+      for (int j = 0; j < CONTEXTS; j++) begin
+        ranked[i*CONTEXTS + j] = (i != j) && (first[j] || (ahead[i*CONTEXTS + j] && !first[i]));
+      end
+    end
+    return ranked;
+  endfunction
+
   // grant the request that no other request comes ahead of
   function automatic logic [CONTEXTS-1:0] pick(input logic [CONTEXTS-1:0] request,
                                                 input logic [CONTEXTS*CONTEXTS-1:0] ahead);
@@ -211,14 +224,25 @@
     return from;
   endfunction
 
+  // find the ingress walk while the queue is at or above its priority level
+  logic [CONTEXTS-1:0]                  ingress_first;
+
+  always_comb begin
+    for (int c = 0; c < CONTEXTS; c++) begin
+      ingress_first[c] = ingress_priority && (context_endpoint[c] == EP_FABRIC) && write_data_present[c];
+    end
+  end
+
   // rank the contexts for the read and write pickers
   // Synthesis keeps the write order as its own nets, so that a change to the write priority can be made on the
-  // routed netlist with a few gates on these nets rather than in every write pick.
+  // routed netlist with a few gates on these nets rather than in every write pick. The ingress walk is ranked
+  // first in the write order rather than granted over each write pick, because the order is ready long before
+  // the requests, which come through the read picks.
   logic [CONTEXTS-1:0][CONTEXTS-1:0]    read_ahead;
   (* keep *) logic [CONTEXTS-1:0][CONTEXTS-1:0] write_ahead;
 
   assign read_ahead = order_from(read_from);
-  assign write_ahead = order_from(write_from);
+  assign write_ahead = put_first(order_from(write_from), ingress_first);
 
   // find the first ready write context from the write pointer, in the plain order
   logic [CONTEXTS-1:0]                  write_first_ready;
@@ -409,7 +433,13 @@
       end
       next.bank_count = count_next;
       next.bank_free = free_next;
-      next.hold = hold_set | (hold & ~write_bank & write_waiting_bank);
+      // End every hold when the ingress walk takes the write pick at the priority level. No core write can be
+      // granted then, and its hold would stop the bank's reads for as long as the level stays up.
+      if (ingress_priority && next.ingress_pop) begin
+        next.hold = '0;
+      end else begin
+        next.hold = hold_set | (hold & ~write_bank & write_waiting_bank);
+      end
       next.bank_open = next.bank_free & ~next.hold;
 
       // Move each pointer to the first ready context that the pick did not grant. Without the stop, a grant
diff -ruN a/tb/gossamer_model.sv b/tb/gossamer_model.sv
--- a/tb/gossamer_model.sv
+++ b/tb/gossamer_model.sv
@@ -10,6 +10,8 @@
   localparam int GRANT_TO_DATA = 6;
   localparam int RETURN_ENTRIES = 8;
   localparam int QUEUE_ENTRIES = 64;
+  localparam int INGRESS_PRIORITY_LEVEL = 48;
+  localparam int ARRIVAL_TO_LEVEL = 2;
   localparam int ROUTED_COLORS = 24;
   localparam int STAGING_WORDS = 8;
   localparam int ENDLESS_ELEMENTS = 16384;
@@ -229,6 +231,7 @@
     bit illegal;
     bit unrouted;
     int write_pattern;
+    int write_pointer;
     random_source random;
 
     function new(random_source source);
@@ -256,6 +259,7 @@
       end
       illegal = 0;
       unrouted = 0;
+      write_pointer = 0;
     endfunction
 
     // Write data: random, all zeros or all ones
@@ -275,6 +279,31 @@
       return (slot0 + 1) % CONTEXTS;
     endfunction
 
+    // Move the write pointer after a pick that granted a write. It goes past the granted context, or stops at
+    // the first ready context from the pointer if that one was not granted.
+    function int write_pointer_after(int pointer, int granted, bit [CONTEXTS-1:0] ready);
+      for (int i = 0; i < CONTEXTS; i++) begin
+        int c = (pointer + i) % CONTEXTS;
+        if (c == granted) return (granted + 1) % CONTEXTS;
+        if (ready[c]) return c;
+      end
+      return pointer;
+    endfunction
+
+    // Pick one of the eligible write contexts. The ingress walk goes first while the queue holds
+    // INGRESS_PRIORITY_LEVEL wavelets or more, and the others are taken round-robin from the write pointer. Every
+    // context that can be eligible is taken as ready, so the pointer stops at the round-robin choice when the
+    // ingress walk goes ahead of it.
+    function int write_pick(bit [CONTEXTS-1:0] eligible, int ingress_context, int level);
+      int granted = -1;
+      if (ingress_context >= 0 && eligible[ingress_context] && level >= INGRESS_PRIORITY_LEVEL) granted = ingress_context;
+      for (int i = 0; i < CONTEXTS && granted < 0; i++) begin
+        if (eligible[(write_pointer + i) % CONTEXTS]) granted = (write_pointer + i) % CONTEXTS;
+      end
+      if (granted >= 0) write_pointer = write_pointer_after(write_pointer, granted, eligible);
+      return granted;
+    endfunction
+
     function int routed_context(int color);
       if (color >= ROUTED_COLORS || !route_valid[color]) return -1;
       return route_context[color];
diff -ruN a/tb/gossamer_tests.svh b/tb/gossamer_tests.svh
--- a/tb/gossamer_tests.svh
+++ b/tb/gossamer_tests.svh
@@ -1143,6 +1143,8 @@
     if (egress_credits != QUEUE_ENTRIES) error($sformatf("fabric: router holds %0d egress credits at the end", egress_credits));
 
     test_hold_reroute();
+    test_ingress_priority();
+    test_priority_hold();
   endtask
 
   // The hold_reroute case. A read walk R streams one bank on core_rd0 and a fabric write walk X of one element
@@ -1273,6 +1275,261 @@
     report($sformatf("fabric: hold_reroute in bank %0d, route write bracketed in %0d attempts", bank, attempts));
   endtask
 
+  // Cycles of the next ingress credits
+  task automatic credit_cycles(int count, ref int seen[$], input int limit = 1000);
+    int waited = 0;
+    seen.delete();
+    while (seen.size() < count && waited < limit) begin
+      @(negedge ports.clk);
+      #(clock_period / 4.0);
+      if (ports.fabric_in_credit) seen.push_back(cycle);
+      waited++;
+    end
+  endtask
+
+  // The ingress_priority case. A fabric write walk starts with 48 wavelets queued while 24 more arrive with random
+  // gaps, and meets two core write walks. Each walk keeps to banks of its own and the core walks always hold data,
+  // so all three are eligible at every pick. A wavelet that arrives in cycle m counts from the pick of cycle m+2, so
+  // the level moves around 48 while the wavelets arrive and falls below 48 after them. The model replays
+  // the write picks from the walk's first pick with the cycles in which the wavelets arrived. The ingress credits
+  // show the picks at which the walk was granted, once a lone walk on the idle router has given the distance from
+  // a grant to its credit.
+  task automatic test_ingress_priority();
+    int ingress = 3;
+    int queued = INGRESS_PRIORITY_LEVEL;
+    int arriving = 24;
+    int total = queued + arriving;
+    int grant_to_credit;
+    int first_sent;
+    int next_sent;
+    int first_pick;
+    int level;
+    bit [CONTEXTS-1:0] eligible = '0;
+    int expected[$];
+    int expected_level[$];
+    int seen[$];
+
+    report("fabric: ingress_priority, a lone ingress walk gives the distance from its grant to its credit");
+    program_route(4, 1, ingress);
+    program_descriptor(19, make('h7C00, 2, 1, ENDPOINT_FABRIC, 1, 4));
+    presend(ingress, 1);
+    cycles(50);
+    fork
+      start_walk(ingress, 19);
+      credit_cycles(1, seen);
+    join
+    grant_to_credit = seen.size() > 0 ? seen[0] - (walks[walks.size() - 1].start_cycle + START_TO_GRANT) : 0;
+    report($sformatf("fabric: ingress_priority, credit %0d cycles after the grant", grant_to_credit));
+    if (grant_to_credit < 2) error($sformatf("fabric: ingress_priority, credit %0d cycles after the grant of its wavelet", grant_to_credit));
+    wait_quiet("fabric ingress_priority lone walk");
+
+    report($sformatf("fabric: ingress_priority, an ingress walk with %0d queued and %0d arriving wavelets against two core write walks",
+                     queued, arriving));
+    program_descriptor(20, make('h7000, 2, 1, ENDPOINT_FABRIC, 6, 16, total / 6, 256));
+    program_descriptor(21, make('h7080, 4, 1, ENDPOINT_WRITE, 4, 16, 40, 256));
+    program_descriptor(22, make('h70C0, 4, 1, ENDPOINT_WRITE, 4, 16, 40, 256));
+    presend(ingress, queued);
+    cycles(100);
+    if (sender_credits != QUEUE_ENTRIES - queued) error($sformatf("fabric: sender holds %0d credits with %0d wavelets queued", sender_credits, queued));
+    start_walk(0, 21);
+    start_walk(5, 22);
+    cycles(20);
+    first_sent = ingress_sent_cycles.size();
+    sender_percent = 70;
+    fork
+      start_walk(ingress, 20);
+      credit_cycles(total, seen);
+    join
+    sender_percent = 100;
+    first_pick = walks[walks.size() - 1].start_cycle + START_TO_GRANT;
+
+    // replay the write picks from the walk's first pick, counting each arrival from its pick
+    eligible[ingress] = 1;
+    eligible[0] = 1;
+    eligible[5] = 1;
+    model.write_pointer = ingress;
+    level = queued;
+    next_sent = first_sent;
+    for (int pick = first_pick; expected.size() < total && pick < first_pick + 4 * total; pick++) begin
+      while (next_sent < ingress_sent_cycles.size() && ingress_sent_cycles[next_sent] + ARRIVAL_TO_LEVEL <= pick) begin
+        level++;
+        next_sent++;
+      end
+      if (model.write_pick(eligible, ingress, level) == ingress) begin
+        expected.push_back(pick - first_pick);
+        expected_level.push_back(level);
+        level--;
+      end
+    end
+
+    // compare the picks that the credits show
+    if (seen.size() != total) begin
+      error($sformatf("fabric: ingress_priority, %0d of %0d ingress credits returned", seen.size(), total));
+    end else begin
+      int ahead = 0;
+      foreach (expected_level[i]) ahead += expected_level[i] >= INGRESS_PRIORITY_LEVEL;
+      report($sformatf("fabric: ingress_priority, %0d of %0d grants at a level of %0d or more", ahead, total, INGRESS_PRIORITY_LEVEL));
+      foreach (expected[i]) begin
+        int pick = seen[i] - grant_to_credit - first_pick;
+        if (pick != expected[i]) begin
+          string rule = expected_level[i] >= INGRESS_PRIORITY_LEVEL ? "ahead of the core writes" : "round-robin";
+          error($sformatf("fabric: ingress_priority, wavelet %0d granted at pick %0d of the walk, expected %0d at queue level %0d (%s)",
+                          i, pick, expected[i], expected_level[i], rule));
+          break;
+        end
+      end
+    end
+    wait_quiet("fabric ingress_priority");
+    verify('h7000, 16 * total / 6, 1, 2);
+    verify('h7C00, 1, 1, 2);
+
+    test_ingress_bank_wait(grant_to_credit);
+  endtask
+
+  // The ingress_bank_wait case. A core write walk of whole words and the ingress walk of 32-bit elements both step
+  // through bank 6. While the queue holds 48 wavelets or more, the ingress walk takes bank 6 at every pick at which
+  // it is free, so the core walk is never eligible. The sender keeps the queue full until its last 16 wavelets are
+  // sent, and the level then falls below 48. A core grant shows as a rise of the core walk's core_wr_ready bit in
+  // the next cycle, and it must come within WRITE_WAIT_PICKS picks of the pick from which the level stays below 48.
+  task automatic test_ingress_bank_wait(int grant_to_credit);
+    int ingress = 3;
+    int core = 0;
+    int queued = QUEUE_ENTRIES;
+    int total = QUEUE_ENTRIES + 16;
+    int first_sent;
+    int first_pick;
+    int level = QUEUE_ENTRIES;
+    int next_sent;
+    int next_credit = 0;
+    int previous;
+    int longest = 0;
+    int after_fall = 0;
+    int held_waits = 0;
+    bit held;
+    int count_from;
+    int credits[$];
+    int grants[$];
+
+    report($sformatf("fabric: ingress_bank_wait, an ingress walk of %0d elements and a core write walk in bank 6", total));
+    program_descriptor(23, make('h2060, 2, 1, ENDPOINT_FABRIC, total, 256));
+    program_descriptor(24, make('hE060, 4, 1, ENDPOINT_WRITE, 24, 256));
+    presend(ingress, queued);
+    cycles(100);
+    if (sender_credits != 0) error($sformatf("fabric: ingress_bank_wait, sender holds %0d credits with the queue full", sender_credits));
+    first_sent = ingress_sent_cycles.size();
+
+    // start the core walk, then the ingress walk, and record both walks' grants
+    write_ready_at.delete();
+    record_write_ready = 1;
+    start_walk(core, 24);
+    cycles(6);
+    fork
+      start_walk(ingress, 23);
+      credit_cycles(total, credits, 2000);
+    join
+    first_pick = walks[walks.size() - 1].start_cycle + START_TO_GRANT;
+    wait_done(core, 2000);
+    record_write_ready = 0;
+    wait_quiet("fabric ingress_bank_wait");
+    if (credits.size() != total) error($sformatf("fabric: ingress_bank_wait, %0d of %0d ingress credits returned", credits.size(), total));
+    foreach (write_ready_at[at]) begin
+      if (at > first_pick && write_ready_at[at][core] && write_ready_at.exists(at - 1) && !write_ready_at[at - 1][core]) grants.push_back(at - 1);
+    end
+
+    // replay the level at each pick and measure each core wait from the pick at which the level last fell below 48
+    next_sent = first_sent;
+    previous = first_pick - 1;
+    held = 0;
+    count_from = first_pick;
+    foreach (grants[k]) begin
+      for (int pick = previous + 1; pick <= grants[k]; pick++) begin
+        while (next_sent < ingress_sent_cycles.size() && ingress_sent_cycles[next_sent] + ARRIVAL_TO_LEVEL <= pick) begin
+          level++;
+          next_sent++;
+        end
+        while (next_credit < credits.size() && credits[next_credit] - grant_to_credit < pick) begin
+          level--;
+          next_credit++;
+        end
+        if (level >= INGRESS_PRIORITY_LEVEL) begin
+          held = 1;
+          count_from = pick + 1;
+        end
+      end
+      if (grants[k] - previous - 1 > longest) longest = grants[k] - previous - 1;
+      if (grants[k] - count_from > after_fall) after_fall = grants[k] - count_from;
+      if (grants[k] - count_from > WRITE_WAIT_PICKS) begin
+        error($sformatf("fabric: ingress_bank_wait, core grant at pick %0d of the walk, %0d picks after the level fell below %0d; the bound is %0d",
+                        grants[k] - first_pick, grants[k] - count_from, INGRESS_PRIORITY_LEVEL, WRITE_WAIT_PICKS));
+      end
+      held_waits += held;
+      held = 0;
+      previous = grants[k];
+      count_from = grants[k] + 1;
+    end
+    if (held_waits == 0) error("fabric: ingress_bank_wait, no core write waited while the level was at or above 48");
+    report($sformatf("fabric: ingress_bank_wait, %0d core grants, longest wait %0d picks, longest after the level fell below %0d: %0d picks",
+                     grants.size(), longest, INGRESS_PRIORITY_LEVEL, after_fall));
+
+    report("fabric: ingress_bank_wait, reading back both walks' rows in bank 6");
+    program_descriptor(62, make('h2060, 4, 0, ENDPOINT_READ0, total, 256));
+    program_descriptor(61, make('hE060, 4, 0, ENDPOINT_READ1, 24, 256));
+    start_walk(1, 62);
+    start_walk(2, 61);
+    wait_quiet("fabric ingress_bank_wait read back");
+  endtask
+
+  // The priority_hold case. The ingress walk writes 32-bit elements through banks 0 to 7 with the queue kept full,
+  // so it takes every write pick. A core write walk and a read walk on core_rd0 share bank 12. The read takes the
+  // bank from the core write, which cannot be granted while the ingress walk goes first, so the read must not be
+  // held for it. The window checks the read's gaps while the ingress walk runs and the core write takes nothing.
+  task automatic test_priority_hold();
+    int ingress = 1;
+    int core = 0;
+    int reader = 2;
+    int total = QUEUE_ENTRIES + 8 * 60;
+    int window = 300;
+    int window_start;
+    int core_transfers = 0;
+    int longest = 0;
+    int previous;
+    int seen[$];
+
+    report("fabric: priority_hold, an ingress walk through banks 0 to 7, a core write walk and a read walk in bank 12");
+    program_route(5, 1, ingress);
+    program_descriptor(27, make('h9000, 2, 1, ENDPOINT_FABRIC, 8, 16, total / 8, 256));
+    program_descriptor(28, make('hC0C0, 4, 1, ENDPOINT_WRITE, 24, 256));
+    program_descriptor(29, make('h00C0, 4, 0, ENDPOINT_READ0, 150, 256));
+    presend(ingress, QUEUE_ENTRIES);
+    cycles(100);
+    if (sender_credits != 0) error($sformatf("fabric: priority_hold, sender holds %0d credits with the queue full", sender_credits));
+
+    // start the ingress walk, then the two walks in bank 12
+    start_walk(ingress, 27);
+    cycles(10);
+    start_walk(core, 28);
+    start_walk(reader, 29);
+    cycles(START_TO_GRANT + GRANT_TO_DATA);
+    window_start = cycle;
+    transfer_cycles(0, window, seen, window);
+    if (current_walk[ingress] < 0) error("fabric: priority_hold, the ingress walk ended inside the window");
+    foreach (write_transfer_cycles[core][i]) begin
+      if (write_transfer_cycles[core][i] > window_start) core_transfers++;
+    end
+    if (core_transfers > 0) error($sformatf("fabric: priority_hold, the core write took %0d operands while the ingress walk went first", core_transfers));
+
+    // find the read's longest gap in the window
+    previous = window_start;
+    foreach (seen[i]) begin
+      if (seen[i] - previous > longest) longest = seen[i] - previous;
+      previous = seen[i];
+    end
+    if (window_start + window - previous > longest) longest = window_start + window - previous;
+    report($sformatf("fabric: priority_hold, %0d read operands in %0d cycles, longest gap %0d cycles", seen.size(), window, longest));
+    if (longest > READ_WAIT_PICKS) error($sformatf("priority_hold: the read took no operand for %0d cycles while the ingress walk went first", longest));
+    wait_quiet("fabric priority_hold");
+  endtask
+
   // Register map, responses and forwarding
   task automatic test_ring();
     bit [31:0] value;
