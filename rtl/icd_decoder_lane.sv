// One decoder lane: the block columns b with b mod C equal to the lane number.
// A read selects one of the lane's columns and rotates it into check order for the
// check-node units. At write-back the lane rotates the deltas back into column order
// and adds them to the column it writes, with symmetric saturation.
module icd_decoder_lane #(
  parameter int BLOCKS_PER_CYCLE = 8,
  localparam int SLOTS = 32 / BLOCKS_PER_CYCLE,
  localparam int SLOT_WIDTH = $clog2(SLOTS)
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [SLOTS*256-1:0]    app_columns,

  input  logic                    read_enable,
  input  logic [SLOT_WIDTH-1:0]   read_select,
  input  logic [4:0]              read_shift,
  output logic [255:0]            rotated,

  input  logic                    reverse_enable,
  input  logic [4:0]              reverse_shift,
  input  logic [191:0]            delta_rows,
  output logic [191:0]            delta,

  input  logic [SLOTS-1:0]        write_select,
  input  logic                    load_valid,
  input  logic [191:0]            load_llr,
  output logic [255:0]            write_data
);

  // Read and forward rotation
  logic [255:0] column_read;
  logic [255:0] rotated_next;
  logic         read_clk;

  assign column_read = app_columns[256*read_select +: 256];

  icd_forward_rotator #(
    .WIDTH (8)
  ) u_forward (
    .data_in  (column_read),
    .shift    (read_shift),
    .data_out (rotated_next)
  );

  icd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rotated <= rotated_next;
  end

  // Reverse rotation
  logic [191:0] delta_next;
  logic         reverse_clk;

  icd_reverse_rotator #(
    .WIDTH (6)
  ) u_reverse (
    .data_in  (delta_rows),
    .shift    (reverse_shift),
    .data_out (delta_next)
  );

  icd_clock_gate u_reverse_gate (
    .clk         (clk),
    .enable      (reverse_enable),
    .test_enable (scan_en),
    .gated_clk   (reverse_clk)
  );

  always_ff @(posedge reverse_clk) begin
    delta <= delta_next;
  end

  // Add and write
  logic [255:0] write_column;

  always_comb begin
    write_column = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_select[slot]) begin
        write_column = write_column | app_columns[256*slot +: 256];
      end
    end
  end

  for (genvar row = 0; row < 32; row++) begin : g_row
    logic        [5:0] llr;
    logic signed [7:0] app_value;
    logic signed [5:0] delta_value;
    logic signed [8:0] sum;
    logic signed [7:0] saturated;

    assign llr = load_llr[6*row +: 6];
    assign app_value = write_column[8*row +: 8];
    assign delta_value = delta[6*row +: 6];
    assign sum = 9'(app_value) + 9'(delta_value);

    always_comb begin
      if (sum > 9'sd127) begin
        saturated = 8'sd127;
      end else if (sum < -9'sd127) begin
        saturated = -8'sd127;
      end else begin
        saturated = sum[7:0];
      end
    end

    assign write_data[8*row +: 8] = load_valid ? {{2{llr[5]}}, llr} : saturated;
  end

endmodule
