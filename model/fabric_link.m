-- Fabric link and ring commit

-- The design has 64 credits and 64-entry queues. The rules do not depend on
-- the count, so the model uses the smallest one at which a full queue, a flush
-- and a credit return can meet in one cycle.
const
  CREDITS: 2;
  EGRESS_DEPTH: 1;
  RESET_EVENTS: 3;

  -- Each rule below is a decision of the model. Setting one to false gives
  -- the design as first planned and its counterexample.
  CREDIT_ON_PIN: true;
  EGRESS_COUNTS_IN_RESET: true;
  UNROUTED_OWES_CREDIT: true;
  OWN_RESET_IN_COMBINED: true;
  HANDSHAKE_WAITS_FOR_RING: true;

type
  count_t: 0..CREDITS;
  egress_t: 0..EGRESS_DEPTH;
  slot_t: 0..CREDITS - 1;
  color_t: enum { ROUTED, UNROUTED };
  data_t: 0..1;

var
  -- reset inputs, true while asserted
  rst_in: boolean;
  ring_rst_in: boolean;
  resets_left: 0..RESET_EVENTS;

  -- clk domain reset chain
  main_sync1: boolean;
  main_sync2: boolean;
  port_enable: boolean;
  main_stage2: boolean;
  both_sync1: boolean;
  both_sync2: boolean;
  ring_seen1: boolean;
  ring_seen2: boolean;

  -- ring domain reset chain
  ring_sync1: boolean;
  ring_sync2: boolean;
  ring_both_sync1: boolean;
  ring_both_sync2: boolean;
  clk_edges: 0..2;

  -- commit handshake
  req: boolean;
  req_sync1: boolean;
  req_sync2: boolean;
  ack: boolean;
  ack_sync1: boolean;
  ack_sync2: boolean;
  staging: data_t;

  -- ingress
  sender_credits: count_t;
  queue: array [slot_t] of color_t;
  queue_count: count_t;
  owed: count_t;

  -- egress
  egress_queue: egress_t;
  egress_credits: count_t;
  neighbour_queue: count_t;
  neighbour_owed: count_t;

  -- reference
  pending: boolean;
  expected: data_t;

function srst(): boolean;
begin
  return !main_stage2 | (OWN_RESET_IN_COMBINED & !both_sync2);
end;

function both_srst(): boolean;
begin
  return !both_sync2;
end;

-- Hold the clk side of the handshake until the ring side has left the
-- combined reset. The clk domain leaves it within two clk cycles, long before
-- the ring domain has had an edge to clear its request toggle.
function handshake_clear(): boolean;
begin
  return both_srst() | (HANDSHAKE_WAITS_FOR_RING & ring_seen2);
end;

function ring_srst(): boolean;
begin
  return !ring_sync2;
end;

function combined(): boolean;
begin
  return rst_in & ring_rst_in;
end;

-- Clear the unused queue slots so that equal queues are one state.
procedure tidy_queue();
begin
  for i: slot_t do
    if i >= queue_count then
      undefine queue[i];
    end;
  end;
end;

-- Assert the combined reset into both domains at once, as its
-- asynchronous clear does.
procedure assert_combined();
begin
  ring_both_sync1 := false;
  ring_both_sync2 := false;
  both_sync1 := false;
  both_sync2 := false;
  pending := false;
  undefine expected;
end;

startstate "power-on reset"
begin
  rst_in := true;
  ring_rst_in := true;
  resets_left := RESET_EVENTS;
  main_sync1 := false;
  main_sync2 := false;
  port_enable := false;
  main_stage2 := false;
  both_sync1 := false;
  both_sync2 := false;
  ring_seen1 := true;
  ring_seen2 := true;
  ring_sync1 := false;
  ring_sync2 := false;
  ring_both_sync1 := false;
  ring_both_sync2 := false;
  clk_edges := 0;
  req := false;
  req_sync1 := false;
  req_sync2 := false;
  ack := false;
  ack_sync1 := false;
  ack_sync2 := false;
  staging := 0;
  sender_credits := CREDITS;
  queue_count := 0;
  tidy_queue();
  owed := 0;
  egress_queue := 0;
  egress_credits := CREDITS;
  neighbour_queue := 0;
  neighbour_owed := 0;
  pending := false;
  undefine expected;
end;

-- reset inputs

rule "assert rst_n"
  !rst_in & resets_left > 0
==>
begin
  rst_in := true;
  resets_left := resets_left - 1;
  main_sync1 := false;
  main_sync2 := false;
  if combined() then
    assert_combined();
  end;
end;

rule "release rst_n"
  rst_in
==>
begin
  rst_in := false;
end;

rule "assert ring_rst_n"
  !ring_rst_in & resets_left > 0
==>
begin
  ring_rst_in := true;
  resets_left := resets_left - 1;
  ring_sync1 := false;
  ring_sync2 := false;
  if combined() then
    assert_combined();
  end;
end;

rule "release ring_rst_n"
  ring_rst_in
==>
begin
  ring_rst_in := false;
end;

-- clk edge

ruleset send: boolean; take: boolean; color: color_t; fill: boolean;
        drain: boolean; give: boolean do
rule "clk edge"
  true
==>
var
  reset: boolean;
  both: boolean;
  credit_pin: boolean;
  arrival: boolean;
  leaves: boolean;
  driven: boolean;
  credit_in: boolean;
begin
  reset := srst();
  both := both_srst();

  -- sample the environment for this cycle
  credit_pin := port_enable & owed > 0;
  arrival := send & sender_credits > 0 & !both;
  leaves := !reset & queue_count > 0 & (queue[0] = UNROUTED | take);
  driven := !reset & egress_queue > 0 & egress_credits > 0;
  credit_in := give & neighbour_owed > 0 & !both;

  -- commit handshake
  if handshake_clear() then
    req_sync1 := false;
    req_sync2 := false;
    ack := false;
  else
    if !reset & req_sync2 != ack then
      assert pending "commit performed that was not issued";
      assert staging = expected "staging changed before its commit was performed";
      pending := false;
      undefine expected;
      ack := !ack;
    end;
    req_sync2 := req_sync1;
    req_sync1 := req;
  end;

  -- sender side of the ingress link
  if arrival then
    sender_credits := sender_credits - 1;
  end;
  if credit_pin then
    sender_credits := sender_credits + 1;
  end;

  -- ingress queue and credits owed
  if !CREDIT_ON_PIN & !reset & owed > 0 then
    owed := owed - 1;
  elsif CREDIT_ON_PIN & credit_pin then
    owed := owed - 1;
  end;
  if reset then
    owed := owed + queue_count;
    queue_count := 0;
    if arrival then
      owed := owed + 1;
    end;
  else
    if leaves then
      if queue[0] = ROUTED | UNROUTED_OWES_CREDIT then
        owed := owed + 1;
      end;
      for i: slot_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
    end;
    if arrival then
      assert queue_count < CREDITS "ingress queue overrun";
      queue[queue_count] := color;
      queue_count := queue_count + 1;
    end;
  end;
  tidy_queue();

  -- egress queue and credits
  if driven then
    egress_credits := egress_credits - 1;
    assert neighbour_queue < CREDITS "neighbour queue overrun";
    neighbour_queue := neighbour_queue + 1;
  end;
  if credit_in & (EGRESS_COUNTS_IN_RESET | !reset) then
    egress_credits := egress_credits + 1;
  end;
  if credit_in then
    neighbour_owed := neighbour_owed - 1;
  end;
  if drain & neighbour_queue > 0 then
    neighbour_queue := neighbour_queue - 1;
    neighbour_owed := neighbour_owed + 1;
  end;
  if reset then
    egress_queue := 0;
  else
    if driven then
      egress_queue := egress_queue - 1;
    end;
    if fill & egress_queue < EGRESS_DEPTH then
      egress_queue := egress_queue + 1;
    end;
  end;

  -- combined reset clears the counters, and both link ends with it
  if both then
    owed := 0;
    egress_credits := CREDITS;
    sender_credits := CREDITS;
    neighbour_queue := 0;
    neighbour_owed := 0;
  end;

  -- reset chain
  ring_seen2 := ring_seen1;
  ring_seen1 := !ring_both_sync2;
  main_stage2 := port_enable;
  port_enable := main_sync2 & (!OWN_RESET_IN_COMBINED | both_sync2);
  if rst_in then
    main_sync1 := false;
    main_sync2 := false;
  else
    main_sync2 := main_sync1;
    main_sync1 := true;
  end;
  if combined() then
    both_sync1 := false;
    both_sync2 := false;
  else
    both_sync2 := both_sync1;
    both_sync1 := true;
  end;

  if clk_edges < 2 then
    clk_edges := clk_edges + 1;
  end;
end;
end;

-- ring_clk edge

-- Let at least two clk edges pass between ring_clk edges. The design has
-- about nine, so every real order of edges is still covered.
ruleset operation: 0..2 do
rule "ring edge"
  clk_edges = 2
==>
var
  busy: boolean;
begin
  busy := req != ack_sync2;

  -- staging writes and commits
  if ring_both_sync2 = false then
    req := false;
    ack_sync1 := false;
    ack_sync2 := false;
    staging := 0;
  else
    if !ring_srst() & !busy then
      if operation = 1 then
        staging := 1 - staging;
      elsif operation = 2 then
        assert !pending "commit issued while one is pending";
        pending := true;
        expected := staging;
        req := !req;
      end;
    end;
    ack_sync2 := ack_sync1;
    ack_sync1 := ack;
  end;

  -- reset chain
  if ring_rst_in then
    ring_sync1 := false;
    ring_sync2 := false;
  else
    ring_sync2 := ring_sync1;
    ring_sync1 := true;
  end;
  if combined() then
    ring_both_sync1 := false;
    ring_both_sync2 := false;
  else
    ring_both_sync2 := ring_both_sync1;
    ring_both_sync1 := true;
  end;

  clk_edges := 0;
end;
end;

-- checks

invariant "ingress credits conserved"
  both_srst() | sender_credits + queue_count + owed = CREDITS;

invariant "egress credits conserved"
  both_srst() | egress_credits + neighbour_queue + neighbour_owed = CREDITS;

liveness "pending commit completes"
  !pending;

liveness "every credit returns"
  sender_credits = CREDITS & egress_credits = CREDITS;
