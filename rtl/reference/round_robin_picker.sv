// Round-robin picker

module round_robin_picker #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] token,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] from_token;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] request_first;

  // mark positions at or after the token
  always_comb begin
    logic token_seen;
    token_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      token_seen = token_seen || token[i];
      from_token[i] = token_seen;
    end
  end

  assign upper = request & from_token;

  // take the lowest request above the token, else the lowest overall
  always_comb begin
    logic upper_seen;
    logic request_seen;
    upper_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_first[i] = upper[i] && !upper_seen;
      request_first[i] = request[i] && !request_seen;
      upper_seen = upper_seen || upper[i];
      request_seen = request_seen || request[i];
    end
  end

  assign grant = (|upper) ? upper_first : request_first;

endmodule
