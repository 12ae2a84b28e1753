// Bank read port

module bank_read_port (
  input  logic              clk,
  input  logic              srst,
  input  logic              scan_en,

  input  logic              req_valid,
  input  logic              req_bank,
  input  logic [7:0]        req_row,
  input  logic [3:0]        req_offset,
  input  logic [2:0]        req_size,
  input  logic [3:0]        req_lane,

  output logic              access_valid,
  output logic              access_bank,
  output logic [7:0]        access_row,
  input  logic [1:0][127:0] bank_rdata,

  output logic              ret_valid,
  output logic [127:0]      ret_data
);

  logic         request_clk;
  logic [3:0]   request_offset;
  logic [2:0]   request_size;
  logic [3:0]   request_lane;

  logic         align_clk;
  logic         align_valid;
  logic         align_bank;
  logic [3:0]   align_amount;
  logic [3:0]   align_lane;
  logic [2:0]   align_size;

  logic [127:0] rotated;
  logic [127:0] lane_mask;
  logic [127:0] element;
  logic         return_clk;

  // Capture the request
  always_ff @(posedge clk) begin
    if (srst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req_valid;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid | srst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_bank    <= req_bank;
    access_row     <= req_row;
    request_offset <= req_offset;
    request_size   <= req_size;
    request_lane   <= req_lane;
  end

  // Hold the alignment through the bank access
  always_ff @(posedge clk) begin
    if (srst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= access_valid;
    end
  end

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (access_valid | srst),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_bank   <= access_bank;
    align_amount <= request_offset - request_lane;
    align_lane   <= request_lane;
    align_size   <= request_size;
  end

  // Rotate the element to its lane and mask the rest
  bank_rotate u_rotate (
    .data    (bank_rdata[align_bank]),
    .amount  (align_amount),
    .rotated (rotated)
  );

  bank_lane_mask u_lane_mask (
    .base (align_lane),
    .size (align_size),
    .mask (lane_mask)
  );

  assign element = align_valid ? (rotated & lane_mask) : '0;

  // Register the return
  always_ff @(posedge clk) begin
    if (srst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= align_valid;
    end
  end

  // Load while data arrives and once more to clear it, so that idle data reads zero
  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (align_valid | ret_valid | srst),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (srst) begin
      ret_data <= '0;
    end else begin
      ret_data <= element;
    end
  end

endmodule
