// Envelope magnitude
module corr_magnitude (
  input  wire [20:0] in_phase,
  input  wire [20:0] quadrature,
  output wire [20:0] magnitude
);

  // Take the absolute values
  wire [20:0] in_phase_abs = in_phase[20] ? -in_phase : in_phase;
  wire [20:0] quadrature_abs = quadrature[20] ? -quadrature : quadrature;

  // Add half the smaller part to the larger, forming both sums beside the comparison
  wire        in_phase_larger = in_phase_abs >= quadrature_abs;
  wire [20:0] in_phase_first = in_phase_abs + {1'b0, quadrature_abs[20:1]};
  wire [20:0] quadrature_first = quadrature_abs + {1'b0, in_phase_abs[20:1]};

  assign magnitude = in_phase_larger ? in_phase_first : quadrature_first;

endmodule
