// Accumulator operand, cleared at a candidate's first coefficient

// Synthesis keeps this module as its own level, so the mapper sees the
// cleared operand as an input of the adder. Flattened, it merged the clear
// with the hold multiplexer into gates that read the sum both ways, and the
// unknown sum of power-up then reached the first result in four-state
// netlist simulation.
(* keep_hierarchy *)
module txs_lane_clear #(
  parameter int WIDTH = 24
) (
  input  logic             clear,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] operand
);

  assign operand = clear ? '0 : value;

endmodule
