// Check-node message store. Macro m holds rows 8q + m of every layer at address
// {region, layer, q}, so eight rows move each cycle and a layer takes four. Reads are
// staged in flops one cycle after the macro returns them, ahead of the layer that
// needs them. Writes are registered for a cycle, since a layer's message stays in the
// check-node units for at least four cycles after its last merge.
module icd_decoder_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              region,

  input  logic              read_valid,
  input  logic [1:0]        read_layer,
  input  logic [1:0]        read_group,
  output logic [32*38-1:0]  staged,

  input  logic              write_valid,
  input  logic [1:0]        write_layer,
  input  logic [1:0]        write_group,
  input  logic [32*38-1:0]  messages
);

  logic       staging_valid;
  logic [1:0] staging_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    staging_group <= read_group;
  end

  // Write data registered ahead of the macros
  logic       write_pending;
  logic [1:0] pending_layer;
  logic [1:0] pending_group;
  logic       write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_layer <= write_layer;
    pending_group <= write_group;
  end

  icd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic [45:0] read_data;
    logic [37:0] write_data;

    always_ff @(posedge write_clk) begin
      write_data <= messages[38*(8*write_group+macro) +: 38];
    end

    icd_rf_32x46 u_rf (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  ({region, read_layer, read_group}),
      .read_data     (read_data),
      .write_enable  (write_pending),
      .write_address ({region, pending_layer, pending_group}),
      .write_data    ({8'd0, write_data})
    );

    for (genvar group = 0; group < 4; group++) begin : g_group
      logic        staging_clk;
      logic [37:0] row;

      icd_clock_gate u_gate (
        .clk         (clk),
        .enable      (staging_valid && staging_group == 2'(group)),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        row <= read_data[37:0];
      end

      assign staged[38*(8*group+macro) +: 38] = row;
    end
  end

endmodule
