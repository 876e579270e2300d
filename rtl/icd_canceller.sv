// Post-cursor and echo canceller, two samples a cycle.
// A run reads one block column of FFE-only samples and one of soft symbols in each
// eight-cycle frame. Its pairs pass a soft-symbol window and the transmit capture's echo
// window one a cycle, and each pair's 88 products for both samples are summed in a
// pipelined carry-save tree, rounded, saturated and collected into the block column that is
// written back in phase 0 two frames after its read. The working bank is copied from the
// shadow bank only while the tap stage is not inside a run, so a run sees one bank, and a
// run that follows another without a gap sees a commit made at the boundary between them.
module icd_canceller (
  input  logic         clk,                // gated at the root
  input  logic         rst,
  input  logic         scan_en,
  // Only the frame phase, bits 2:0, is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cycle_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // Coefficient bank
  input  logic         commit_request,
  input  logic [879:0] shadow_bank,
  output logic         commit_ack,
  output logic         bank_parity,

  // Run control
  // At most one start waits for launch: a new start may come when busy is low, or once
  // columns_written has left zero for the run in flight.
  input  logic         start,
  input  logic [1:0]   ffe_slot,
  input  logic         soft_slot,
  input  logic         previous_valid,
  input  logic [11:0]  start_time,
  output logic         run_parity,         // bank parity of the run being written back, valid at done
  output logic         busy,               // a run is waiting or in flight
  output logic [5:0]   columns_written,    // of the oldest run not yet done, zero after done
  output logic         done,

  // Soft-symbol store
  output logic         soft_read_enable,
  output logic [5:0]   soft_read_address,
  input  logic [79:0]  soft_read_data,

  // FFE history
  output logic [6:0]   ffe_read_address,
  input  logic [127:0] ffe_read_data,
  output logic         ffe_write_enable,
  output logic [6:0]   ffe_write_address,
  output logic [127:0] ffe_write_data,

  // Transmit capture
  output logic         echo_request,
  output logic [11:0]  echo_request_time,
  output logic         echo_hold,
  output logic         echo_advance,
  input  logic         echo_target_valid,
  input  logic [11:0]  echo_target,
  input  logic         echo_ready,
  input  logic [197:0] echo_window
);

  // Pipeline shape
  // Pair i of column b is in the tap stage DEPTH - 1 cycles before phase i of the frame after
  // its read frame, when its cleaned samples are registered.
  localparam int DEPTH = 4;
  localparam int REGISTERS = DEPTH - 1;
  localparam logic [31:0] REGISTER_AFTER = 32'h0000_0888;
  localparam logic [2:0] SOFT_READ_PHASE = 3'(6 - DEPTH);
  localparam logic [2:0] SOFT_DATA_PHASE = 3'(7 - DEPTH);
  localparam logic [2:0] FIRST_LOAD_PHASE = 3'(8 - DEPTH);

  // Sum words of one sample: 24 taps of three words, 64 echo words, 64 words of carries
  localparam int WORDS = 200;
  localparam int WIDTH = 21;

  // Offsets of the flipped sign bits and of the sample, and the rounding half
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(32 - 8192 - 24 * 13312 - 64 * 8192);

  function automatic logic [WORDS*WIDTH-1:0] live_bits();
    logic [WORDS*WIDTH-1:0] live;
    live = '0;
    for (int k = 0; k < 24; k++) begin
      live[(3*k)*WIDTH +: WIDTH] = 21'h0007ff;
      live[(3*k + 1)*WIDTH +: WIDTH] = 21'h001ffd;
      live[(3*k + 2)*WIDTH +: WIDTH] = 21'h003ff4;
    end
    for (int j = 0; j < 64; j++) begin
      live[(72 + j)*WIDTH +: WIDTH] = 21'h003ffc;
      live[(136 + j)*WIDTH +: WIDTH] = (j < 24) ? 21'h000014 : 21'h000004;
    end
    return live;
  endfunction

  localparam logic [WORDS*WIDTH-1:0] LIVE = live_bits();

  logic [2:0]   phase;

  logic         pending;
  logic [1:0]   pending_ffe_slot;
  logic         pending_soft_slot;
  logic         pending_previous_valid;
  logic [11:0]  pending_time;

  logic         front_active;
  logic [4:0]   front_column;
  logic [1:0]   front_ffe_slot;
  logic         front_soft_slot;
  logic         front_previous_valid;
  logic         front_free;
  logic         first_frame;
  logic         launch;
  logic         first_load;

  logic [119:0] previous_symbols;
  logic [79:0]  column_symbols;
  logic [207:0] soft_window;
  logic [2:0]   next_slot;
  logic [191:0] previous_digits;
  logic [15:0]  first_digits;
  logic [15:0]  next_digits;

  logic [127:0] samples_current;
  logic [95:0]  samples_saved;

  logic         tap_valid;
  logic [7:0]   tap_pair;
  logic [1:0]   tap_slot;
  logic         tap_parity;

  logic         stage_valid [REGISTERS];
  logic [7:0]   stage_pair [REGISTERS];
  logic [1:0]   stage_slot [REGISTERS];
  logic         stage_parity [REGISTERS];

  logic [879:0] working_bank;
  logic         bank_clk;
  logic         copy;

  logic [127:0] cleaned;
  logic [2:0]   final_pair;
  logic [15:0]  final_samples;
  logic [15:0]  final_cleaned;

  logic         write_parity;
  logic         write_last;
  logic [1:0]   runs;

  assign phase = cycle_count[2:0];

  // Start queue
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_ffe_slot <= ffe_slot;
      pending_soft_slot <= soft_slot;
      pending_previous_valid <= previous_valid;
      pending_time <= start_time;
    end
  end

  // Runs in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      runs <= 2'd0;
    end else begin
      runs <= runs + {1'b0, start} - {1'b0, done};
    end
  end

  assign busy = runs != 2'd0;

  // Echo window requests
  // A run launches in phase 7 once the previous run has issued its last read and the echo
  // window of its start time is ready, and its first tap follows DEPTH + 4 cycles later.
  assign front_free = !front_active || (front_column == 5'd31);
  assign launch = pending && (phase == 3'd7) && front_free && echo_ready && echo_target_valid
               && (echo_target == pending_time);

  always_ff @(posedge clk) begin
    if (rst) begin
      echo_request <= 1'b0;
    end else begin
      echo_request <= pending && !launch && !echo_hold
                   && !(echo_target_valid && (echo_target == pending_time));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      echo_request_time <= 12'd0;
    end else begin
      echo_request_time <= pending_time;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      echo_hold <= 1'b0;
    end else if (launch) begin
      echo_hold <= 1'b1;
    end else if (first_load) begin
      echo_hold <= 1'b0;
    end
  end

  assign echo_advance = tap_valid;

  // Read front, one block column a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      front_active <= 1'b0;
      front_column <= 5'd0;
    end else if (phase == 3'd7) begin
      if (launch) begin
        front_active <= 1'b1;
        front_column <= 5'd0;
      end else if (front_active) begin
        front_active <= front_column != 5'd31;
        front_column <= front_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_ffe_slot <= 2'd0;
      front_soft_slot <= 1'b0;
      front_previous_valid <= 1'b0;
    end else if (launch) begin
      front_ffe_slot <= pending_ffe_slot;
      front_soft_slot <= pending_soft_slot;
      front_previous_valid <= pending_previous_valid;
    end
  end

  assign first_frame = front_active && (front_column == 5'd0);
  assign first_load = first_frame && (phase == FIRST_LOAD_PHASE);
  assign ffe_read_address = {front_ffe_slot, front_column};

  // Soft-symbol reads
  // The previous codeword's columns 30 and 31 are read in phases 0 and 1 of the first frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_read_enable <= 1'b0;
      soft_read_address <= 6'd0;
    end else if (launch) begin
      soft_read_enable <= pending_previous_valid;
      soft_read_address <= {~pending_soft_slot, 5'd30};
    end else if (first_frame && (phase == 3'd0)) begin
      soft_read_enable <= front_previous_valid;
      soft_read_address <= {~front_soft_slot, 5'd31};
    end else if (front_active && (phase == SOFT_READ_PHASE - 3'd1)) begin
      soft_read_enable <= 1'b1;
      soft_read_address <= {front_soft_slot, front_column};
    end else begin
      soft_read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_frame && (phase == 3'd1)) begin
      previous_symbols[39:0] <= front_previous_valid ? soft_read_data[79:40] : 40'd0;
    end
    if (first_frame && (phase == 3'd2)) begin
      previous_symbols[119:40] <= front_previous_valid ? soft_read_data : 80'd0;
    end
    if (front_active && (phase == SOFT_DATA_PHASE)) begin
      column_symbols <= soft_read_data;
    end
  end

  // FFE samples
  // A column arrives in phase 1 and its last pair finishes in phase 7 of the next frame,
  // after the next column has arrived, so pairs 2 to 7 are kept a second frame.
  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      samples_saved <= samples_current[127:32];
      if (front_active) begin
        samples_current <= ffe_read_data;
      end
    end
  end

  // Tap stage
  assign next_slot = tap_pair[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_pair <= 8'd0;
    end else if (first_load) begin
      tap_valid <= 1'b1;
      tap_pair <= 8'd0;
    end else if (tap_valid) begin
      tap_valid <= tap_pair != 8'd255;
      tap_pair <= tap_pair + 8'd1;
    end
  end

  // Booth digits enter the window, {one, two, invert} for each symbol
  // A positive digit inverts its word, since the products are subtracted.
  for (genvar m = 0; m < 24; m++) begin : previous_recoder
    logic [2:0] one;
    logic [1:0] two;
    logic [2:0] negative;
    icd_booth_recoder u_recoder (
      .symbol   (previous_symbols[5*m +: 5]),
      .one      (one),
      .two      (two),
      .negative (negative)
    );
    assign previous_digits[8*m +: 8] = {one, two, (one | {1'b0, two}) & ~negative};
  end

  for (genvar m = 0; m < 2; m++) begin : column_recoder
    logic [2:0] first_one;
    logic [1:0] first_two;
    logic [2:0] first_negative;
    logic [2:0] next_one;
    logic [1:0] next_two;
    logic [2:0] next_negative;
    icd_booth_recoder u_first (
      .symbol   (column_symbols[5*m +: 5]),
      .one      (first_one),
      .two      (first_two),
      .negative (first_negative)
    );
    icd_booth_recoder u_next (
      .symbol   (column_symbols[10*next_slot + 5*m +: 5]),
      .one      (next_one),
      .two      (next_two),
      .negative (next_negative)
    );
    assign first_digits[8*m +: 8] = {first_one, first_two, (first_one | {1'b0, first_two}) & ~first_negative};
    assign next_digits[8*m +: 8] = {next_one, next_two, (next_one | {1'b0, next_two}) & ~next_negative};
  end

  always_ff @(posedge clk) begin
    if (first_load) begin
      tap_slot <= front_ffe_slot;
      tap_parity <= bank_parity ^ copy;
      soft_window <= {first_digits, previous_digits};
    end else if (tap_valid) begin
      soft_window <= {next_digits, soft_window[207:16]};
    end
  end

  // Working bank
  // The tap stage reads the bank, so a copy waits until it holds no pair or a run's last.
  assign copy = commit_request && !commit_ack && !(tap_valid && (tap_pair != 8'd255));

  icd_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (copy || rst),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      working_bank <= '0;
    end else begin
      working_bank <= shadow_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
      bank_parity <= 1'b0;
    end else begin
      commit_ack <= copy || (commit_ack && commit_request);
      bank_parity <= bank_parity ^ copy;
    end
  end

  // Products and sums
  for (genvar lane = 0; lane < 2; lane++) begin : sample
    logic [WORDS*WIDTH-1:0] words;
    logic [23:0]            carry_top;
    logic [63:0]            carry_echo;
    logic [WIDTH-1:0]       tree_sum;
    logic [WIDTH-1:0]       tree_carry;
    logic [7:0]             sample_value;
    logic [WIDTH-1:0]       sample_word;
    logic [WIDTH-1:0]       merged_sum;
    logic [WIDTH-1:0]       merged_carry;
    logic [WIDTH-1:0]       total;
    logic [14:0]            quotient;
    logic [7:0]             result;

    // Post-cursor taps on soft symbol n - k, window position 24 - k + lane
    for (genvar k = 1; k <= 24; k++) begin : post
      localparam int POSITION = 24 - k + lane;
      logic [7:0] digits;

      assign digits = soft_window[8*POSITION +: 8];

      icd_canceller_tap u_tap (
        .coefficient (working_bank[10*(k - 1) +: 10]),
        .one         (digits[7:5]),
        .two         (digits[4:3]),
        .invert      (digits[2:0]),
        .word_low    (words[(3*(k - 1))*WIDTH +: WIDTH]),
        .word_middle (words[(3*(k - 1) + 1)*WIDTH +: WIDTH]),
        .word_high   (words[(3*(k - 1) + 2)*WIDTH +: WIDTH]),
        .carry_top   (carry_top[k - 1])
      );
    end

    // Echo taps on transmit symbol n - j, window symbol 64 - j + lane
    for (genvar j = 0; j < 64; j++) begin : echo
      localparam int SYMBOL = 64 - j + lane;
      logic [9:0]  coefficient;
      logic [11:0] coefficient_triple;

      assign coefficient = working_bank[10*(24 + j) +: 10];
      assign coefficient_triple = 12'($signed(coefficient)) + 12'($signed({coefficient, 1'b0}));

      icd_canceller_echo u_echo (
        .coefficient        (coefficient),
        .coefficient_triple (coefficient_triple),
        .level_positive     (echo_window[3*SYMBOL + 2]),
        .level_outer        (echo_window[3*SYMBOL + 1]),
        .level_inner        (echo_window[3*SYMBOL]),
        .word               (words[(72 + j)*WIDTH +: WIDTH]),
        .carry              (carry_echo[j])
      );
    end

    // Carries of the inverted words
    for (genvar j = 0; j < 64; j++) begin : carries
      if (j < 24) begin : with_top
        assign words[(136 + j)*WIDTH +: WIDTH] = {16'd0, carry_top[j], 1'b0, carry_echo[j], 2'd0};
      end else begin : echo_only
        assign words[(136 + j)*WIDTH +: WIDTH] = {18'd0, carry_echo[j], 2'd0};
      end
    end

    icd_compressor #(
      .WORDS          (WORDS),
      .WIDTH          (WIDTH),
      .LIVE           (LIVE),
      .REGISTER_AFTER (REGISTER_AFTER)
    ) u_tree (
      .clk   (clk),
      .words (words),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    // Final stage: add 64 x, round and saturate
    assign sample_value = final_samples[8*lane +: 8];
    assign sample_word = {7'd0, ~sample_value[7], sample_value[6:0], 6'd0};
    assign merged_sum = tree_sum ^ tree_carry ^ sample_word;
    assign merged_carry = ((tree_sum & tree_carry) | (tree_sum & sample_word) | (tree_carry & sample_word)) << 1;
    assign total = merged_sum + merged_carry + OFFSET;
    assign quotient = 15'(total >> 6);

    always_comb begin
      if (quotient[14:7] == 8'h00 || quotient[14:7] == 8'hff) begin
        result = quotient[7:0];
      end else begin
        result = quotient[14] ? 8'h80 : 8'h7f;
      end
    end

    assign final_cleaned[8*lane +: 8] = result;
  end

  // Pair bookkeeping along the tree registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < REGISTERS; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= tap_valid;
      for (int s = 1; s < REGISTERS; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_pair[0] <= tap_pair;
    stage_slot[0] <= tap_slot;
    stage_parity[0] <= tap_parity;
    for (int s = 1; s < REGISTERS; s++) begin
      stage_pair[s] <= stage_pair[s - 1];
      stage_slot[s] <= stage_slot[s - 1];
      stage_parity[s] <= stage_parity[s - 1];
    end
  end

  assign final_pair = stage_pair[REGISTERS - 1][2:0];
  assign final_samples = (final_pair < 3'd2) ? samples_current[16*final_pair +: 16]
                                             : samples_saved[16*3'(final_pair - 3'd2) +: 16];

  // Cleaned block column
  // One fixed slice per pair: a slice write at a variable offset comes back from a written-out
  // netlist as a select with a negative base, which the simulator misreads.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      if (stage_valid[REGISTERS - 1] && (final_pair == 3'(pair))) begin
        cleaned[16*pair +: 16] <= final_cleaned;
      end
    end
  end

  assign ffe_write_data = cleaned;

  // Write-back in phase 0
  always_ff @(posedge clk) begin
    if (rst) begin
      ffe_write_enable <= 1'b0;
    end else begin
      ffe_write_enable <= stage_valid[REGISTERS - 1] && (final_pair == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ffe_write_address <= 7'd0;
    end else if (stage_valid[REGISTERS - 1] && (final_pair == 3'd7)) begin
      ffe_write_address <= {stage_slot[REGISTERS - 1], stage_pair[REGISTERS - 1][7:3]};
      write_parity <= stage_parity[REGISTERS - 1];
      write_last <= stage_pair[REGISTERS - 1][7:3] == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      columns_written <= 6'd0;
      done <= 1'b0;
      run_parity <= 1'b0;
    end else begin
      done <= ffe_write_enable && write_last;
      if (done) begin
        columns_written <= 6'd0;
      end else if (ffe_write_enable) begin
        columns_written <= columns_written + 6'd1;
        run_parity <= write_parity;
      end
    end
  end

endmodule
