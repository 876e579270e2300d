// Radix-4 Booth digits of a 5-bit two's-complement soft symbol
module icd_booth_recoder (
  input  logic [4:0] symbol,
  output logic [2:0] one,
  output logic [1:0] two,
  output logic [2:0] negative
);

  logic [6:0] extended;

  // Sign bit repeated above, zero below
  assign extended = {symbol[4], symbol, 1'b0};

  for (genvar j = 0; j < 3; j++) begin : digit
    assign one[j] = extended[2*j + 1] ^ extended[2*j];
    assign negative[j] = extended[2*j + 2];
  end

  // The top digit sees its sign bit twice, so it is never +2 or -2.
  for (genvar j = 0; j < 2; j++) begin : double
    assign two[j] = (extended[2*j + 2] & ~extended[2*j + 1] & ~extended[2*j])
                  | (~extended[2*j + 2] & extended[2*j + 1] & extended[2*j]);
  end

endmodule
