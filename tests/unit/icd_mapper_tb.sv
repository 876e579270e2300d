// Mapper over every pair of 8-bit APP values, read back from the soft-symbol store.
// Each batch writes 64 block columns (both slots) back to back, then reads them all. The
// first column of every batch is also read in the third cycle after its app_valid.
`timescale 1ns / 1ps
module icd_mapper_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         app_valid;
  logic [4:0]   app_column;
  logic [255:0] app;
  logic         soft_slot;
  logic         soft_read_enable;
  logic [5:0]   soft_read_address;
  logic [79:0]  soft_read_data;
  int           errors;
  int           checked;
  bit           trace;

  initial trace = $test$plusargs("trace");

  always #0.5 clk = ~clk;

  icd_mapper u_mapper (
    .clk               (clk),
    .rst               (rst),
    .app_valid         (app_valid),
    .app_column        (app_column),
    .app               (app),
    .soft_slot         (soft_slot),
    .soft_read_enable  (soft_read_enable),
    .soft_read_address (soft_read_address),
    .soft_read_data    (soft_read_data)
  );

  function automatic int level(input int value);
    int table_values [8] = '{0, 2, 4, 5, 6, 7, 7, 8};
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    if (magnitude > 31) magnitude = 31;
    return table_values[magnitude >> 2];
  endfunction

  function automatic int soft_value(input int app_msb, input int app_lsb);
    int a1;
    int g0;
    int magnitude;
    a1 = level(app_msb);
    g0 = (app_lsb >= 0) ? level(app_lsb) : -level(app_lsb);
    magnitude = (a1 * (16 + g0) + 8) >> 4;
    return (app_msb < 0) ? magnitude : -magnitude;
  endfunction

  // Pair p of the sweep: L1 = p / 256 - 128, L0 = p % 256 - 128
  function automatic logic [79:0] expected_column(input int first_pair);
    logic [79:0] symbols;
    for (int s = 0; s < 16; s++) begin
      int p;
      p = first_pair + s;
      symbols[5*s +: 5] = 5'(soft_value(p / 256 - 128, p % 256 - 128));
    end
    return symbols;
  endfunction

  function automatic logic [255:0] app_column_of(input int first_pair);
    logic [255:0] values;
    for (int s = 0; s < 16; s++) begin
      int p;
      p = first_pair + s;
      values[16*s +: 8] = 8'(p / 256 - 128);
      values[16*s + 8 +: 8] = 8'(p % 256 - 128);
    end
    return values;
  endfunction

  always_ff @(posedge clk) begin
    if (trace && u_mapper.write_enable) begin
      $display("[%0t] write %0d %h", $time, u_mapper.write_address, u_mapper.write_data);
    end
  end

  // Inputs change on the falling edge
  task automatic read_check(input logic [5:0] address, input logic [79:0] want);
    soft_read_enable = 1'b1;
    soft_read_address = address;
    @(negedge clk);
    soft_read_enable = 1'b0;
    if (soft_read_data !== want) begin
      $display("ERROR: address %0d reads %h, want %h", address, soft_read_data, want);
      errors++;
    end
    checked++;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    rst = 1'b1;
    app_valid = 1'b0;
    app_column = 5'd0;
    app = '0;
    soft_slot = 1'b0;
    soft_read_enable = 1'b0;
    soft_read_address = 6'd0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int batch = 0; batch < 64; batch++) begin
      for (int c = 0; c < 64; c++) begin
        app_valid = 1'b1;
        app_column = 5'(c);
        soft_slot = 1'(c / 32);
        app = app_column_of(1024 * batch + 16 * c);
        @(negedge clk);
        if (c == 0) begin
          app_valid = 1'b0;
          @(negedge clk);
          @(negedge clk);
          read_check(6'd0, expected_column(1024 * batch));
        end
      end
      app_valid = 1'b0;
      repeat (3) @(negedge clk);
      for (int c = 0; c < 64; c++) begin
        read_check(6'(c), expected_column(1024 * batch + 16 * c));
      end
    end

    if (errors == 0 && checked == 64 * 65) begin
      $display("PASS icd_mapper_tb: 65536 APP pairs");
    end else begin
      $fatal(1, "FAIL icd_mapper_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
