// Two-way select whose control settles late in the cycle.
(* keep_hierarchy *)
module anvil_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             sel,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] q
);

  // This stays a level of hierarchy in synthesis, so that the control meets the data only
  // here and is never folded into the logic in front of the select.
  assign q = sel ? when_set : when_clear;

endmodule
