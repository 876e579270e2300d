// Soft-symbol mapper and soft-symbol store.
// Each APP pair of a pass-one block column is turned into a 5-bit expected level from the
// tanh table, one register stage after the input register, and the 16 symbols of the block
// column are written to both macros at {slot, column} in the cycle after. The canceller
// reads a whole block column through the read port with one cycle of latency.
module icd_mapper (
  input  logic         clk,
  input  logic         rst,
  input  logic         app_valid,
  input  logic [4:0]   app_column,
  input  logic [255:0] app,
  input  logic         soft_slot,
  input  logic         soft_read_enable,
  input  logic [5:0]   soft_read_address,
  output logic [79:0]  soft_read_data
);

  logic         input_valid;
  logic [4:0]   input_column;
  logic         input_slot;
  logic [255:0] input_app;

  logic [79:0]  symbols;

  logic         write_enable;
  logic [5:0]   write_address;
  logic [79:0]  write_data;

  // The upper 24 bits of each macro word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // Table lookups
  function automatic logic [3:0] level_of(input logic [7:0] value);
    logic [8:0] magnitude;
    logic [2:0] bucket;
    magnitude = value[7] ? 9'(-$signed({value[7], value})) : {1'b0, value};
    bucket = (magnitude > 9'd31) ? 3'd7 : magnitude[4:2];
    case (bucket)
      3'd0: return 4'd0;
      3'd1: return 4'd2;
      3'd2: return 4'd4;
      3'd3: return 4'd5;
      3'd4: return 4'd6;
      3'd5: return 4'd7;
      3'd6: return 4'd7;
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic [4:0] soft_of(input logic [7:0] app_msb, input logic [7:0] app_lsb);
    logic [3:0] level_msb;
    logic [3:0] level_lsb;
    logic [4:0] factor;
    logic [3:0] magnitude;
    level_msb = level_of(app_msb);
    level_lsb = level_of(app_lsb);
    factor = app_lsb[7] ? 5'(5'd16 - level_lsb) : 5'(5'd16 + level_lsb);
    magnitude = 4'((9'(level_msb) * 9'(factor) + 9'd8) >> 4);
    return app_msb[7] ? {1'b0, magnitude} : 5'(-$signed({1'b0, magnitude}));
  endfunction

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= app_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_column <= app_column;
    input_slot <= soft_slot;
    input_app <= app;
  end

  // Sixteen mappers
  for (genvar s = 0; s < 16; s++) begin : lane
    assign symbols[5*s +: 5] = soft_of(input_app[16*s +: 8], input_app[16*s + 8 +: 8]);
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {input_slot, input_column};
    write_data <= symbols;
  end

  // Soft-symbol store
  icd_rf_64x64 u_store_low (
    .clk           (clk),
    .read_enable   (soft_read_enable),
    .read_address  (soft_read_address),
    .read_data     (read_low),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({24'd0, write_data[39:0]})
  );

  icd_rf_64x64 u_store_high (
    .clk           (clk),
    .read_enable   (soft_read_enable),
    .read_address  (soft_read_address),
    .read_data     (read_high),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({24'd0, write_data[79:40]})
  );

  assign soft_read_data = {read_high[39:0], read_low[39:0]};

endmodule
