// Bank pair logic channel

module bank_channel (
  input  logic              clk,
  input  logic              srst,
  input  logic              scan_en,

  input  logic              req_read0_valid,
  input  logic              req_read0_bank,
  input  logic [7:0]        req_read0_row,
  input  logic [3:0]        req_read0_offset,
  input  logic [2:0]        req_read0_size,
  input  logic [3:0]        req_read0_lane,

  input  logic              req_read1_valid,
  input  logic              req_read1_bank,
  input  logic [7:0]        req_read1_row,
  input  logic [3:0]        req_read1_offset,
  input  logic [2:0]        req_read1_size,
  input  logic [3:0]        req_read1_lane,

  input  logic              req_write_valid,
  input  logic              req_write_bank,
  input  logic [7:0]        req_write_row,
  input  logic [3:0]        req_write_offset,
  input  logic [2:0]        req_write_size,
  input  logic [3:0]        req_write_lane,
  input  logic [127:0]      req_write_data,

  output logic              ret_read0_valid,
  output logic [127:0]      ret_read0_data,
  output logic              ret_read1_valid,
  output logic [127:0]      ret_read1_data,

  output logic [1:0]        bank_ce,
  output logic [1:0]        bank_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][127:0] bank_wdata,
  input  logic [1:0][127:0] bank_rdata
);

  logic         read0_valid;
  logic         read0_bank;
  logic [7:0]   read0_row;
  logic         read1_valid;
  logic         read1_bank;
  logic [7:0]   read1_row;

  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_row;
  logic         write_full;
  logic [127:0] write_data;
  logic         writeback_valid;
  logic         writeback_bank;
  logic [7:0]   writeback_row;
  logic [127:0] writeback_data;

  logic [1:0]   read0_hit;
  logic [1:0]   read1_hit;
  logic [1:0]   write_hit;
  logic [1:0]   writeback_hit;

  // Read slots
  bank_read_port u_read0 (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .req_valid    (req_read0_valid),
    .req_bank     (req_read0_bank),
    .req_row      (req_read0_row),
    .req_offset   (req_read0_offset),
    .req_size     (req_read0_size),
    .req_lane     (req_read0_lane),
    .access_valid (read0_valid),
    .access_bank  (read0_bank),
    .access_row   (read0_row),
    .bank_rdata   (bank_rdata),
    .ret_valid    (ret_read0_valid),
    .ret_data     (ret_read0_data)
  );

  bank_read_port u_read1 (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .req_valid    (req_read1_valid),
    .req_bank     (req_read1_bank),
    .req_row      (req_read1_row),
    .req_offset   (req_read1_offset),
    .req_size     (req_read1_size),
    .req_lane     (req_read1_lane),
    .access_valid (read1_valid),
    .access_bank  (read1_bank),
    .access_row   (read1_row),
    .bank_rdata   (bank_rdata),
    .ret_valid    (ret_read1_valid),
    .ret_data     (ret_read1_data)
  );

  // Write slot and read-modify-write
  bank_write_port u_write (
    .clk             (clk),
    .srst            (srst),
    .scan_en         (scan_en),
    .req_valid       (req_write_valid),
    .req_bank        (req_write_bank),
    .req_row         (req_write_row),
    .req_offset      (req_write_offset),
    .req_size        (req_write_size),
    .req_lane        (req_write_lane),
    .req_data        (req_write_data),
    .access_valid    (write_valid),
    .access_bank     (write_bank),
    .access_row      (write_row),
    .access_full     (write_full),
    .access_data     (write_data),
    .bank_rdata      (bank_rdata),
    .writeback_valid (writeback_valid),
    .writeback_bank  (writeback_bank),
    .writeback_row   (writeback_row),
    .writeback_data  (writeback_data)
  );

  // Steer each access to its bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read0_hit[b]     = read0_valid & (read0_bank == 1'(b));
      read1_hit[b]     = read1_valid & (read1_bank == 1'(b));
      write_hit[b]     = write_valid & (write_bank == 1'(b));
      writeback_hit[b] = writeback_valid & (writeback_bank == 1'(b));

      bank_ce[b] = read0_hit[b] | read1_hit[b] | write_hit[b] | writeback_hit[b];
      bank_we[b] = (write_hit[b] & write_full) | writeback_hit[b];

      bank_addr[b] = ({8{read0_hit[b]}} & read0_row)
                   | ({8{read1_hit[b]}} & read1_row)
                   | ({8{write_hit[b]}} & write_row)
                   | ({8{writeback_hit[b]}} & writeback_row);

      bank_wdata[b] = writeback_hit[b] ? writeback_data : write_data;
    end
  end

  // Arm the bank check once reset has been seen. The registers start at random
  // in gate-level simulation, so the first edge would otherwise judge noise.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (srst) reset_seen <= 1'b1;
  end

  // Check that the scheduler never sends two accesses to one bank in one cycle
  always_ff @(posedge clk) begin
    if (reset_seen && !srst) begin
      for (int b = 0; b < 2; b++) begin
        assert (3'(read0_hit[b]) + 3'(read1_hit[b]) + 3'(write_hit[b]) + 3'(writeback_hit[b]) <= 3'd1);
      end
    end
  end

endmodule
