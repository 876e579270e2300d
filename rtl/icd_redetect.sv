// Sixteen detectors on the pass-two load path, registered
module icd_redetect (
  input  logic         clk,
  input  logic         rst,
  input  logic         sample_valid,
  input  logic [4:0]   sample_column,
  input  logic [127:0] samples,
  output logic         load_valid,
  output logic [4:0]   load_column,
  output logic [191:0] load_llr
);

  logic [191:0] llr;

  for (genvar s = 0; s < 16; s++) begin : lane
    icd_detector u_detector (
      .sample  (samples[8*s +: 8]),
      .llr_msb (llr[12*s +: 6]),
      .llr_lsb (llr[12*s + 6 +: 6])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_column <= sample_column;
    load_llr <= llr;
  end

endmodule
