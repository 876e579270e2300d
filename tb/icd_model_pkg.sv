// Reference model of openbill_icd, with the encoder and channel that make its stimulus
package icd_model_pkg;

  localparam int CODEWORD_BITS = 1024;
  localparam int INFO_BITS = 896;
  localparam int SYMBOLS = 512;
  localparam int PAIRS = 256;
  localparam int WORDS = 28;
  localparam int LAYERS = 4;
  localparam int COLUMNS = 32;
  localparam int CIRCULANT = 32;
  localparam int DEGREE = 24;
  localparam int CHECKS = LAYERS * CIRCULANT;
  localparam int POST_TAPS = 24;
  localparam int ECHO_TAPS = 64;
  localparam int TAPS = POST_TAPS + ECHO_TAPS;
  localparam int WINDOW = SYMBOLS + ECHO_TAPS - 1;

  // Soft-symbol magnitude by q(L1) and the signed bucket of L0 (-7 to +7)
  localparam int SOFT_MAGNITUDE [8][15] = '{
    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3},
    '{2, 2, 2, 3, 3, 3, 4, 4, 5, 5, 5, 6, 6, 6, 6},
    '{3, 3, 3, 3, 3, 4, 4, 5, 6, 6, 7, 7, 7, 7, 8},
    '{3, 3, 3, 4, 4, 5, 5, 6, 7, 8, 8, 8, 9, 9, 9},
    '{4, 4, 4, 4, 5, 5, 6, 7, 8, 9, 9, 10, 10, 10, 11},
    '{4, 4, 4, 4, 5, 5, 6, 7, 8, 9, 9, 10, 10, 10, 11},
    '{4, 5, 5, 5, 6, 6, 7, 8, 9, 10, 11, 11, 12, 12, 12}
  };

  localparam int TANH_EIGHTH [8] = '{0, 2, 4, 5, 6, 7, 7, 8};

  // Saturation and rounding
  function automatic int saturate(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int floor_quarter(input int value);
    return value >>> 2;
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Detector
  function automatic int llr_msb(input int sample);
    return saturate(floor_quarter(-sample), -31, 31);
  endfunction

  function automatic int llr_lsb(input int sample);
    return saturate(floor_quarter(magnitude(sample) - 64), -31, 31);
  endfunction

  // Gray map: b1 b0 = 00, 01, 11, 10 give -3, -1, +1, +3
  function automatic int gray_level(input bit [1:0] bits);
    case (bits)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  // Mapper
  function automatic int soft_bucket(input int llr);
    return saturate(magnitude(llr), 0, 31) >> 2;
  endfunction

  function automatic int soft_symbol(input int llr_high, input int llr_low);
    int a1;
    int g0;
    int value;
    a1 = TANH_EIGHTH[soft_bucket(llr_high)];
    g0 = TANH_EIGHTH[soft_bucket(llr_low)];
    if (llr_low < 0) begin
      g0 = -g0;
    end
    value = (a1 * (16 + g0) + 8) >> 4;
    return llr_high < 0 ? value : -value;
  endfunction

  function automatic int soft_symbol_from_table(input int llr_high, input int llr_low);
    int column;
    int value;
    column = llr_low < 0 ? 7 - soft_bucket(llr_low) : 7 + soft_bucket(llr_low);
    value = SOFT_MAGNITUDE[soft_bucket(llr_high)][column];
    return llr_high < 0 ? value : -value;
  endfunction

  // Coefficient fields
  function automatic int coefficient_value(input bit [9:0] field);
    return int'($signed(field));
  endfunction

  // Random numbers, identical in every simulator
  class icd_random;
    bit [63:0] state;

    function new(input int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(input int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int between(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gauss(input real sigma);
      int total;
      total = 0;
      for (int i = 0; i < 4; i++) begin
        total += int'(next() >> 16);
      end
      return sigma * real'(total - 131070) / 37837.2;
    endfunction
  endclass

  // Parity-check matrix, encoder and syndrome; edge e belongs to check e / DEGREE
  class icd_code;
    int edge_bit [];
    bit [127:0] parity_inverse [];

    function new();
      int check;
      edge_bit = new[CHECKS * DEGREE];
      check = 0;
      for (int row = 0; row < CHECKS; row++) begin
        check = 0;
        for (int column = 0; column < COLUMNS; column++) begin
          if (icd_code_pkg::SHIFT[row / CIRCULANT][column] >= 0) begin
            if (check == DEGREE) begin
              $fatal(1, "check %0d has more than %0d bits", row, DEGREE);
            end
            edge_bit[DEGREE * row + check] = CIRCULANT * column
                                             + (row % CIRCULANT + icd_code_pkg::SHIFT[row / CIRCULANT][column]) % CIRCULANT;
            check++;
          end
        end
        if (check != DEGREE) begin
          $fatal(1, "check %0d has %0d bits", row, check);
        end
      end
      invert_parity();
    endfunction

    // Gauss-Jordan over GF(2) on the last four block columns
    function void invert_parity();
      bit [127:0] matrix [];
      bit [127:0] swap;
      int pivot;
      matrix = new[CHECKS];
      parity_inverse = new[CHECKS];
      foreach (matrix[row]) begin
        matrix[row] = '0;
        parity_inverse[row] = '0;
        parity_inverse[row][row] = 1'b1;
      end
      foreach (edge_bit[e]) begin
        if (edge_bit[e] >= INFO_BITS) begin
          matrix[e / DEGREE][edge_bit[e] - INFO_BITS] = 1'b1;
        end
      end
      foreach (matrix[column]) begin
        pivot = -1;
        for (int row = column; row < CHECKS; row++) begin
          if (pivot < 0 && matrix[row][column]) begin
            pivot = row;
          end
        end
        if (pivot < 0) begin
          $fatal(1, "parity part of the code is singular");
        end
        swap = matrix[pivot];
        matrix[pivot] = matrix[column];
        matrix[column] = swap;
        swap = parity_inverse[pivot];
        parity_inverse[pivot] = parity_inverse[column];
        parity_inverse[column] = swap;
        foreach (matrix[row]) begin
          if (row != column && matrix[row][column]) begin
            matrix[row] ^= matrix[column];
            parity_inverse[row] ^= parity_inverse[column];
          end
        end
      end
    endfunction

    function bit [127:0] syndrome(input bit [1023:0] word);
      bit [127:0] result;
      result = '0;
      foreach (edge_bit[e]) begin
        result[e / DEGREE] ^= word[edge_bit[e]];
      end
      return result;
    endfunction

    function bit [1023:0] encode(input bit [895:0] information);
      bit [1023:0] word;
      bit [127:0] partial;
      word = '0;
      word[895:0] = information;
      partial = syndrome(word);
      foreach (parity_inverse[index]) begin
        word[INFO_BITS + index] = ^(parity_inverse[index] & partial);
      end
      return word;
    endfunction
  endclass

  // Layered offset min-sum decoder; message e is the edge e of the code
  class icd_decoder;
    icd_code code;
    int app [CODEWORD_BITS];
    int message [];
    int iterations;
    bit converged;

    function new(input icd_code code_in);
      code = code_in;
      message = new[CHECKS * DEGREE];
    endfunction

    function bit [1023:0] decisions();
      bit [1023:0] result;
      for (int v = 0; v < CODEWORD_BITS; v++) begin
        result[v] = app[v] < 0;
      end
      return result;
    endfunction

    function void run_check(input int first);
      int q [DEGREE];
      int min1;
      int min2;
      int min_edge;
      bit parity;
      int chosen;
      int value;
      min1 = 16;
      min2 = 16;
      min_edge = first;
      parity = 1'b0;
      for (int e = first; e < first + DEGREE; e++) begin
        q[e - first] = app[code.edge_bit[e]] - message[e];
        value = saturate(magnitude(q[e - first]), 0, 15);
        if (value < min1) begin
          min2 = min1;
          min1 = value;
          min_edge = e;
        end else if (value < min2) begin
          min2 = value;
        end
        parity ^= q[e - first] < 0;
      end
      for (int e = first; e < first + DEGREE; e++) begin
        chosen = e == min_edge ? min2 : min1;
        value = chosen > 0 ? chosen - 1 : 0;
        if (parity ^ (q[e - first] < 0)) begin
          value = -value;
        end
        app[code.edge_bit[e]] = saturate(q[e - first] + value, -127, 127);
        message[e] = value;
      end
    endfunction

    // Checks of one layer touch disjoint bits, so their order does not matter
    function void run(input int llr [CODEWORD_BITS], input int limit);
      for (int v = 0; v < CODEWORD_BITS; v++) begin
        app[v] = llr[v];
      end
      foreach (message[e]) begin
        message[e] = 0;
      end
      converged = 1'b0;
      iterations = 0;
      while (!converged && iterations < limit) begin
        for (int row = 0; row < CHECKS; row++) begin
          run_check(DEGREE * row);
        end
        iterations++;
        converged = code.syndrome(decisions()) == '0;
      end
    endfunction
  endclass

  // Channel LLRs of 512 samples
  function automatic void detect_all(input int samples [SYMBOLS], output int llr [CODEWORD_BITS]);
    for (int s = 0; s < SYMBOLS; s++) begin
      llr[2 * s] = llr_msb(samples[s]);
      llr[2 * s + 1] = llr_lsb(samples[s]);
    end
  endfunction

  // Canceller; window[u + 63] holds t(u) for u from -63 to 511
  function automatic void cancel(input int ffe [SYMBOLS], input int symbols [SYMBOLS],
                                 input int previous_soft [SYMBOLS], input bit previous_valid,
                                 input int window [WINDOW], input int coefficient [TAPS],
                                 output int cleaned [SYMBOLS]);
    int post;
    int echo;
    int symbol;
    for (int n = 0; n < SYMBOLS; n++) begin
      post = 0;
      for (int k = 1; k <= POST_TAPS; k++) begin
        if (n - k >= 0) begin
          symbol = symbols[n - k];
        end else if (previous_valid) begin
          symbol = previous_soft[SYMBOLS + n - k];
        end else begin
          symbol = 0;
        end
        post += coefficient[k - 1] * symbol;
      end
      echo = 0;
      for (int j = 0; j < ECHO_TAPS; j++) begin
        echo += coefficient[POST_TAPS + j] * 4 * window[n - j + ECHO_TAPS - 1];
      end
      cleaned[n] = saturate((64 * ffe[n] - post - echo + 32) >>> 6, -128, 127);
    end
  endfunction

  // Working coefficient bank and the count of its commits
  class icd_bank;
    int coefficient [TAPS];
    int count;
    longint request_cycle;

    function new();
      for (int i = 0; i < TAPS; i++) begin
        coefficient[i] = 0;
      end
      count = 0;
      request_cycle = -1;
    endfunction

    function void from_registers(input bit [31:0] words [30]);
      for (int i = 0; i < TAPS; i++) begin
        coefficient[i] = coefficient_value(words[i / 3][10 * (i % 3) +: 10]);
      end
    endfunction
  endclass

  // One codeword as the ports saw it, with its expected result
  class icd_codeword;
    int number;
    longint start_cycle;
    longint last_cycle;
    int pairs;
    int eq [SYMBOLS];
    int ffe [SYMBOLS];
    int window [WINDOW];
    bit gap;
    bit early;
    bit late;
    bit previous_valid;
    icd_codeword previous;
    bit pass_two_enable;

    bit [1023:0] pass_one_decisions;
    int pass_one_iterations;
    bit pass_one_converged;
    int pass_one_soft [SYMBOLS];
    bit needs_pass_two;

    bit [1023:0] decisions;
    bit [7:0] status;
    int used_bank_count;

    function new();
      pairs = 0;
      gap = 1'b0;
      early = 1'b0;
      late = 1'b0;
      previous_valid = 1'b0;
      previous = null;
      pass_two_enable = 1'b1;
      used_bank_count = -1;
      for (int s = 0; s < SYMBOLS; s++) begin
        pass_one_soft[s] = 0;
      end
    endfunction

    function void add_pair(input bit [15:0] eq_pair, input bit [15:0] ffe_pair);
      eq[2 * pairs] = int'($signed(eq_pair[7:0]));
      eq[2 * pairs + 1] = int'($signed(eq_pair[15:8]));
      ffe[2 * pairs] = int'($signed(ffe_pair[7:0]));
      ffe[2 * pairs + 1] = int'($signed(ffe_pair[15:8]));
      pairs++;
    endfunction

    function bit [7:0] make_status(input bit converged, input bit pass_two, input int iterations, input bit parity);
      bit [7:0] value;
      value = '0;
      value[0] = converged;
      value[1] = pass_two;
      value[3:2] = 2'(iterations);
      value[4] = gap;
      value[5] = early;
      value[6] = late;
      value[7] = pass_two ? parity : 1'b0;
      return value;
    endfunction

    function void run_pass_one(input icd_decoder decoder, input int limit);
      int llr [CODEWORD_BITS];
      detect_all(eq, llr);
      decoder.run(llr, limit);
      pass_one_decisions = decoder.decisions();
      pass_one_iterations = decoder.iterations;
      pass_one_converged = decoder.converged;
      for (int s = 0; s < SYMBOLS; s++) begin
        pass_one_soft[s] = soft_symbol(decoder.app[2 * s], decoder.app[2 * s + 1]);
      end
      needs_pass_two = !pass_one_converged && !gap && pass_two_enable;
      if (!needs_pass_two) begin
        decisions = pass_one_decisions;
        status = make_status(pass_one_converged, 1'b0, pass_one_iterations, 1'b0);
      end
    endfunction

    function void run_pass_two(input icd_decoder decoder, input int limit, input icd_bank bank);
      int cleaned [SYMBOLS];
      int llr [CODEWORD_BITS];
      int previous_soft [SYMBOLS];
      bit use_previous;
      use_previous = previous_valid && previous != null;
      for (int s = 0; s < SYMBOLS; s++) begin
        previous_soft[s] = use_previous ? previous.pass_one_soft[s] : 0;
      end
      cancel(ffe, pass_one_soft, previous_soft, use_previous, window, bank.coefficient, cleaned);
      detect_all(cleaned, llr);
      decoder.run(llr, limit);
      decisions = decoder.decisions();
      status = make_status(decoder.converged, 1'b1, decoder.iterations, bank.count[0]);
      used_bank_count = bank.count;
    endfunction

    function bit [31:0] word(input int index);
      return decisions[32 * index +: 32];
    endfunction
  endclass

  // Framing at the front-end port, one sampled pair at a time
  class icd_framing;
    icd_codeword current;
    icd_codeword last_codeword;
    longint last_end_cycle;
    bit pending_early;
    bit pending_late;
    bit dropping_disabled;
    int disabled_pairs;
    int started;
    bit ambiguous;

    function new();
      clear();
      started = 0;
    endfunction

    function void clear();
      current = null;
      last_codeword = null;
      last_end_cycle = -10;
      pending_early = 1'b0;
      pending_late = 1'b0;
      dropping_disabled = 1'b0;
      disabled_pairs = 0;
      ambiguous = 1'b0;
    endfunction

    // Returns the codeword that this pair completes, else null
    function icd_codeword step(input longint cycle, input bit valid, input bit marker,
                               input bit [15:0] eq_pair, input bit [15:0] ffe_pair, input bit enable);
      icd_codeword done;
      done = null;
      if (!valid) begin
        if (current != null) begin
          current.gap = 1'b1;
        end
        return null;
      end
      if (marker) begin
        if (current != null) begin
          if (!enable) begin
            ambiguous = 1'b1;
          end
          if (current.late) begin
            ambiguous = 1'b1;
          end
          pending_early = 1'b1;
          current = null;
        end
        if (!enable) begin
          dropping_disabled = 1'b1;
          disabled_pairs = 1;
          pending_early = 1'b0;
          return null;
        end
        dropping_disabled = 1'b0;
        current = new();
        current.number = started;
        started++;
        current.start_cycle = cycle;
        current.early = pending_early;
        current.late = pending_late;
        pending_early = 1'b0;
        pending_late = 1'b0;
        current.previous_valid = last_end_cycle == cycle - 1;
        current.previous = current.previous_valid ? last_codeword : null;
      end else if (current == null) begin
        // A disabled marker drops its own 256 pairs, and a pair after them is late
        if (dropping_disabled && disabled_pairs < PAIRS) begin
          disabled_pairs++;
        end else begin
          dropping_disabled = 1'b0;
          pending_late = 1'b1;
        end
        return null;
      end
      current.add_pair(eq_pair, ffe_pair);
      if (current.pairs == PAIRS) begin
        current.last_cycle = cycle;
        done = current;
        last_codeword = current;
        last_end_cycle = cycle;
        current = null;
      end
      return done;
    endfunction
  endclass

  // Stimulus: codewords, PAM4 samples with ISI, echo and noise
  class icd_channel;
    icd_random random;
    icd_code code;
    int post_tap [POST_TAPS];
    int echo_tap [ECHO_TAPS];
    int sent_soft [8192];
    int sent_transmit [8192];
    real eq_sigma [4];
    real ffe_sigma [4];

    function new(input icd_code code_in, input int unsigned seed);
      code = code_in;
      random = new(seed);
      for (int i = 0; i < 8192; i++) begin
        sent_soft[i] = 0;
        sent_transmit[i] = 0;
      end
      for (int k = 0; k < POST_TAPS; k++) begin
        post_tap[k] = 0;
      end
      for (int j = 0; j < ECHO_TAPS; j++) begin
        echo_tap[j] = 0;
      end
      eq_sigma = '{15.0, 30.0, 30.0, 30.0};
      ffe_sigma = '{6.0, 3.0, 40.0, 14.0};
    endfunction

    function bit [1023:0] make_codeword();
      bit [895:0] information;
      for (int i = 0; i < INFO_BITS / 32; i++) begin
        information[32 * i +: 32] = random.next();
      end
      return code.encode(information);
    endfunction

    function int clip(input real value);
      int rounded;
      rounded = int'(value);
      return saturate(rounded, -128, 127);
    endfunction

    function int eq_sample(input int level, input int profile);
      return clip(real'(32 * level) + random.gauss(eq_sigma[profile]));
    endfunction

    function int history_index(input longint symbol_time);
      return int'(((symbol_time % 8192) + 8192) % 8192);
    endfunction

    // symbol_time counts symbols at the port, two per cycle
    function int ffe_sample(input longint symbol_time, input int level, input int profile);
      real value;
      value = real'(32 * level);
      for (int k = 1; k <= POST_TAPS; k++) begin
        value += real'(post_tap[k - 1] * sent_soft[history_index(symbol_time - k)]) / 64.0;
      end
      for (int j = 0; j < ECHO_TAPS; j++) begin
        value += real'(echo_tap[j] * 4 * sent_transmit[history_index(symbol_time - j)]) / 64.0;
      end
      return clip(value + random.gauss(ffe_sigma[profile]));
    endfunction

    function void record_soft(input longint symbol_time, input int soft_value);
      sent_soft[history_index(symbol_time)] = soft_value;
    endfunction

    function void record_transmit(input longint symbol_time, input int transmit_level);
      sent_transmit[history_index(symbol_time)] = transmit_level;
    endfunction
  endclass

endpackage
