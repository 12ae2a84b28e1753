// Byte rotator

module bank_rotate (
  input  logic [127:0] data,
  input  logic [3:0]   amount,
  output logic [127:0] rotated
);

  logic [3:0] source [16];

  // Take each byte from amount places higher, wrapping
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      source[i] = 4'(i) + amount;
      rotated[8*i +: 8] = data[8*source[i] +: 8];
    end
  end

endmodule
