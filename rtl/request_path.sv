// Request path

module request_path
  import gossamer_pkg::*;
(
  input  logic                          clk,
  input  logic                          srst,

  // grants
  input  logic [CONTEXTS-1:0]           read0_grant,
  input  logic [CONTEXTS-1:0]           read1_grant,
  input  logic [3:0][CONTEXTS-1:0]      write_grant_option,
  input  logic [1:0]                    ready_select,

  // current element of each context
  input  logic [CONTEXTS-1:0][15:0]     context_address,
  input  logic [CONTEXTS-1:0][2:0]      context_element_type,
  input  logic [CONTEXTS-1:0][3:0]      context_lane,
  input  logic [CONTEXTS-1:0][1:0]      context_endpoint,
  input  logic [CONTEXTS-1:0][RET_W-1:0] context_entry,
  input  logic [CONTEXTS-1:0]           context_operand_start,
  input  logic [CONTEXTS-1:0]           context_operand_complete,
  input  logic [CONTEXTS-1:0]           context_walk_last,
  input  logic [CONTEXTS-1:0][4:0]      context_color,
  input  logic [CONTEXTS-1:0][127:0]    context_write_operand,
  input  logic [31:0]                   ingress_head_data,

  // read slot 0, one copy of the fields per partition
  output logic [7:0]                    req_read0_valid,
  output logic [3:0]                    req_read0_bank,
  output logic [3:0][7:0]               req_read0_row,
  output logic [3:0][3:0]               req_read0_offset,
  output logic [3:0][2:0]               req_read0_size,
  output logic [3:0][3:0]               req_read0_lane,

  // read slot 1
  output logic [7:0]                    req_read1_valid,
  output logic [3:0]                    req_read1_bank,
  output logic [3:0][7:0]               req_read1_row,
  output logic [3:0][3:0]               req_read1_offset,
  output logic [3:0][2:0]               req_read1_size,
  output logic [3:0][3:0]               req_read1_lane,

  // write slot
  output logic [7:0]                    req_write_valid,
  output logic [3:0]                    req_write_bank,
  output logic [3:0][7:0]               req_write_row,
  output logic [3:0][3:0]               req_write_offset,
  output logic [3:0][2:0]               req_write_size,
  output logic [3:0][3:0]               req_write_lane,
  output logic [3:0][127:0]             req_write_data,

  // return tags, read slot 0
  output logic                          tag_read0_valid,
  output logic [1:0]                    tag_read0_endpoint,
  output logic [RET_W-1:0]              tag_read0_entry,
  output logic                          tag_read0_first,
  output logic                          tag_read0_complete,
  output logic                          tag_read0_last,
  output logic [CTX_W-1:0]              tag_read0_context,
  output logic [4:0]                    tag_read0_color,

  // return tags, read slot 1
  output logic                          tag_read1_valid,
  output logic [1:0]                    tag_read1_endpoint,
  output logic [RET_W-1:0]              tag_read1_entry,
  output logic                          tag_read1_first,
  output logic                          tag_read1_complete,
  output logic                          tag_read1_last,
  output logic [CTX_W-1:0]              tag_read1_context,
  output logic [4:0]                    tag_read1_color
);

  typedef struct packed {
    logic [15:0]      address;
    logic [2:0]       size;
    logic [3:0]       lane;
    logic [1:0]       endpoint;
    logic [RET_W-1:0] entry;
    logic             first;
    logic             complete;
    logic             last;
    logic [CTX_W-1:0] context_number;
    logic [4:0]       color;
  } element_t;

  typedef struct packed {
    logic             bank;
    logic [7:0]       row;
    logic [3:0]       offset;
    logic [2:0]       size;
    logic [3:0]       lane;
  } request_t;

  typedef struct packed {
    logic [1:0]       endpoint;
    logic [RET_W-1:0] entry;
    logic             first;
    logic             complete;
    logic             last;
    logic [CTX_W-1:0] context_number;
    logic [4:0]       color;
  } tag_t;

  // select the granted context's element
  function automatic element_t select_element(input logic [CONTEXTS-1:0] grant);
    element_t element;
    element = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (grant[c]) begin
        element.address |= context_address[c];
        element.size |= context_element_type[c];
        element.lane |= context_lane[c];
        element.endpoint |= context_endpoint[c];
        element.entry |= context_entry[c];
        element.first |= context_operand_start[c];
        element.complete |= context_operand_complete[c];
        element.last |= context_walk_last[c];
        element.context_number |= CTX_W'(c);
        element.color |= context_color[c];
      end
    end
    return element;
  endfunction

  // decode the bank group and pair
  function automatic logic [7:0] port_group(input logic found, input logic [2:0] group_pair);
    logic [7:0] valid;
    valid = '0;
    valid[group_pair] = found;
    return valid;
  endfunction

  element_t read0_element;
  element_t read1_element;
  logic read0_found;
  logic read1_found;

  assign read0_element = select_element(read0_grant);
  assign read1_element = select_element(read1_grant);

  // split each read element into request and tag
  request_t read0_request_next;
  request_t read1_request_next;
  tag_t read0_tag_next;
  tag_t read1_tag_next;

  assign read0_request_next = {read0_element.address[4], read0_element.address[15:8],
                               read0_element.address[3:0], read0_element.size, read0_element.lane};
  assign read1_request_next = {read1_element.address[4], read1_element.address[15:8],
                               read1_element.address[3:0], read1_element.size, read1_element.lane};
  assign read0_tag_next = {read0_element.endpoint, read0_element.entry, read0_element.first,
                           read0_element.complete, read0_element.last, read0_element.context_number,
                           read0_element.color};
  assign read1_tag_next = {read1_element.endpoint, read1_element.entry, read1_element.first,
                           read1_element.complete, read1_element.last, read1_element.context_number,
                           read1_element.color};
  assign read0_found = |read0_grant;
  assign read1_found = |read1_grant;

  // prepare each context's write data before the grant arrives
  logic [CONTEXTS-1:0][127:0] context_write_data;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_endpoint[c] == EP_FABRIC) begin
        context_write_data[c] = {96'd0, ingress_head_data};
      end else begin
        context_write_data[c] = context_write_operand[c];
      end
    end
  end

  // The write grant settles late, and its one-hot select fans out to every data bit. The write slot is
  // therefore built for each of the four ready combinations from that combination's grant, and the readies
  // select the finished slot, as the scheduler selects its own next state.
  typedef struct packed {
    logic [7:0]       valid;
    request_t         request;
    logic [127:0]     data;
  } write_slot_t;

  write_slot_t [3:0] write_option;
  write_slot_t write_selected;

  for (genvar combo = 0; combo < 4; combo++) begin : g_write_combo
    always_comb begin
      logic [15:0] address;
      address = '0;
      write_option[combo] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (write_grant_option[combo][c]) begin
          address |= context_address[c];
          write_option[combo].request.size |= context_element_type[c];
          write_option[combo].request.lane |= context_lane[c];
          write_option[combo].data |= context_write_data[c];
        end
      end
      write_option[combo].valid = port_group(|write_grant_option[combo], address[7:5]);
      write_option[combo].request.bank = address[4];
      write_option[combo].request.row = address[15:8];
      write_option[combo].request.offset = address[3:0];
    end
  end

  late_select #(.WIDTH($bits(write_slot_t)), .CHOICES(4)) u_write_select (
    .select   (ready_select),
    .option   (write_option),
    .selected (write_selected)
  );

  // decode the read valid vectors
  logic [7:0] read0_valid_next;
  logic [7:0] read1_valid_next;

  assign read0_valid_next = port_group(read0_found, read0_element.address[7:5]);
  assign read1_valid_next = port_group(read1_found, read1_element.address[7:5]);

  // register the tag valid bits
  always_ff @(posedge clk) begin
    if (srst) begin
      tag_read0_valid <= 1'b0;
      tag_read1_valid <= 1'b0;
    end else begin
      tag_read0_valid <= read0_found;
      tag_read1_valid <= read1_found;
    end
  end

  // register the return tags
  // The slot registers load in every cycle, zeros when nothing is granted, because their grants come last out of
  // the scheduler loop. Every consumer takes the fields only with their valid bit, so they have no reset.
  tag_t read0_tag;
  tag_t read1_tag;

  always_ff @(posedge clk) begin
    read0_tag <= read0_tag_next;
    read1_tag <= read1_tag_next;
  end

  // Give each partition its own copy of the request registers, so that every copy can be placed beside its
  // partition's two port groups. The keep attributes stop synthesis from merging the equal copies and leave the
  // partition number in each flop's name (u_request_path.g_partition[N].*), where placement finds them.
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    (* keep *) logic [1:0]   read0_valid;
    (* keep *) logic [1:0]   read1_valid;
    (* keep *) logic [1:0]   write_valid;
    (* keep *) logic         read0_bank;
    (* keep *) logic [7:0]   read0_row;
    (* keep *) logic [3:0]   read0_offset;
    (* keep *) logic [2:0]   read0_size;
    (* keep *) logic [3:0]   read0_lane;
    (* keep *) logic         read1_bank;
    (* keep *) logic [7:0]   read1_row;
    (* keep *) logic [3:0]   read1_offset;
    (* keep *) logic [2:0]   read1_size;
    (* keep *) logic [3:0]   read1_lane;
    (* keep *) logic         write_bank;
    (* keep *) logic [7:0]   write_row;
    (* keep *) logic [3:0]   write_offset;
    (* keep *) logic [2:0]   write_size;
    (* keep *) logic [3:0]   write_lane;
    (* keep *) logic [127:0] write_data;

    // register the valid bits of both port groups
    (* keep *)
    always_ff @(posedge clk) begin
      if (srst) begin
        read0_valid <= '0;
        read1_valid <= '0;
        write_valid <= '0;
      end else begin
        read0_valid <= read0_valid_next[2*partition +: 2];
        read1_valid <= read1_valid_next[2*partition +: 2];
        write_valid <= write_selected.valid[2*partition +: 2];
      end
    end

    // register the fields and the write data
    (* keep *)
    always_ff @(posedge clk) begin
      {read0_bank, read0_row, read0_offset, read0_size, read0_lane} <= read0_request_next;
      {read1_bank, read1_row, read1_offset, read1_size, read1_lane} <= read1_request_next;
      {write_bank, write_row, write_offset, write_size, write_lane} <= write_selected.request;
      write_data <= write_selected.data;
    end

    // drive the partition's read slot 0 bus
    assign req_read0_valid[2*partition +: 2] = read0_valid;
    assign req_read0_bank[partition] = read0_bank;
    assign req_read0_row[partition] = read0_row;
    assign req_read0_offset[partition] = read0_offset;
    assign req_read0_size[partition] = read0_size;
    assign req_read0_lane[partition] = read0_lane;

    // drive the partition's read slot 1 bus
    assign req_read1_valid[2*partition +: 2] = read1_valid;
    assign req_read1_bank[partition] = read1_bank;
    assign req_read1_row[partition] = read1_row;
    assign req_read1_offset[partition] = read1_offset;
    assign req_read1_size[partition] = read1_size;
    assign req_read1_lane[partition] = read1_lane;

    // drive the partition's write slot bus
    assign req_write_valid[2*partition +: 2] = write_valid;
    assign req_write_bank[partition] = write_bank;
    assign req_write_row[partition] = write_row;
    assign req_write_offset[partition] = write_offset;
    assign req_write_size[partition] = write_size;
    assign req_write_lane[partition] = write_lane;
    assign req_write_data[partition] = write_data;
  end

  // drive the return tags
  assign tag_read0_endpoint = read0_tag.endpoint;
  assign tag_read0_entry = read0_tag.entry;
  assign tag_read0_first = read0_tag.first;
  assign tag_read0_complete = read0_tag.complete;
  assign tag_read0_last = read0_tag.last;
  assign tag_read0_context = read0_tag.context_number;
  assign tag_read0_color = read0_tag.color;

  assign tag_read1_endpoint = read1_tag.endpoint;
  assign tag_read1_entry = read1_tag.entry;
  assign tag_read1_first = read1_tag.first;
  assign tag_read1_complete = read1_tag.complete;
  assign tag_read1_last = read1_tag.last;
  assign tag_read1_context = read1_tag.context_number;
  assign tag_read1_color = read1_tag.color;

endmodule
