// Stream context

module stream_context
  import gossamer_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 scan_en,

  // start and descriptor load
  input  logic                 start,
  input  logic [5:0]           start_descriptor,
  output logic                 load_request,
  output logic [5:0]           load_index,
  input  logic                 load_grant,
  input  logic                 load_valid,
  input  logic [255:0]         load_data,

  // core write operands
  input  logic                 write_push,
  input  logic [127:0]         write_data,
  output logic                 write_ready,
  output logic                 buffer_valid,
  output logic [127:0]         write_operand,

  // scheduling
  input  logic                 grant,
  input  logic [RET_W-1:0]     alloc_entry0,
  input  logic [RET_W-1:0]     alloc_entry1,
  output logic                 read_active,
  output logic                 write_active,
  output logic [1:0]           endpoint,
  output logic [15:0]          bank_select,
  output logic                 operand_start,

  // current element
  output logic [15:0]          address,
  output logic [2:0]           element_type,
  output logic [3:0]           lane,
  output logic [RET_W-1:0]     entry,
  output logic                 operand_complete,
  output logic                 walk_last,
  output logic [4:0]           color,

  // walk end
  output logic                 walk_end,
  output logic                 illegal
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_FETCH,
    STATE_ACTIVE
  } state_t;

  state_t state;

  // hold the descriptor fields
  logic                 direction;
  logic                 link_valid;
  logic [5:0]           link;
  logic [3:0][9:0]      limit;
  logic [3:0][15:0]     stride;

  // hold the walk position
  logic [3:0][9:0]      index;
  logic [3:1][15:0]     row_start;
  logic [RET_W-1:0]     saved_entry;

  // hold two write operands
  logic [127:0]         buffer_entry0;
  logic [127:0]         buffer_entry1;
  logic                 buffer_write_pointer;
  logic                 buffer_read_pointer;
  logic [1:0]           buffer_count;

  // decode the loaded descriptor
  logic [15:0]          load_base;
  logic [2:0]           load_type;
  logic                 load_direction;
  logic [1:0]           load_endpoint;
  logic [3:0][10:0]     load_length;
  logic [3:0][15:0]     load_stride;
  logic [3:0]           load_size_mask;
  logic                 load_illegal;
  logic                 capture;

  assign load_base = load_data[D_BASE +: 16];
  assign load_type = load_data[D_TYPE +: 3];
  assign load_direction = load_data[D_DIR];
  assign load_endpoint = load_data[D_ENDPOINT +: 2];
  assign load_length[0] = load_data[D_LEN0 +: LEN_W];
  assign load_length[1] = load_data[D_LEN1 +: LEN_W];
  assign load_length[2] = load_data[D_LEN2 +: LEN_W];
  assign load_length[3] = load_data[D_LEN3 +: LEN_W];
  assign load_stride[0] = load_data[D_STRIDE0 +: 16];
  assign load_stride[1] = load_data[D_STRIDE1 +: 16];
  assign load_stride[2] = load_data[D_STRIDE2 +: 16];
  assign load_stride[3] = load_data[D_STRIDE3 +: 16];

  assign capture = (state == STATE_FETCH) && load_valid;

  // check the loaded descriptor
  always_comb begin
    case (load_type)
      TYPE_8:   load_size_mask = 4'b0000;
      TYPE_16:  load_size_mask = 4'b0001;
      TYPE_32:  load_size_mask = 4'b0011;
      TYPE_64:  load_size_mask = 4'b0111;
      default:  load_size_mask = 4'b1111;
    endcase

    load_illegal = (load_type > TYPE_128);
    for (int d = 0; d < 4; d++) begin
      if ((load_length[d] == '0) || (load_length[d] > LEN_W'(MAX_LEN))) begin
        load_illegal = 1'b1;
      end
      if ((load_stride[d] & {12'd0, load_size_mask}) != '0) begin
        load_illegal = 1'b1;
      end
    end
    if ((load_base[3:0] & load_size_mask) != '0) begin
      load_illegal = 1'b1;
    end
    if (!load_direction && (load_endpoint == EP_WR)) begin
      load_illegal = 1'b1;
    end
    if (load_direction && ((load_endpoint == EP_RD0) || (load_endpoint == EP_RD1))) begin
      load_illegal = 1'b1;
    end
    if ((load_endpoint == EP_FABRIC) && (load_type > TYPE_32)) begin
      load_illegal = 1'b1;
    end
  end

  // find the last element of each dimension
  logic [3:0]           last_in_dimension;
  logic                 descriptor_last;
  logic                 fabric;
  logic [3:0]           size_mask;
  logic [15:0]          next_address;
  logic [3:0]           next_lane;

  assign fabric = (endpoint == EP_FABRIC);

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      last_in_dimension[d] = (index[d] == limit[d]);
    end
  end

  assign descriptor_last = &last_in_dimension;

  always_comb begin
    case (element_type)
      TYPE_8:   size_mask = 4'b0000;
      TYPE_16:  size_mask = 4'b0001;
      TYPE_32:  size_mask = 4'b0011;
      TYPE_64:  size_mask = 4'b0111;
      default:  size_mask = 4'b1111;
    endcase
  end

  // step to the next element address
  always_comb begin
    if (!last_in_dimension[0]) begin
      next_address = address + stride[0];
    end else if (!last_in_dimension[1]) begin
      next_address = row_start[1] + stride[1];
    end else if (!last_in_dimension[2]) begin
      next_address = row_start[2] + stride[2];
    end else begin
      next_address = row_start[3] + stride[3];
    end
  end

  // pack elements into operands
  assign operand_complete = fabric || descriptor_last || (lane == ~size_mask);
  assign next_lane = fabric ? 4'd0 : (lane + size_mask + 4'd1);
  assign entry = !operand_start ? saved_entry :
                 (endpoint == EP_RD1) ? alloc_entry1 : alloc_entry0;
  assign walk_last = descriptor_last && !link_valid;

  // end the walk
  logic advance_last;

  assign advance_last = grant && descriptor_last;
  assign illegal = capture && load_illegal;
  assign walk_end = (advance_last && !link_valid) || illegal;

  // work out the control registers with and without a grant
  typedef struct packed {
    state_t      state;
    logic [5:0]  load_index;
    logic [1:0]  buffer_count;
    logic        buffer_write_pointer;
    logic        buffer_read_pointer;
  } control_t;

  control_t [1:0] control_option;
  control_t       control_next;

  for (genvar granted = 0; granted < 2; granted++) begin : g_granted
    control_t option;

    always_comb begin
      logic last;
      logic pop;
      logic flush;

      last = (granted == 1) && descriptor_last;
      pop = (granted == 1) && direction && (endpoint == EP_WR) && operand_complete;
      flush = (last && !link_valid) || illegal;

      // sequence the context
      option.state = state;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            option.state = STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (load_grant) begin
            option.state = STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          if (load_valid && load_illegal) begin
            option.state = STATE_IDLE;
          end else if (load_valid) begin
            option.state = STATE_ACTIVE;
          end
        end
        default: begin
          if (last && link_valid) begin
            option.state = STATE_LOAD;
          end else if (last) begin
            option.state = STATE_IDLE;
          end
        end
      endcase

      // remember the descriptor to load
      if (start) begin
        option.load_index = start_descriptor;
      end else if (last) begin
        option.load_index = link;
      end else begin
        option.load_index = load_index;
      end

      // count the buffered operands
      if (flush) begin
        option.buffer_count = '0;
        option.buffer_write_pointer = 1'b0;
        option.buffer_read_pointer = 1'b0;
      end else begin
        option.buffer_count = buffer_count + 2'(write_push) - 2'(pop);
        option.buffer_write_pointer = buffer_write_pointer ^ write_push;
        option.buffer_read_pointer = buffer_read_pointer ^ pop;
      end
    end

    assign control_option[granted] = option;
  end

  late_select #(.WIDTH($bits(control_t)), .CHOICES(2)) u_grant_select (
    .select   (grant),
    .option   (control_option),
    .selected (control_next)
  );

  always_ff @(posedge clk) begin
    if (srst) begin
      state <= STATE_IDLE;
      load_index <= '0;
      buffer_count <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
    end else begin
      state <= control_next.state;
      load_index <= control_next.load_index;
      buffer_count <= control_next.buffer_count;
      buffer_write_pointer <= control_next.buffer_write_pointer;
      buffer_read_pointer <= control_next.buffer_read_pointer;
    end
  end

  assign load_request = (state == STATE_LOAD);
  assign read_active = (state == STATE_ACTIVE) && !direction;
  assign write_active = (state == STATE_ACTIVE) && direction;

  // capture descriptor fields
  logic descriptor_clock;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (capture || srst),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    if (srst) begin
      element_type <= '0;
      direction <= 1'b0;
      endpoint <= '0;
      link_valid <= 1'b0;
      link <= '0;
      limit <= '0;
      stride <= '0;
      color <= '0;
    end else begin
      element_type <= load_type;
      direction <= load_direction;
      endpoint <= load_endpoint;
      link_valid <= load_data[D_LINK_VALID];
      link <= load_data[D_LINK +: 6];
      for (int d = 0; d < 4; d++) begin
        limit[d] <= 10'(load_length[d] - 11'd1);
      end
      stride <= load_stride;
      color <= load_data[D_COLOR +: 5];
    end
  end

  // decode a bank number one-hot
  function automatic logic [15:0] bank_decode(input logic [3:0] bank);
    logic [15:0] select;
    select = '0;
    select[bank] = 1'b1;
    return select;
  endfunction

  // advance the walk
  // The bank one-hot and the operand start are registered beside the address and lane, so that the
  // scheduler's lookups start from flops. The grant comes last out of the scheduler loop, so the next state is
  // worked out with and without it and the grant only selects, in a kept module. A clock gate would need the grant
  // before the gate's own, earlier clock edge, and without the kept module synthesis folds the grant into the
  // index increments.
  typedef struct packed {
    logic [3:0][9:0]  index;
    logic [15:0]      address;
    logic [15:0]      bank_select;
    logic [3:1][15:0] row_start;
    logic [3:0]       lane;
    logic             operand_start;
    logic [RET_W-1:0] saved_entry;
  } walk_t;

  walk_t walk_now;
  walk_t walk_loaded;
  walk_t walk_advanced;
  walk_t walk_next;

  assign walk_now = {index, address, bank_select, row_start, lane, operand_start, saved_entry};

  // load the first element
  always_comb begin
    walk_loaded = walk_now;
    walk_loaded.index = '0;
    walk_loaded.address = load_base;
    walk_loaded.bank_select = bank_decode(load_base[7:4]);
    walk_loaded.row_start = {3{load_base}};
    walk_loaded.lane = '0;
    walk_loaded.operand_start = 1'b1;
  end

  // step to the next element
  always_comb begin
    walk_advanced = walk_now;
    walk_advanced.address = next_address;
    walk_advanced.bank_select = bank_decode(next_address[7:4]);
    walk_advanced.lane = next_lane;
    walk_advanced.operand_start = (next_lane == 4'd0);
    if (operand_start) begin
      walk_advanced.saved_entry = entry;
    end
    if (!last_in_dimension[0]) begin
      walk_advanced.index[0] = index[0] + 10'd1;
    end else if (!last_in_dimension[1]) begin
      walk_advanced.index[0] = '0;
      walk_advanced.index[1] = index[1] + 10'd1;
      walk_advanced.row_start[1] = next_address;
    end else if (!last_in_dimension[2]) begin
      walk_advanced.index[1:0] = '0;
      walk_advanced.index[2] = index[2] + 10'd1;
      walk_advanced.row_start[2:1] = {2{next_address}};
    end else begin
      walk_advanced.index[2:0] = '0;
      walk_advanced.index[3] = index[3] + 10'd1;
      walk_advanced.row_start = {3{next_address}};
    end
  end

  // select by the grant, a load taking precedence
  late_select #(.WIDTH($bits(walk_t)), .CHOICES(2)) u_walk_select (
    .select   (grant),
    .option   ({capture ? walk_loaded : walk_advanced, capture ? walk_loaded : walk_now}),
    .selected (walk_next)
  );

  always_ff @(posedge clk) begin
    if (srst) begin
      index <= '0;
      address <= '0;
      bank_select <= bank_decode(4'd0);
      row_start <= '0;
      lane <= '0;
      operand_start <= 1'b1;
      saved_entry <= '0;
    end else begin
      {index, address, bank_select, row_start, lane, operand_start, saved_entry} <= walk_next;
    end
  end

  // offer the buffered operands
  logic core_write;

  assign core_write = write_active && (endpoint == EP_WR);
  assign buffer_valid = (buffer_count != 2'd0);
  assign write_ready = core_write && (buffer_count != 2'd2);
  assign write_operand = buffer_read_pointer ? buffer_entry1 : buffer_entry0;

  // store the operands
  logic entry0_clock;
  logic entry1_clock;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((write_push && !buffer_write_pointer) || srst),
    .test_enable (scan_en),
    .gated_clk   (entry0_clock)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((write_push && buffer_write_pointer) || srst),
    .test_enable (scan_en),
    .gated_clk   (entry1_clock)
  );

  always_ff @(posedge entry0_clock) begin
    if (srst) begin
      buffer_entry0 <= '0;
    end else begin
      buffer_entry0 <= write_data;
    end
  end

  always_ff @(posedge entry1_clock) begin
    if (srst) begin
      buffer_entry1 <= '0;
    end else begin
      buffer_entry1 <= write_data;
    end
  end

endmodule
