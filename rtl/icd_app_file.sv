// APP register file: 32 block columns of 32 values, each column behind its own clock gate.
// Block column b is written by lane b mod C, so the flops take that lane's write bus
// without a multiplexer and only the gate enable selects the column.
module icd_app_file #(
  parameter int BLOCKS_PER_CYCLE = 8
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [31:0]                      column_write,
  input  logic [BLOCKS_PER_CYCLE*256-1:0]  lane_write_data,
  output logic [32*256-1:0]                app
);

  for (genvar column = 0; column < 32; column++) begin : g_column
    localparam int LANE = column % BLOCKS_PER_CYCLE;

    logic        column_clk;
    logic [255:0] values;

    icd_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_write[column]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      values <= lane_write_data[256*LANE +: 256];
    end

    assign app[256*column +: 256] = values;
  end

endmodule
