// Re-detect unit: LLR order, one cycle of latency and the valid after reset
`timescale 1ns / 1ps
module icd_redetect_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         sample_valid;
  logic [4:0]   sample_column;
  logic [127:0] samples;
  logic         load_valid;
  logic [4:0]   load_column;
  logic [191:0] load_llr;
  int           errors;
  int           checked;

  always #0.5 clk = ~clk;

  icd_redetect u_redetect (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (sample_valid),
    .sample_column (sample_column),
    .samples       (samples),
    .load_valid    (load_valid),
    .load_column   (load_column),
    .load_llr      (load_llr)
  );

  function automatic int saturate(input int value);
    return (value > 31) ? 31 : ((value < -31) ? -31 : value);
  endfunction

  logic         last_valid;
  logic [4:0]   last_column;
  logic [127:0] last_samples;

  always_ff @(posedge clk) begin
    last_valid <= sample_valid && !rst;
    last_column <= sample_column;
    last_samples <= samples;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (load_valid !== last_valid) begin
        $display("ERROR: load_valid %0d, want %0d", load_valid, last_valid);
        errors++;
      end
      if (last_valid) begin
        if (load_column !== last_column) begin
          errors++;
        end
        for (int s = 0; s < 16; s++) begin
          int x;
          x = int'($signed(last_samples[8*s +: 8]));
          if (int'($signed(load_llr[12*s +: 6])) != saturate((-x) >>> 2)
              || int'($signed(load_llr[12*s + 6 +: 6])) != saturate(((x < 0 ? -x : x) - 64) >>> 2)) begin
            $display("ERROR: sample %0d (%0d) of column %0d", s, x, last_column);
            errors++;
          end
        end
        checked++;
      end
    end
  end

  initial begin
    errors = 0;
    checked = 0;
    rst = 1'b1;
    sample_valid = 1'b1;
    sample_column = 5'd0;
    samples = '0;
    // Inputs change on the falling edge
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      sample_valid = ($urandom_range(0, 3) != 0);
      sample_column = 5'($urandom);
      for (int s = 0; s < 16; s++) begin
        samples[8*s +: 8] = (i < 16) ? 8'(16*i + s) : 8'($urandom);
      end
    end
    @(posedge clk);
    @(posedge clk);
    if (errors == 0 && checked > 1000) begin
      $display("PASS icd_redetect_tb: %0d columns", checked);
    end else begin
      $fatal(1, "FAIL icd_redetect_tb: %0d errors, %0d columns", errors, checked);
    end
    $finish;
  end

endmodule
