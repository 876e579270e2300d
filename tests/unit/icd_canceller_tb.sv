// Canceller and transmit capture against a sample-by-sample model of the cancellation sum.
// The soft-symbol store and the FFE history are modelled here with the frame ownership of the
// specification, and data outside its slot reads as random. Runs come back to back, with gaps
// and after a long idle; commits come at random times, and every run must match one bank.
`timescale 1ns / 1ps
module icd_canceller_tb;

  localparam int RUNS = 40;
  localparam int MAX_TIME = 65536;

  logic         clk;
  logic         rst = 1'b1;
  logic [11:0]  cycle_count;
  int           time_now;

  logic         tx_valid;
  logic [3:0]   tx_symbol;
  logic         prefetch_request;
  logic [11:0]  prefetch_time;

  logic         commit_request;
  logic [879:0] shadow_bank;
  logic         commit_ack;
  logic         bank_parity;
  logic         start;
  logic [1:0]   ffe_slot;
  logic         soft_slot;
  logic         previous_valid;
  logic [11:0]  start_time;
  logic         run_parity;
  logic         busy;
  logic [5:0]   columns_written;
  logic         done;
  logic         soft_read_enable;
  logic [5:0]   soft_read_address;
  logic [79:0]  soft_read_data;
  logic [6:0]   ffe_read_address;
  logic [127:0] ffe_read_data;
  logic         ffe_write_enable;
  logic [6:0]   ffe_write_address;
  logic [127:0] ffe_write_data;
  logic         echo_request;
  logic [11:0]  echo_request_time;
  logic         echo_hold;
  logic         echo_advance;
  logic         echo_target_valid;
  logic [11:0]  echo_target;
  logic         echo_ready;
  logic [197:0] echo_window;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  icd_tx_capture u_tx (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .cycle_count       (cycle_count),
    .tx_valid          (tx_valid),
    .tx_symbol         (tx_symbol),
    .prefetch_request  (prefetch_request),
    .prefetch_time     (prefetch_time),
    .echo_request      (echo_request),
    .echo_request_time (echo_request_time),
    .echo_hold         (echo_hold),
    .echo_advance      (echo_advance),
    .echo_target_valid (echo_target_valid),
    .echo_target       (echo_target),
    .echo_ready        (echo_ready),
    .echo_window       (echo_window)
  );

  icd_canceller u_canceller (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .cycle_count       (cycle_count),
    .commit_request    (commit_request),
    .shadow_bank       (shadow_bank),
    .commit_ack        (commit_ack),
    .bank_parity       (bank_parity),
    .start             (start),
    .ffe_slot          (ffe_slot),
    .soft_slot         (soft_slot),
    .previous_valid    (previous_valid),
    .start_time        (start_time),
    .run_parity        (run_parity),
    .busy              (busy),
    .columns_written   (columns_written),
    .done              (done),
    .soft_read_enable  (soft_read_enable),
    .soft_read_address (soft_read_address),
    .soft_read_data    (soft_read_data),
    .ffe_read_address  (ffe_read_address),
    .ffe_read_data     (ffe_read_data),
    .ffe_write_enable  (ffe_write_enable),
    .ffe_write_address (ffe_write_address),
    .ffe_write_data    (ffe_write_data),
    .echo_request      (echo_request),
    .echo_request_time (echo_request_time),
    .echo_hold         (echo_hold),
    .echo_advance      (echo_advance),
    .echo_target_valid (echo_target_valid),
    .echo_target       (echo_target),
    .echo_ready        (echo_ready),
    .echo_window       (echo_window)
  );

  // Transmit history seen at the port registers, by absolute time
  bit        tx_seen_valid [MAX_TIME];
  bit [3:0]  tx_seen_symbol [MAX_TIME];

  // Stores
  logic [7:0] ffe_store [4][32][16];
  logic [4:0] soft_store [2][32][16];

  // Banks by commit count
  logic [879:0] banks [64];
  int           commits;
  int           errors;
  int           checked_columns;

  // Runs
  typedef struct {
    int         start_abs;
    int         ffe_slot;
    int         soft_slot;
    bit         previous_valid;
    int         epoch_at_start;
    bit         commit_pending_at_start;
    int         start_cycle;
    int         first_write_cycle;
    int         done_cycle;
    logic [7:0] samples [512];
    logic [4:0] symbols [512];
    logic [4:0] previous [24];
    bit [63:0]  candidates;
    bit         hinted;
    bit         back_to_back;
  } run_t;

  run_t runs [RUNS];

  // Debug options: +post_only, +echo_only, +small_taps, +only_tap=N, +runs=N, +verbose
  bit use_post = 1'b1;
  bit use_echo = 1'b1;
  bit small_taps = 1'b0;
  bit verbose = 1'b0;
  int run_count = RUNS;
  int only_tap = -1;
  int tap_run_next;
  int   issued;
  int   finished;
  int   writing;
  int   in_flight;

  always @(posedge clk) begin
    if (errors > 20) begin
      $fatal(1, "icd_canceller_tb: too many errors");
    end
  end

  always @(posedge clk) begin
    if (verbose && time_now % 1000 == 0) begin
      $display("[%0d] busy %0d pending %0d echo ready %0d target %0d cursor %0d", time_now, busy,
               u_canceller.pending, echo_ready, echo_target, u_tx.run_cursor);
    end
  end

  always @(posedge clk) begin
    if (verbose && (time_now < 40 || (u_tx.seek && time_now < 400))) begin
      $display("[%0d] cc %0d jump %0d mw %0d mr %0d rw %0d fill %0d push %0d pushed %h rd %h written %0d count %0d",
               time_now, cycle_count, u_tx.jump, u_tx.memory_write, u_tx.seek_read, u_tx.seek_read_word, u_tx.fill_count,
               u_tx.seek_push, u_tx.pushed, u_tx.read_data, u_tx.data_written, u_tx.seek_queue_count);
      $display("    cursor %0d step %0d top %b target %0d tv %0d take %0d", u_tx.seek_cursor, u_tx.step,
               echo_window[197:192], u_tx.target, u_tx.target_valid, u_tx.take);
    end
  end

  // Cycle counter and time
  always @(posedge clk) begin
    if (rst) begin
      cycle_count <= 12'd0;
      time_now <= 0;
    end else begin
      cycle_count <= cycle_count + 12'd1;
      time_now <= time_now + 1;
    end
  end

  // Transmit stream, with gaps
  always @(posedge clk) begin
    tx_valid <= ($urandom_range(0, 9) != 0);
    tx_symbol <= 4'($urandom);
    if (rst) begin
      tx_seen_valid[0] <= 1'b0;
    end else begin
      tx_seen_valid[time_now + 1] <= tx_valid;
      tx_seen_symbol[time_now + 1] <= tx_symbol;
    end
  end

  // FFE history: read in phase 0, data in phase 1 only, write-back in phase 0
  always @(posedge clk) begin
    if (cycle_count[2:0] == 3'd0) begin
      for (int i = 0; i < 16; i++) begin
        ffe_read_data[8*i +: 8] <= ffe_store[ffe_read_address[6:5]][ffe_read_address[4:0]][i];
      end
    end else begin
      ffe_read_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Soft-symbol store, one cycle of read latency
  always @(posedge clk) begin
    if (soft_read_enable) begin
      for (int i = 0; i < 16; i++) begin
        soft_read_data[5*i +: 5] <= soft_store[soft_read_address[5]][soft_read_address[4:0]][i];
      end
    end else begin
      soft_read_data <= {16'($urandom), $urandom, $urandom};
    end
  end

  // Model
  function automatic int level(input bit [1:0] gray);
    case (gray)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int coefficient(input logic [879:0] bank, input int index);
    return int'($signed(bank[10*index +: 10]));
  endfunction

  function automatic logic [7:0] expected(input int r, input int n, input logic [879:0] bank);
    int sum;
    int symbol_value;
    int symbol_time;
    int pair_time;
    int lane;
    int t;
    int quotient;
    sum = 64 * int'($signed(runs[r].samples[n])) + 32;
    for (int k = 1; k <= 24; k++) begin
      if (n - k >= 0) begin
        symbol_value = int'($signed(runs[r].symbols[n - k]));
      end else if (runs[r].previous_valid) begin
        symbol_value = int'($signed(runs[r].previous[24 + n - k]));
      end else begin
        symbol_value = 0;
      end
      sum -= coefficient(bank, k - 1) * symbol_value;
    end
    for (int j = 0; j < 64; j++) begin
      symbol_time = 2 * runs[r].start_abs + n - j;
      pair_time = (symbol_time >= 0) ? symbol_time / 2 : -1;
      lane = symbol_time & 1;
      if (pair_time < 1 || !tx_seen_valid[pair_time]) begin
        t = 0;
      end else begin
        t = level(tx_seen_symbol[pair_time][2*lane +: 2]);
      end
      sum -= coefficient(bank, 24 + j) * 4 * t;
    end
    quotient = sum >>> 6;
    if (quotient > 127) begin
      quotient = 127;
    end else if (quotient < -128) begin
      quotient = -128;
    end
    return 8'(quotient);
  endfunction


  initial begin
    if ($test$plusargs("post_only")) use_echo = 1'b0;
    if ($test$plusargs("echo_only")) use_post = 1'b0;
    if ($test$plusargs("small_taps")) small_taps = 1'b1;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    void'($value$plusargs("runs=%d", run_count));
    void'($value$plusargs("only_tap=%d", only_tap));
  end

  // Commits: the shadow bank only changes while no commit is pending
  int commit_wait;
  int commit_started;
  int idle_commits;
  int idle_commit_worst;

  always @(posedge clk) begin
    if (rst) begin
      commit_request <= 1'b0;
      commit_wait <= 200;
    end else if (!commit_request && !commit_ack) begin
      if (commit_wait == 0) begin
        for (int i = 0; i < 88; i++) begin
          logic [9:0] value;
          value = 10'($urandom);
          if (small_taps) begin
            value = 10'($signed(value[3:0]));
          end
          if ((i < 24 && !use_post) || (i >= 24 && !use_echo) || (only_tap >= 0 && i != only_tap)) begin
            value = 10'd0;
          end
          shadow_bank[10*i +: 10] <= value;
        end
        commit_request <= 1'b1;
        commit_started <= time_now;
        commit_wait <= $urandom_range(100, 900);
      end else begin
        commit_wait <= commit_wait - 1;
      end
    end else if (commit_request && commit_ack) begin
      if ($urandom_range(0, 3) == 0) begin
        commit_request <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && u_canceller.copy) begin
      commits <= commits + 1;
      banks[(commits + 1) % 64] <= shadow_bank;
      if (!busy) begin
        idle_commits <= idle_commits + 1;
        if (time_now - commit_started > idle_commit_worst) begin
          idle_commit_worst <= time_now - commit_started;
        end
      end
    end
  end

  // Bank parity follows the commit count
  always @(posedge clk) begin
    if (!rst && bank_parity != 1'(commits)) begin
      $display("ERROR: bank_parity %0d after %0d commits", bank_parity, commits);
      errors <= errors + 1;
    end
  end

  // An idle canceller must copy within four AXI cycles
  always @(posedge clk) begin
    if (!rst && commit_request && !commit_ack && !busy && !u_canceller.tap_valid
        && (time_now - commit_started > 8)) begin
      $display("ERROR: " , "commit pending for %0d cycles while idle", time_now - commit_started);
      errors <= errors + 1;
    end
  end

  // Transmit capture follows the run start time at every tap
  always @(posedge clk) begin
    if (!rst && echo_advance) begin
      if (u_tx.run_queue_count == 2'd0) begin
        $display("ERROR: " , "echo queue empty at a tap");
        errors <= errors + 1;
      end
      for (int q = 0; q < 33; q++) begin
        int pair_time;
        logic [5:0] want;
        pair_time = runs[writing_tap_run()].start_abs + int'(u_canceller.tap_pair) - 32 + q;
        want = '0;
        if (pair_time >= 1 && tx_seen_valid[pair_time]) begin
          for (int l = 0; l < 2; l++) begin
            want[3*l +: 3] = {tx_seen_symbol[pair_time][2*l + 1], ~tx_seen_symbol[pair_time][2*l],
                              tx_seen_symbol[pair_time][2*l]};
          end
        end
        if (echo_window[6*q +: 6] !== want) begin
          $display("ERROR: echo window pair %0d (time %0d) is %b, want %b", q, pair_time, echo_window[6*q +: 6], want);
          errors <= errors + 1;
        end
      end
      if (u_tx.run_cursor != 12'(runs[writing_tap_run()].start_abs + int'(u_canceller.tap_pair))) begin
        $display("ERROR: " , "echo cursor %0d at pair %0d", u_tx.run_cursor, u_canceller.tap_pair);
        errors <= errors + 1;
      end
    end
  end

  int tap_run;

  function automatic int writing_tap_run();
    return tap_run;
  endfunction

  always @(posedge clk) begin
    if (!rst && u_canceller.first_load) begin
      tap_run <= tap_run_next;
      tap_run_next <= tap_run_next + 1;
    end
  end

  // Prefetch in the launch cycle
  // The pass scheduler may send a later codeword's prefetch in the cycle that a run launches.
  // Only the target moves, and the run's window must stay where it is until the run reader
  // takes it. From an idle window that is the next cycle, but behind a run that still streams
  // it waits for that run's last tap, so both cases are driven.
  int launch_prefetches;
  int launch_prefetches_streaming;

  initial begin
    launch_prefetches = 0;
    launch_prefetches_streaming = 0;
    forever begin
      @(negedge clk);
      if (!rst && u_canceller.launch && !prefetch_request && $urandom_range(0, 1) == 0) begin
        prefetch_request = 1'b1;
        prefetch_time = 12'(runs[tap_run_next].start_abs + 320);
        if (u_tx.streaming) begin
          launch_prefetches_streaming++;
        end else begin
          launch_prefetches++;
        end
        @(negedge clk);
        prefetch_request = 1'b0;
      end
    end
  end


  // Write-back check
  int last_write_cycle;

  always @(posedge clk) begin
    if (!rst && ffe_write_enable) begin
      int r;
      int column;
      bit [63:0] matching;
      r = writing;
      column = int'(ffe_write_address[4:0]);
      if (cycle_count[2:0] != 3'd0) begin
        $display("ERROR: " , "write-back outside phase 0");
        errors <= errors + 1;
      end
      if (int'(ffe_write_address[6:5]) != runs[r].ffe_slot) begin
        $display("ERROR: " , "write-back to slot %0d, run %0d has slot %0d", ffe_write_address[6:5], r, runs[r].ffe_slot);
        errors <= errors + 1;
      end
      if (column == 0) begin
        runs[r].first_write_cycle <= time_now;
      end
      if (r > 0 && column == 0 && runs[r - 1].done_cycle < 0 && time_now - last_write_cycle != 8) begin
        $display("ERROR: " , "back-to-back runs left a gap of %0d cycles", time_now - last_write_cycle);
        errors <= errors + 1;
      end
      last_write_cycle <= time_now;
      matching = '0;
      for (int epoch = runs[r].epoch_at_start; epoch <= commits; epoch++) begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < 16; i++) begin
          if (ffe_write_data[8*i +: 8] !== expected(r, 16*column + i, banks[epoch % 64])) begin
            same = 1'b0;
          end
        end
        matching[epoch - runs[r].epoch_at_start] = same;
      end
      runs[r].candidates <= runs[r].candidates & matching;
      if ((runs[r].candidates & matching) == 0) begin
        $display("ERROR: " , "run %0d column %0d matches no single bank", r, column);
        for (int i = 0; i < 16; i++) begin
          $display("  sample %0d: got %0d want %0d", 16*column + i, $signed(ffe_write_data[8*i +: 8]),
                   $signed(expected(r, 16*column + i, banks[runs[r].epoch_at_start % 64])));
        end
        errors <= errors + 1;
      end
      for (int i = 0; i < 16; i++) begin
        ffe_store[runs[r].ffe_slot][column][i] <= ffe_write_data[8*i +: 8];
      end
      checked_columns <= checked_columns + 1;
    end
  end

  // Run completion
  // Latency by case: cold window, prefetched window, back to back
  int count_kind [3];
  int period_min = 1000000;
  int period_max = 0;
  int first_min [3];
  int first_max [3];
  int done_min [3];
  int done_max [3];

  always @(posedge clk) begin
    if (!rst && done) begin
      int r;
      int chosen;
      r = writing;
      chosen = -1;
      // Equal banks can match together, so the one with the reported parity is taken
      for (int e = 0; e < 64; e++) begin
        if (chosen < 0 && runs[r].candidates[e] && (1'(runs[r].epoch_at_start + e) == run_parity)) begin
          chosen = runs[r].epoch_at_start + e;
        end
      end
      if (chosen < 0) begin
        $display("ERROR: " , "run %0d used no single bank", r);
        errors <= errors + 1;
      end else begin
        if (run_parity != 1'(chosen)) begin
          $display("ERROR: " , "run %0d run_parity %0d, bank of commit %0d", r, run_parity, chosen);
          errors <= errors + 1;
        end
        if (runs[r].commit_pending_at_start && chosen == runs[r].epoch_at_start) begin
          $display("ERROR: " , "run %0d started with a commit pending but used the old bank", r);
          errors <= errors + 1;
        end
      end
      if (columns_written != 6'd32) begin
        $display("ERROR: " , "columns_written %0d at done", columns_written);
        errors <= errors + 1;
      end
      runs[r].done_cycle <= time_now;
      begin
        int kind;
        kind = runs[r].back_to_back ? 2 : (runs[r].hinted ? 1 : 0);
        count_kind[kind] <= count_kind[kind] + 1;
        if (runs[r].back_to_back && r > 0 && runs[r - 1].done_cycle >= 0) begin
          if (time_now - runs[r - 1].done_cycle < period_min) period_min <= time_now - runs[r - 1].done_cycle;
          if (time_now - runs[r - 1].done_cycle > period_max) period_max <= time_now - runs[r - 1].done_cycle;
        end
        if (time_now - runs[r].start_cycle < done_min[kind]) done_min[kind] <= time_now - runs[r].start_cycle;
        if (time_now - runs[r].start_cycle > done_max[kind]) done_max[kind] <= time_now - runs[r].start_cycle;
        if (runs[r].first_write_cycle - runs[r].start_cycle < first_min[kind]) begin
          first_min[kind] <= runs[r].first_write_cycle - runs[r].start_cycle;
        end
        if (runs[r].first_write_cycle - runs[r].start_cycle > first_max[kind]) begin
          first_max[kind] <= runs[r].first_write_cycle - runs[r].start_cycle;
        end
      end
      writing <= writing + 1;
      finished <= finished + 1;
      if (verbose) begin
        $display("[%0d] run %0d done, %0d cycles from start", time_now, r, time_now - runs[r].start_cycle);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      in_flight <= 0;
    end else begin
      in_flight <= in_flight + int'(start) - int'(done);
    end
  end

  // Prepare and start one run
  task automatic issue(input int start_abs, input bit hint);
    int r;
    r = issued;
    runs[r].start_abs = start_abs;
    runs[r].ffe_slot = r % 4;
    runs[r].soft_slot = r % 2;
    runs[r].previous_valid = ($urandom_range(0, 2) != 0);
    runs[r].candidates = '1;
    runs[r].done_cycle = -1;
    for (int c = 0; c < 32; c++) begin
      for (int i = 0; i < 16; i++) begin
        logic [7:0] sample;
        logic [4:0] symbol;
        sample = ($urandom_range(0, 9) == 0) ? 8'($urandom_range(0, 1) ? 127 : 128) : 8'($urandom);
        symbol = ($urandom_range(0, 1) == 0) ? 5'($urandom) : 5'($signed($urandom_range(0, 24)) - 12);
        ffe_store[r % 4][c][i] = sample;
        runs[r].samples[16*c + i] = sample;
        soft_store[r % 2][c][i] = symbol;
        runs[r].symbols[16*c + i] = symbol;
      end
    end
    for (int m = 0; m < 24; m++) begin
      runs[r].previous[m] = soft_store[1 - r % 2][30 + (8 + m) / 16][(8 + m) % 16];
    end
    // Inputs change on the falling edge
    if (hint) begin
      @(negedge clk);
      prefetch_request = 1'b1;
      prefetch_time = 12'(start_abs);
      @(negedge clk);
      prefetch_request = 1'b0;
      repeat ($urandom_range(40, 120)) @(negedge clk);
    end
    while (in_flight >= 2 || (in_flight == 1 && columns_written == 6'd0 && !done)) begin
      @(negedge clk);
    end
    repeat ($urandom_range(0, 7)) @(negedge clk);
    runs[r].hinted = hint;
    runs[r].back_to_back = (in_flight != 0);
    start = 1'b1;
    ffe_slot = 2'(runs[r].ffe_slot);
    soft_slot = 1'(runs[r].soft_slot);
    previous_valid = runs[r].previous_valid;
    start_time = 12'(start_abs);
    runs[r].epoch_at_start = commits;
    runs[r].commit_pending_at_start = commit_request && !commit_ack;
    runs[r].start_cycle = time_now;
    if (verbose) begin
      $display("[%0d] run %0d start, time %0d, slot %0d, previous %0d, hint %0d", time_now, r, start_abs,
               r % 4, runs[r].previous_valid, hint);
    end
    issued++;
    @(negedge clk);
    start = 1'b0;
    // The run's inputs count only with start
    ffe_slot = 2'($urandom);
    soft_slot = 1'($urandom);
    previous_valid = 1'($urandom);
    start_time = 12'($urandom);
  endtask

  initial begin
    int next_start;
    int gap;
    start = 1'b0;
    prefetch_request = 1'b0;
    prefetch_time = 12'd0;
    ffe_slot = 2'd0;
    soft_slot = 1'b0;
    previous_valid = 1'b0;
    start_time = 12'd0;
    shadow_bank = '0;
    banks[0] = '0;
    commits = 0;
    errors = 0;
    issued = 0;
    finished = 0;
    writing = 0;
    tap_run = 0;
    tap_run_next = 0;
    checked_columns = 0;
    idle_commits = 0;
    idle_commit_worst = 0;
    for (int kind = 0; kind < 3; kind++) begin
      count_kind[kind] = 0;
      first_min[kind] = 1000000;
      first_max[kind] = 0;
      done_min[kind] = 1000000;
      done_max[kind] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 32; c++) begin
        for (int i = 0; i < 16; i++) begin
          soft_store[s][c][i] = 5'($urandom);
        end
      end
    end
    repeat (10) @(negedge clk);
    rst = 1'b0;

    // First run reaches back before reset
    repeat (300) @(negedge clk);
    issue(5, 1'b0);
    next_start = 5 + 256;

    for (int r = 1; r < run_count; r++) begin
      case ($urandom_range(0, 5))
        0: gap = $urandom_range(1, 31);
        1: gap = $urandom_range(32, 300);
        default: gap = 0;
      endcase
      if (r == run_count / 2) begin
        // Long idle: the transmit cursor goes stale
        while (in_flight != 0) @(negedge clk);
        repeat (2600) @(negedge clk);
        gap = time_now - next_start - 400;
      end
      next_start += gap;
      while (time_now < next_start + 256 + 120) begin
        @(negedge clk);
      end
      issue(next_start, 1'($urandom_range(0, 1)));
      next_start += 256;
    end

    while (finished < run_count) begin
      @(negedge clk);
      if (time_now > 60000) begin
        $display("ERROR: runs did not finish: %0d of %0d", finished, run_count);
        errors++;
        break;
      end
    end
    repeat (20) @(negedge clk);

    $display("runs %0d, columns checked %0d, commits %0d (%0d while idle, worst %0d cycles)",
             finished, checked_columns, commits, idle_commits, idle_commit_worst);
    $display("back to back: done to done %0d to %0d cycles", period_min, period_max);
    $display("prefetch in the launch cycle: %0d runs from an idle window, %0d behind a streaming run",
             launch_prefetches, launch_prefetches_streaming);
    for (int kind = 0; kind < 3; kind++) begin
      $display("%s: %0d runs, start to first write-back %0d to %0d cycles, start to done %0d to %0d cycles",
               kind == 0 ? "cold window" : (kind == 1 ? "prefetched window" : "back to back"),
               count_kind[kind], first_min[kind], first_max[kind], done_min[kind], done_max[kind]);
    end
    if (launch_prefetches == 0) begin
      $display("ERROR: no run met a prefetch in its launch cycle from an idle window");
      errors++;
    end
    if (launch_prefetches_streaming == 0) begin
      $display("ERROR: no run met a prefetch in its launch cycle behind a streaming run");
      errors++;
    end
    if (errors == 0 && finished == run_count && checked_columns == 32 * run_count) begin
      $display("PASS icd_canceller_tb");
    end else begin
      $display("FAIL icd_canceller_tb: %0d errors", errors);
      $fatal(1, "icd_canceller_tb failed");
    end
    $finish;
  end

endmodule
