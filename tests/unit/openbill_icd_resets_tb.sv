// Both resets asserted together at idle, in functional mode, once traffic has let the clock
// gates close. Each round checks the gates closed when the pins fall and open at every edge in
// reset, the outputs and registers at their reset values, and the codewords from the first pair
// that the block takes after rst_n, tagged with their number, against their information bits.
module openbill_icd_resets_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF = 370;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int AXI_PERIOD = 2 * CLK_PERIOD;
  localparam int ROUNDS = 6;
  localparam int GATES = 15;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h00C;
  localparam logic [11:0] ADDRESS_CODEWORDS = 12'h010;
  localparam logic [11:0] ADDRESS_PASS_TWO = 12'h014;
  localparam logic [11:0] ADDRESS_FAILED = 12'h018;
  localparam logic [11:0] ADDRESS_FRAMING = 12'h01C;
  localparam logic [11:0] ADDRESS_COEF = 12'h100;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h200;
  localparam int COEF_WORDS = 30;
  localparam logic [3:0] REVISION = 4'd1;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Release orders
  localparam int CORE_FIRST = 0;
  localparam int AXI_FIRST = 1;
  localparam int TOGETHER = 2;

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
  int axi_edge = 0;
  int errors = 0;
  bit started = 1'b0;

  // axi_clk rises with every second clk edge
  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tx_symbol <= 4'(cycle * 7 + (cycle >> 3));
  end

  always @(posedge axi_clk) begin
    axi_edge <= axi_edge + 1;
  end

  openbill_icd dut (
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

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // Reset synchronizers as the specification gives them: two flops that assert and release on
  // the domain's clock. A reset_edge flag is high after each edge at which the domain's flops
  // take their reset.
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic core_reset_edge = 1'b1;
  logic axi_sync_first = 1'b0;
  logic axi_sync_second = 1'b0;
  logic axi_reset_edge = 1'b1;

  always @(posedge clk) begin
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
    core_reset_edge <= !core_sync_second;
  end

  always @(posedge axi_clk) begin
    axi_sync_first <= axi_rst_n;
    axi_sync_second <= axi_sync_first;
    axi_reset_edge <= !axi_sync_second;
  end

  // Clock gates of the clk domain: the unit gates, the control gate, the holding stage's
  // gate, the store gates and the working bank's gate, each with its enable pin and output
  string gate_name [GATES] = '{"arrival", "decoder", "mapper", "canceller", "redetect", "output",
                               "control", "holding stage", "LLR store 0", "LLR store 1",
                               "LLR store 2", "LLR store 3", "FFE store 0", "FFE store 1",
                               "working bank"};
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clock;
  logic             coef_enable;
  logic             coef_clock;

`ifdef NETLIST
  // In the flat netlist each gate is one kit cell, named after the wrapper that holds it;
  // its ENA pin is the wrapper's enable and its GCLK pin the gated clock.
  assign gate_enable[0] = dut.\u_control.u_arrival_gate.u_cell .ENA;
  assign gate_enable[1] = dut.\u_control.u_decoder_gate.u_cell .ENA;
  assign gate_enable[2] = dut.\u_control.u_mapper_gate.u_cell .ENA;
  assign gate_enable[3] = dut.\u_control.u_canceller_gate.u_cell .ENA;
  assign gate_enable[4] = dut.\u_control.u_redetect_gate.u_cell .ENA;
  assign gate_enable[5] = dut.\u_control.u_output_gate.u_cell .ENA;
  assign gate_enable[6] = dut.\u_control.u_control_gate.u_cell .ENA;
  assign gate_enable[7] = dut.\u_arrival.u_hold_gate.u_cell .ENA;
  assign gate_enable[8] = dut.\u_control.g_llr_store_gate[0].u_gate.u_cell .ENA;
  assign gate_enable[9] = dut.\u_control.g_llr_store_gate[1].u_gate.u_cell .ENA;
  assign gate_enable[10] = dut.\u_control.g_llr_store_gate[2].u_gate.u_cell .ENA;
  assign gate_enable[11] = dut.\u_control.g_llr_store_gate[3].u_gate.u_cell .ENA;
  assign gate_enable[12] = dut.\u_control.g_ffe_store_gate[0].u_gate.u_cell .ENA;
  assign gate_enable[13] = dut.\u_control.g_ffe_store_gate[1].u_gate.u_cell .ENA;
  assign gate_enable[14] = dut.\u_canceller.u_bank_gate.u_cell .ENA;
  assign coef_enable = dut.\u_axi_regs.u_coef_gate.u_cell .ENA;

  assign gated_clock[0] = dut.\u_control.u_arrival_gate.u_cell .GCLK;
  assign gated_clock[1] = dut.\u_control.u_decoder_gate.u_cell .GCLK;
  assign gated_clock[2] = dut.\u_control.u_mapper_gate.u_cell .GCLK;
  assign gated_clock[3] = dut.\u_control.u_canceller_gate.u_cell .GCLK;
  assign gated_clock[4] = dut.\u_control.u_redetect_gate.u_cell .GCLK;
  assign gated_clock[5] = dut.\u_control.u_output_gate.u_cell .GCLK;
  assign gated_clock[6] = dut.\u_control.u_control_gate.u_cell .GCLK;
  assign gated_clock[7] = dut.\u_arrival.u_hold_gate.u_cell .GCLK;
  assign gated_clock[8] = dut.\u_control.g_llr_store_gate[0].u_gate.u_cell .GCLK;
  assign gated_clock[9] = dut.\u_control.g_llr_store_gate[1].u_gate.u_cell .GCLK;
  assign gated_clock[10] = dut.\u_control.g_llr_store_gate[2].u_gate.u_cell .GCLK;
  assign gated_clock[11] = dut.\u_control.g_llr_store_gate[3].u_gate.u_cell .GCLK;
  assign gated_clock[12] = dut.\u_control.g_ffe_store_gate[0].u_gate.u_cell .GCLK;
  assign gated_clock[13] = dut.\u_control.g_ffe_store_gate[1].u_gate.u_cell .GCLK;
  assign gated_clock[14] = dut.\u_canceller.u_bank_gate.u_cell .GCLK;
  assign coef_clock = dut.\u_axi_regs.u_coef_gate.u_cell .GCLK;
`else
  assign gate_enable[0] = dut.u_control.u_arrival_gate.enable;
  assign gate_enable[1] = dut.u_control.u_decoder_gate.enable;
  assign gate_enable[2] = dut.u_control.u_mapper_gate.enable;
  assign gate_enable[3] = dut.u_control.u_canceller_gate.enable;
  assign gate_enable[4] = dut.u_control.u_redetect_gate.enable;
  assign gate_enable[5] = dut.u_control.u_output_gate.enable;
  assign gate_enable[6] = dut.u_control.u_control_gate.enable;
  assign gate_enable[7] = dut.u_arrival.u_hold_gate.enable;
  assign gate_enable[8] = dut.u_control.g_llr_store_gate[0].u_gate.enable;
  assign gate_enable[9] = dut.u_control.g_llr_store_gate[1].u_gate.enable;
  assign gate_enable[10] = dut.u_control.g_llr_store_gate[2].u_gate.enable;
  assign gate_enable[11] = dut.u_control.g_llr_store_gate[3].u_gate.enable;
  assign gate_enable[12] = dut.u_control.g_ffe_store_gate[0].u_gate.enable;
  assign gate_enable[13] = dut.u_control.g_ffe_store_gate[1].u_gate.enable;
  assign gate_enable[14] = dut.u_canceller.u_bank_gate.enable;
  assign coef_enable = dut.u_axi_regs.u_coef_gate.enable;

  assign gated_clock[0] = dut.u_control.arrival_clk;
  assign gated_clock[1] = dut.u_control.decoder_clk;
  assign gated_clock[2] = dut.u_control.mapper_clk;
  assign gated_clock[3] = dut.u_control.canceller_clk;
  assign gated_clock[4] = dut.u_control.redetect_clk;
  assign gated_clock[5] = dut.u_control.output_clk;
  assign gated_clock[6] = dut.u_control.control_clk;
  assign gated_clock[7] = dut.u_arrival.hold_clk;
  assign gated_clock[8] = dut.u_control.llr_store_clk[0];
  assign gated_clock[9] = dut.u_control.llr_store_clk[1];
  assign gated_clock[10] = dut.u_control.llr_store_clk[2];
  assign gated_clock[11] = dut.u_control.llr_store_clk[3];
  assign gated_clock[12] = dut.u_control.ffe_store_clk[0];
  assign gated_clock[13] = dut.u_control.ffe_store_clk[1];
  assign gated_clock[14] = dut.u_canceller.bank_clk;
  assign coef_clock = dut.u_axi_regs.coef_clk;
`endif

  int pulses [GATES];
  int pulses_seen [GATES];
  int coef_pulses = 0;
  int coef_pulses_seen = 0;
  logic [GATES-1:0] pulsed_since;
  logic             coef_pulsed_since = 1'b0;
  int reset_edges = 0;
  int axi_reset_edges = 0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      pulses[g] = 0;
      pulses_seen[g] = 0;
    end
    pulsed_since = '0;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_pulse
    always @(posedge gated_clock[g]) begin
      pulses[g]++;
    end
  end

  always @(posedge coef_clock) begin
    coef_pulses++;
  end

  // Every clock gate pulses at every edge at which its domain's flops take their reset
  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (pulses[g] != pulses_seen[g]) begin
        pulsed_since[g] = 1'b1;
      end else if (started && core_reset_edge) begin
        fail($sformatf("%s gate closed at clk edge %0d, where the core reset is applied", gate_name[g], cycle));
      end
      pulses_seen[g] = pulses[g];
    end
    if (axi_clk) begin
      if (coef_pulses != coef_pulses_seen) begin
        coef_pulsed_since = 1'b1;
      end else if (started && axi_reset_edge) begin
        fail($sformatf("coefficient gate closed at axi_clk edge %0d, where the AXI reset is applied", axi_edge));
      end
      coef_pulses_seen = coef_pulses;
    end
    if (started && core_reset_edge) begin
      reset_edges++;
    end
    if (started && axi_clk && axi_reset_edge) begin
      axi_reset_edges++;
    end
  end

  // Outputs: defined, zero where the specification says so, and at their reset values in reset
  always @(negedge clk) begin
    if (started) begin
      if ($isunknown({pcs_valid, pcs_first, pcs_last, pcs_status, pcs_data, scan_out})) begin
        fail("unknown value on a PCS or scan output");
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                      s_axi_rdata, s_axi_rresp})) begin
        fail("unknown value on an AXI output");
      end
      if (scan_out !== 16'd0) begin
        fail("scan_out not zero in functional mode");
      end
      if (!pcs_valid && (pcs_data !== 32'd0 || pcs_first !== 1'b0 || pcs_last !== 1'b0 || pcs_status !== 8'd0)) begin
        fail("PCS outputs not zero while pcs_valid is low");
      end
      if (!s_axi_bvalid && s_axi_bresp !== 2'b00) begin
        fail("bresp not zero while bvalid is low");
      end
      if (!s_axi_rvalid && (s_axi_rdata !== 32'd0 || s_axi_rresp !== 2'b00)) begin
        fail("rdata or rresp not zero while rvalid is low");
      end
      if (core_reset_edge && pcs_valid !== 1'b0) begin
        fail($sformatf("pcs_valid high at clk edge %0d, where the core reset is applied", cycle));
      end
      if (axi_reset_edge && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                             s_axi_rdata, s_axi_rresp} !== '0) begin
        fail($sformatf("AXI outputs not zero at axi_clk edge %0d, where the AXI reset is applied", axi_edge));
      end
    end
  end

  // Codewords: real code words whose information bits carry their number
  typedef struct {
    int           number;
    logic [895:0] info;
    logic         pass_two;
    logic [2:0]   framing;
    logic         parity;
  } expected_t;

  expected_t expected [$];

  // Model of the registers the datapath owns, cleared where the core reset is applied
  int   sent_count = 0;
  int   pass_two_count = 0;
  int   failed_count = 0;
  int   framing_count = 0;
  logic bank_parity = 1'b0;
  logic ctrl_enable = 1'b1;
  logic ctrl_pass_two = 1'b1;
  logic [29:0] shadow [COEF_WORDS];
  logic [31:0] id_value = '0;

  initial begin
    for (int w = 0; w < COEF_WORDS; w++) begin
      shadow[w] = '0;
    end
  end

  // A corrupted codeword has every fourth equalized bit flipped, so pass one fails; its FFE-only
  // samples stay clean, and with a zero working bank pass two decodes them in one iteration.
  task automatic send_codeword(input int number, input logic corrupt);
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
    entry.number = number;
    entry.info = bits[895:0];
    entry.pass_two = corrupt && ctrl_pass_two;
    entry.framing = 3'b000;
    entry.parity = entry.pass_two && bank_parity;
    for (int p = 0; p < 256; p++) begin
      fe_valid = 1'b1;
      fe_cw_start = (p == 0);
      fe_eq = icd_code_model_pkg::sample_pair(received, p);
      fe_ffe = icd_code_model_pkg::sample_pair(bits, p);
      @(posedge clk);
      #1;
      if (p == 0 && ctrl_enable) begin
        expected.push_back(entry);
      end
    end
    fe_valid = 1'b0;
    fe_cw_start = 1'b0;
  endtask

  // PCS monitor
  int        word_index = 0;
  expected_t current;
  logic      have_current = 1'b0;

  always @(negedge clk) begin
    if (started && core_reset_edge) begin
      if (have_current || expected.size() != 0) begin
        fail("codewords in flight when the core reset was applied at idle");
        expected.delete();
        have_current = 1'b0;
      end
      sent_count = 0;
      pass_two_count = 0;
      failed_count = 0;
      framing_count = 0;
      bank_parity = 1'b0;
      ctrl_enable = 1'b1;
      ctrl_pass_two = 1'b1;
    end
    if (started && axi_reset_edge) begin
      for (int w = 0; w < COEF_WORDS; w++) begin
        shadow[w] = '0;
      end
    end
    if (started && pcs_valid === 1'b1) begin
      if (pcs_first) begin
        if (have_current) begin
          fail("pcs_first inside a codeword");
        end
        if (expected.size() == 0) begin
          fail("unexpected codeword on the PCS");
        end else begin
          current = expected.pop_front();
          have_current = 1'b1;
          word_index = 0;
        end
      end else if (!have_current) begin
        fail("PCS word without pcs_first");
      end
      if (have_current) begin
        if (pcs_data !== current.info[32*word_index +: 32]) begin
          fail($sformatf("codeword %0d word %0d: %h, expected %h (tag %0d)", current.number, word_index, pcs_data,
                         current.info[32*word_index +: 32], pcs_data[31:24]));
        end
        if (pcs_last !== (word_index == 27)) begin
          fail($sformatf("codeword %0d: pcs_last at word %0d", current.number, word_index));
        end
        if (pcs_last) begin
          if (pcs_status !== {current.parity, current.framing, 2'd1, current.pass_two, 1'b1}) begin
            fail($sformatf("codeword %0d: status %b, expected %b", current.number, pcs_status,
                           {current.parity, current.framing, 2'd1, current.pass_two, 1'b1}));
          end
          sent_count++;
          pass_two_count += int'(current.pass_two);
          framing_count += int'(current.framing != 3'b000);
          have_current = 1'b0;
        end
        word_index++;
      end
    end else if (started && have_current) begin
      fail($sformatf("codeword %0d: gap inside the PCS stream", current.number));
      have_current = 1'b0;
    end
  end

  // AXI master. It acts half a clk period before each axi_clk edge, where every output holds the
  // value that the edge sees; the reset model there gives the core reset at that edge.
  task automatic before_axi_edge();
    do begin
      @(negedge clk);
    end while (axi_clk);
  endtask

  // Returns the core reset as the handshake edge sees it, and the edge's number
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output logic core_reset, output int handshake_edge, input bit leave_response = 1'b0);
    before_axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      before_axi_edge();
    end while (s_axi_arready !== 1'b1);
    handshake_edge = axi_edge + 1;
    core_reset = !core_sync_second;
    before_axi_edge();
    s_axi_arvalid = 1'b0;
    if (leave_response) begin
      s_axi_rready = 1'b0;
    end
    while (s_axi_rvalid !== 1'b1) begin
      before_axi_edge();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output logic core_reset);
    before_axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do begin
      before_axi_edge();
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    core_reset = !core_sync_second;
    before_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      before_axi_edge();
    end
    response = s_axi_bresp;
  endtask

  // A register's expected value and response, for a handshake with or without the core reset
  function automatic logic [33:0] register_value(input logic [11:0] address, input logic core_reset);
    logic clk_domain;
    clk_domain = (address == ADDRESS_CTRL) || (address >= ADDRESS_CODEWORDS && address <= ADDRESS_FRAMING);
    if (clk_domain && core_reset) begin
      return {SLVERR, 32'd0};
    end
    case (address)
      ADDRESS_ID: return {OKAY, id_value};
      ADDRESS_CTRL: return {OKAY, 30'd0, ctrl_pass_two, ctrl_enable};
      ADDRESS_STATUS: return {OKAY, 20'd0, REVISION, 5'd0, bank_parity, core_reset, 1'b0};
      ADDRESS_COMMIT: return {OKAY, 32'd0};
      ADDRESS_CODEWORDS: return {OKAY, 32'(sent_count)};
      ADDRESS_PASS_TWO: return {OKAY, 32'(pass_two_count)};
      ADDRESS_FAILED: return {OKAY, 32'(failed_count)};
      ADDRESS_FRAMING: return {OKAY, 32'(framing_count)};
      default: begin
        if (address >= ADDRESS_COEF && address < ADDRESS_COEF + 12'(4 * COEF_WORDS)) begin
          return {OKAY, 2'd0, shadow[(address - ADDRESS_COEF) / 4]};
        end
        return {SLVERR, 32'd0};
      end
    endcase
  endfunction

  task automatic check_read(input logic [11:0] address, input string when);
    logic [31:0] data;
    logic [1:0]  response;
    logic        core_reset;
    int          handshake_edge;
    logic [33:0] want;
    axi_read(address, data, response, core_reset, handshake_edge);
    want = register_value(address, core_reset);
    if ({response, data} !== want) begin
      fail($sformatf("%s: read %h gave %h response %b, expected %h response %b", when, address, data, response,
                     want[31:0], want[33:32]));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want,
                             input string when);
    logic [1:0] response;
    logic       core_reset;
    axi_write(address, data, 4'hF, response, core_reset);
    if (response !== want) begin
      fail($sformatf("%s: write %h answered %b, expected %b", when, address, response, want));
    end
  endtask

  // Every register, the counters first so that they are read before any codeword comes out
  task automatic check_all_registers(input string when);
    check_read(ADDRESS_CTRL, when);
    check_read(ADDRESS_CODEWORDS, when);
    check_read(ADDRESS_PASS_TWO, when);
    check_read(ADDRESS_FAILED, when);
    check_read(ADDRESS_FRAMING, when);
    check_read(ADDRESS_ID, when);
    check_read(ADDRESS_STATUS, when);
    check_read(ADDRESS_COMMIT, when);
    for (int w = 0; w < COEF_WORDS; w++) begin
      check_read(ADDRESS_COEF + 12'(4 * w), when);
    end
    check_read(ADDRESS_UNMAPPED, when);
  endtask

  task automatic commit_bank();
    logic [31:0] data;
    logic [1:0]  response;
    logic        core_reset;
    int          handshake_edge;
    check_write(ADDRESS_COMMIT, 32'h1, OKAY, "commit");
    for (int poll = 0; poll < 20; poll++) begin
      axi_read(ADDRESS_STATUS, data, response, core_reset, handshake_edge);
      if (!data[0]) begin
        break;
      end
    end
    if (data[0]) begin
      fail("commit still pending with the canceller idle");
    end
    bank_parity = !bank_parity;
    if (data[2] !== bank_parity) begin
      fail($sformatf("STATUS %h after a commit, bank parity %b expected", data, bank_parity));
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || have_current) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0 || have_current) begin
      fail($sformatf("%0d codewords never came out", expected.size() + int'(have_current)));
      expected.delete();
      have_current = 1'b0;
    end
    repeat (4) @(negedge clk);
  endtask

  // A time within a period, at least 3 ps away from every clk edge
  function automatic int clear_of_edges(input int time_ps);
    int result;
    result = time_ps;
    while ((result % CLK_HALF) < 3 || (result % CLK_HALF) > CLK_HALF - 3) begin
      result += 7;
    end
    return result;
  endfunction

  function automatic int maximum(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Watchdog
  initial begin
    #(longint'(CLK_PERIOD) * 90000);
    $fatal(1, "FAIL openbill_icd_resets_tb: watchdog");
  end

  int seed;
  int idle_lengths [ROUNDS] = '{0, 3, 41, 1, 260, 700};

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    logic        core_reset;
    int          handshake_edge;
    int          number;
    string       round_text;
    string       order_text;
    string       first_text;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("seed %0d", seed);
    end
    if (!icd_code_model_pkg::build_encoder()) begin
      $fatal(1, "FAIL openbill_icd_resets_tb: no encoder");
    end

    // Power-on: both resets from the start
    repeat (12) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    started = 1'b1;

    // ID gives the lane count, and the iteration limit that the design plan gives for it
    axi_read(ADDRESS_ID, data, response, core_reset, handshake_edge);
    id_value = data;
    if (response !== OKAY || data[31:16] !== 16'h1CD0
        || !((data[15:0] == 16'h0803) || (data[15:0] == 16'h0402) || (data[15:0] == 16'h0201))) begin
      fail($sformatf("ID reads %h response %b", data, response));
    end
    check_all_registers("after power-on");
    number = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      int   order;
      logic loose_pair;
      logic first_corrupt;
      logic minimum_length;
      logic pending_response;
      logic [1:0] ctrl_value;
      int   idle_cycles;
      int   core_fall;
      int   axi_fall;
      int   core_rise;
      int   axi_rise;
      int   base;
      int   gap;
      int   reset_edges_before;
      int   axi_reset_edges_before;
      logic [29:0] coef_value;
      int   coef_word;

      order = round % 3;
      loose_pair = (round / 3) % 2 == 1;
      minimum_length = round >= 3;
      first_corrupt = round % 2 == 0;
      pending_response = round >= 1 && round <= 3;
      ctrl_value = 2'(round % 3);
      idle_cycles = idle_lengths[round] + $urandom_range(0, 9);
      gap = $urandom_range(0, 1) == 1 ? $urandom_range(1, 300) : 0;
      coef_word = $urandom_range(0, COEF_WORDS - 1);
      coef_value = 30'($urandom_range(1, 32'h3FFF_FFFF));
      if (coef_word == COEF_WORDS - 1) begin
        coef_value[29:10] = '0;
        coef_value[0] = 1'b1;
      end

      // Traffic that opens every gate: a commit, then codewords through both passes
      pulsed_since = '0;
      coef_pulsed_since = 1'b0;
      commit_bank();
      @(posedge clk);
      #1;
      for (int k = 0; k < 3; k++) begin
        number++;
        send_codeword(number, k != 1);
      end
      drain(3000);
      for (int g = 0; g < GATES; g++) begin
        if (!pulsed_since[g]) begin
          fail($sformatf("round %0d: %s gate never opened during traffic", round, gate_name[g]));
        end
      end

      // Registers at idle, then CTRL and a coefficient word away from their reset values
      check_all_registers($sformatf("round %0d at idle", round));
      check_write(ADDRESS_CTRL, {30'd0, ctrl_value}, OKAY, "CTRL at idle");
      ctrl_enable = ctrl_value[0];
      ctrl_pass_two = ctrl_value[1];
      check_read(ADDRESS_CTRL, "CTRL at idle");
      check_write(ADDRESS_COEF + 12'(4 * coef_word), {2'd0, coef_value}, OKAY, "COEF at idle");
      shadow[coef_word] = coef_value;
      check_read(ADDRESS_COEF + 12'(4 * coef_word), "COEF at idle");
      if (!coef_pulsed_since) begin
        fail($sformatf("round %0d: coefficient gate never opened for a write", round));
      end

      // A read response left waiting, which the AXI reset must drop
      if (pending_response) begin
        axi_read(ADDRESS_ID, data, response, core_reset, handshake_edge, 1'b1);
      end

      // Idle until every gate is closed, then a while longer
      for (int waited = 0; (gate_enable != '0 || coef_enable) && waited <= 3000; waited++) begin
        @(negedge clk);
        if (waited == 3000) begin
          fail($sformatf("round %0d: gates still open at idle, enables %b", round, gate_enable));
        end
      end
      repeat (idle_cycles) @(negedge clk);

      // Pin times from an axi_clk edge: falls within one axi_clk period, each reset held for at
      // least its minimum, releases in the round's order
      @(posedge axi_clk);
      core_fall = clear_of_edges($urandom_range(3, AXI_PERIOD - 3));
      axi_fall = clear_of_edges($urandom_range(3, AXI_PERIOD - 3));
      base = maximum(core_fall + 8 * CLK_PERIOD, axi_fall + 4 * AXI_PERIOD) + $urandom_range(0, 6 * CLK_PERIOD);
      case (order)
        CORE_FIRST: begin
          core_rise = minimum_length ? core_fall + 8 * CLK_PERIOD : base;
          axi_rise = maximum(core_rise, axi_fall + 4 * AXI_PERIOD) + CLK_PERIOD * $urandom_range(1, 12)
                   + $urandom_range(0, CLK_PERIOD - 1);
        end
        AXI_FIRST: begin
          axi_rise = minimum_length ? axi_fall + 4 * AXI_PERIOD : base;
          core_rise = axi_rise + CLK_PERIOD * $urandom_range(32, 44) + $urandom_range(0, CLK_PERIOD - 1);
        end
        TOGETHER: begin
          if (minimum_length) begin
            core_rise = core_fall + 8 * CLK_PERIOD;
            axi_rise = axi_fall + 4 * AXI_PERIOD;
          end else begin
            core_rise = base + CLK_PERIOD;
            axi_rise = core_rise + $urandom_range(0, 2 * CLK_PERIOD - 80) - (CLK_PERIOD - 40);
          end
        end
        default: begin
          $fatal(1, "FAIL openbill_icd_resets_tb: release order %0d", order);
        end
      endcase
      core_rise = clear_of_edges(core_rise);
      axi_rise = clear_of_edges(axi_rise);
      order_text = order == CORE_FIRST ? "rst_n released first" : order == AXI_FIRST ? "axi_rst_n released first" : "released together";
      if (minimum_length && order == TOGETHER) begin
        order_text = {order_text, ", both held for their minimum"};
      end else if (minimum_length) begin
        order_text = {order_text, ", the first released held for its minimum"};
      end
      first_text = first_corrupt ? "through pass two" : "in pass one";
      if (loose_pair) begin
        first_text = {first_text, ", a pair dropped before it"};
      end
      if (pending_response) begin
        first_text = {first_text, ", a read response waiting"};
      end
      round_text = $sformatf("round %0d: %s, rst_n low %0d ps from %0d ps, axi_rst_n low %0d ps from %0d ps, idle %0d cycles, CTRL %0d before, first codeword %s",
                             round, order_text,
                             core_rise - core_fall, core_fall, axi_rise - axi_fall, axi_fall, idle_cycles, ctrl_value,
                             first_text);
      $display("%s", round_text);
      reset_edges_before = reset_edges;
      axi_reset_edges_before = axi_reset_edges;

      fork
        // rst_n, asynchronous
        begin
          #(core_fall);
          if (gate_enable != '0) begin
            fail($sformatf("round %0d: gate enables %b when rst_n falls", round, gate_enable));
          end
          rst_n = 1'b0;
          #(core_rise - core_fall);
          rst_n = 1'b1;
        end

        // axi_rst_n, asynchronous
        begin
          #(axi_fall);
          if (gate_enable != '0 || coef_enable) begin
            fail($sformatf("round %0d: gate enables %b, coefficient gate %b when axi_rst_n falls", round,
                           gate_enable, coef_enable));
          end
          axi_rst_n = 1'b0;
          #(axi_rise - axi_fall);
          axi_rst_n = 1'b1;
        end

        // Front end: the marker in the first pair the block takes, at the second clk edge after
        // the first edge that samples rst_n high; in some rounds a lone pair at the edge before
        begin
          @(posedge rst_n);
          @(posedge clk);
          #1;
          if (loose_pair) begin
            fe_valid = 1'b1;
            fe_cw_start = 1'b0;
            fe_eq = 16'h6060;
            fe_ffe = 16'h6060;
          end
          @(posedge clk);
          #1;
          number++;
          send_codeword(number, first_corrupt);
          number++;
          send_codeword(number, !first_corrupt);
          if (gap > 0) begin
            repeat (gap) @(posedge clk);
            #1;
          end
          number++;
          send_codeword(number, 1'b1);
        end

        // AXI: a read at the first edge that the specification allows after axi_rst_n, and
        // accesses to CTRL while the core is still in reset
        begin
          int release_edge;
          @(posedge axi_rst_n);
          @(posedge axi_clk);
          release_edge = axi_edge + 1;
          s_axi_rready = 1'b1;
          while (axi_edge < release_edge) begin
            before_axi_edge();
          end
          axi_read(ADDRESS_STATUS, data, response, core_reset, handshake_edge);
          if (handshake_edge != release_edge + 4) begin
            fail($sformatf("round %0d: first read after axi_rst_n took its handshake at edge %0d after release, not 4",
                           round, handshake_edge - release_edge));
          end
          if ({response, data} !== register_value(ADDRESS_STATUS, core_reset)) begin
            fail($sformatf("round %0d: first STATUS read after axi_rst_n gave %h response %b", round, data, response));
          end
          if (order == AXI_FIRST) begin
            if (!core_reset) begin
              fail($sformatf("round %0d: bench timing, the core reset ended before the first read", round));
            end
            check_write(ADDRESS_CTRL, 32'h0, SLVERR, "CTRL write with CORE_RESET");
            check_read(ADDRESS_CTRL, "CTRL read with CORE_RESET");
            check_read(ADDRESS_CODEWORDS, "counter read with CORE_RESET");
          end
          while (!core_sync_second) begin
            before_axi_edge();
          end
          check_all_registers($sformatf("round %0d after both resets", round));
        end
      join

      if (reset_edges - reset_edges_before < 8) begin
        fail($sformatf("round %0d: core reset applied at %0d clk edges", round, reset_edges - reset_edges_before));
      end
      if (axi_reset_edges - axi_reset_edges_before < 4) begin
        fail($sformatf("round %0d: AXI reset applied at %0d axi_clk edges", round,
                       axi_reset_edges - axi_reset_edges_before));
      end

      drain(3000);
      check_all_registers($sformatf("round %0d after its codewords", round));
      $display("round %0d: %0d codewords sent since the resets, %0d clk and %0d axi_clk edges in reset", round,
               sent_count, reset_edges - reset_edges_before, axi_reset_edges - axi_reset_edges_before);
    end

    if (errors == 0) begin
      $display("PASS openbill_icd_resets_tb: %0d rounds, %0d codewords in %0d cycles", ROUNDS, number, cycle);
    end else begin
      $fatal(1, "FAIL openbill_icd_resets_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
