// Gossamer-SAR reference model

package gossamer_model_pkg;

  import gossamer_pkg::CONTEXTS;

  localparam int MEMORY_BYTES = 1 << 16;
  localparam int DESCRIPTORS = 64;
  localparam int START_TO_GRANT = 3;
  localparam int GRANT_TO_DATA = 6;
  localparam int RETURN_ENTRIES = 8;
  localparam int QUEUE_ENTRIES = 64;
  localparam int ROUTED_COLORS = 24;
  localparam int STAGING_WORDS = 8;
  localparam int ENDLESS_ELEMENTS = 16384;
  localparam int READ_WAIT_PICKS = 3 * CONTEXTS - 1;
  localparam int WRITE_WAIT_PICKS = 5 * CONTEXTS - 1;

  localparam int ENDPOINT_READ0 = 0;
  localparam int ENDPOINT_READ1 = 1;
  localparam int ENDPOINT_WRITE = 2;
  localparam int ENDPOINT_FABRIC = 3;

  // ring register map
  localparam int REG_DESC_WORD0 = 'h000;
  localparam int REG_DESC_COMMIT = 'h008;
  localparam int REG_ROUTE_STAGE = 'h010;
  localparam int REG_ROUTE_COMMIT = 'h011;
  localparam int REG_CONTROL_COMMIT = 'h018;
  localparam int REG_STATUS = 'h020;
  localparam int REG_ID = 'h021;
  localparam bit [31:0] ID_VALUE = 32'h5341_0001;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_MAIN_RESET = 1;
  localparam int STATUS_ILLEGAL = 2;
  localparam int STATUS_UNROUTED = 3;
  localparam int STATUS_ACTIVE = 16;

  typedef struct {
    bit [127:0] data;
    bit [15:0] known;
    bit last;
    int elements;
  } operand_t;

  typedef struct {
    bit [4:0] color;
    bit [31:0] data;
    bit [3:0] known;
  } wavelet_t;

  // Random source
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] next128();
      return {next32(), next32(), next32(), next32()};
    endfunction
  endclass

  // Descriptor fields
  class descriptor;
    bit [15:0] base;
    bit [2:0] element_type;
    bit write;
    bit [1:0] endpoint;
    bit link_valid;
    bit [5:0] link;
    bit [10:0] length[4];
    bit [15:0] stride[4];
    bit [4:0] color;

    function new();
      for (int d = 0; d < 4; d++) begin
        length[d] = 1;
        stride[d] = 0;
      end
    endfunction

    function bit [255:0] pack();
      bit [255:0] word = '0;
      word[15:0] = base;
      word[18:16] = element_type;
      word[19] = write;
      word[21:20] = endpoint;
      word[22] = link_valid;
      word[28:23] = link;
      word[42:32] = length[0];
      word[58:48] = length[1];
      word[74:64] = length[2];
      word[90:80] = length[3];
      word[111:96] = stride[0];
      word[127:112] = stride[1];
      word[143:128] = stride[2];
      word[159:144] = stride[3];
      word[164:160] = color;
      return word;
    endfunction

    function void unpack(bit [255:0] word);
      base = word[15:0];
      element_type = word[18:16];
      write = word[19];
      endpoint = word[21:20];
      link_valid = word[22];
      link = word[28:23];
      length[0] = word[42:32];
      length[1] = word[58:48];
      length[2] = word[74:64];
      length[3] = word[90:80];
      stride[0] = word[111:96];
      stride[1] = word[127:112];
      stride[2] = word[143:128];
      stride[3] = word[159:144];
      color = word[164:160];
    endfunction

    function int element_bytes();
      return 1 << element_type;
    endfunction

    function int element_count();
      return int'(length[0]) * int'(length[1]) * int'(length[2]) * int'(length[3]);
    endfunction

    // Return the first rule that the descriptor breaks, or an empty string
    function string illegal_reason();
      int size;
      for (int d = 0; d < 4; d++) begin
        if (length[d] == 0 || length[d] > 1024) return $sformatf("length %0d is %0d", d, length[d]);
      end
      if (element_type > 4) return $sformatf("type %0d", element_type);
      size = element_bytes();
      if (int'(base) % size != 0) return $sformatf("base 0x%04h misaligned", base);
      for (int d = 0; d < 4; d++) begin
        if (int'(stride[d]) % size != 0) return $sformatf("stride %0d misaligned", d);
      end
      if (!write && endpoint == ENDPOINT_WRITE) return "read on the write port";
      if (write && endpoint != ENDPOINT_WRITE && endpoint != ENDPOINT_FABRIC) return "write on a read port";
      if (endpoint == ENDPOINT_FABRIC && element_type > 2) return "fabric element wider than 32 bits";
      return "";
    endfunction

    function bit [15:0] address(int element);
      int index[4];
      int rest = element;
      int sum;
      for (int d = 0; d < 4; d++) begin
        index[d] = rest % int'(length[d]);
        rest = rest / int'(length[d]);
      end
      sum = int'(base);
      for (int d = 0; d < 4; d++) begin
        sum += index[d] * int'($signed(stride[d]));
      end
      return sum[15:0];
    endfunction

    function string show();
      return $sformatf("base 0x%04h type %0d %s endpoint %0d lengths %0d/%0d/%0d/%0d strides %0d/%0d/%0d/%0d link %0d:%0d color %0d",
                       base, element_type, write ? "write" : "read", endpoint, length[0], length[1], length[2], length[3],
                       $signed(stride[0]), $signed(stride[1]), $signed(stride[2]), $signed(stride[3]), link_valid, link, color);
    endfunction
  endclass

  // Expected traffic of one walk
  class walk_plan;
    int context_id;
    int first_index;
    int elements;
    int descriptors;
    bit endless;
    bit illegal;
    string illegal_note;
    bit final_on_read_port;
    int final_port;
    operand_t read_operands[2][$];
    wavelet_t egress[$];
    bit [127:0] write_operands[$];
    int write_operand_elements[$];
    bit [31:0] ingress[$];
    int written[$];
    bit uses_core_write;
    int first_endpoint = -1;
    bit first_write;
    bit uses_fabric_write;
    bit uses_read_port[2];
    bit uses_egress;
  endclass

  // Memory, descriptor store, ring registers and route table
  class router_model;
    byte unsigned memory[MEMORY_BYTES];
    bit known[MEMORY_BYTES];
    bit [255:0] store[DESCRIPTORS];
    bit store_known[DESCRIPTORS];
    bit [31:0] staging[STAGING_WORDS];
    bit [31:0] route_stage;
    bit busy;
    int commits;
    bit route_valid[ROUTED_COLORS];
    int route_context[ROUTED_COLORS];
    bit illegal;
    bit unrouted;
    int write_pattern;
    random_source random;

    function new(random_source source);
      random = source;
      for (int a = 0; a < MEMORY_BYTES; a++) known[a] = 0;
      for (int i = 0; i < DESCRIPTORS; i++) store_known[i] = 0;
      write_pattern = 0;
      reset_both();
    endfunction

    // Clear what a reset of both domains clears
    function void reset_both();
      for (int k = 0; k < STAGING_WORDS; k++) staging[k] = 0;
      route_stage = 0;
      busy = 0;
      commits = 0;
      reset_main();
    endfunction

    // Clear what a reset of rst_n alone clears
    function void reset_main();
      for (int c = 0; c < ROUTED_COLORS; c++) begin
        route_valid[c] = 0;
        route_context[c] = 0;
      end
      illegal = 0;
      unrouted = 0;
    endfunction

    // Write data: random, all zeros or all ones
    function bit [127:0] write_data();
      if (write_pattern == 1) return '0;
      if (write_pattern == 2) return '1;
      return random.next128();
    endfunction

    // Move the read pointer after a pick that granted slot 0. It goes to the first ready context from the
    // pointer that neither slot granted, or past slot 0 when both slots took every ready context.
    function int read_pointer_after(int pointer, int slot0, int slot1, bit [CONTEXTS-1:0] ready);
      for (int i = 0; i < CONTEXTS; i++) begin
        int c = (pointer + i) % CONTEXTS;
        if (ready[c] && c != slot0 && c != slot1) return c;
      end
      return (slot0 + 1) % CONTEXTS;
    endfunction

    function int routed_context(int color);
      if (color >= ROUTED_COLORS || !route_valid[color]) return -1;
      return route_context[color];
    endfunction

    function void forget(int address);
      known[address] = 0;
    endfunction

    // Route the wavelets that wait in the ingress queue for a context after a route commit for their color. They
    // follow the new entry, and one that is not valid discards them. Return the context that now takes them, or -1.
    function int reroute_waiting(int color, int waiting_context);
      int context_id = routed_context(color);
      if (context_id == waiting_context) return waiting_context;
      if (context_id < 0) unrouted = 1;
      return context_id;
    endfunction

    // Perform a ring transaction addressed to this node and return the read data
    function bit [31:0] ring_access(bit write, int address, bit [31:0] data);
      if (write) begin
        if (busy) return data;
        if (address >= REG_DESC_WORD0 && address < REG_DESC_WORD0 + STAGING_WORDS) begin
          staging[address - REG_DESC_WORD0] = data;
        end else if (address == REG_ROUTE_STAGE) begin
          route_stage = data;
        end else if (address == REG_DESC_COMMIT) begin
          bit [255:0] word;
          for (int k = 0; k < STAGING_WORDS; k++) word[32*k +: 32] = staging[k];
          store[data[5:0]] = word;
          store_known[data[5:0]] = 1;
          busy = 1;
          commits++;
        end else if (address == REG_ROUTE_COMMIT) begin
          if (route_stage[4:0] < ROUTED_COLORS) begin
            route_valid[route_stage[4:0]] = route_stage[8] && route_stage[19:16] < CONTEXTS;
            route_context[route_stage[4:0]] = int'(route_stage[19:16]);
          end
          busy = 1;
          commits++;
        end else if (address == REG_CONTROL_COMMIT) begin
          if (data[0]) illegal = 0;
          if (data[1]) unrouted = 0;
          busy = 1;
          commits++;
        end
        return data;
      end
      if (address >= REG_DESC_WORD0 && address < REG_DESC_WORD0 + STAGING_WORDS) return staging[address - REG_DESC_WORD0];
      if (address == REG_ROUTE_STAGE) return route_stage & 32'h000F_011F;
      if (address == REG_ID) return ID_VALUE;
      return 0;
    endfunction

    // Walk from descriptor first_index and record everything that the walk moves
    function walk_plan expand(int context_id, int first_index, ref bit [31:0] ingress_ready[$]);
      walk_plan plan = new();
      int index = first_index;
      int final_port = -1;
      plan.context_id = context_id;
      plan.first_index = first_index;
      forever begin
        descriptor d = new();
        int size;
        int per_operand;
        int count;
        operand_t operand;
        bit [127:0] write_operand;
        if (!store_known[index]) begin
          plan.illegal = 1;
          plan.illegal_note = $sformatf("descriptor %0d was never written", index);
          break;
        end
        d.unpack(store[index]);
        plan.illegal_note = d.illegal_reason();
        if (plan.illegal_note != "") begin
          plan.illegal = 1;
          final_port = -1;
          break;
        end
        if (plan.descriptors == 0) begin
          plan.first_endpoint = int'(d.endpoint);
          plan.first_write = d.write;
        end
        plan.descriptors++;
        size = d.element_bytes();
        per_operand = 16 / size;
        count = d.element_count();
        for (int k = 0; k < count; k++) begin
          bit [15:0] address = d.address(k);
          int lane = (k % per_operand) * size;
          if (k % per_operand == 0) begin
            operand.data = 0;
            operand.known = 16'hFFFF;
            operand.last = 0;
            operand.elements = 0;
            if (d.write && d.endpoint == ENDPOINT_WRITE) begin
              write_operand = write_data();
              plan.write_operands.push_back(write_operand);
              plan.write_operand_elements.push_back(0);
            end
          end
          if (!d.write && d.endpoint != ENDPOINT_FABRIC) begin
            for (int b = 0; b < size; b++) begin
              operand.data[8*(lane+b) +: 8] = memory[address + b];
              operand.known[lane+b] = known[address + b];
            end
            operand.elements++;
            if (k % per_operand == per_operand - 1 || k == count - 1) begin
              plan.read_operands[d.endpoint].push_back(operand);
            end
            plan.uses_read_port[d.endpoint] = 1;
            final_port = d.endpoint;
          end else if (!d.write) begin
            wavelet_t wavelet;
            wavelet.color = d.color;
            wavelet.data = 0;
            wavelet.known = 4'hF;
            for (int b = 0; b < size; b++) begin
              wavelet.data[8*b +: 8] = memory[address + b];
              wavelet.known[b] = known[address + b];
            end
            plan.egress.push_back(wavelet);
            plan.uses_egress = 1;
            final_port = -1;
          end else if (d.endpoint == ENDPOINT_WRITE) begin
            for (int b = 0; b < size; b++) begin
              memory[address + b] = write_operand[8*(lane+b) +: 8];
              known[address + b] = 1;
              plan.written.push_back(int'(address) + b);
            end
            begin
              int newest = plan.write_operand_elements.size() - 1;
              plan.write_operand_elements[newest] = plan.write_operand_elements[newest] + 1;
            end
            plan.uses_core_write = 1;
            final_port = -1;
          end else begin
            bit [31:0] data;
            if (ingress_ready.size() > 0) data = ingress_ready.pop_front();
            else data = write_data() >> 96;
            plan.ingress.push_back(data);
            for (int b = 0; b < size; b++) begin
              memory[address + b] = data[8*b +: 8];
              known[address + b] = 1;
              plan.written.push_back(int'(address) + b);
            end
            plan.uses_fabric_write = 1;
            final_port = -1;
          end
          plan.elements++;
          if (plan.elements >= ENDLESS_ELEMENTS && (k < count - 1 || d.link_valid)) begin
            plan.endless = 1;
            break;
          end
        end
        if (plan.endless || !d.link_valid) break;
        index = d.link;
      end
      if (plan.illegal) illegal = 1;
      if (final_port >= 0 && !plan.endless && !plan.illegal) begin
        int last_index = plan.read_operands[final_port].size() - 1;
        plan.read_operands[final_port][last_index].last = 1;
        plan.final_on_read_port = 1;
        plan.final_port = final_port;
      end
      return plan;
    endfunction

    // Forget the bytes that an aborted walk may or may not have written
    function void abort(walk_plan plan);
      foreach (plan.written[i]) known[plan.written[i]] = 0;
    endfunction
  endclass

endpackage
