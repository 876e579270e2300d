// Syndrome of the 128 checks, captured in the cycle of an iteration's last write. In that
// cycle every lane writes the block column that it reads last in layer 3, so the signs of
// those columns are taken from their own sum of APP and delta, without the lane's write
// multiplexer, and all other columns count with the register file.
module icd_syndrome #(
  parameter int BLOCKS_PER_CYCLE = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             capture,
  input  logic [32*256-1:0]                app,
  input  logic [BLOCKS_PER_CYCLE*192-1:0]  lane_delta,
  output logic                             zero
);

  localparam int LAST_INDEX = icd_decoder_pkg::reads_per_layer(BLOCKS_PER_CYCLE) - 1;

  function automatic bit written_last(input int column);
    int lane;
    lane = column % BLOCKS_PER_CYCLE;
    return column == icd_decoder_pkg::read_slot(BLOCKS_PER_CYCLE, 3, lane, LAST_INDEX) * BLOCKS_PER_CYCLE + lane;
  endfunction

  function automatic logic sum_sign(input logic [7:0] app_value, input logic [5:0] delta_value);
    return (9'($signed(app_value)) + 9'($signed(delta_value))) < 9'sd0;
  endfunction

  // Signs after the last writes
  logic [1023:0] new_sign;

  for (genvar column = 0; column < 32; column++) begin : g_column
    localparam int LANE = column % BLOCKS_PER_CYCLE;

    for (genvar row = 0; row < 32; row++) begin : g_row
      if (written_last(column)) begin : g_sum
        assign new_sign[32*column+row] = sum_sign(app[256*column+8*row +: 8], lane_delta[192*LANE+6*row +: 6]);
      end else begin : g_none
        assign new_sign[32*column+row] = 1'b0;
      end
    end
  end

  // Check equations, with the late signs entering last
  logic [127:0] syndrome_next;

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    for (genvar check = 0; check < 32; check++) begin : g_check
      always_comb begin
        logic early;
        logic late;
        early = 1'b0;
        late = 1'b0;
        for (int column = 0; column < 32; column++) begin
          if (icd_code_pkg::SHIFT[layer][column] >= 0) begin
            if (written_last(column)) begin
              late = late ^ new_sign[32*column + (check + icd_code_pkg::SHIFT[layer][column]) % 32];
            end else begin
              early = early ^ app[256*column + 8*((check + icd_code_pkg::SHIFT[layer][column]) % 32) + 7];
            end
          end
        end
        syndrome_next[32*layer+check] = early ^ late;
      end
    end
  end

  // Syndrome register, eight checks to a flag
  logic [15:0] flags;
  logic [15:0] flags_next;
  logic        syndrome_clk;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign flags_next[group] = |syndrome_next[8*group +: 8];
  end

  icd_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture || rst),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    if (rst) begin
      flags <= '1;
    end else begin
      flags <= flags_next;
    end
  end

  assign zero = (flags == 16'd0);

endmodule
