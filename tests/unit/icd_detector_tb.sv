// Detector over all 256 samples against the LLR formulas
`timescale 1ns / 1ps
module icd_detector_tb;

  logic [7:0] sample;
  logic [5:0] llr_msb;
  logic [5:0] llr_lsb;
  int         errors;

  icd_detector u_detector (
    .sample  (sample),
    .llr_msb (llr_msb),
    .llr_lsb (llr_lsb)
  );

  function automatic int saturate(input int value);
    return (value > 31) ? 31 : ((value < -31) ? -31 : value);
  endfunction

  initial begin
    int x;
    int want_msb;
    int want_lsb;
    errors = 0;
    for (int i = 0; i < 256; i++) begin
      sample = 8'(i);
      #1;
      x = int'($signed(sample));
      want_msb = saturate((-x) >>> 2);
      want_lsb = saturate(((x < 0 ? -x : x) - 64) >>> 2);
      if (int'($signed(llr_msb)) != want_msb || int'($signed(llr_lsb)) != want_lsb) begin
        $display("ERROR: sample %0d gives %0d %0d, want %0d %0d", x, $signed(llr_msb), $signed(llr_lsb),
                 want_msb, want_lsb);
        errors++;
      end
    end

    // Examples of the specification
    sample = 8'd33;
    #1;
    if (llr_msb != 6'(-9) || llr_lsb != 6'(-8)) errors++;
    sample = 8'h80;
    #1;
    if (llr_msb != 6'd31 || llr_lsb != 6'd16) errors++;

    if (errors == 0) begin
      $display("PASS icd_detector_tb: 256 samples");
    end else begin
      $fatal(1, "FAIL icd_detector_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
