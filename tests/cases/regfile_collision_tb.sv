// Register-file model driven with and without a read and write at one address in one cycle
module regfile_collision_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic write_clk;
  logic ren;
  logic [4:0] raddr;
  logic [45:0] rdata;
  logic wen;
  logic [4:0] waddr;
  logic [45:0] wdata = '0;

  // The write clock passes a clock gate, so its edge comes a delta after the read clock's
  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (1'b1),
    .SE   (1'b0),
    .GCLK (write_clk)
  );

  fakeregfile_32x46 u_rf (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

  always #0.37 clk = ~clk;

  task automatic access(input logic read, input logic [4:0] read_at, input logic write, input logic [4:0] write_at);
    @(negedge clk);
    ren = read;
    raddr = read_at;
    wen = write;
    waddr = write_at;
    wdata = 46'(write_at) + 46'd100;
  endtask

  initial begin
    // Both ports at one address, as flops at power-up may drive them before reset; a run that
    // never lets the ports idle must fail at its end
    ren = 1'b1;
    raddr = 5'd31;
    wen = 1'b1;
    waddr = 5'd31;
    if ($test$plusargs("never_idle")) begin
      repeat (4) access(1'b1, 5'd31, 1'b1, 5'd31);
      @(negedge clk);
      $display("BENCH PASS");
      $finish;
    end
    access(1'b1, 5'd31, 1'b1, 5'd31);
    access(1'b0, 5'd0, 1'b0, 5'd0);

    // Unknown enables and addresses
    access(1'bx, 5'bx, 1'b0, 5'bx);
    access(1'b0, 5'bx, 1'bx, 5'bx);
    access(1'b1, 5'bx, 1'b1, 5'd3);

    // Different addresses in one cycle, and one address in two cycles
    access(1'b1, 5'd5, 1'b1, 5'd6);
    access(1'b1, 5'd7, 1'b0, 5'd7);
    access(1'b0, 5'd7, 1'b1, 5'd7);
    access(1'b1, 5'd7, 1'b0, 5'd0);
    access(1'b0, 5'd0, 1'b0, 5'd0);
    if (rdata !== 46'd107) begin
      $display("BENCH FAIL: read %0d from address 7 after its write", rdata);
      $error("wrong read data");
    end

    if ($test$plusargs("same_address")) begin
      access(1'b1, 5'd9, 1'b1, 5'd9);
      access(1'b0, 5'd0, 1'b0, 5'd0);
    end

    @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
