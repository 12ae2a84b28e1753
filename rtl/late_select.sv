// Late select

// Synthesis keeps this boundary, because ABC times every input from zero and would otherwise fold a late
// select back into the logic that prepares the options.
(* keep_hierarchy *)
module late_select #(
  parameter int WIDTH = 1,
  parameter int CHOICES = 2
) (
  input  logic [$clog2(CHOICES)-1:0]    select,
  input  logic [CHOICES-1:0][WIDTH-1:0] option,
  output logic [WIDTH-1:0]              selected
);

  assign selected = option[select];

endmodule
