// Scan shift of the routed netlist: each chain takes a stream longer than itself and must
// return it after exactly its length in clocks, inverted once for each flop, since the scan
// flops have only QN. The stream is a marching 1100 followed by a pseudo-random tail, so a
// chain one or more flops short or long fails as well as a broken or stuck one.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxLength = 4096;
  localparam int TailLength = 64;
  localparam int MaxCycles = 2 * MaxLength + TailLength + 8;
  localparam realtime HalfPeriod = 5.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Shift mode: both clocks at 10 ns, resets inactive
  always #(HalfPeriod) clk = ~clk;
  always #(HalfPeriod) axi_clk = ~axi_clk;

  openbill_icd dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths, from the stitch report
  logic [31:0] lengths [Chains];
  int stream_length [Chains];
  bit stream [Chains][MaxLength + TailLength + 8];
  bit seen [Chains][MaxCycles];

  function automatic bit stream_bit(int chain, int index, int length);
    int unsigned state;
    if (index < length + 4) begin
      return ((index + chain) % 4) < 2;
    end
    state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101);
    for (int step = 0; step <= index - length - 4; step++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[0];
  endfunction

  // Length that the chain behaves as, searched near the expected one
  function automatic int found_length(int chain);
    int length;
    bit parity;
    bit match;
    length = lengths[chain];
    for (int delay = length - 64; delay <= length + 64; delay++) begin
      if (delay < 1) continue;
      parity = delay % 2;
      match = 1'b1;
      for (int index = length + 4; index < stream_length[chain]; index++) begin
        if (index + delay >= MaxCycles || seen[chain][index + delay] != (stream[chain][index] ^ parity)) begin
          match = 1'b0;
        end
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  int cycles;
  int failures;
  int checked [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];

  initial begin
    int longest;
    int measured;
    string file;

    if (!$value$plusargs("lengths=%s", file)) begin
      $fatal(1, "SCAN FAIL: no +lengths=FILE");
    end
    for (int chain = 0; chain < Chains; chain++) begin
      lengths[chain] = 0;
    end
    $readmemh(file, lengths);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] > MaxLength) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d in %s", chain, lengths[chain], file);
      end
      stream_length[chain] = lengths[chain] + 4 + TailLength;
      for (int index = 0; index < stream_length[chain]; index++) begin
        stream[chain][index] = stream_bit(chain, index, lengths[chain]);
      end
      if (lengths[chain] + stream_length[chain] > longest) begin
        longest = lengths[chain] + stream_length[chain];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + 2;

    // Shift
    // Outputs are read and inputs set on the falling edge, half a period from either capture.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        int index;
        bit expected;
        seen[chain][cycle] = scan_out[chain];
        index = cycle - lengths[chain];
        if (index >= 0 && index < stream_length[chain]) begin
          expected = stream[chain][index] ^ lengths[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = cycle < stream_length[chain] ? stream[chain][cycle] : 1'b0;
      end
    end

    // Verdict by chain
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == stream_length[chain]) begin
        $display("chain %2d length %4d checked %4d bits: PASS", chain, lengths[chain], checked[chain]);
      end else begin
        failures++;
        measured = found_length(chain);
        $display("chain %2d length %4d checked %4d bits: FAIL, %0d wrong, first at clock %0d, behaves as length %0d",
                 chain, lengths[chain], checked[chain], mismatches[chain], first_mismatch[chain], measured);
      end
    end
    $display("shifted %0d clocks at %0.1f ns", cycles, 2 * HalfPeriod);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, Chains);
    end
    $finish;
  end

endmodule
