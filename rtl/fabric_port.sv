// Fabric ingress and egress links

module fabric_port
  import gossamer_pkg::*;
(
  input  logic             clk,
  input  logic             srst,
  input  logic             both_srst,
  input  logic             port_enable,
  input  logic             scan_en,

  input  logic             fabric_in_valid,
  input  logic [31:0]      fabric_in_data,
  input  logic [4:0]       fabric_in_color,
  output logic             fabric_in_credit,

  output logic             fabric_out_valid,
  output logic [31:0]      fabric_out_data,
  output logic [4:0]       fabric_out_color,
  input  logic             fabric_out_credit,

  input  logic             route_write,
  input  logic [4:0]       route_write_color,
  input  logic             route_write_valid,
  input  logic [CTX_W-1:0] route_write_context,

  output logic             ingress_head_valid,
  output logic             ingress_head_routed,
  output logic [CTX_W-1:0] ingress_head_context,
  output logic [31:0]      ingress_head_data,
  input  logic             ingress_pop,
  output logic [6:0]       ingress_count,

  input  logic             egress_push,
  input  logic [31:0]      egress_data,
  input  logic [4:0]       egress_color,
  output logic             egress_sent,

  input  logic             clear_unrouted,
  output logic             unrouted
);

  localparam int SLOTS = 3;
  localparam logic [6:0] FULL_CREDITS = 7'(QUEUE_DEPTH);

  // ingress input register
  logic        in_valid;
  logic [31:0] in_data;
  logic [4:0]  in_color;

  // route table
  logic                 route_clock;
  logic                 route_in_range;
  logic [ROUTES-1:0]    route_valid;
  logic [CTX_W-1:0]     route_context [ROUTES];

  // ingress queue
  logic        ingress_write;
  logic [6:0]  ingress_write_pointer;
  logic [6:0]  ingress_read_pointer;
  logic        ingress_ram_empty;
  logic        ingress_read;
  logic        ingress_read_pending;
  logic [63:0] ingress_read_data;

  // prefetched head
  logic             incoming_routed;
  logic [CTX_W-1:0] incoming_context;
  logic [4:0]       incoming_color;
  logic [31:0]      incoming_data;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_routed;
  logic [CTX_W-1:0] slot_context [SLOTS];
  logic [4:0]       slot_color [SLOTS];
  logic [31:0]      slot_data [SLOTS];
  logic [SLOTS-1:0] refreshed_routed;
  logic [CTX_W-1:0] refreshed_context [SLOTS];
  logic [SLOTS-1:0] kept_valid;
  logic [SLOTS-1:0] kept_routed;
  logic [CTX_W-1:0] kept_context [SLOTS];
  logic [4:0]       kept_color [SLOTS];
  logic [31:0]      kept_data [SLOTS];
  logic [SLOTS-1:0] popped_valid;
  logic [SLOTS-1:0] popped_routed;
  logic [CTX_W-1:0] popped_context [SLOTS];
  logic [4:0]       popped_color [SLOTS];
  logic [31:0]      popped_data [SLOTS];
  logic [SLOTS-1:0] settled_valid;
  logic [SLOTS-1:0] settled_routed;
  logic [CTX_W-1:0] settled_context [SLOTS];
  logic [4:0]       settled_color [SLOTS];
  logic [31:0]      settled_data [SLOTS];
  logic        discard;
  logic        pop_any;
  logic [6:0]  count_after_write;
  logic [6:0]  count_settled;

  // ingress credits
  logic        released;
  logic [6:0]  owed_running;
  logic [6:0]  owed_flushed;
  logic [6:0]  credits_owed;
  logic [6:0]  credits_owed_next;
  logic        credit_pending;

  // egress queue
  logic        egress_write;
  logic [6:0]  egress_write_pointer;
  logic [6:0]  egress_read_pointer;
  logic        egress_ram_empty;
  logic        egress_read;
  logic        egress_read_pending;
  logic [63:0] egress_read_data;
  logic [6:0]  egress_credits;
  logic [1:0]  egress_outstanding;
  logic        credit_returned;
  logic        out_clock;

  logic [26:0] unused_ingress_bits;
  logic [26:0] unused_egress_bits;

  // Judge each wavelet by the reset of its own cycle, because srst can fall before the registered wavelet is
  // queued. A wavelet that arrives in a reset cycle is counted in that cycle's flush instead.
  always_ff @(posedge clk) begin
    in_valid <= fabric_in_valid & ~srst;
    in_data <= fabric_in_data;
    in_color <= fabric_in_color;
  end

  // write the route table
  assign route_in_range = route_write_color < 5'(ROUTES);

  clock_gate u_route_gate (
    .clk        (clk),
    .enable     (srst | route_write),
    .test_enable(scan_en),
    .gated_clk  (route_clock)
  );

  always_ff @(posedge route_clock) begin
    for (int color = 0; color < ROUTES; color++) begin
      if (srst) begin
        route_valid[color] <= 1'b0;
        route_context[color] <= '0;
      end else if (route_in_range & (route_write_color == 5'(color))) begin
        route_valid[color] <= route_write_valid;
        route_context[color] <= route_write_context;
      end
    end
  end

  // queue arriving wavelets
  assign ingress_write = in_valid & ~srst;

  regfile_64x64 u_ingress_queue (
    .clk  (clk),
    .wen  (ingress_write),
    .waddr(ingress_write_pointer[5:0]),
    .wdata({27'd0, in_color, in_data}),
    .ren  (ingress_read),
    .raddr(ingress_read_pointer[5:0]),
    .rdata(ingress_read_data)
  );

  assign unused_ingress_bits = ingress_read_data[63:37];

  // read ahead into the head slots
  assign ingress_ram_empty = ingress_write_pointer == ingress_read_pointer;
  assign ingress_read = ~ingress_ram_empty & ~slot_valid[SLOTS-1] & ~(slot_valid[SLOTS-2] & ingress_read_pending) & ~srst;

  always_ff @(posedge clk) begin
    if (srst) begin
      ingress_write_pointer <= '0;
      ingress_read_pointer <= '0;
      ingress_read_pending <= 1'b0;
    end else begin
      ingress_write_pointer <= ingress_write_pointer + 7'(ingress_write);
      ingress_read_pointer <= ingress_read_pointer + 7'(ingress_read);
      ingress_read_pending <= ingress_read;
    end
  end

  // look up the arriving head
  assign incoming_color = ingress_read_data[36:32];
  assign incoming_data = ingress_read_data[31:0];

  always_comb begin
    incoming_routed = 1'b0;
    incoming_context = '0;
    for (int color = 0; color < ROUTES; color++) begin
      if (incoming_color == 5'(color)) begin
        incoming_routed = route_valid[color];
        incoming_context = route_context[color];
      end
    end
    if (route_write & route_in_range & (route_write_color == incoming_color)) begin
      incoming_routed = route_write_valid;
      incoming_context = route_write_context;
    end
  end

  // apply route writes to held heads
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      if (route_write & route_in_range & (route_write_color == slot_color[index])) begin
        refreshed_routed[index] = route_write_valid;
        refreshed_context[index] = route_write_context;
      end else begin
        refreshed_routed[index] = slot_routed[index];
        refreshed_context[index] = slot_context[index];
      end
    end
  end

  // drop an unrouted head
  assign discard = slot_valid[0] & ~slot_routed[0];
  assign pop_any = ingress_pop | discard;

  // Work out the head slots both with and without a pop, and take the
  // scheduler's pop as the last select, because it arrives at the end of
  // the write pick. A discard is known early and settles the choice first.
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      if (index == 0) begin
        kept_valid[index] = slot_valid[index] | ingress_read_pending;
      end else begin
        kept_valid[index] = slot_valid[index] | (ingress_read_pending & slot_valid[index - 1]);
      end
      if (slot_valid[index]) begin
        kept_routed[index] = refreshed_routed[index];
        kept_context[index] = refreshed_context[index];
        kept_color[index] = slot_color[index];
        kept_data[index] = slot_data[index];
      end else begin
        kept_routed[index] = incoming_routed;
        kept_context[index] = incoming_context;
        kept_color[index] = incoming_color;
        kept_data[index] = incoming_data;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      if (index == 0) begin
        popped_valid[index] = slot_valid[index + 1] | ingress_read_pending;
      end else if (index == SLOTS - 1) begin
        popped_valid[index] = ingress_read_pending & slot_valid[index];
      end else begin
        popped_valid[index] = slot_valid[index + 1] | (ingress_read_pending & slot_valid[index]);
      end
      if ((index < SLOTS - 1) && slot_valid[(index + 1) % SLOTS]) begin
        popped_routed[index] = refreshed_routed[(index + 1) % SLOTS];
        popped_context[index] = refreshed_context[(index + 1) % SLOTS];
        popped_color[index] = slot_color[(index + 1) % SLOTS];
        popped_data[index] = slot_data[(index + 1) % SLOTS];
      end else begin
        popped_routed[index] = incoming_routed;
        popped_context[index] = incoming_context;
        popped_color[index] = incoming_color;
        popped_data[index] = incoming_data;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      if (discard) begin
        settled_valid[index] = popped_valid[index];
        settled_routed[index] = popped_routed[index];
        settled_context[index] = popped_context[index];
        settled_color[index] = popped_color[index];
        settled_data[index] = popped_data[index];
      end else begin
        settled_valid[index] = kept_valid[index];
        settled_routed[index] = kept_routed[index];
        settled_context[index] = kept_context[index];
        settled_color[index] = kept_color[index];
        settled_data[index] = kept_data[index];
      end
    end
  end

  // Select on the pop in a kept module, so that synthesis cannot fold the late pop into the slot and count
  // logic. The count after a pop is prepared here as well.
  localparam int SLOT_W = 2 + CTX_W + 5 + 32;
  localparam int POP_W = SLOTS * SLOT_W + 7;

  logic [1:0][POP_W-1:0] pop_option;
  logic [POP_W-1:0]      pop_selected;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      pop_option[0][index*SLOT_W +: SLOT_W] = {settled_valid[index], settled_routed[index], settled_context[index],
                                               settled_color[index], settled_data[index]};
      pop_option[1][index*SLOT_W +: SLOT_W] = {popped_valid[index], popped_routed[index], popped_context[index],
                                               popped_color[index], popped_data[index]};
    end
    pop_option[0][POP_W-1 -: 7] = count_settled;
    pop_option[1][POP_W-1 -: 7] = count_after_write - 7'd1;
  end

  late_select #(.WIDTH(POP_W), .CHOICES(2)) u_pop_select (
    .select   (ingress_pop),
    .option   (pop_option),
    .selected (pop_selected)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (srst) begin
        slot_valid[index] <= 1'b0;
      end else begin
        slot_valid[index] <= pop_selected[index*SLOT_W + SLOT_W - 1];
      end
      {slot_routed[index], slot_context[index], slot_color[index], slot_data[index]}
        <= pop_selected[index*SLOT_W +: SLOT_W - 1];
    end
  end

  assign ingress_head_valid = slot_valid[0];
  assign ingress_head_routed = slot_routed[0];
  assign ingress_head_context = slot_context[0];
  assign ingress_head_data = slot_data[0];

  // count queued wavelets
  assign count_after_write = ingress_count + 7'(ingress_write);
  assign count_settled = count_after_write - 7'(discard);

  always_ff @(posedge clk) begin
    if (srst) begin
      ingress_count <= '0;
    end else begin
      ingress_count <= pop_selected[POP_W-1 -: 7];
    end
  end

  // flag discarded wavelets
  always_ff @(posedge clk) begin
    if (srst) begin
      unrouted <= 1'b0;
    end else if (discard) begin
      unrouted <= 1'b1;
    end else if (clear_unrouted) begin
      unrouted <= 1'b0;
    end
  end

  // owe a credit for every wavelet that leaves or is flushed
  assign fabric_in_credit = credit_pending & port_enable;
  assign owed_running = credits_owed + 7'(released) - 7'(fabric_in_credit);
  assign owed_flushed = owed_running + ingress_count + 7'(in_valid) + 7'(fabric_in_valid);

  // Add the flush on both sides of the srst select, so that srst, which
  // arrives late through its buffer tree, only picks between two sums.
  always_comb begin
    if (both_srst) begin
      credits_owed_next = '0;
    end else if (srst) begin
      credits_owed_next = owed_flushed;
    end else begin
      credits_owed_next = owed_running;
    end
  end

  // Keep the popped flag and the owed count through rst_n alone, because a
  // wavelet that left the queue just before the reset still owes its credit.
  always_ff @(posedge clk) begin
    if (both_srst) begin
      released <= 1'b0;
    end else begin
      released <= pop_any & ~srst;
    end
    credits_owed <= credits_owed_next;
    credit_pending <= port_enable & (credits_owed_next != '0);
  end

  // queue wavelets for egress
  assign egress_write = egress_push & ~srst;
  assign egress_ram_empty = egress_write_pointer == egress_read_pointer;

  regfile_64x64 u_egress_queue (
    .clk  (clk),
    .wen  (egress_write),
    .waddr(egress_write_pointer[5:0]),
    .wdata({27'd0, egress_color, egress_data}),
    .ren  (egress_read),
    .raddr(egress_read_pointer[5:0]),
    .rdata(egress_read_data)
  );

  assign unused_egress_bits = egress_read_data[63:37];

  // read out only against a credit not yet spoken for
  assign egress_outstanding = 2'(fabric_out_valid) + 2'(egress_read_pending);
  assign egress_read = ~egress_ram_empty & (egress_credits > 7'(egress_outstanding)) & ~srst;
  assign egress_sent = egress_read;

  always_ff @(posedge clk) begin
    if (srst) begin
      egress_write_pointer <= '0;
      egress_read_pointer <= '0;
      egress_read_pending <= 1'b0;
      fabric_out_valid <= 1'b0;
    end else begin
      egress_write_pointer <= egress_write_pointer + 7'(egress_write);
      egress_read_pointer <= egress_read_pointer + 7'(egress_read);
      egress_read_pending <= egress_read;
      fabric_out_valid <= egress_read_pending;
    end
  end

  // drive the egress link
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (srst | egress_read_pending),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (srst) begin
      fabric_out_data <= '0;
      fabric_out_color <= '0;
    end else begin
      fabric_out_data <= egress_read_data[31:0];
      fabric_out_color <= egress_read_data[36:32];
    end
  end

  // Count egress credits across rst_n alone, because the neighbour still
  // holds the wavelets sent before it and returns their credits later.
  always_ff @(posedge clk) begin
    if (both_srst) begin
      credit_returned <= 1'b0;
      egress_credits <= FULL_CREDITS;
    end else begin
      credit_returned <= fabric_out_credit;
      egress_credits <= egress_credits + 7'(credit_returned) - 7'(fabric_out_valid);
    end
  end

endmodule
