// Check-node unit for one check row of the current layer. Over a layer's read cycles it
// subtracts the old message from the lanes' APP values and merges their magnitudes into
// min1, min2, the index of min1 and the sign parity. Once these are final it gives each
// edge its delta, new message minus old, one lane column per cycle in write order.
// Edge positions are index * C + lane, where index is the read (and write) index.
module icd_check_node #(
  parameter int BLOCKS_PER_CYCLE = 8,
  localparam int LANE_WIDTH = $clog2(BLOCKS_PER_CYCLE),
  localparam int INDEX_WIDTH = 5 - LANE_WIDTH,
  localparam int PAIRS = BLOCKS_PER_CYCLE / 2,
  localparam int READS = 24 / BLOCKS_PER_CYCLE
) (
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic                            old_load,
  input  logic                            old_zero,
  input  logic [37:0]                     old_staged,

  input  logic [BLOCKS_PER_CYCLE*8-1:0]   app_rows,
  input  logic                            read_valid,
  input  logic [READS-1:0]                read_select,
  input  logic                            subtract_valid,

  input  logic                            min_valid,
  input  logic [INDEX_WIDTH-1:0]          min_index,

  input  logic                            delta_valid,
  output logic [BLOCKS_PER_CYCLE*6-1:0]   delta,

  output logic [37:0]                     message
);

  typedef struct packed {
    logic        parity;
    logic [23:0] signs;
    logic [4:0]  position;
    logic [3:0]  second;
    logic [3:0]  first;
  } message_t;

  typedef struct packed {
    logic [4:0] position;
    logic [3:0] second;
    logic [3:0] first;
  } minimum_t;

  function automatic minimum_t merge(input minimum_t a, input minimum_t b);
    minimum_t result;
    if (b.first < a.first) begin
      result.first = b.first;
      result.position = b.position;
      result.second = (a.first < b.second) ? a.first : b.second;
    end else begin
      result.first = a.first;
      result.position = a.position;
      result.second = (b.first < a.second) ? b.first : a.second;
    end
    return result;
  endfunction

  function automatic logic [3:0] offset(input logic [3:0] magnitude);
    return (magnitude == 4'd0) ? 4'd0 : magnitude - 4'd1;
  endfunction

  // Sign and magnitude of one edge of a lane, with the index as a one-hot select
  function automatic logic [4:0] edge_message(input message_t source, input logic [READS-1:0] select, input int lane);
    logic sign;
    logic match;
    sign = source.parity;
    match = 1'b0;
    for (int index = 0; index < READS; index++) begin
      sign = sign ^ (select[index] & source.signs[index*BLOCKS_PER_CYCLE+lane]);
      match = match | (select[index] & (source.position == 5'(index*BLOCKS_PER_CYCLE+lane)));
    end
    return {sign, match ? source.second : source.first};
  endfunction

  function automatic logic signed [5:0] signed_message(input logic [4:0] sign_magnitude);
    return sign_magnitude[4] ? -$signed({2'b00, sign_magnitude[3:0]}) : $signed({2'b00, sign_magnitude[3:0]});
  endfunction

  // Index selects, kept in each unit to keep their fanout local
  logic [READS-1:0] subtract_select;
  logic [READS-1:0] min_select;
  logic [READS-1:0] delta_select;
  logic             min_first;
  logic             min_last;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      subtract_select <= read_select;
    end
    if (subtract_valid) begin
      min_select <= subtract_select;
    end
  end

  assign min_first = min_select[0];
  assign min_last = min_select[READS-1];

  always_ff @(posedge clk) begin
    if (min_valid && min_last) begin
      delta_select <= READS'(1);
    end else begin
      delta_select <= delta_select << 1;
    end
  end

  // Old message of the layer
  message_t old_message;
  logic     old_clk;

  icd_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_load),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  // The index of min1 is kept one-hot as well, to shorten the subtract
  logic [23:0] old_first_edge;

  always_ff @(posedge old_clk) begin
    old_message <= old_zero ? '0 : old_staged;
    for (int edge_position = 0; edge_position < 24; edge_position++) begin
      old_first_edge[edge_position] <= !old_zero && old_staged[12:8] == 5'(edge_position);
    end
  end

  function automatic logic [4:0] old_edge_message(input logic [READS-1:0] select, input int lane);
    logic sign;
    logic match;
    sign = old_message.parity;
    match = 1'b0;
    for (int index = 0; index < READS; index++) begin
      sign = sign ^ (select[index] & old_message.signs[index*BLOCKS_PER_CYCLE+lane]);
      match = match | (select[index] & old_first_edge[index*BLOCKS_PER_CYCLE+lane]);
    end
    return {sign, match ? old_message.second : old_message.first};
  endfunction

  // Subtract, with the first compare of each lane pair
  logic [BLOCKS_PER_CYCLE-1:0] edge_sign_next;
  logic [3:0]                  edge_magnitude [BLOCKS_PER_CYCLE];
  logic [3:0]                  pair_low_next [PAIRS];
  logic [3:0]                  pair_high_next [PAIRS];
  logic [PAIRS-1:0]            pair_odd_next;

  // An APP value outside -32 to 31 saturates whatever the old message is, so the
  // sums need only seven bits. Both signs of the old message are summed in parallel,
  // and a negative difference needs only its low four bits negated.
  for (genvar lane = 0; lane < BLOCKS_PER_CYCLE; lane++) begin : g_subtract
    logic [4:0]        old_edge;
    logic [7:0]        app_value;
    logic              far;
    logic signed [6:0] near_value;
    logic signed [6:0] plus;
    logic signed [6:0] minus;
    logic signed [6:0] difference;
    logic              negative;
    logic              saturated;
    logic [3:0]        low;

    assign old_edge = old_edge_message(subtract_select, lane);
    assign app_value = app_rows[8*lane +: 8];
    assign far = (app_value[7:5] != 3'b000) && (app_value[7:5] != 3'b111);
    assign near_value = 7'($signed(app_value[5:0]));
    assign plus = near_value + 7'({1'b0, old_edge[3:0]});
    assign minus = near_value - 7'({1'b0, old_edge[3:0]});
    assign difference = old_edge[4] ? plus : minus;
    assign negative = far ? app_value[7] : difference[6];
    assign low = difference[6] ? 4'(-difference[3:0]) : difference[3:0];
    assign saturated = far || (difference[6] ? (difference[5:4] != 2'b11 || difference[3:0] == 4'd0) : (difference[5:4] != 2'b00));
    assign edge_sign_next[lane] = negative;
    assign edge_magnitude[lane] = saturated ? 4'd15 : low;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign pair_odd_next[pair] = edge_magnitude[2*pair+1] < edge_magnitude[2*pair];
    assign pair_low_next[pair] = pair_odd_next[pair] ? edge_magnitude[2*pair+1] : edge_magnitude[2*pair];
    assign pair_high_next[pair] = pair_odd_next[pair] ? edge_magnitude[2*pair] : edge_magnitude[2*pair+1];
  end

  logic [BLOCKS_PER_CYCLE-1:0] edge_sign;
  logic [3:0]                  pair_low [PAIRS];
  logic [3:0]                  pair_high [PAIRS];
  logic [PAIRS-1:0]            pair_odd;
  logic                        subtract_clk;

  icd_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (subtract_valid),
    .test_enable (scan_en),
    .gated_clk   (subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    edge_sign <= edge_sign_next;
    pair_low <= pair_low_next;
    pair_high <= pair_high_next;
    pair_odd <= pair_odd_next;
  end

  // Minimum over the lanes and the layer so far
  minimum_t cycle_minimum;
  message_t accumulated;
  message_t accumulated_next;
  logic     accumulated_clk;

  // Heap order: the root is node 1, and the pairs are the leaves
  always_comb begin
    minimum_t tree [2*PAIRS];
    tree[0] = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      tree[PAIRS+pair].first = pair_low[pair];
      tree[PAIRS+pair].second = pair_high[pair];
      tree[PAIRS+pair].position = 5'({min_index, LANE_WIDTH'(2*pair) | LANE_WIDTH'(pair_odd[pair])});
    end
    for (int node = PAIRS - 1; node >= 1; node--) begin
      tree[node] = merge(tree[2*node], tree[2*node+1]);
    end
    cycle_minimum = tree[1];
  end

  always_comb begin
    minimum_t total;
    logic [23:0] signs;

    total = min_first ? cycle_minimum : merge({accumulated.position, accumulated.second, accumulated.first}, cycle_minimum);
    signs = accumulated.signs;
    for (int index = 0; index < READS; index++) begin
      for (int lane = 0; lane < BLOCKS_PER_CYCLE; lane++) begin
        if (min_select[index]) begin
          signs[index*BLOCKS_PER_CYCLE+lane] = edge_sign[lane];
        end
      end
    end
    accumulated_next.first = total.first;
    accumulated_next.second = total.second;
    accumulated_next.position = total.position;
    accumulated_next.signs = signs;
    accumulated_next.parity = (min_first ? 1'b0 : accumulated.parity) ^ (^edge_sign);
  end

  icd_clock_gate u_accumulated_gate (
    .clk         (clk),
    .enable      (min_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulated_clk)
  );

  always_ff @(posedge accumulated_clk) begin
    accumulated <= accumulated_next;
  end

  // Messages for the deltas and the store
  message_t new_message;
  message_t delta_old_message;

  if (BLOCKS_PER_CYCLE == 8) begin : g_direct
    // The next layer's first merge comes after this layer's last delta, so the
    // accumulator and the old message are read in place.
    always_comb begin
      new_message = accumulated;
      new_message.first = offset(accumulated.first);
      new_message.second = offset(accumulated.second);
    end

    assign delta_old_message = old_message;
  end else begin : g_copy
    // The deltas of a layer run past the next layer's first merge, so both
    // messages are copied when the minimum is final.
    message_t copy_new;
    message_t copy_old;
    logic     copy_clk;

    icd_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (min_valid && min_last),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_new.parity <= accumulated_next.parity;
      copy_new.signs <= accumulated_next.signs;
      copy_new.position <= accumulated_next.position;
      copy_new.second <= offset(accumulated_next.second);
      copy_new.first <= offset(accumulated_next.first);
      copy_old <= old_message;
    end

    assign new_message = copy_new;
    assign delta_old_message = copy_old;
  end

  assign message = new_message;

  // Delta per lane
  logic [BLOCKS_PER_CYCLE*6-1:0] delta_next;
  logic                          delta_clk;

  for (genvar lane = 0; lane < BLOCKS_PER_CYCLE; lane++) begin : g_delta
    logic signed [5:0] new_value;
    logic signed [5:0] old_value;

    assign new_value = signed_message(edge_message(new_message, delta_select, lane));
    assign old_value = signed_message(edge_message(delta_old_message, delta_select, lane));
    assign delta_next[6*lane +: 6] = new_value - old_value;
  end

  icd_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= delta_next;
  end

endmodule
