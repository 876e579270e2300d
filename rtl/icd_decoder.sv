// Layered offset min-sum decoder with a flop APP register file. Each of the C lanes reads
// one block column a cycle and rotates it into check order, 32 check-node units merge the
// lanes over the layer's reads, and the deltas go back through the lanes' reverse rotators
// into the register file. The syndrome is checked after every iteration's last write.
module icd_decoder #(
  parameter int BLOCKS_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load_valid,
  input  logic [4:0]   load_column,
  input  logic [191:0] load_llr,

  input  logic         start,
  input  logic         region,
  output logic         busy,
  output logic         done,
  output logic         converged,
  output logic [1:0]   iterations,

  input  logic         extract_valid,
  input  logic [4:0]   extract_column,
  output logic [255:0] extract_app
);

  localparam int LANES = BLOCKS_PER_CYCLE;
  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int SLOTS = 32 / LANES;
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int INDEX_WIDTH = 5 - LANE_WIDTH;
  localparam int READS = 24 / LANES;

  // Schedule
  logic                          read_valid;
  logic [LANES*SLOT_WIDTH-1:0]   read_slot;
  logic [LANES*5-1:0]            read_shift;
  logic                          old_load;
  logic                          old_zero;
  logic                          subtract_valid;
  logic [READS-1:0]              read_select;
  logic                          min_valid;
  logic [INDEX_WIDTH-1:0]        min_index;
  logic                          delta_valid;
  logic                          reverse_valid;
  logic [LANES*5-1:0]            reverse_shift;
  logic                          write_valid;
  logic [LANES*SLOTS-1:0]        write_select;
  logic                          syndrome_capture;
  logic                          store_read_valid;
  logic [1:0]                    store_read_layer;
  logic [1:0]                    store_read_group;
  logic                          store_write_valid;
  logic [1:0]                    store_write_layer;
  logic [1:0]                    store_write_group;
  logic                          syndrome_zero;

  icd_layer_scheduler #(
    .BLOCKS_PER_CYCLE (LANES)
  ) u_scheduler (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .syndrome_zero     (syndrome_zero),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_shift        (read_shift),
    .old_load          (old_load),
    .old_zero          (old_zero),
    .subtract_valid    (subtract_valid),
    .read_select       (read_select),
    .min_valid         (min_valid),
    .min_index         (min_index),
    .delta_valid       (delta_valid),
    .reverse_valid     (reverse_valid),
    .reverse_shift     (reverse_shift),
    .write_valid       (write_valid),
    .write_select      (write_select),
    .syndrome_capture  (syndrome_capture),
    .store_read_valid  (store_read_valid),
    .store_read_layer  (store_read_layer),
    .store_read_group  (store_read_group),
    .store_write_valid (store_write_valid),
    .store_write_layer (store_write_layer),
    .store_write_group (store_write_group),
    .busy              (busy),
    .done              (done),
    .iterations        (iterations)
  );

  // Store region of the pass
  logic pass_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_region <= 1'b0;
    end else if (start) begin
      pass_region <= region;
    end
  end

  // Register file
  logic [32*256-1:0]    app;
  logic [31:0]          column_write;
  logic [LANES*256-1:0] lane_write_data;

  for (genvar column = 0; column < 32; column++) begin : g_column_write
    localparam int LANE = column % LANES;
    localparam int SLOT = column / LANES;

    assign column_write[column] = load_valid ? (load_column == 5'(column)) : (write_valid && write_select[LANE*SLOTS+SLOT]);
  end

  icd_app_file #(
    .BLOCKS_PER_CYCLE (LANES)
  ) u_app_file (
    .clk             (clk),
    .scan_en         (scan_en),
    .column_write    (column_write),
    .lane_write_data (lane_write_data),
    .app             (app)
  );

  // Lanes
  logic [LANES*256-1:0] rotated;
  logic [LANES*192-1:0] lane_delta_rows;
  logic [LANES*192-1:0] lane_delta;
  logic [32*LANES*6-1:0] check_delta;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLOTS*256-1:0]  app_columns;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign app_columns[256*slot +: 256] = app[256*(slot*LANES+lane) +: 256];
    end

    for (genvar row = 0; row < 32; row++) begin : g_row
      assign lane_delta_rows[192*lane+6*row +: 6] = check_delta[LANES*6*row+6*lane +: 6];
    end

    icd_decoder_lane #(
      .BLOCKS_PER_CYCLE (LANES)
    ) u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .app_columns    (app_columns),
      .read_enable    (read_valid),
      .read_select    (read_slot[lane*SLOT_WIDTH +: SLOT_WIDTH]),
      .read_shift     (read_shift[lane*5 +: 5]),
      .rotated        (rotated[256*lane +: 256]),
      .reverse_enable (reverse_valid),
      .reverse_shift  (reverse_shift[lane*5 +: 5]),
      .delta_rows     (lane_delta_rows[192*lane +: 192]),
      .delta          (lane_delta[192*lane +: 192]),
      .write_select   (write_select[lane*SLOTS +: SLOTS]),
      .load_valid     (load_valid),
      .load_llr       (load_llr),
      .write_data     (lane_write_data[256*lane +: 256])
    );
  end

  // Check-node units
  logic [32*38-1:0] staged;
  logic [32*38-1:0] messages;

  for (genvar row = 0; row < 32; row++) begin : g_check
    logic [LANES*8-1:0] app_rows;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_row
      assign app_rows[8*lane +: 8] = rotated[256*lane+8*row +: 8];
    end

    icd_check_node #(
      .BLOCKS_PER_CYCLE (LANES)
    ) u_check_node (
      .clk            (clk),
      .scan_en        (scan_en),
      .old_load       (old_load),
      .old_zero       (old_zero),
      .old_staged     (staged[38*row +: 38]),
      .app_rows       (app_rows),
      .read_valid     (read_valid),
      .read_select    (read_select),
      .subtract_valid (subtract_valid),
      .min_valid      (min_valid),
      .min_index      (min_index),
      .delta_valid    (delta_valid),
      .delta          (check_delta[LANES*6*row +: LANES*6]),
      .message        (messages[38*row +: 38])
    );
  end

  // Message store
  icd_decoder_store u_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .region      (pass_region),
    .read_valid  (store_read_valid),
    .read_layer  (store_read_layer),
    .read_group  (store_read_group),
    .staged      (staged),
    .write_valid (store_write_valid),
    .write_layer (store_write_layer),
    .write_group (store_write_group),
    .messages    (messages)
  );

  // Syndrome
  icd_syndrome #(
    .BLOCKS_PER_CYCLE (LANES)
  ) u_syndrome (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .capture         (syndrome_capture),
    .app             (app),
    .lane_delta      (lane_delta),
    .zero            (syndrome_zero)
  );

  assign converged = syndrome_zero;

  // Extraction, through its own multiplexer so that its ports reach no rotator
  logic [255:0] extract_next;
  logic         extract_clk;

  always_comb begin
    extract_next = '0;
    for (int column = 0; column < 32; column++) begin
      if (extract_column == 5'(column)) begin
        extract_next = extract_next | app[256*column +: 256];
      end
    end
  end

  icd_clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (extract_valid),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    extract_app <= extract_next;
  end

endmodule
