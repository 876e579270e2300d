// Partial products of one post-cursor tap, subtracted, as biased words of the canceller sum.
// Booth digit j of the soft symbol selects 0, c or 2c at weight 4^j, and a positive digit
// inverts its word. As in the operand selector of "A Standard-Cell Self-Timed Multiplier for
// Energy and Area Critical Synchronous Systems" (Killpack, Mercer and Myers, section 3), the
// inversion needs a one at the word's lowest bit: it goes into a free low bit of the next
// word, and the top digit's one leaves as carry_top. Each sign bit is flipped, which adds
// 2^(w-1), and the canceller removes these offsets with one constant.
module icd_canceller_tap (
  input  logic [9:0]  coefficient,
  input  logic [2:0]  one,
  input  logic [1:0]  two,
  input  logic [2:0]  invert,
  output logic [20:0] word_low,
  output logic [20:0] word_middle,
  output logic [20:0] word_high,
  output logic        carry_top
);

  logic [10:0] single;
  logic [10:0] double;
  logic [10:0] select_low;
  logic [10:0] select_middle;
  logic [9:0]  select_high;
  logic [10:0] value_low;
  logic [10:0] value_middle;
  logic [9:0]  value_high;

  assign single = {coefficient[9], coefficient};
  assign double = {coefficient, 1'b0};
  // Digit selection
  assign select_low = one[0] ? single : (two[0] ? double : 11'd0);
  assign select_middle = one[1] ? single : (two[1] ? double : 11'd0);
  assign select_high = one[2] ? coefficient : 10'd0;

  assign value_low = select_low ^ {11{invert[0]}};
  assign value_middle = select_middle ^ {11{invert[1]}};
  assign value_high = select_high ^ {10{invert[2]}};

  // Biased words
  assign word_low = {10'd0, ~value_low[10], value_low[9:0]};
  assign word_middle = {8'd0, ~value_middle[10], value_middle[9:0], 1'b0, invert[0]};
  assign word_high = {7'd0, ~value_high[9], value_high[8:0], 1'b0, invert[1], 2'd0};
  assign carry_top = invert[2];

endmodule
