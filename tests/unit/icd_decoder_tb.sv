// Decoder unit testbench with its own model of the layered offset min-sum decoder
`timescale 1ns/1ps

module icd_decoder_tb #(
  parameter int BLOCKS_PER_CYCLE = 8
);

  localparam int LANES = BLOCKS_PER_CYCLE;
  localparam int SLOT_WIDTH = $clog2(32 / LANES);
  localparam int LIMIT = icd_pkg::iteration_limit(LANES);
  localparam int READS = 24 / LANES;
  localparam int PERIOD = icd_decoder_pkg::layer_period(LANES);
  localparam int DONE_OFFSET = 2 * READS + 4 - PERIOD;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         load_valid = 1'b0;
  logic [4:0]   load_column = '0;
  logic [191:0] load_llr = '0;
  logic         start = 1'b0;
  logic         region = 1'b0;
  logic         busy;
  logic         done;
  logic         converged;
  logic [1:0]   iterations;
  logic         extract_valid = 1'b0;
  logic [4:0]   extract_column = '0;
  logic [255:0] extract_app;

  always #0.5 clk = ~clk;

  icd_decoder #(
    .BLOCKS_PER_CYCLE (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .load_valid     (load_valid),
    .load_column    (load_column),
    .load_llr       (load_llr),
    .start          (start),
    .region         (region),
    .busy           (busy),
    .done           (done),
    .converged      (converged),
    .iterations     (iterations),
    .extract_valid  (extract_valid),
    .extract_column (extract_column),
    .extract_app    (extract_app)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // The code's model (check equations, encoder, syndromes) comes from icd_code_model_pkg
  import icd_code_model_pkg::*;

  // Loop bound as a variable keeps the model's loops rolled in compiled simulation
  int bit_total = 1024;

  // Model
  int model_app [1024];
  int model_message [4][32][32];
  bit model_converged;
  int model_iterations;

  function automatic int saturate(int value, int limit);
    if (value > limit) begin
      return limit;
    end
    if (value < -limit) begin
      return -limit;
    end
    return value;
  endfunction

  task automatic model_decode(input int llr [1024]);
    logic [1023:0] decisions;
    for (int v = 0; v < bit_total; v++) begin
      model_app[v] = llr[v];
    end
    for (int layer = 0; layer < layer_total; layer++) begin
      for (int check = 0; check < circulant; check++) begin
        for (int column = 0; column < circulant; column++) begin
          model_message[layer][check][column] = 0;
        end
      end
    end
    model_converged = 1'b0;
    model_iterations = 0;
    for (int iteration = 0; iteration < LIMIT; iteration++) begin
      for (int layer = 0; layer < layer_total; layer++) begin
        for (int check = 0; check < circulant; check++) begin
          int q [32];
          int first;
          int second;
          int first_column;
          bit parity;
          first = 99;
          second = 99;
          first_column = -1;
          parity = 1'b0;
          for (int column = 0; column < circulant; column++) begin
            if (shift_table[layer][column] >= 0) begin
              int magnitude;
              q[column] = model_app[check_bit(layer, check, column)] - model_message[layer][check][column];
              magnitude = q[column] < 0 ? -q[column] : q[column];
              if (magnitude > 15) begin
                magnitude = 15;
              end
              parity ^= (q[column] < 0);
              if (magnitude < first) begin
                second = first;
                first = magnitude;
                first_column = column;
              end else if (magnitude < second) begin
                second = magnitude;
              end
            end
          end
          for (int column = 0; column < circulant; column++) begin
            if (shift_table[layer][column] >= 0) begin
              int magnitude;
              int message;
              int v;
              magnitude = (column == first_column) ? second : first;
              magnitude = magnitude > 0 ? magnitude - 1 : 0;
              message = (parity ^ (q[column] < 0)) ? -magnitude : magnitude;
              v = check_bit(layer, check, column);
              model_app[v] = saturate(model_app[v] + message - model_message[layer][check][column], 127);
              model_message[layer][check][column] = message;
            end
          end
        end
      end
      model_iterations++;
      for (int v = 0; v < bit_total; v++) begin
        decisions[v] = model_app[v] < 0;
      end
      if (syndrome_of(decisions) == '0) begin
        model_converged = 1'b1;
        break;
      end
    end
  endtask

  // Stimulus
  int current_llr [1024];
  int next_llr [1024];

  task automatic make_llr(input int kind, output int llr [1024], output string name);
    logic [1023:0] word;
    int            amplitude;
    int            noise;
    case (kind)
      0: begin
        name = "codeword";
        word = random_codeword();
        amplitude = $urandom_range(6, 12);
        noise = $urandom_range(2, 6);
      end
      1: begin
        name = "zero";
        word = '0;
        amplitude = 10;
        noise = $urandom_range(3, 5);
      end
      2: begin
        name = "strong";
        word = random_codeword();
        amplitude = 31;
        noise = $urandom_range(0, 40);
      end
      default: begin
        name = "random";
        word = '0;
        amplitude = 0;
        noise = 31;
      end
    endcase
    if (syndrome_of(word) != '0) begin
      $error("encoder gave a non-codeword");
      errors++;
    end
    // Near-Gaussian noise for codewords, as the sum of four uniform numbers
    for (int v = 0; v < bit_total; v++) begin
      int value;
      value = word[v] ? -amplitude : amplitude;
      if (kind <= 1) begin
        for (int term = 0; term < 4; term++) begin
          value += $signed($urandom_range(0, 2 * noise)) - noise;
        end
      end else begin
        value += $signed($urandom_range(0, 2 * noise)) - noise;
      end
      llr[v] = saturate(value, 31);
    end
  endtask

  function automatic logic [191:0] pack_column(input int llr [1024], input int column);
    logic [191:0] result;
    for (int i = 0; i < circulant; i++) begin
      result[6*i +: 6] = 6'(llr[32*column+i]);
    end
    return result;
  endfunction

  // Schedule hazard scoreboard: a layer's read of a block column must come after the
  // previous layer's write of that column has landed.
  logic [31:0] pending = '0;

  always @(posedge clk) begin
    logic [31:0] next_pending;
    next_pending = start ? '0 : pending;
    if (dut.write_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        column = -1;
        for (int slot = 0; slot < 32 / LANES; slot++) begin
          if (dut.write_select[lane*(32/LANES)+slot]) begin
            column = slot * LANES + lane;
          end
        end
        if (!pending[column]) begin
          $error("write of column %0d at cycle %0d that no layer read", column, cycle);
          errors++;
        end
        next_pending[column] = 1'b0;
      end
    end
    if (dut.read_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        column = int'(dut.read_slot[lane*SLOT_WIDTH +: SLOT_WIDTH]) * LANES + lane;
        if (next_pending[column]) begin
          $error("column %0d read at cycle %0d before its pending write landed", column, cycle);
          errors++;
        end
        next_pending[column] = 1'b1;
      end
    end
    pending <= next_pending;
  end

  // Check-node store at the macros' pins: each write lands at {region, layer, row/8}, the
  // specification's address of the rows that the store's write request named, in the pass's
  // region, and each macro takes those rows' 38-bit messages, as the check nodes gave them with
  // the request, with bits 38 to 45 zero. A request is taken at the negedge before the edge that
  // samples it, and its write must come at the next edge. This holds at every lane count,
  // where the store is also written in passes that never read it.
  bit          store_request = 1'b0;
  bit          store_request_before = 1'b0;
  logic [1:0]  store_layer = '0;
  logic [1:0]  store_layer_before = '0;
  logic [1:0]  store_group = '0;
  logic [1:0]  store_group_before = '0;
  logic [37:0] store_rows [8];
  logic [37:0] store_rows_before [8];
  int          store_writes = 0;

  always @(negedge clk) begin
    store_request_before = store_request;
    store_layer_before = store_layer;
    store_group_before = store_group;
    store_rows_before = store_rows;
    store_request = !rst && dut.u_store.write_valid;
    store_layer = dut.u_store.write_layer;
    store_group = dut.u_store.write_group;
    for (int m = 0; m < 8; m++) begin
      store_rows[m] = dut.u_store.messages[38*(8*store_group+m) +: 38];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_store_check
    always @(posedge clk) begin
      if (!rst && dut.u_store.g_macro[m].u_rf.write_enable) begin
        if (!store_request_before) begin
          $error("check-node macro %0d written at cycle %0d with no write request an edge before", m, cycle);
          errors++;
        end else if (dut.u_store.g_macro[m].u_rf.write_address !== {region, store_layer_before, store_group_before}) begin
          $error("check-node macro %0d written at address %0d at cycle %0d, want region %0d layer %0d group %0d", m,
                 dut.u_store.g_macro[m].u_rf.write_address, cycle, region, store_layer_before, store_group_before);
          errors++;
        end else if (dut.u_store.g_macro[m].u_rf.write_data !== {8'd0, store_rows_before[m]}) begin
          $error("check-node macro %0d written at cycle %0d with %h, want the messages %h", m, cycle,
                 dut.u_store.g_macro[m].u_rf.write_data, {8'd0, store_rows_before[m]});
          errors++;
        end
        if (m == 0) begin
          store_writes++;
        end
      end else if (!rst && store_request_before) begin
        $error("check-node macro %0d not written at cycle %0d after a write request", m, cycle);
        errors++;
      end
    end
  end

  // Schedule measurement
  int layer_starts = 0;
  int last_layer_start = 0;
  int layer_period_seen = 0;
  bit layer_period_steady = 1'b1;

  always @(posedge clk) begin
    if (dut.old_load) begin
      if (!start) begin
        if (layer_period_seen == 0) begin
          layer_period_seen = cycle - last_layer_start;
        end else if (cycle - last_layer_start != layer_period_seen) begin
          layer_period_steady = 1'b0;
        end
      end
      last_layer_start = cycle;
      layer_starts++;
    end
  end

  // Busy from the cycle after start to done
  bit expect_busy = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      expect_busy <= 1'b0;
    end else begin
      if (busy !== expect_busy) begin
        $error("busy %b at cycle %0d, expected %b", busy, cycle, expect_busy);
        errors++;
      end
      if (start) begin
        expect_busy <= 1'b1;
      end else if (done) begin
        expect_busy <= 1'b0;
      end
    end
  end

  // One pass: extraction of the previous pass with the next load one cycle behind it
  int    passes = 300;
  int    seed = 1;
  int    hazard_cycle = -1;
  int    only_kind = -1;
  int    reset_rate = 25;
  int    reset_count = 0;
  int    kind_count [4];
  int    converged_count = 0;
  int    iteration_count [4];
  int    worst_done = 0;
  string kind_name;

  task automatic extract_and_load(input bit check_extract, input bit load_next);
    int expected_app [1024];
    expected_app = model_app;
    for (int step = 0; step <= 32; step++) begin
      @(negedge clk);
      if (step > 0 && check_extract) begin
        for (int i = 0; i < circulant; i++) begin
          logic signed [7:0] value;
          value = extract_app[8*i +: 8];
          if (int'(value) != expected_app[32*(step-1)+i]) begin
            if (errors < 20) begin
              $error("APP %0d: dut %0d, model %0d", 32*(step-1)+i, value, expected_app[32*(step-1)+i]);
            end
            errors++;
          end
        end
      end
      extract_valid = check_extract && step < 32;
      extract_column = 5'(step);
      load_valid = load_next && step > 0;
      load_column = 5'(step - 1);
      load_llr = step > 0 ? pack_column(next_llr, step - 1) : '0;
    end
    @(negedge clk);
    extract_valid = 1'b0;
    load_valid = 1'b0;
  endtask

  task automatic run_pass(input int pass, output bit aborted);
    int start_cycle;
    int limit_cycles;
    int gap;
    int reset_at;
    current_llr = next_llr;
    model_decode(current_llr);
    gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
    repeat (gap) @(negedge clk);
    start = 1'b1;
    region = 1'($urandom_range(0, 1));
    start_cycle = cycle;
    if (hazard_cycle >= 0) begin
      hazard_cycle = start_cycle + 8;
    end
    @(negedge clk);
    start = 1'b0;
    limit_cycles = 4 * PERIOD * LIMIT + DONE_OFFSET + 2;
    aborted = 1'b0;
    reset_at = (reset_rate > 0 && $urandom_range(0, reset_rate - 1) == 0) ? $urandom_range(1, limit_cycles - 4) : -1;
    while (!done && cycle - start_cycle <= limit_cycles) begin
      if (cycle - start_cycle == reset_at) begin
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        if (busy !== 1'b0 || done !== 1'b0 || converged !== 1'b0 || iterations !== 2'd0) begin
          $error("pass %0d: outputs after a reset in mid-pass: busy %b done %b converged %b iterations %0d", pass, busy, done, converged, iterations);
          errors++;
        end
        aborted = 1'b1;
        reset_count++;
        return;
      end
      @(negedge clk);
    end
    if (!done) begin
      $error("pass %0d: no done within %0d cycles", pass, limit_cycles);
      errors++;
      return;
    end
    if (cycle - start_cycle > worst_done) begin
      worst_done = cycle - start_cycle;
    end
    if (cycle - start_cycle != 4 * PERIOD * model_iterations + DONE_OFFSET) begin
      $error("pass %0d: done %0d cycles after start for %0d iterations", pass, cycle - start_cycle, model_iterations);
      errors++;
    end
    if (converged !== model_converged || int'(iterations) != model_iterations) begin
      $error("pass %0d: converged %b iterations %0d, model %b %0d", pass, converged, iterations, model_converged, model_iterations);
      errors++;
    end
    converged_count += int'(model_converged);
    iteration_count[model_iterations]++;
    gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
    repeat (gap) @(negedge clk);
  endtask

  initial begin
    int kind;
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("kind=%d", only_kind));
    void'($value$plusargs("reset_rate=%d", reset_rate));
    if ($test$plusargs("inject_hazard")) begin
      hazard_cycle = 0;
    end
    void'($urandom(seed));
    if (!build_encoder()) begin
      errors++;
    end
    for (int i = 0; i < 4; i++) begin
      kind_count[i] = 0;
      iteration_count[i] = 0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (converged !== 1'b0 || done !== 1'b0 || busy !== 1'b0) begin
      $error("outputs after reset: converged %b done %b busy %b", converged, done, busy);
      errors++;
    end

    kind = only_kind >= 0 ? only_kind : 0;
    make_llr(kind, next_llr, kind_name);
    extract_and_load(1'b0, 1'b1);
    for (int pass = 0; pass < passes; pass++) begin
      bit aborted;
      run_pass(pass, aborted);
      kind_count[kind]++;
      kind = only_kind >= 0 ? only_kind : $urandom_range(0, 3);
      make_llr(kind, next_llr, kind_name);
      extract_and_load(!aborted, pass + 1 < passes);
    end

    $display("C = %0d: layer period %0d cycles, iteration %0d cycles, done %0d cycles after start at %0d iterations (worst seen %0d)",
             LANES, layer_period_seen, 4 * layer_period_seen, 4 * PERIOD * LIMIT + DONE_OFFSET, LIMIT, worst_done);
    $display("passes %0d (codeword %0d, zero %0d, strong %0d, random %0d), reset in mid-pass %0d, converged %0d, iterations 1/2/3: %0d/%0d/%0d",
             passes, kind_count[0], kind_count[1], kind_count[2], kind_count[3], reset_count, converged_count,
             iteration_count[1], iteration_count[2], iteration_count[3]);
    $display("check-node store: %0d writes checked at the macros' pins", store_writes);
    if (store_writes == 0) begin
      $error("no check-node store write was seen");
      errors++;
    end
    if (!layer_period_steady || layer_period_seen != PERIOD) begin
      $error("layer period not steady at %0d cycles", PERIOD);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Fault injection for the hazard check: lane 0 reads the column that it writes
  always @(negedge clk) begin
    if (hazard_cycle > 0 && cycle == hazard_cycle) begin
      force dut.read_slot[SLOT_WIDTH-1:0] = SLOT_WIDTH'(dut.u_scheduler.reverse_index);
    end else if (hazard_cycle > 0 && cycle == hazard_cycle + 1) begin
      release dut.read_slot[SLOT_WIDTH-1:0];
    end
  end

endmodule
