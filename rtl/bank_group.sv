// Bank group partition

module bank_group
  import gossamer_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [BG_CHAINS-1:0]  scan_in,
  output logic [BG_CHAINS-1:0]  scan_out,

  input  logic                  west_req_read0_valid,
  input  logic                  west_req_read0_bank,
  input  logic [7:0]            west_req_read0_row,
  input  logic [3:0]            west_req_read0_offset,
  input  logic [2:0]            west_req_read0_size,
  input  logic [3:0]            west_req_read0_lane,
  input  logic                  west_req_read1_valid,
  input  logic                  west_req_read1_bank,
  input  logic [7:0]            west_req_read1_row,
  input  logic [3:0]            west_req_read1_offset,
  input  logic [2:0]            west_req_read1_size,
  input  logic [3:0]            west_req_read1_lane,
  input  logic                  west_req_write_valid,
  input  logic                  west_req_write_bank,
  input  logic [7:0]            west_req_write_row,
  input  logic [3:0]            west_req_write_offset,
  input  logic [2:0]            west_req_write_size,
  input  logic [3:0]            west_req_write_lane,
  input  logic [127:0]          west_req_write_data,
  output logic                  west_ret_read0_valid,
  output logic [127:0]          west_ret_read0_data,
  output logic                  west_ret_read1_valid,
  output logic [127:0]          west_ret_read1_data,

  input  logic                  east_req_read0_valid,
  input  logic                  east_req_read0_bank,
  input  logic [7:0]            east_req_read0_row,
  input  logic [3:0]            east_req_read0_offset,
  input  logic [2:0]            east_req_read0_size,
  input  logic [3:0]            east_req_read0_lane,
  input  logic                  east_req_read1_valid,
  input  logic                  east_req_read1_bank,
  input  logic [7:0]            east_req_read1_row,
  input  logic [3:0]            east_req_read1_offset,
  input  logic [2:0]            east_req_read1_size,
  input  logic [3:0]            east_req_read1_lane,
  input  logic                  east_req_write_valid,
  input  logic                  east_req_write_bank,
  input  logic [7:0]            east_req_write_row,
  input  logic [3:0]            east_req_write_offset,
  input  logic [2:0]            east_req_write_size,
  input  logic [3:0]            east_req_write_lane,
  input  logic [127:0]          east_req_write_data,
  output logic                  east_ret_read0_valid,
  output logic [127:0]          east_ret_read0_data,
  output logic                  east_ret_read1_valid,
  output logic [127:0]          east_ret_read1_data
);

  logic srst;

  logic [1:0]        west_bank_ce;
  logic [1:0]        west_bank_we;
  logic [1:0][7:0]   west_bank_addr;
  logic [1:0][127:0] west_bank_wdata;
  logic [1:0][127:0] west_bank_rdata;

  logic [1:0]        east_bank_ce;
  logic [1:0]        east_bank_we;
  logic [1:0][7:0]   east_bank_addr;
  logic [1:0][127:0] east_bank_wdata;
  logic [1:0][127:0] east_bank_rdata;

  // Register the reset to give its tree a whole cycle inside the partition. The partition then follows the top's
  // reset one cycle late, which is harmless because the first request after a release comes several cycles later.
  always_ff @(posedge clk) begin
    srst <= ~rst_n;
  end

  // Leave scan outputs low until the chains are stitched
  assign scan_out = '0;

  // West pair
  bank_channel u_west_channel (
    .clk              (clk),
    .srst             (srst),
    .scan_en          (scan_en),
    .req_read0_valid  (west_req_read0_valid),
    .req_read0_bank   (west_req_read0_bank),
    .req_read0_row    (west_req_read0_row),
    .req_read0_offset (west_req_read0_offset),
    .req_read0_size   (west_req_read0_size),
    .req_read0_lane   (west_req_read0_lane),
    .req_read1_valid  (west_req_read1_valid),
    .req_read1_bank   (west_req_read1_bank),
    .req_read1_row    (west_req_read1_row),
    .req_read1_offset (west_req_read1_offset),
    .req_read1_size   (west_req_read1_size),
    .req_read1_lane   (west_req_read1_lane),
    .req_write_valid  (west_req_write_valid),
    .req_write_bank   (west_req_write_bank),
    .req_write_row    (west_req_write_row),
    .req_write_offset (west_req_write_offset),
    .req_write_size   (west_req_write_size),
    .req_write_lane   (west_req_write_lane),
    .req_write_data   (west_req_write_data),
    .ret_read0_valid  (west_ret_read0_valid),
    .ret_read0_data   (west_ret_read0_data),
    .ret_read1_valid  (west_ret_read1_valid),
    .ret_read1_data   (west_ret_read1_data),
    .bank_ce          (west_bank_ce),
    .bank_we          (west_bank_we),
    .bank_addr        (west_bank_addr),
    .bank_wdata       (west_bank_wdata),
    .bank_rdata       (west_bank_rdata)
  );

  sram_256x128 u_west_bank0 (
    .clk   (clk),
    .ce    (west_bank_ce[0]),
    .we    (west_bank_we[0]),
    .addr  (west_bank_addr[0]),
    .wdata (west_bank_wdata[0]),
    .rdata (west_bank_rdata[0])
  );

  sram_256x128 u_west_bank1 (
    .clk   (clk),
    .ce    (west_bank_ce[1]),
    .we    (west_bank_we[1]),
    .addr  (west_bank_addr[1]),
    .wdata (west_bank_wdata[1]),
    .rdata (west_bank_rdata[1])
  );

  // East pair
  bank_channel u_east_channel (
    .clk              (clk),
    .srst             (srst),
    .scan_en          (scan_en),
    .req_read0_valid  (east_req_read0_valid),
    .req_read0_bank   (east_req_read0_bank),
    .req_read0_row    (east_req_read0_row),
    .req_read0_offset (east_req_read0_offset),
    .req_read0_size   (east_req_read0_size),
    .req_read0_lane   (east_req_read0_lane),
    .req_read1_valid  (east_req_read1_valid),
    .req_read1_bank   (east_req_read1_bank),
    .req_read1_row    (east_req_read1_row),
    .req_read1_offset (east_req_read1_offset),
    .req_read1_size   (east_req_read1_size),
    .req_read1_lane   (east_req_read1_lane),
    .req_write_valid  (east_req_write_valid),
    .req_write_bank   (east_req_write_bank),
    .req_write_row    (east_req_write_row),
    .req_write_offset (east_req_write_offset),
    .req_write_size   (east_req_write_size),
    .req_write_lane   (east_req_write_lane),
    .req_write_data   (east_req_write_data),
    .ret_read0_valid  (east_ret_read0_valid),
    .ret_read0_data   (east_ret_read0_data),
    .ret_read1_valid  (east_ret_read1_valid),
    .ret_read1_data   (east_ret_read1_data),
    .bank_ce          (east_bank_ce),
    .bank_we          (east_bank_we),
    .bank_addr        (east_bank_addr),
    .bank_wdata       (east_bank_wdata),
    .bank_rdata       (east_bank_rdata)
  );

  sram_256x128 u_east_bank0 (
    .clk   (clk),
    .ce    (east_bank_ce[0]),
    .we    (east_bank_we[0]),
    .addr  (east_bank_addr[0]),
    .wdata (east_bank_wdata[0]),
    .rdata (east_bank_rdata[0])
  );

  sram_256x128 u_east_bank1 (
    .clk   (clk),
    .ce    (east_bank_ce[1]),
    .we    (east_bank_we[1]),
    .addr  (east_bank_addr[1]),
    .wdata (east_bank_wdata[1]),
    .rdata (east_bank_rdata[1])
  );

endmodule
