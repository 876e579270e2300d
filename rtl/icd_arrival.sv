// Front-end arrival. The port registers and the holding stage's valid and marker
// bits run on the ungated clock, so the first pair after idle waits in the holding
// stage while the arrival gate opens. Behind the gate we count pairs from the marker, apply the framing rules,
// detect the equalized samples and write the LLRs and FFE-only samples into the
// codeword's slots, then hand the scheduler a record of the finished codeword.
module icd_arrival (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [11:0]  cycle_count,
  input  logic         enable,

  input  logic         fe_valid,
  input  logic         fe_cw_start,
  input  logic [15:0]  fe_eq,
  input  logic [15:0]  fe_ffe,

  output logic         clock_request,
  output logic         record_warning,
  output logic [3:0]   llr_write_request,
  output logic         ffe_write_request,

  output logic [3:0]   llr_write_enable,
  output logic [5:0]   llr_write_address,
  output logic [47:0]  llr_write_data,

  output logic         ffe_write_enable,
  output logic [6:0]   ffe_write_address,
  output logic [127:0] ffe_write_data,

  output logic         record_valid,
  output logic         record_llr_slot,
  output logic [1:0]   record_ffe_slot,
  output logic [2:0]   record_flags,
  output logic [11:0]  record_start_time,
  output logic         record_previous_valid
);

  typedef enum logic [1:0] {
    SEEK,
    ACTIVE,
    DISCARD
  } mode_t;

  logic         port_valid;
  logic         port_start;
  logic [15:0]  port_eq;
  logic [15:0]  port_ffe;

  logic         hold_first_valid;
  logic         hold_first_start;
  logic [15:0]  hold_first_eq;
  logic [15:0]  hold_first_ffe;
  logic         hold_clk;
  logic         hold_second_valid;
  logic         hold_second_start;
  logic [15:0]  hold_second_eq;
  logic [15:0]  hold_second_ffe;

  mode_t        mode;
  logic [7:0]   pair_count;
  logic         llr_slot;
  logic [1:0]   ffe_slot;
  logic         next_llr_slot;
  logic [1:0]   next_ffe_slot;
  logic         codeword_gap;
  logic         codeword_early;
  logic         codeword_late;
  logic         codeword_previous;
  logic [11:0]  codeword_start_time;
  logic         pending_early;
  logic         pending_late;
  logic         ended;

  logic [23:0]  pair_llr;
  logic [23:0]  llr_even;
  logic [111:0] ffe_column;
  logic         ffe_pending;

  logic         pair_marker;
  logic         pair_plain;
  logic         early_drop;
  logic         start_codeword;
  logic         store_pair;
  logic [7:0]   store_index;
  logic         store_llr_slot;
  logic [1:0]   store_ffe_slot;
  logic         last_pair;
  logic         ffe_complete;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_eq <= '0;
      port_ffe <= '0;
    end else begin
      port_valid <= fe_valid;
      port_start <= fe_cw_start;
      port_eq <= fe_eq;
      port_ffe <= fe_ffe;
    end
  end

  // Holding stage, samples move only with a valid pair
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_first_valid <= 1'b0;
      hold_first_start <= 1'b0;
      hold_second_valid <= 1'b0;
      hold_second_start <= 1'b0;
    end else begin
      hold_first_valid <= port_valid;
      hold_first_start <= port_valid && port_start;
      hold_second_valid <= hold_first_valid;
      hold_second_start <= hold_first_start;
    end
  end

  // The holding data gate takes the valid bits straight from their registers, with no
  // enable register. The marker pair after idle reaches the port registers at one edge
  // and must move on at the next, which a registered enable would miss by one edge.
  icd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (port_valid || hold_first_valid || rst),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_first_eq <= '0;
      hold_first_ffe <= '0;
      hold_second_eq <= '0;
      hold_second_ffe <= '0;
    end else begin
      if (port_valid) begin
        hold_first_eq <= port_eq;
        hold_first_ffe <= port_ffe;
      end
      if (hold_first_valid) begin
        hold_second_eq <= hold_first_eq;
        hold_second_ffe <= hold_first_ffe;
      end
    end
  end

  // The gate stays open one cycle past the last valid pair, so a gap is always seen
  assign clock_request = port_valid
                       | hold_first_valid
                       | hold_second_valid
                       | (|llr_write_enable)
                       | ffe_pending
                       | ffe_write_enable
                       | ended
                       | record_valid;

  // Detection
  icd_detector u_detector_0 (
    .sample  (hold_second_eq[7:0]),
    .llr_msb (pair_llr[5:0]),
    .llr_lsb (pair_llr[11:6])
  );

  icd_detector u_detector_1 (
    .sample  (hold_second_eq[15:8]),
    .llr_msb (pair_llr[17:12]),
    .llr_lsb (pair_llr[23:18])
  );

  // Framing decisions for the pair in the holding stage
  assign pair_marker = hold_second_valid && hold_second_start;
  assign pair_plain = hold_second_valid && !hold_second_start;
  assign early_drop = pair_marker && (mode == ACTIVE);
  assign start_codeword = pair_marker && enable;
  assign store_pair = start_codeword || (pair_plain && (mode == ACTIVE));
  assign store_index = start_codeword ? 8'd0 : pair_count;
  assign last_pair = pair_plain && (mode == ACTIVE) && (pair_count == 8'd255);
  assign ffe_complete = store_pair && (store_index[2:0] == 3'd7);

  // An early marker hands the dropped codeword's slots to the new one
  assign store_llr_slot = (start_codeword && !early_drop) ? next_llr_slot : llr_slot;
  assign store_ffe_slot = (start_codeword && !early_drop) ? next_ffe_slot : ffe_slot;

  // Framing state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mode <= SEEK;
      pair_count <= '0;
      llr_slot <= 1'b0;
      ffe_slot <= '0;
      next_llr_slot <= 1'b0;
      next_ffe_slot <= '0;
      codeword_gap <= 1'b0;
      codeword_early <= 1'b0;
      codeword_late <= 1'b0;
      codeword_previous <= 1'b0;
      codeword_start_time <= '0;
      pending_early <= 1'b0;
      pending_late <= 1'b0;
      ended <= 1'b0;
    end else begin
      ended <= last_pair;

      if (pair_marker) begin
        pair_count <= 8'd1;
        if (enable) begin
          mode <= ACTIVE;
          llr_slot <= store_llr_slot;
          ffe_slot <= store_ffe_slot;
          codeword_gap <= 1'b0;
          codeword_early <= pending_early || early_drop;
          codeword_late <= pending_late;
          codeword_previous <= ended;
          codeword_start_time <= cycle_count - 12'd2;
          pending_early <= 1'b0;
          pending_late <= 1'b0;
        end else begin
          mode <= DISCARD;
          pending_early <= pending_early || early_drop;
        end
      end else if (pair_plain) begin
        case (mode)
          ACTIVE: begin
            pair_count <= pair_count + 8'd1;
            if (pair_count == 8'd255) begin
              mode <= SEEK;
              next_llr_slot <= !llr_slot;
              next_ffe_slot <= ffe_slot + 2'd1;
            end
          end
          DISCARD: begin
            pair_count <= pair_count + 8'd1;
            if (pair_count == 8'd255) begin
              mode <= SEEK;
            end
          end
          default: begin
            pending_late <= 1'b1;
          end
        endcase
      end else if (mode == ACTIVE) begin
        codeword_gap <= 1'b1;
      end
    end
  end

  // Channel LLR writes, one macro for every two pairs. The write requests are the next
  // write enables, which open the store's clock gate a cycle ahead.
  for (genvar m = 0; m < 4; m++) begin : g_llr_request
    assign llr_write_request[m] = store_pair && store_index[0] && (store_index[2:1] == 2'(m));
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      llr_even <= '0;
      llr_write_enable <= '0;
      llr_write_address <= '0;
      llr_write_data <= '0;
    end else begin
      if (store_pair && !store_index[0]) begin
        llr_even <= pair_llr;
      end
      llr_write_enable <= llr_write_request;
      if (store_pair && store_index[0]) begin
        llr_write_address <= {store_llr_slot, store_index[7:3]};
        llr_write_data <= {pair_llr, llr_even};
      end
    end
  end

  // FFE history writes, a block column in the next phase 4
  assign ffe_write_request = (ffe_pending || ffe_complete) && (cycle_count[2:0] == 3'd3);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ffe_column <= '0;
      ffe_pending <= 1'b0;
      ffe_write_enable <= 1'b0;
      ffe_write_address <= '0;
      ffe_write_data <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        if (store_pair && (store_index[2:0] == 3'(k))) begin
          ffe_column[16*k +: 16] <= hold_second_ffe;
        end
      end
      if (ffe_complete) begin
        ffe_write_address <= {store_ffe_slot, store_index[7:3]};
        ffe_write_data <= {hold_second_ffe, ffe_column};
      end
      ffe_write_enable <= ffe_write_request;
      if (ffe_complete) begin
        ffe_pending <= 1'b1;
      end else if (ffe_write_enable) begin
        ffe_pending <= 1'b0;
      end
    end
  end

  // Record of a finished codeword, in the cycle of its last LLR write
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= last_pair;
    end
  end

  // The control registers take the record one edge after it is set
  assign record_warning = last_pair;

  assign record_llr_slot = llr_slot;
  assign record_ffe_slot = ffe_slot;
  assign record_flags = {codeword_late, codeword_early, codeword_gap};
  assign record_start_time = codeword_start_time;
  assign record_previous_valid = codeword_previous;

endmodule
