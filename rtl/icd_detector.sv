// Two bit LLRs of a Gray-mapped PAM4 sample
module icd_detector (
  input  logic [7:0] sample,
  output logic [5:0] llr_msb,
  output logic [5:0] llr_lsb
);

  logic signed [8:0] negated;
  logic signed [6:0] msb_quarter;
  logic [8:0] magnitude;
  logic signed [8:0] centred;
  logic signed [5:0] lsb_quarter;

  // Most significant bit
  assign negated = -$signed({sample[7], sample});
  assign msb_quarter = 7'(negated >>> 2);

  always_comb begin
    if (msb_quarter > 7'sd31) begin
      llr_msb = 6'sd31;
    end else if (msb_quarter < -7'sd31) begin
      llr_msb = -6'sd31;
    end else begin
      llr_msb = msb_quarter[5:0];
    end
  end

  // Least significant bit
  // The quarter of |x| - 64 stays within -16 to +16, so it never saturates.
  assign magnitude = sample[7] ? 9'(-$signed({sample[7], sample})) : {1'b0, sample};
  assign centred = $signed(magnitude) - 9'sd64;
  assign lsb_quarter = 6'(centred >>> 2);
  assign llr_lsb = lsb_quarter;

endmodule
