// AXI4-Lite slave and register file. One write and one read are handled at a time,
// each taking effect or capturing its data at the edge where the slave's ready is
// high. CTRL sits in the clk domain behind a write strobe, the coefficient shadow
// bank sits here behind its own clock gate, and a commit is a level handshake with
// the canceller. Both clocks are timed together, so no crossing has a synchronizer.
module icd_axi_regs #(
  parameter int BLOCKS_PER_CYCLE = 8
) (
  input  logic         axi_clk,
  input  logic         axi_rst,
  input  logic         control_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         ctrl_clock_request,
  output logic         ctrl_enable,
  output logic         ctrl_pass_two_enable,
  output logic         commit_request,
  output logic [879:0] shadow_bank,
  input  logic         commit_ack,
  input  logic         bank_parity,

  input  logic [31:0]  codeword_count,
  input  logic [31:0]  pass_two_count,
  input  logic [31:0]  failed_count,
  input  logic [31:0]  framing_count,
  input  logic [31:0]  rescued_count
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] COMMIT_WORD = 10'h003;
  localparam logic [9:0] CODEWORDS_WORD = 10'h004;
  localparam logic [9:0] PASS_TWO_WORD = 10'h005;
  localparam logic [9:0] FAILED_WORD = 10'h006;
  localparam logic [9:0] FRAMING_WORD = 10'h007;
  localparam logic [9:0] RESCUED_WORD = 10'h008;
  localparam logic [9:0] COEF_FIRST_WORD = 10'h040;
  localparam logic [9:0] COEF_LAST_WORD = 10'h05D;
  localparam int COEF_WORDS = 30;

  localparam logic [7:0] LANES = 8'(BLOCKS_PER_CYCLE);
  localparam logic [7:0] ITERATION_LIMIT = 8'(icd_pkg::iteration_limit(BLOCKS_PER_CYCLE));
  localparam logic [31:0] ID_VALUE = {16'h1CD0, LANES, ITERATION_LIMIT};
  // Layout revision in STATUS bits 11:8, 1 since the RESCUED counter (release 1.1 reads 0 there)
  localparam logic [3:0] REVISION = 4'd1;

  logic         aw_valid;
  logic [9:0]   aw_word;
  logic         w_valid;
  logic [29:0]  w_data;
  logic [3:0]   w_strobe;
  logic         ar_valid;
  logic [9:0]   ar_word;

  logic         write_busy;
  logic         write_is_coef;
  logic         write_is_commit;
  logic         write_stall;
  logic         write_accept;
  logic         write_error;
  logic         write_now;
  logic         write_drop;
  logic [29:0]  write_mask;
  logic         unused_bits;
  logic [4:0]   write_coef_index;
  logic         read_busy;
  logic         read_accept;
  logic         read_error;
  logic         read_now;
  logic [31:0]  read_value;
  logic [4:0]   read_coef_index;
  logic [29:0]  read_coef;

  logic         commit_pending;
  logic         ctrl_strobe;
  logic [1:0]   ctrl_data;
  logic         coef_enable;
  logic         coef_clk;
  logic [29:0]  coef_word [COEF_WORDS];
  logic [29:0]  coef_merged [COEF_WORDS];

  // Port registers
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_valid <= 1'b0;
      aw_word <= '0;
      w_valid <= 1'b0;
      w_data <= '0;
      w_strobe <= '0;
      ar_valid <= 1'b0;
      ar_word <= '0;
    end else begin
      aw_valid <= s_axi_awvalid;
      aw_word <= s_axi_awaddr[11:2];
      w_valid <= s_axi_wvalid;
      w_data <= s_axi_wdata[29:0];
      w_strobe <= s_axi_wstrb;
      ar_valid <= s_axi_arvalid;
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // Write decode
  assign write_is_coef = (aw_word >= COEF_FIRST_WORD) && (aw_word <= COEF_LAST_WORD);
  assign write_is_commit = aw_word == COMMIT_WORD;
  assign write_stall = (commit_pending || commit_ack) && (write_is_coef || write_is_commit);
  assign write_accept = aw_valid && w_valid && !write_busy && !write_stall;
  assign write_error = !(write_is_coef || (aw_word <= RESCUED_WORD))
                     || (rst && ((aw_word == CTRL_WORD) || (aw_word >= CODEWORDS_WORD && aw_word <= RESCUED_WORD)));
  assign write_coef_index = 5'(aw_word - COEF_FIRST_WORD);

  // A write acts on the sample taken at the edge that raised ready, and only if both valids
  // were still high in it. A master in reset drops them with arbitrary address and data, so
  // such a transfer is dropped without a response, and the channel is free again.
  assign write_now = s_axi_awready && aw_valid && w_valid;
  assign write_drop = s_axi_awready && !(aw_valid && w_valid);

  assign write_mask = {{6{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};
  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:30]};

  // Write channel; bready reaches bvalid through one gate so a response is never
  // taken twice, which a registered bready could not prevent
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_busy <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= '0;
    end else begin
      s_axi_awready <= write_accept;
      s_axi_wready <= write_accept;
      if (write_accept) begin
        write_busy <= 1'b1;
      end else if (write_drop || (s_axi_bvalid && s_axi_bready)) begin
        write_busy <= 1'b0;
      end
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? 2'b10 : 2'b00;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        s_axi_bresp <= '0;
      end
    end
  end

  // Read decode
  assign read_accept = ar_valid && !read_busy;
  assign read_now = s_axi_arready;
  assign read_error = !(((ar_word >= COEF_FIRST_WORD) && (ar_word <= COEF_LAST_WORD)) || (ar_word <= RESCUED_WORD))
                    || (rst && ((ar_word == CTRL_WORD) || (ar_word >= CODEWORDS_WORD && ar_word <= RESCUED_WORD)));
  assign read_coef_index = 5'(ar_word - COEF_FIRST_WORD);
  assign read_coef = (read_coef_index < 5'(COEF_WORDS)) ? coef_word[read_coef_index] : 30'd0;

  always_comb begin
    case (ar_word)
      ID_WORD: read_value = ID_VALUE;
      CTRL_WORD: read_value = {30'd0, ctrl_pass_two_enable, ctrl_enable};
      STATUS_WORD: read_value = {20'd0, REVISION, 5'd0, bank_parity, rst, commit_pending};
      CODEWORDS_WORD: read_value = codeword_count;
      PASS_TWO_WORD: read_value = pass_two_count;
      FAILED_WORD: read_value = failed_count;
      FRAMING_WORD: read_value = framing_count;
      RESCUED_WORD: read_value = rescued_count;
      default: read_value = {2'd0, read_coef};
    endcase
  end

  // Read channel, the same single gate from rready
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_busy <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= '0;
    end else begin
      s_axi_arready <= read_accept;
      if (read_accept) begin
        read_busy <= 1'b1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        read_busy <= 1'b0;
      end
      if (read_now) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= (read_error || (ar_word == COMMIT_WORD)) ? 32'd0 : read_value;
        s_axi_rresp <= read_error ? 2'b10 : 2'b00;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        s_axi_rdata <= '0;
        s_axi_rresp <= '0;
      end
    end
  end

  // Commit request, cleared by the acknowledge or by a core reset
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      commit_pending <= 1'b0;
    end else if (rst) begin
      commit_pending <= 1'b0;
    end else if (commit_pending && commit_ack) begin
      commit_pending <= 1'b0;
    end else if (write_now && write_is_commit && !write_error && w_strobe[0] && w_data[0]) begin
      commit_pending <= 1'b1;
    end
  end

  assign commit_request = commit_pending;

  // CTRL write strobe; it lasts one axi_clk cycle, so CTRL loads the same value on up to
  // two clk edges. CTRL sits behind the control clock gate, which the strobe's own input
  // opens a cycle ahead of the first of them.
  assign ctrl_clock_request = write_now && (aw_word == CTRL_WORD) && !write_error && w_strobe[0];

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_strobe <= 1'b0;
      ctrl_data <= 2'b11;
    end else begin
      ctrl_strobe <= ctrl_clock_request;
      if (write_now) begin
        ctrl_data <= w_data[1:0];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
      ctrl_pass_two_enable <= 1'b1;
    end else if (ctrl_strobe) begin
      ctrl_enable <= ctrl_data[0];
      ctrl_pass_two_enable <= ctrl_data[1];
    end
  end

  // Shadow bank behind its own gate, opened a cycle ahead of a coefficient write
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      coef_enable <= 1'b1;
    end else begin
      coef_enable <= write_accept && write_is_coef;
    end
  end

  icd_clock_gate u_coef_gate (
    .clk         (axi_clk),
    .enable      (coef_enable || axi_rst),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  for (genvar w = 0; w < COEF_WORDS; w++) begin : g_coef
    assign coef_merged[w] = (coef_word[w] & ~write_mask) | (w_data & write_mask);

    always_ff @(posedge coef_clk) begin
      if (axi_rst) begin
        coef_word[w] <= '0;
      end else if (write_now && write_is_coef && (write_coef_index == 5'(w))) begin
        if (w == COEF_WORDS - 1) begin
          coef_word[w] <= {20'd0, coef_merged[w][9:0]};
        end else begin
          coef_word[w] <= coef_merged[w];
        end
      end
    end

    if (w == COEF_WORDS - 1) begin : g_last
      assign shadow_bank[10*3*w +: 10] = coef_word[w][9:0];
    end else begin : g_full
      assign shadow_bank[10*3*w +: 30] = coef_word[w];
    end
  end

endmodule
