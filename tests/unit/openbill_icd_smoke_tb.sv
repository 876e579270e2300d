// Top-level smoke test: codeword order, PCS framing, status bits 1 and 4 to 6,
// latency and the full-load period, plus a few AXI accesses. Codewords are real
// code words tagged with their number, so the decoded words identify them.
module openbill_icd_smoke_tb #(
  parameter int BLOCKS_PER_CYCLE = 2
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF = 370;
  localparam int LIMIT_LATENCY = 580;
  localparam int ITERATIONS = BLOCKS_PER_CYCLE == 8 ? 3 : BLOCKS_PER_CYCLE == 4 ? 2 : 1;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic        fe_cw_start = 1'b0;
  logic [15:0] fe_eq = '0;
  logic [15:0] fe_ffe = '0;
  logic        tx_valid = 1'b1;
  logic [3:0]  tx_symbol = '0;
  logic        pcs_valid;
  logic [31:0] pcs_data;
  logic        pcs_first;
  logic        pcs_last;
  logic [7:0]  pcs_status;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  int cycle = 0;
  int errors = 0;

  always #(CLK_HALF) clk = !clk;
  always #(2 * CLK_HALF) axi_clk = !axi_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  openbill_icd #(
    .BLOCKS_PER_CYCLE(BLOCKS_PER_CYCLE)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .fe_valid      (fe_valid),
    .fe_cw_start   (fe_cw_start),
    .fe_eq         (fe_eq),
    .fe_ffe        (fe_ffe),
    .tx_valid      (tx_valid),
    .tx_symbol     (tx_symbol),
    .pcs_valid     (pcs_valid),
    .pcs_data      (pcs_data),
    .pcs_first     (pcs_first),
    .pcs_last      (pcs_last),
    .pcs_status    (pcs_status),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Expected codewords in marker order
  typedef struct {
    int           number;
    logic [895:0] info;
    logic         pass_two;
    logic [2:0]   framing;
    int           last_pair_cycle;
  } expected_t;

  expected_t expected [$];
  int latency [$];
  int last_word_cycle [$];

  // A corrupted codeword has a quarter of its equalized bits flipped, bit 0 among
  // them, so pass one fails; the FFE-only samples stay clean for pass two.
  task automatic send_codeword(input int number, input logic corrupt, input int gap_at,
                               input int stop_after, input logic expect_sent,
                               input logic expect_pass_two, input logic [2:0] framing);
    logic [1023:0] bits;
    logic [1023:0] received;
    expected_t     entry;
    bits = icd_code_model_pkg::add_parity({128'd0, icd_code_model_pkg::tagged_info(number)}, '0);
    received = bits;
    if (corrupt) begin
      for (int i = 0; i < 1024; i += 4) begin
        received[i] = !received[i];
      end
    end
    for (int p = 0; p < 256; p++) begin
      if (p == stop_after) begin
        break;
      end
      if (p == gap_at) begin
        fe_valid = 1'b0;
        fe_cw_start = 1'b0;
        repeat (3) @(posedge clk);
        #1;
      end
      fe_valid = 1'b1;
      fe_cw_start = (p == 0);
      fe_eq = icd_code_model_pkg::sample_pair(received, p);
      fe_ffe = icd_code_model_pkg::sample_pair(bits, p);
      @(posedge clk);
      #1;
      if (p == 255) begin
        entry.last_pair_cycle = cycle - 1;
      end
    end
    fe_valid = 1'b0;
    fe_cw_start = 1'b0;
    if (expect_sent) begin
      entry.number = number;
      entry.info = bits[895:0];
      entry.pass_two = expect_pass_two;
      entry.framing = framing;
      expected.push_back(entry);
    end
  endtask

  task automatic send_loose_pairs(input int count);
    for (int p = 0; p < count; p++) begin
      fe_valid = 1'b1;
      fe_cw_start = 1'b0;
      fe_eq = 16'h6060;
      fe_ffe = 16'h6060;
      @(posedge clk);
      #1;
    end
    fe_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    fe_valid = 1'b0;
    fe_cw_start = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // PCS monitor
  int word_index = 0;
  expected_t current;
  logic have_current = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !pcs_valid && (pcs_data !== 32'd0 || pcs_first !== 1'b0 || pcs_last !== 1'b0 || pcs_status !== 8'd0)) begin
      $error("pcs outputs not zero while pcs_valid is low");
      errors++;
    end
    if (rst_n && $isunknown({pcs_valid, pcs_first, pcs_last, pcs_status, pcs_data, scan_out})) begin
      $error("unknown value on a PCS output");
      errors++;
    end
    if (rst_n && pcs_valid) begin
      if (pcs_first) begin
        if (have_current) begin
          $error("pcs_first inside a codeword");
          errors++;
        end
        if (expected.size() == 0) begin
          $error("unexpected codeword on the PCS");
          errors++;
        end else begin
          current = expected.pop_front();
          have_current = 1'b1;
          word_index = 0;
        end
      end else if (!have_current) begin
        $error("word without pcs_first");
        errors++;
      end
      if (have_current) begin
        if (pcs_data !== current.info[32*word_index +: 32]) begin
          $error("codeword %0d word %0d: %h, expected %h", current.number, word_index, pcs_data,
                 current.info[32*word_index +: 32]);
          errors++;
        end
        if (pcs_last !== (word_index == 27)) begin
          $error("codeword %0d: pcs_last at word %0d", current.number, word_index);
          errors++;
        end
        if (pcs_last) begin
          if (pcs_status[0] !== 1'b1 || pcs_status[1] !== current.pass_two || pcs_status[6:4] !== current.framing) begin
            $error("codeword %0d: status %b, expected pass two %b framing %b", current.number, pcs_status,
                   current.pass_two, current.framing);
            errors++;
          end
          latency.push_back(cycle - current.last_pair_cycle);
          last_word_cycle.push_back(cycle);
          $display("codeword %0d out at cycle %0d, latency %0d, status %b", current.number, cycle,
                   cycle - current.last_pair_cycle, pcs_status);
          have_current = 1'b0;
        end
        word_index++;
      end
    end else if (rst_n && have_current) begin
      $error("codeword %0d: gap inside the PCS stream", current.number);
      errors++;
      have_current = 1'b0;
    end
  end

  // AXI outputs are defined once the AXI reset has been seen
  always @(posedge axi_clk) begin
    if (axi_rst_n && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                 s_axi_rvalid, s_axi_rdata, s_axi_rresp})) begin
      $error("unknown value on an AXI output");
      errors++;
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do begin
      @(posedge axi_clk);
    end while (!(s_axi_awready && s_axi_wready));
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) begin
      @(posedge axi_clk);
      #1;
    end
    response = s_axi_bresp;
    @(posedge axi_clk);
    #1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(posedge axi_clk);
      #1;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk);
    #1;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  got;
    axi_read(address, data, got);
    if (data !== value || got !== response) begin
      $error("read %h: %h resp %b, expected %h resp %b", address, data, got, value, response);
      errors++;
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                             input logic [1:0] response);
    logic [1:0] got;
    axi_write(address, value, strobe, got);
    if (got !== response) begin
      $error("write %h: resp %b, expected %b", address, got, response);
      errors++;
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || have_current) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #1;
    if (expected.size() != 0) begin
      $error("%0d codewords never came out", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // Watchdog
  initial begin
    #(2 * CLK_HALF * 40000);
    $display("FAIL openbill_icd_smoke_tb: watchdog");
    $finish;
  end

  int first_latency;
  int period;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  initial begin
    if (!icd_code_model_pkg::build_encoder()) begin
      $fatal(1, "FAIL openbill_icd_smoke_tb: no encoder");
    end
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;

    // Registers
    check_read(12'h000, {16'h1CD0, 8'(BLOCKS_PER_CYCLE), 8'(ITERATIONS)}, 2'b00);
    check_read(12'h004, 32'h3, 2'b00);
    check_read(12'h200, 32'h0, 2'b10);
    check_write(12'h104, 32'hFFFF_FFFF, 4'b0011, 2'b00);
    check_read(12'h104, 32'h0000_FFFF, 2'b00);
    check_write(12'h174, 32'hFFFF_FFFF, 4'b1111, 2'b00);
    check_read(12'h174, 32'h0000_03FF, 2'b00);
    check_write(12'h104, 32'h0, 4'b1111, 2'b00);
    check_write(12'h174, 32'h0, 4'b1111, 2'b00);
    check_write(12'h00C, 32'h1, 4'b0001, 2'b00);
    repeat (8) @(posedge axi_clk);
    check_read(12'h008, 32'h104, 2'b00);
    check_write(12'h300, 32'h1, 4'b1111, 2'b10);

    // One codeword alone, pass two
    send_codeword(1, 1'b1, -1, 256, 1'b1, 1'b1, 3'b000);
    wait_drained(2000);
    first_latency = latency[$];
    $display("FIGURE latency_cycles %0d", first_latency);
    if (first_latency > LIMIT_LATENCY) begin
      $error("latency %0d over %0d", first_latency, LIMIT_LATENCY);
      errors++;
    end

    // One codeword alone, pass one
    idle(50);
    send_codeword(2, 1'b0, -1, 256, 1'b1, 1'b0, 3'b000);
    wait_drained(2000);
    $display("pass-one latency %0d", latency[$]);

    // Full load, every codeword needs pass two
    idle(20);
    for (int k = 0; k < 12; k++) begin
      send_codeword(10 + k, 1'b1, -1, 256, 1'b1, 1'b1, 3'b000);
    end
    wait_drained(3000);
    // The last codeword of the burst meets no contention, so it is left out
    period = (last_word_cycle[$ - 1] - last_word_cycle[$ - 9]) / 8;
    $display("FIGURE cycles_per_codeword %0d", period);
    if (period != 256) begin
      $error("full load: %0d cycles per codeword", period);
      errors++;
    end
    for (int k = 1; k < 11; k++) begin
      if (latency[latency.size() - 12 + k] != latency[latency.size() - 12]) begin
        $error("latency drifts at full load: %0d then %0d", latency[latency.size() - 12],
               latency[latency.size() - 12 + k]);
        errors++;
        break;
      end
    end
    foreach (latency[k]) begin
      if (latency[k] > LIMIT_LATENCY) begin
        $error("latency %0d over %0d", latency[k], LIMIT_LATENCY);
        errors++;
      end
    end
    $display("full-load latency %0d", latency[latency.size() - 2]);

    // Fail, converge, converge, back to back
    idle(20);
    for (int k = 0; k < 9; k++) begin
      send_codeword(30 + k, (k % 3) == 0, -1, 256, 1'b1, (k % 3) == 0, 3'b000);
    end
    wait_drained(3000);

    // Framing: a gap, an early marker, late pairs
    idle(20);
    send_codeword(40, 1'b0, 100, 256, 1'b1, 1'b0, 3'b001);
    send_codeword(41, 1'b0, -1, 120, 1'b0, 1'b0, 3'b000);
    send_codeword(42, 1'b1, -1, 256, 1'b1, 1'b1, 3'b010);
    send_loose_pairs(5);
    idle(3);
    send_codeword(43, 1'b0, -1, 256, 1'b1, 1'b0, 3'b100);
    wait_drained(3000);

    // Disabled
    check_write(12'h004, 32'h2, 4'b0001, 2'b00);
    send_codeword(50, 1'b0, -1, 256, 1'b0, 1'b0, 3'b000);
    check_write(12'h004, 32'h1, 4'b0001, 2'b00);
    check_read(12'h004, 32'h1, 2'b00);
    idle(10);
    send_codeword(51, 1'b0, -1, 256, 1'b1, 1'b0, 3'b000);
    wait_drained(2000);
    check_write(12'h004, 32'h3, 4'b0001, 2'b00);

    // Counters
    check_read(12'h010, 32'(latency.size()), 2'b00);

    if (errors == 0) begin
      $display("PASS openbill_icd_smoke_tb: %0d codewords", latency.size());
    end else begin
      $display("FAIL openbill_icd_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
