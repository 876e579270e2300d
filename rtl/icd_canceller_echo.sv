// One echo tap, subtracted, as a biased word at weight 4: the transmit level t gives
// -4 t e, which selects e (level +-1) or 3e (level +-3), inverted for a positive level. The
// +1 of the inversion leaves as carry for the caller, and the flipped sign bit adds 2^13.
module icd_canceller_echo (
  input  logic [9:0]  coefficient,
  input  logic [11:0] coefficient_triple,
  input  logic        level_positive,
  input  logic        level_outer,
  input  logic        level_inner,
  output logic [20:0] word,
  output logic        carry
);

  logic [11:0] select;
  logic [11:0] value;

  // An idle symbol has neither level set
  assign select = ({12{level_outer}} & coefficient_triple)
                | ({12{level_inner}} & {{2{coefficient[9]}}, coefficient});

  assign value = select ^ {12{level_positive}};
  assign word = {7'd0, ~value[11], value[10:0], 2'd0};
  assign carry = level_positive;

endmodule
