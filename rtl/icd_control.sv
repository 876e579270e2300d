// Block control: time base, reset synchronizers, root clock gates and the pass
// scheduler, which sits behind a gate of its own. Codewords are tracked by sequence
// number, which is their FFE history slot. The decoder runs one job at a time: a load,
// a run, then an extraction that the next job's load follows one column behind.
// Codewords that need pass two go into a short list that the canceller and the
// pass-two load walk in order.
module icd_control #(
  parameter int BLOCKS_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  output logic         rst,
  output logic         axi_rst,
  output logic [11:0]  cycle_count,

  output logic         arrival_clk,
  output logic         decoder_clk,
  output logic         mapper_clk,
  output logic         canceller_clk,
  output logic         redetect_clk,
  output logic         output_clk,
  output logic         control_clk,
  output logic [3:0]   llr_store_clk,
  output logic [1:0]   ffe_store_clk,
  input  logic         arrival_clock_request,
  input  logic         output_clock_request,
  input  logic         record_warning,
  input  logic         ctrl_clock_request,
  input  logic [3:0]   llr_write_request,
  input  logic         arrival_ffe_write_request,

  input  logic         pass_two_enable,
  input  logic         commit_request,
  input  logic         commit_ack,

  input  logic         record_valid,
  input  logic         record_llr_slot,
  input  logic [1:0]   record_ffe_slot,
  input  logic [2:0]   record_flags,
  input  logic [11:0]  record_start_time,
  input  logic         record_previous_valid,

  output logic         llr_read_enable,
  output logic [5:0]   llr_read_address,
  input  logic [191:0] llr_read_data,

  output logic         ffe_read_enable,
  output logic [6:0]   ffe_read_address,
  input  logic [6:0]   canceller_ffe_read_address,

  output logic         sample_valid,
  output logic [4:0]   sample_column,
  input  logic         redetect_load_valid,
  input  logic [4:0]   redetect_load_column,
  input  logic [191:0] redetect_load_llr,

  output logic         decoder_load_valid,
  output logic [4:0]   decoder_load_column,
  output logic [191:0] decoder_load_llr,
  output logic         decoder_start,
  output logic         decoder_region,
  input  logic         decoder_done,
  input  logic         decoder_converged,
  input  logic [1:0]   decoder_iterations,
  output logic         decoder_extract_valid,
  output logic [4:0]   decoder_extract_column,
  input  logic [31:0]  decoder_extract_signs,

  output logic         mapper_app_valid,
  output logic [4:0]   mapper_app_column,
  output logic         mapper_soft_slot,

  output logic         prefetch_request,
  output logic [11:0]  prefetch_time,

  output logic         canceller_start,
  output logic [1:0]   canceller_ffe_slot,
  output logic         canceller_soft_slot,
  output logic         canceller_previous_valid,
  output logic [11:0]  canceller_start_time,
  input  logic         canceller_run_parity,
  input  logic         canceller_busy,
  input  logic [5:0]   canceller_columns_written,
  input  logic         canceller_done,

  output logic         decision_valid,
  output logic [4:0]   decision_index,
  output logic [31:0]  decision_word,
  output logic [1:0]   decision_sequence,
  output logic [7:0]   decision_status
);

  // The pass-two load starts once this many columns are cleaned, about 37 cycles
  // before the canceller ends, and then trails its write-back column by column.
  localparam logic [5:0] LOAD_LEAD_COLUMNS = 6'd27;

  // The canceller starts once the mapper has written the first soft-symbol columns
  localparam logic [4:0] SOFT_LEAD_COLUMNS = 5'd5;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } decoder_state_t;

  logic         core_reset_n;
  logic         axi_reset_n;
  logic [2:0]   frame_phase;

  // Codeword table by sequence number
  logic         entry_llr_slot [4];
  logic [2:0]   entry_flags [4];
  logic [11:0]  entry_start_time [4];
  logic         entry_previous [4];
  logic         entry_soft_ready [4];
  logic         entry_cancelled [4];
  logic         entry_run_parity [4];

  // Pass-one queue
  logic [2:0]   arrival_pointer;
  logic [2:0]   pass_one_pointer;

  // Pass-two list, walked by the canceller start, its done and the load
  logic [1:0]   pass_two_list [4];
  logic [2:0]   push_pointer;
  logic [2:0]   cancel_pointer;
  logic [2:0]   cancelled_pointer;
  logic [2:0]   load_pointer;

  // Scheduler
  decoder_state_t decoder_state;
  logic         pass_one_ready;
  logic         pass_two_ready;
  logic         job_pass_two;
  logic [1:0]   job_sequence;
  logic         launch_window;
  logic         launch_pass_one;
  logic         launch_pass_two;
  logic [1:0]   pass_one_candidate;
  logic [1:0]   pass_two_head;
  logic         pass_one_allowed;
  logic         pass_two_allowed;
  logic         oldest_run_valid;
  logic [1:0]   oldest_run;
  logic [5:0]   columns_written;

  // Load
  logic         load_active;
  logic         load_pass_two;
  logic [4:0]   load_column;
  logic [1:0]   load_sequence;
  logic         load_llr_slot;
  logic [5:0]   load_available;
  logic [5:0]   load_available_registered;
  logic         load_issue;
  logic         issue_valid;
  logic         issue_pass_two;
  logic [4:0]   issue_column;
  logic         start_next;

  // Extraction
  logic         extract_active;
  logic [4:0]   extract_column;
  logic [4:0]   extract_last;
  logic         extract_pass_two;
  logic [1:0]   extract_sequence;
  logic         extract_final;
  logic [7:0]   extract_status;
  logic         extract_soft_slot;
  logic         extract_valid_delayed;
  logic [4:0]   extract_column_delayed;
  logic         needs_pass_two;
  logic [1:0]   done_sequence;

  // Canceller start
  logic         cancel_waiting;
  logic [1:0]   cancel_head;
  logic [2:0]   runs_in_flight;
  logic         cancel_start_next;

  // Clock gate enables
  logic         arrival_enable;
  logic         decoder_enable;
  logic         mapper_enable;
  logic         canceller_enable;
  logic         redetect_enable;
  logic         output_enable;
  logic [2:0]   mapper_hold;
  logic         decoder_request;
  logic         mapper_request;
  logic         canceller_request;
  logic         redetect_request;
  logic         output_request;
  logic         control_enable;
  logic         control_request;
  logic [3:0]   llr_store_enable;
  logic         llr_read_request;
  logic         ffe_store_enable;
  logic         ffe_read_request;

  // Reset synchronizers
  icd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  icd_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  assign rst = !core_reset_n;
  assign axi_rst = !axi_reset_n;

  // Time base
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 12'd1;
    end
  end

  assign frame_phase = cycle_count[2:0];

  // Codeword table
  always_ff @(posedge control_clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        entry_llr_slot[i] <= 1'b0;
        entry_flags[i] <= '0;
        entry_start_time[i] <= '0;
        entry_previous[i] <= 1'b0;
        entry_soft_ready[i] <= 1'b0;
        entry_cancelled[i] <= 1'b0;
        entry_run_parity[i] <= 1'b0;
      end
    end else begin
      if (record_valid) begin
        entry_llr_slot[record_ffe_slot] <= record_llr_slot;
        entry_flags[record_ffe_slot] <= record_flags;
        entry_start_time[record_ffe_slot] <= record_start_time;
        entry_previous[record_ffe_slot] <= record_previous_valid;
        entry_soft_ready[record_ffe_slot] <= 1'b0;
        entry_cancelled[record_ffe_slot] <= 1'b0;
        entry_run_parity[record_ffe_slot] <= 1'b0;
      end
      if (extract_active && !extract_pass_two && (extract_column == SOFT_LEAD_COLUMNS)) begin
        entry_soft_ready[extract_sequence] <= 1'b1;
      end
      if (canceller_done) begin
        entry_cancelled[oldest_run] <= 1'b1;
        entry_run_parity[oldest_run] <= canceller_run_parity;
      end
    end
  end

  // Queue pointers
  always_ff @(posedge control_clk) begin
    if (rst) begin
      arrival_pointer <= '0;
      pass_one_pointer <= '0;
      push_pointer <= '0;
      cancel_pointer <= '0;
      cancelled_pointer <= '0;
      load_pointer <= '0;
      for (int i = 0; i < 4; i++) begin
        pass_two_list[i] <= '0;
      end
    end else begin
      if (record_valid) begin
        arrival_pointer <= arrival_pointer + 3'd1;
      end
      if (launch_pass_one) begin
        pass_one_pointer <= pass_one_pointer + 3'd1;
      end
      if (launch_pass_two) begin
        load_pointer <= load_pointer + 3'd1;
      end
      if (decoder_state == RUN && decoder_done && needs_pass_two) begin
        pass_two_list[push_pointer[1:0]] <= job_sequence;
        push_pointer <= push_pointer + 3'd1;
      end
      if (cancel_start_next) begin
        cancel_pointer <= cancel_pointer + 3'd1;
      end
      if (canceller_done) begin
        cancelled_pointer <= cancelled_pointer + 3'd1;
      end
    end
  end

  // Job eligibility, registered a cycle ahead of the launch
  assign pass_one_candidate = pass_one_pointer[1:0];
  assign pass_two_head = pass_two_list[load_pointer[1:0]];
  assign oldest_run_valid = cancelled_pointer != cancel_pointer;
  assign oldest_run = pass_two_list[cancelled_pointer[1:0]];

  // Pass two of a codeword goes before pass one of the codeword two behind it
  assign pass_one_allowed = (arrival_pointer != pass_one_pointer)
                          && ((load_pointer == push_pointer) || (pass_two_head == pass_one_candidate - 2'd1));

  assign pass_two_allowed = (load_pointer != cancel_pointer)
                          && (entry_cancelled[pass_two_head]
                              || (oldest_run_valid && (oldest_run == pass_two_head) && (columns_written >= LOAD_LEAD_COLUMNS)));

  always_ff @(posedge control_clk) begin
    if (rst) begin
      pass_one_ready <= 1'b0;
      pass_two_ready <= 1'b0;
      columns_written <= '0;
    end else begin
      pass_one_ready <= pass_one_allowed && !launch_pass_one;
      pass_two_ready <= pass_two_allowed && !launch_pass_two;
      columns_written <= canceller_columns_written;
    end
  end

  // Launch in the cycle the decoder finishes, with pass one first
  assign launch_window = (decoder_state == IDLE) || ((decoder_state == RUN) && decoder_done);
  assign launch_pass_one = launch_window && pass_one_ready;
  assign launch_pass_two = launch_window && !pass_one_ready && pass_two_ready;

  // Decoder job state
  always_ff @(posedge control_clk) begin
    if (rst) begin
      decoder_state <= IDLE;
      job_pass_two <= 1'b0;
      job_sequence <= '0;
      decoder_region <= 1'b0;
      decoder_start <= 1'b0;
    end else begin
      decoder_start <= start_next;
      if (launch_pass_one || launch_pass_two) begin
        decoder_state <= LOAD;
        job_pass_two <= launch_pass_two;
        job_sequence <= launch_pass_two ? pass_two_head : pass_one_candidate;
        decoder_region <= entry_llr_slot[launch_pass_two ? pass_two_head : pass_one_candidate];
      end else if (start_next) begin
        decoder_state <= RUN;
      end else if (decoder_state == RUN && decoder_done) begin
        decoder_state <= IDLE;
      end
    end
  end

  // Load, pass one from the channel LLR store and pass two from the FFE history
  assign load_available = entry_cancelled[load_sequence] ? 6'd32
                        : ((oldest_run_valid && (oldest_run == load_sequence)) ? columns_written : 6'd0);

  // The count is registered, so it lags by a cycle; at a launch it still names the
  // previous job, which is safe because a pass-two load starts with 27 columns cleaned.
  assign load_issue = load_active
                    && (!load_pass_two || ((frame_phase != 3'd0) && ({1'b0, load_column} < load_available_registered)));

  always_ff @(posedge control_clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_pass_two <= 1'b0;
      load_column <= '0;
      load_sequence <= '0;
      load_llr_slot <= 1'b0;
      issue_valid <= 1'b0;
      issue_pass_two <= 1'b0;
      issue_column <= '0;
      load_available_registered <= '0;
    end else begin
      load_available_registered <= load_available;
      if (launch_pass_one || launch_pass_two) begin
        load_active <= 1'b1;
        load_pass_two <= launch_pass_two;
        load_column <= '0;
        load_sequence <= launch_pass_two ? pass_two_head : pass_one_candidate;
        load_llr_slot <= entry_llr_slot[pass_one_candidate];
      end else if (load_issue) begin
        load_column <= load_column + 5'd1;
        if (load_column == 5'd31) begin
          load_active <= 1'b0;
        end
      end
      issue_valid <= load_issue;
      issue_pass_two <= load_pass_two;
      issue_column <= load_column;
    end
  end

  assign llr_read_enable = load_active && !load_pass_two;
  assign llr_read_address = {load_llr_slot, load_column};

  // The canceller owns the FFE history read port in phase 0
  assign ffe_read_enable = (frame_phase == 3'd0) ? canceller_busy : (load_issue && load_pass_two);
  assign ffe_read_address = (frame_phase == 3'd0) ? canceller_ffe_read_address : {load_sequence, load_column};

  assign sample_valid = issue_valid && issue_pass_two;
  assign sample_column = issue_column;

  // Decoder load port
  assign decoder_load_valid = (issue_valid && !issue_pass_two) || redetect_load_valid;
  assign decoder_load_column = (issue_valid && !issue_pass_two) ? issue_column : redetect_load_column;
  assign decoder_load_llr = (issue_valid && !issue_pass_two) ? llr_read_data : redetect_load_llr;

  assign start_next = (decoder_state == LOAD) && decoder_load_valid && (decoder_load_column == 5'd31);

  // Extraction after every pass
  assign done_sequence = job_sequence;
  assign needs_pass_two = !job_pass_two
                        && !decoder_converged
                        && !entry_flags[done_sequence][0]
                        && pass_two_enable;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      extract_active <= 1'b0;
      extract_column <= '0;
      extract_last <= '0;
      extract_pass_two <= 1'b0;
      extract_sequence <= '0;
      extract_final <= 1'b0;
      extract_status <= '0;
      extract_soft_slot <= 1'b0;
      extract_valid_delayed <= 1'b0;
      extract_column_delayed <= '0;
    end else begin
      if (decoder_state == RUN && decoder_done) begin
        extract_active <= 1'b1;
        extract_column <= '0;
        extract_last <= job_pass_two ? 5'd27 : 5'd31;
        extract_pass_two <= job_pass_two;
        extract_sequence <= done_sequence;
        extract_final <= !needs_pass_two;
        extract_status <= {job_pass_two && entry_run_parity[done_sequence],
                           entry_flags[done_sequence],
                           decoder_iterations,
                           job_pass_two,
                           decoder_converged};
        extract_soft_slot <= entry_llr_slot[done_sequence];
      end else if (extract_active) begin
        extract_column <= extract_column + 5'd1;
        if (extract_column == extract_last) begin
          extract_active <= 1'b0;
        end
      end
      extract_valid_delayed <= extract_active;
      extract_column_delayed <= extract_column;
    end
  end

  assign decoder_extract_valid = extract_active;
  assign decoder_extract_column = extract_column;

  assign mapper_app_valid = extract_valid_delayed && !extract_pass_two;
  assign mapper_app_column = extract_column_delayed;
  assign mapper_soft_slot = extract_soft_slot;

  assign decision_valid = extract_valid_delayed && extract_final && (extract_column_delayed < 5'd28);
  assign decision_index = extract_column_delayed;
  assign decision_sequence = extract_sequence;
  assign decision_status = extract_status;

  assign decision_word = decoder_extract_signs;

  // Canceller start, at most two runs in flight (one draining, one reading)
  assign cancel_waiting = cancel_pointer != push_pointer;
  assign cancel_head = pass_two_list[cancel_pointer[1:0]];
  assign runs_in_flight = cancel_pointer - cancelled_pointer;
  assign cancel_start_next = cancel_waiting
                           && entry_soft_ready[cancel_head]
                           && (runs_in_flight < 3'd2)
                           && !canceller_start;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      canceller_start <= 1'b0;
      canceller_ffe_slot <= '0;
      canceller_soft_slot <= 1'b0;
      canceller_previous_valid <= 1'b0;
      canceller_start_time <= '0;
    end else begin
      canceller_start <= cancel_start_next;
      if (cancel_start_next) begin
        canceller_ffe_slot <= cancel_head;
        canceller_soft_slot <= entry_llr_slot[cancel_head];
        canceller_previous_valid <= entry_previous[cancel_head];
        canceller_start_time <= entry_start_time[cancel_head];
      end
    end
  end

  // Echo window prefetch at the start of pass one; a codeword still waiting for the
  // canceller keeps the window, because its own request would be overridden
  always_ff @(posedge control_clk) begin
    if (rst) begin
      prefetch_request <= 1'b0;
      prefetch_time <= '0;
    end else begin
      prefetch_request <= start_next && !job_pass_two && !cancel_waiting;
      prefetch_time <= entry_start_time[job_sequence];
    end
  end

  // Root clock gate requests, each registered beside its gate a cycle ahead
  assign decoder_request = (decoder_state != IDLE)
                         || load_active
                         || issue_valid
                         || redetect_load_valid
                         || extract_active
                         || extract_valid_delayed;

  assign mapper_request = (extract_active && !extract_pass_two)
                        || (mapper_hold != 3'd0)
                        || cancel_start_next
                        || canceller_start
                        || canceller_busy;

  assign canceller_request = cancel_start_next
                           || canceller_start
                           || canceller_busy
                           || commit_request
                           || commit_ack;

  assign redetect_request = (load_active && load_pass_two)
                          || (issue_valid && issue_pass_two)
                          || redetect_load_valid;

  assign output_request = output_clock_request
                        || (extract_active && extract_final)
                        || decision_valid;

  // Mapper clock held for the mapper's pipeline after the last column
  always_ff @(posedge control_clk) begin
    if (rst) begin
      mapper_hold <= '0;
    end else if (mapper_app_valid) begin
      mapper_hold <= 3'd4;
    end else if (mapper_hold != 3'd0) begin
      mapper_hold <= mapper_hold - 3'd1;
    end
  end

  // The control gate opens for every unit's request, for the arrival unit's warning
  // before a record and for a CTRL write, each a cycle ahead of the load. It also stays
  // open one edge after each unit gate, because the control registers take a unit's
  // outputs one edge after the unit changes them, and while a codeword waits for a pass.
  assign control_request = arrival_clock_request
                         || decoder_request
                         || mapper_request
                         || canceller_request
                         || redetect_request
                         || output_request
                         || record_warning
                         || ctrl_clock_request
                         || pass_one_ready
                         || pass_two_ready
                         || (arrival_pointer != pass_one_pointer)
                         || (push_pointer != load_pointer)
                         || arrival_enable
                         || decoder_enable
                         || mapper_enable
                         || canceller_enable
                         || redetect_enable
                         || output_enable;

  // Store requests, a cycle ahead of the read or write enable at the macro pins. A load's
  // reads start the cycle after its launch. The canceller's write-backs all fall inside
  // its busy time, so the canceller terms cover them as well as its reads.
  assign llr_read_request = launch_pass_one || llr_read_enable;

  assign ffe_read_request = canceller_start
                          || canceller_busy
                          || launch_pass_two
                          || (load_active && load_pass_two);

  // Root-gate enable registers, on the ungated clock
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_enable <= 1'b1;
      decoder_enable <= 1'b1;
      mapper_enable <= 1'b1;
      canceller_enable <= 1'b1;
      redetect_enable <= 1'b1;
      output_enable <= 1'b1;
      control_enable <= 1'b1;
      llr_store_enable <= '1;
      ffe_store_enable <= 1'b1;
    end else begin
      arrival_enable <= arrival_clock_request;
      decoder_enable <= decoder_request;
      mapper_enable <= mapper_request;
      canceller_enable <= canceller_request;
      redetect_enable <= redetect_request;
      output_enable <= output_request;
      control_enable <= control_request;
      for (int m = 0; m < 4; m++) begin
        llr_store_enable[m] <= llr_read_request || llr_write_request[m];
      end
      ffe_store_enable <= ffe_read_request || arrival_ffe_write_request;
    end
  end

  // Root clock gates, all open while the core reset is asserted
  icd_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  icd_clock_gate u_decoder_gate (
    .clk         (clk),
    .enable      (decoder_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  icd_clock_gate u_mapper_gate (
    .clk         (clk),
    .enable      (mapper_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (mapper_clk)
  );

  icd_clock_gate u_canceller_gate (
    .clk         (clk),
    .enable      (canceller_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (canceller_clk)
  );

  icd_clock_gate u_redetect_gate (
    .clk         (clk),
    .enable      (redetect_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (redetect_clk)
  );

  icd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Control registers and the CTRL register, forced open in reset and in test mode
  icd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable || rst),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  // One gate for each store macro; the transmit history is written at idle and stays on the root
  for (genvar m = 0; m < 4; m++) begin : g_llr_store_gate
    icd_clock_gate u_gate (
      .clk         (clk),
      .enable      (llr_store_enable[m] || rst),
      .test_enable (test_mode),
      .gated_clk   (llr_store_clk[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_ffe_store_gate
    icd_clock_gate u_gate (
      .clk         (clk),
      .enable      (ffe_store_enable || rst),
      .test_enable (test_mode),
      .gated_clk   (ffe_store_clk[m])
    );
  end

endmodule
