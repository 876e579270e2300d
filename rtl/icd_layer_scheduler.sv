// Decoder schedule. A layer starts every layer period with its reads, and a token per
// stage carries the read index, layer and iteration down the pipeline; write-back starts
// when the layer's minimum is final. The store prefetches the next layer's old messages
// during the current layer. The pass ends after the syndrome check that finds a zero
// syndrome or closes the last iteration, and anything started for a further iteration
// is dropped then.
module icd_layer_scheduler #(
  parameter int BLOCKS_PER_CYCLE = 8,
  localparam int LANES = BLOCKS_PER_CYCLE,
  localparam int SLOT_WIDTH = $clog2(32 / LANES),
  localparam int INDEX_WIDTH = 5 - $clog2(LANES),
  localparam int READS = 24 / LANES
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           start,
  input  logic                           syndrome_zero,

  output logic                           read_valid,
  output logic [LANES*SLOT_WIDTH-1:0]    read_slot,
  output logic [LANES*5-1:0]             read_shift,
  output logic                           old_load,
  output logic                           old_zero,

  output logic                           subtract_valid,
  output logic [READS-1:0]               read_select,

  output logic                           min_valid,
  output logic [INDEX_WIDTH-1:0]         min_index,

  output logic                           delta_valid,

  output logic                           reverse_valid,
  output logic [LANES*5-1:0]             reverse_shift,

  output logic                           write_valid,
  output logic [31:0]                    write_select,
  output logic                           syndrome_capture,

  output logic                           store_read_valid,
  output logic [1:0]                     store_read_layer,
  output logic [1:0]                     store_read_group,
  output logic                           store_write_valid,
  output logic [1:0]                     store_write_layer,
  output logic [1:0]                     store_write_group,

  output logic                           busy,
  output logic                           done,
  output logic [1:0]                     iterations
);

  localparam int PERIOD = icd_decoder_pkg::layer_period(LANES);
  localparam int LIMIT = icd_pkg::iteration_limit(LANES);
  localparam int PHASE_WIDTH = $clog2(PERIOD);
  localparam int ROW_SLOTS = LANES * SLOT_WIDTH;
  localparam int ROW_SHIFTS = LANES * 5;

  // Per-lane slot and shift of every layer and index
  function automatic logic [4*READS*ROW_SLOTS-1:0] build_slots();
    logic [4*READS*ROW_SLOTS-1:0] table_bits;
    table_bits = '0;
    for (int layer = 0; layer < 4; layer++) begin
      for (int index = 0; index < READS; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          table_bits[(layer*READS+index)*ROW_SLOTS + lane*SLOT_WIDTH +: SLOT_WIDTH] = SLOT_WIDTH'(icd_decoder_pkg::read_slot(LANES, layer, lane, index));
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [4*READS*ROW_SHIFTS-1:0] build_shifts();
    logic [4*READS*ROW_SHIFTS-1:0] table_bits;
    table_bits = '0;
    for (int layer = 0; layer < 4; layer++) begin
      for (int index = 0; index < READS; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          table_bits[(layer*READS+index)*ROW_SHIFTS + lane*5 +: 5] = 5'(icd_decoder_pkg::read_shift(LANES, layer, lane, index));
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [4*READS*ROW_SLOTS-1:0] SLOTS = build_slots();
  localparam logic [4*READS*ROW_SHIFTS-1:0] SHIFTS = build_shifts();

  function automatic logic [ROW_SLOTS-1:0] slot_row(input logic [1:0] layer, input logic [INDEX_WIDTH-1:0] index);
    logic [ROW_SLOTS-1:0] row;
    row = '0;
    for (int entry = 0; entry < 4 * READS; entry++) begin
      if (layer == 2'(entry / READS) && index == INDEX_WIDTH'(entry % READS)) begin
        row = SLOTS[entry*ROW_SLOTS +: ROW_SLOTS];
      end
    end
    return row;
  endfunction

  function automatic logic [ROW_SHIFTS-1:0] shift_row(input logic [1:0] layer, input logic [INDEX_WIDTH-1:0] index);
    logic [ROW_SHIFTS-1:0] row;
    row = '0;
    for (int entry = 0; entry < 4 * READS; entry++) begin
      if (layer == 2'(entry / READS) && index == INDEX_WIDTH'(entry % READS)) begin
        row = SHIFTS[entry*ROW_SHIFTS +: ROW_SHIFTS];
      end
    end
    return row;
  endfunction

  // One-hot form of a row of slots
  function automatic logic [32-1:0] select_row(input logic [ROW_SLOTS-1:0] slots);
    logic [32-1:0] row;
    row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      row[lane*(32/LANES) + 32'(slots[lane*SLOT_WIDTH +: SLOT_WIDTH])] = 1'b1;
    end
    return row;
  endfunction

  logic abort;

  // Layer sequence
  logic                   sequence_active;
  logic [PHASE_WIDTH-1:0] phase;
  logic [1:0]             layer;
  logic [1:0]             iteration;
  logic                   active;
  logic                   last_layer;
  logic                   next_active;
  logic [PHASE_WIDTH-1:0] next_phase;
  logic [1:0]             next_layer;
  logic [1:0]             next_iteration;

  assign active = start || sequence_active;
  assign last_layer = (layer == 2'd3) && (iteration == 2'(LIMIT - 1));
  assign read_valid = active && (phase < PHASE_WIDTH'(READS));
  assign old_load = read_valid && (phase == '0);
  assign old_zero = (iteration == 2'd0);

  // The read controls follow the sequence as if no abort came. After an abort the
  // idle sequence reloads them in the next cycle, well before the next start.
  logic                   planned_active;
  logic [PHASE_WIDTH-1:0] planned_phase;
  logic [1:0]             planned_layer;
  logic                   planned_read;

  always_comb begin
    planned_active = active && !(phase == PHASE_WIDTH'(PERIOD - 1) && last_layer);
    planned_phase = (phase == PHASE_WIDTH'(PERIOD - 1)) ? '0 : phase + 1'b1;
    planned_layer = (phase == PHASE_WIDTH'(PERIOD - 1)) ? layer + 1'b1 : layer;
    planned_read = planned_active && (planned_phase < PHASE_WIDTH'(READS));
  end

  always_comb begin
    next_active = active;
    next_phase = phase + 1'b1;
    next_layer = layer;
    next_iteration = iteration;
    if (phase == PHASE_WIDTH'(PERIOD - 1)) begin
      next_phase = '0;
      next_layer = layer + 1'b1;
      if (layer == 2'd3) begin
        next_iteration = iteration + 1'b1;
      end
      if (last_layer) begin
        next_active = 1'b0;
      end
    end
    if (!active || abort) begin
      next_active = 1'b0;
    end
    if (!next_active) begin
      next_phase = '0;
      next_layer = '0;
      next_iteration = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
      phase <= '0;
      layer <= '0;
      iteration <= '0;
    end else begin
      sequence_active <= next_active;
      phase <= next_phase;
      layer <= next_layer;
      iteration <= next_iteration;
    end
  end

  // Read controls, registered one cycle ahead; idle holds the first read of a pass
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= slot_row(2'd0, '0);
      read_shift <= shift_row(2'd0, '0);
    end else if (planned_read) begin
      read_slot <= slot_row(planned_layer, planned_phase[INDEX_WIDTH-1:0]);
      read_shift <= shift_row(planned_layer, planned_phase[INDEX_WIDTH-1:0]);
    end else if (!planned_active) begin
      read_slot <= slot_row(2'd0, '0);
      read_shift <= shift_row(2'd0, '0);
    end
  end

  // Old-message prefetch for the next layer
  logic prefetch_window;
  logic next_layer_exists;
  logic next_layer_reads_store;

  assign prefetch_window = (phase >= PHASE_WIDTH'(PERIOD - 5)) && (phase <= PHASE_WIDTH'(PERIOD - 2));
  assign next_layer_exists = !last_layer;
  assign next_layer_reads_store = (iteration != 2'd0) || (layer == 2'd3);
  assign store_read_valid = active && prefetch_window && next_layer_exists && next_layer_reads_store;
  assign store_read_layer = layer + 1'b1;
  assign store_read_group = 2'(phase - PHASE_WIDTH'(PERIOD - 5));

  // Subtract and minimum tokens
  logic [1:0] min_layer;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      subtract_valid <= 1'b0;
      min_valid <= 1'b0;
    end else begin
      subtract_valid <= read_valid;
      min_valid <= subtract_valid;
    end
  end

  logic [1:0] subtract_layer;
  logic [1:0] subtract_iteration;
  logic [1:0] min_iteration;

  logic [INDEX_WIDTH-1:0] subtract_index;

  always_ff @(posedge clk) begin
    subtract_index <= phase[INDEX_WIDTH-1:0];
    subtract_layer <= layer;
    subtract_iteration <= iteration;
    min_index <= subtract_index;
    min_layer <= subtract_layer;
    min_iteration <= subtract_iteration;
  end

  logic min_last;

  assign min_last = (min_index == INDEX_WIDTH'(READS - 1));
  assign read_select = READS'(1) << phase;

  // Delta and store-write sequences, from the final minimum
  logic [INDEX_WIDTH-1:0] delta_index;
  logic [1:0] delta_layer;
  logic [1:0] delta_iteration;
  logic       write_back_start;

  assign write_back_start = min_valid && min_last;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      delta_valid <= 1'b0;
      delta_index <= '0;
      store_write_valid <= 1'b0;
      store_write_group <= '0;
    end else begin
      if (write_back_start) begin
        delta_valid <= 1'b1;
        delta_index <= '0;
      end else if (delta_valid && delta_index != INDEX_WIDTH'(READS - 1)) begin
        delta_index <= delta_index + 1'b1;
      end else begin
        delta_valid <= 1'b0;
        delta_index <= '0;
      end
      if (write_back_start) begin
        store_write_valid <= 1'b1;
        store_write_group <= '0;
      end else if (store_write_valid && store_write_group != 2'd3) begin
        store_write_group <= store_write_group + 1'b1;
      end else begin
        store_write_valid <= 1'b0;
        store_write_group <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_back_start) begin
      delta_layer <= min_layer;
      delta_iteration <= min_iteration;
      store_write_layer <= min_layer;
    end
  end

  // Reverse rotation and write tokens
  logic [1:0]             reverse_layer;
  logic [1:0]             reverse_iteration;
  logic [INDEX_WIDTH-1:0] reverse_index;
  logic                   write_last;
  logic [1:0]             write_iteration;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      reverse_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      reverse_valid <= delta_valid;
      write_valid <= reverse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      reverse_shift <= shift_row(delta_layer, delta_index);
      reverse_layer <= delta_layer;
      reverse_index <= delta_index;
      reverse_iteration <= delta_iteration;
    end
    if (reverse_valid) begin
      write_select <= select_row(slot_row(reverse_layer, reverse_index));
      write_last <= (reverse_layer == 2'd3) && (reverse_index == INDEX_WIDTH'(READS - 1));
      write_iteration <= reverse_iteration;
    end
  end

  assign syndrome_capture = write_valid && write_last;

  // Syndrome check and pass status
  logic check;
  logic check_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      check_final <= 1'b0;
      iterations <= '0;
    end else begin
      check <= syndrome_capture;
      if (syndrome_capture) begin
        check_final <= (write_iteration == 2'(LIMIT - 1));
        iterations <= write_iteration + 1'b1;
      end
    end
  end

  assign done = check && (syndrome_zero || check_final);
  assign abort = done;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

endmodule
