// Rotates a block column into check order: output row j takes input row (j + shift) mod 32
module icd_forward_rotator #(
  parameter int WIDTH = 8
) (
  input  logic [32*WIDTH-1:0] data_in,
  input  logic [4:0]          shift,
  output logic [32*WIDTH-1:0] data_out
);

  logic [32*WIDTH-1:0] level [6];

  assign level[0] = data_in;

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    for (genvar row = 0; row < 32; row++) begin : g_row
      localparam int SOURCE = (row + (1 << stage)) % 32;
      assign level[stage+1][WIDTH*row +: WIDTH] = shift[stage] ? level[stage][WIDTH*SOURCE +: WIDTH] : level[stage][WIDTH*row +: WIDTH];
    end
  end

  assign data_out = level[5];

endmodule
