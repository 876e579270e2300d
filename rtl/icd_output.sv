// PCS output. Final decisions of the codeword that is next in marker order stream
// from the extraction straight into the port registers. A codeword that finishes
// early, while the one before it is still in the canceller or pass two, waits in
// the decision buffer and follows as soon as its predecessor's last word is out.
module icd_output (
  input  logic         clk,
  input  logic         rst,

  input  logic         decision_valid,
  input  logic [4:0]   decision_index,
  input  logic [31:0]  decision_word,
  input  logic [1:0]   decision_sequence,
  input  logic [7:0]   decision_status,

  output logic         clock_request,

  output logic         pcs_valid,
  output logic [31:0]  pcs_data,
  output logic         pcs_first,
  output logic         pcs_last,
  output logic [7:0]   pcs_status,

  output logic [31:0]  codeword_count,
  output logic [31:0]  pass_two_count,
  output logic [31:0]  failed_count,
  output logic [31:0]  framing_count,
  output logic [31:0]  rescued_count
);

  logic [1:0]   next_send;
  logic         direct_active;
  logic         direct_first;
  logic         direct_word;
  logic         buffer_word;
  logic         buffer_valid;
  logic [1:0]   buffer_sequence;
  logic [7:0]   buffer_status;
  logic         buffer_streaming;
  logic [4:0]   buffer_index;
  logic         release_buffer;
  logic [31:0]  decision_buffer [28];
  logic         sent_last;
  logic         count_codeword;
  logic         count_pass_two;
  logic         count_failed;
  logic         count_framing;
  logic         count_rescued;

  assign direct_first = decision_valid
                      && (decision_index == 5'd0)
                      && (decision_sequence == next_send)
                      && !buffer_streaming;
  assign direct_word = decision_valid && (direct_first || direct_active);
  assign buffer_word = decision_valid && !direct_word;
  assign release_buffer = buffer_valid
                        && !buffer_streaming
                        && (buffer_sequence == next_send)
                        && !direct_active
                        && !direct_first;
  assign sent_last = (direct_word && (decision_index == 5'd27))
                   || (buffer_streaming && (buffer_index == 5'd27));

  assign clock_request = direct_active
                       || buffer_streaming
                       || pcs_valid
                       || count_codeword
                       || (buffer_valid && (buffer_sequence == next_send));

  // Order and buffer state
  always_ff @(posedge clk) begin
    if (rst) begin
      next_send <= '0;
      direct_active <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_sequence <= '0;
      buffer_status <= '0;
      buffer_streaming <= 1'b0;
      buffer_index <= '0;
    end else begin
      if (sent_last) begin
        next_send <= next_send + 2'd1;
      end

      if (direct_first) begin
        direct_active <= 1'b1;
      end else if (direct_word && (decision_index == 5'd27)) begin
        direct_active <= 1'b0;
      end

      if (buffer_word && (decision_index == 5'd27)) begin
        buffer_valid <= 1'b1;
        buffer_sequence <= decision_sequence;
        buffer_status <= decision_status;
      end

      if (release_buffer) begin
        buffer_streaming <= 1'b1;
        buffer_index <= '0;
      end else if (buffer_streaming) begin
        buffer_index <= buffer_index + 5'd1;
        if (buffer_index == 5'd27) begin
          buffer_streaming <= 1'b0;
          buffer_valid <= 1'b0;
        end
      end
    end
  end

  // Decision buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < 28; w++) begin
        decision_buffer[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 28; w++) begin
        if (buffer_word && (decision_index == 5'(w))) begin
          decision_buffer[w] <= decision_word;
        end
      end
    end
  end

  // Port registers, zero while not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      pcs_valid <= 1'b0;
      pcs_data <= '0;
      pcs_first <= 1'b0;
      pcs_last <= 1'b0;
      pcs_status <= '0;
    end else if (direct_word) begin
      pcs_valid <= 1'b1;
      pcs_data <= decision_word;
      pcs_first <= decision_index == 5'd0;
      pcs_last <= decision_index == 5'd27;
      pcs_status <= (decision_index == 5'd27) ? decision_status : 8'd0;
    end else if (buffer_streaming) begin
      pcs_valid <= 1'b1;
      pcs_data <= decision_buffer[buffer_index];
      pcs_first <= buffer_index == 5'd0;
      pcs_last <= buffer_index == 5'd27;
      pcs_status <= (buffer_index == 5'd27) ? buffer_status : 8'd0;
    end else begin
      pcs_valid <= 1'b0;
      pcs_data <= '0;
      pcs_first <= 1'b0;
      pcs_last <= 1'b0;
      pcs_status <= '0;
    end
  end

  // Counters, a cycle behind the last word in the port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      count_codeword <= 1'b0;
      count_pass_two <= 1'b0;
      count_failed <= 1'b0;
      count_framing <= 1'b0;
      count_rescued <= 1'b0;
    end else begin
      count_codeword <= pcs_last;
      count_pass_two <= pcs_last && pcs_status[1];
      count_failed <= pcs_last && !pcs_status[0];
      count_framing <= pcs_last && (pcs_status[6:4] != 3'd0);
      count_rescued <= pcs_last && pcs_status[0] && pcs_status[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_count <= '0;
      pass_two_count <= '0;
      failed_count <= '0;
      framing_count <= '0;
      rescued_count <= '0;
    end else begin
      if (count_codeword) begin
        codeword_count <= codeword_count + 32'd1;
      end
      if (count_pass_two) begin
        pass_two_count <= pass_two_count + 32'd1;
      end
      if (count_failed) begin
        failed_count <= failed_count + 32'd1;
      end
      if (count_framing) begin
        framing_count <= framing_count + 32'd1;
      end
      if (count_rescued) begin
        rescued_count <= rescued_count + 32'd1;
      end
    end
  end

  // Words of one codeword never meet a buffered codeword still streaming out
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(buffer_word && (decision_index == 5'd0) && buffer_valid))
        else $error("decision buffer overwritten");
      assert (!(direct_word && buffer_streaming))
        else $error("two codewords on the PCS at once");
      assert (!(buffer_streaming && (buffer_index > 5'd27)))
        else $error("decision buffer read past its last word");
    end
  end

endmodule
