// Behavioural model of the fakeregfile_32x46 macro, pin for pin with its LEF
module fakeregfile_32x46 (
  input  logic              rclk,
  input  logic              ren_in,
  input  logic [4:0]        raddr_in,
  output logic [45:0]       rdata_out,
  input  logic              wclk,
  input  logic              wen_in,
  input  logic [4:0]        waddr_in,
  input  logic [45:0]       wdata_in,
  input  logic [45:0]       wmask_in
);

  logic [45:0] mem [32];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read and write at one address in one cycle
  // The two ports have their own clock pins, so each enabled edge is stamped with its time and the
  // stamps are compared once both edges of a time step have passed. Until reset reaches them, the
  // ports carry the power-up state of the flops that drive them, so the check starts once both
  // ports have been idle at one edge, as they are in reset, and a run in which they never were
  // fails at its end. An unknown enable or address never matches. The check is left out of
  // coverage, so that the coverage figures stay those of the model.
  // verilator coverage_off
  realtime read_time;
  realtime write_time;
  logic [4:0] read_address;
  logic [4:0] write_address;

  bit armed;
  bit clocked;

  initial begin
    read_time = -1.0;
    write_time = -2.0;
    armed = 1'b0;
    clocked = 1'b0;
  end

  always @(posedge rclk or posedge wclk) begin
    clocked <= 1'b1;
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      armed <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time <= $realtime;
      read_address <= raddr_in;
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_time <= $realtime;
      write_address <= waddr_in;
    end
  end

  always @(read_time or write_time) begin
    if (armed && read_time == write_time && read_address == write_address) begin
      $display("BENCH FAIL: %m: read and write at address %0d at %0t", read_address, $realtime);
      $error("read and write at one address in one cycle");
      $finish;
    end
  end
  final begin
    if (clocked && !armed) begin
      $display("BENCH FAIL: %m: the ports were never idle together, so the collision check never started");
    end
  end
  // verilator coverage_on

endmodule
