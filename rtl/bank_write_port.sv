// Bank write port

module bank_write_port
  import gossamer_pkg::*;
(
  input  logic              clk,
  input  logic              srst,
  input  logic              scan_en,

  input  logic              req_valid,
  input  logic              req_bank,
  input  logic [7:0]        req_row,
  input  logic [3:0]        req_offset,
  input  logic [2:0]        req_size,
  input  logic [3:0]        req_lane,
  input  logic [127:0]      req_data,

  output logic              access_valid,
  output logic              access_bank,
  output logic [7:0]        access_row,
  output logic              access_full,
  output logic [127:0]      access_data,
  input  logic [1:0][127:0] bank_rdata,

  output logic              writeback_valid,
  output logic              writeback_bank,
  output logic [7:0]        writeback_row,
  output logic [127:0]      writeback_data
);

  logic         request_clk;
  logic [3:0]   request_offset;
  logic [2:0]   request_size;
  logic [3:0]   request_lane;
  logic         element_write;
  logic [127:0] rotated;

  logic         merge_clk;
  logic         merge_valid;
  logic         merge_bank;
  logic [7:0]   merge_row;
  logic [3:0]   merge_offset;
  logic [2:0]   merge_size;
  logic [127:0] merge_data;
  logic [127:0] merge_mask;
  logic [127:0] merged;

  logic         writeback_clk;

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
    access_data    <= req_data;
  end

  // Split full rows from element writes
  assign access_full = request_size == TYPE_128;
  assign element_write = access_valid & ~access_full;

  // Move the element from its lane to its offset
  bank_rotate u_rotate (
    .data    (access_data),
    .amount  (request_lane - request_offset),
    .rotated (rotated)
  );

  // Hold the element through the bank read
  always_ff @(posedge clk) begin
    if (srst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= element_write;
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (element_write | srst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_bank   <= access_bank;
    merge_row    <= access_row;
    merge_offset <= request_offset;
    merge_size   <= request_size;
    merge_data   <= rotated;
  end

  // Merge the element into the row read back
  bank_lane_mask u_lane_mask (
    .base (merge_offset),
    .size (merge_size),
    .mask (merge_mask)
  );

  assign merged = (bank_rdata[merge_bank] & ~merge_mask) | (merge_data & merge_mask);

  // Register the row for the bank write
  always_ff @(posedge clk) begin
    if (srst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= merge_valid;
    end
  end

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (merge_valid | srst),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_bank <= merge_bank;
    writeback_row  <= merge_row;
    writeback_data <= merged;
  end

endmodule
