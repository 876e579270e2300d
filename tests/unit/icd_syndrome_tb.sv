// Syndrome unit at 8, 4 and 2 lanes against the check equations of the code.
// With the code's model (icd_code_model_pkg), the bench builds for each group of eight checks
// every sign pattern whose syndrome lies inside that group alone, so that a flag left out of
// the zero test is seen; then every single check failing alone, code words, random patterns,
// and code words whose last-written columns change sign through the lane's delta.
`timescale 1ns / 1ps
module icd_syndrome_tb;

  import icd_code_model_pkg::*;

  localparam int BITS = 1024;
  localparam int CHECKS = 128;
  localparam int LANE_COUNTS [3] = '{8, 4, 2};

  logic                clk;
  logic                rst;
  logic                capture;
  logic [32*256-1:0]   app;
  logic [8*192-1:0]    lane_delta;
  logic [2:0]          zero;

  icd_syndrome #(.BLOCKS_PER_CYCLE(8)) u_lanes8 (
    .clk (clk), .rst (rst), .scan_en (1'b0), .capture (capture),
    .app (app), .lane_delta (lane_delta[8*192-1:0]), .zero (zero[0])
  );
  icd_syndrome #(.BLOCKS_PER_CYCLE(4)) u_lanes4 (
    .clk (clk), .rst (rst), .scan_en (1'b0), .capture (capture),
    .app (app), .lane_delta (lane_delta[4*192-1:0]), .zero (zero[1])
  );
  icd_syndrome #(.BLOCKS_PER_CYCLE(2)) u_lanes2 (
    .clk (clk), .rst (rst), .scan_en (1'b0), .capture (capture),
    .app (app), .lane_delta (lane_delta[2*192-1:0]), .zero (zero[2])
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int errors;
  int captures;

  // Whether a lane count takes column's signs from the sum of APP and delta
  function automatic bit written_last(input int lanes, input int column);
    int lane;
    lane = column % lanes;
    return column == icd_decoder_pkg::read_slot(lanes, 3, lane, icd_decoder_pkg::reads_per_layer(lanes) - 1) * lanes
                     + lane;
  endfunction

  // Drives the APP values with the given signs and magnitudes from 1 to 100, and a zero delta
  task automatic drive_signs(input logic [BITS-1:0] signs);
    logic signed [7:0] magnitude;
    for (int b = 0; b < BITS; b++) begin
      magnitude = 8'($urandom_range(100, 1));
      app[256*(b/32) + 8*(b%32) +: 8] = signs[b] ? -magnitude : magnitude;
    end
    lane_delta = '0;
  endtask

  // One capture, then the three units' zero outputs against the expected syndromes
  task automatic check(input string what, input logic [CHECKS-1:0] want [3]);
    @(negedge clk);
    capture = 1'b1;
    @(negedge clk);
    capture = 1'b0;
    captures++;
    for (int n = 0; n < 3; n++) begin
      if (zero[n] !== (want[n] == '0)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR: %s at %0d lanes: zero %b, syndrome %h", what, LANE_COUNTS[n], zero[n], want[n]);
        end
      end
    end
  endtask

  task automatic check_signs(input string what, input logic [BITS-1:0] signs);
    logic [CHECKS-1:0] want [3];
    drive_signs(signs);
    want[0] = syndrome_of(signs);
    want[1] = want[0];
    want[2] = want[0];
    check(what, want);
  endtask

  initial begin
    logic [BITS-1:0]   signs;
    logic [BITS-1:0]   seen;
    logic [CHECKS-1:0] s;
    logic [CHECKS-1:0] want [3];
    int                delta_flips;
    int                row;
    int                flip;
    int                lane;
    logic signed [8:0] sum_value;
    logic signed [5:0] delta_value;

    errors = 0;
    captures = 0;
    if (!build_encoder()) begin
      errors++;
    end

    rst = 1'b1;
    capture = 1'b0;
    app = '0;
    lane_delta = '0;
    repeat (2) @(negedge clk);
    if (zero !== 3'b000) begin
      errors++;
      $display("ERROR: zero %b during reset, want 000", zero);
    end
    rst = 1'b0;

    // Every syndrome that lies inside one group of eight checks
    for (int group = 0; group < 16; group++) begin
      for (int mask = 1; mask < 256; mask++) begin
        s = '0;
        s[8*group +: 8] = 8'(mask);
        signs = add_parity('0, s);
        if (syndrome_of(signs) != s) begin
          errors++;
          $display("ERROR: bench encoder gives a wrong pattern for syndrome %h", s);
        end
        check_signs($sformatf("syndrome inside group %0d", group), signs);
      end
    end

    // Every check alone
    for (int k = 0; k < CHECKS; k++) begin
      s = '0;
      s[k] = 1'b1;
      check_signs($sformatf("check %0d alone", k), add_parity('0, s));
    end

    // Code words, single sign errors on code words, and random patterns
    for (int i = 0; i < 200; i++) begin
      signs = random_codeword();
      check_signs("code word", signs);
      flip = $urandom_range(BITS - 1);
      signs[flip] ^= 1'b1;
      check_signs("code word with one sign error", signs);
      for (int w = 0; w < BITS / 32; w++) signs[32*w +: 32] = $urandom;
      check_signs("random pattern", signs);
    end

    // Code words whose last-written columns change sign through the delta: the lane's delta
    // is set on every row of its last column, so that a unit that takes those signs from the
    // APP value alone sees a different syndrome
    delta_flips = 0;
    for (int i = 0; i < 200; i++) begin
      signs = random_codeword();
      drive_signs(signs);
      for (int n = 0; n < 3; n++) begin
        seen = signs;
        for (int c = 0; c < 32; c++) begin
          if (written_last(LANE_COUNTS[n], c)) begin
            lane = c % LANE_COUNTS[n];
            for (row = 0; row < 32; row++) begin
              // Lanes of the smaller counts share the delta of the larger ones
              delta_value = lane_delta[192*lane + 6*row +: 6];
              if (n == 0) begin
                delta_value = 6'($urandom_range(63));
                lane_delta[192*lane + 6*row +: 6] = delta_value;
              end
              sum_value = 9'(signed'(app[256*c + 8*row +: 8])) + 9'(delta_value);
              seen[32*c + row] = sum_value < 0;
            end
          end
        end
        want[n] = syndrome_of(seen);
        if (want[n] != '0) delta_flips++;
      end
      check("code word with last-column deltas", want);
    end

    if (errors == 0) begin
      $display("PASS icd_syndrome_tb: %0d captures, %0d delta cases with a nonzero syndrome", captures, delta_flips);
    end else begin
      $fatal(1, "FAIL icd_syndrome_tb: %0d errors in %0d captures", errors, captures);
    end
    $finish;
  end

endmodule
