// Element bit mask

module bank_lane_mask
  import gossamer_pkg::*;
(
  input  logic [3:0]   base,
  input  logic [2:0]   size,
  output logic [127:0] mask
);

  logic [15:0] width_bytes;
  logic [15:0] byte_mask;

  // Decode the element width
  always_comb begin
    case (size)
      TYPE_8:  width_bytes = 16'h0001;
      TYPE_16: width_bytes = 16'h0003;
      TYPE_32: width_bytes = 16'h000f;
      TYPE_64: width_bytes = 16'h00ff;
      default: width_bytes = 16'hffff;
    endcase
  end

  // Place it at the base byte
  assign byte_mask = width_bytes << base;

  // Widen each byte enable to eight bits
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      mask[8*i +: 8] = {8{byte_mask[i]}};
    end
  end

endmodule
