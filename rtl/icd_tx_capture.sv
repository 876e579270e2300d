// Transmit history by time, and the echo window of the canceller.
// Each four cycles of the port registers are packed into a word, written in phase 0 of the
// next four cycles at the word address of its time. Reads in phase 2 fill a queue of up to
// three words, and each advance shifts the pair after the cursor into a 33-pair window of
// the times cursor - 32 to cursor. While no run streams, the cursor moves to the requested
// start time, stepping at most 36 pairs or first jumping to 32 to 35 pairs before it.
module icd_tx_capture (
  input  logic         clk,                // ungated
  input  logic         rst,
  input  logic [11:0]  cycle_count,

  // Transmit port
  input  logic         tx_valid,
  input  logic [3:0]   tx_symbol,

  // Early request from the pass scheduler, ignored while echo_hold is high
  input  logic         prefetch_request,
  input  logic [11:0]  prefetch_time,

  // From the canceller
  input  logic         echo_request,       // prepare the window of a run starting at echo_request_time
  input  logic [11:0]  echo_request_time,
  input  logic         echo_hold,          // a launched run waits for its first tap: keep the target
  input  logic         echo_advance,       // a tap used the window: shift in the next pair

  // To the canceller
  output logic         echo_target_valid,
  output logic [11:0]  echo_target,
  output logic         echo_ready,         // the target's first tap may follow the current run's last
  output logic [197:0] echo_window         // time cursor-32+q, lane l in bits 6q+3l+2:6q+3l as {positive, outer, inner}
);

  logic [1:0]   phase;
  logic [9:0]   now_word;

  logic         port_valid;
  logic [3:0]   port_symbol;

  logic [15:0]  pack_symbols;
  logic [3:0]   pack_valid;
  logic         pack_full;
  logic [8:0]   fill_count;

  logic         memory_write;
  logic         memory_read;
  logic [7:0]   memory_address;
  // Bits 31:20 of a history word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [9:0]   read_word;
  logic [9:0]   read_age;
  logic         read_complete;
  logic         read_written;
  logic         in_flight;
  logic         in_flight_written;

  logic [23:0]  queue [3];
  logic [1:0]   queue_count;

  logic [11:0]  cursor;
  logic [7:0]   remaining;
  logic [11:0]  target;
  logic         target_valid;
  logic [11:0]  idle_count;
  logic         stale;

  logic         streaming;
  logic         first_advance;
  logic         seek;
  logic [11:0]  distance;
  logic         jump;
  logic         step;
  logic         advance;
  logic [11:0]  next_time;
  logic [5:0]   next_pair;
  logic         pop;
  logic         push;
  logic [23:0]  pushed;
  logic [11:0]  jump_base;
  logic         accept;

  assign phase = cycle_count[1:0];
  assign now_word = cycle_count[11:2];

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_symbol <= 4'd0;
    end else begin
      port_valid <= tx_valid;
      port_symbol <= tx_symbol;
    end
  end

  // Packer
  // One fixed slice per phase, as a slice write at a variable offset comes back from a
  // written-out netlist as a select with a negative base, which the simulator misreads.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (phase == 2'(slot)) begin
        pack_symbols[4*slot +: 4] <= port_symbol;
        pack_valid[slot] <= port_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_full <= 1'b0;
    end else if (phase == 2'd3) begin
      pack_full <= 1'b1;
    end
  end

  // Words since reset
  // Writes follow the word addresses from zero, so an address below the count was written.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= 9'd0;
    end else if (memory_write && !fill_count[8]) begin
      fill_count <= fill_count + 9'd1;
    end
  end

  // History macro, write in phase 0 and read in phase 2
  assign read_age = now_word - read_word;
  assign read_complete = (read_age != 10'd0) && !read_age[9];
  assign read_written = fill_count[8] || ({1'b0, read_word[7:0]} < fill_count);

  assign memory_write = (phase == 2'd0) && pack_full;
  assign memory_read = (phase == 2'd2) && (queue_count != 2'd3) && read_complete && !jump;
  assign memory_address = memory_write ? 8'(now_word[7:0] - 8'd1) : read_word[7:0];

  icd_sram_256x32 u_history (
    .clk          (clk),
    .enable       (memory_write || memory_read),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({12'd0, pack_valid, pack_symbols}),
    .read_data    (read_data)
  );

  // Cursor control
  assign streaming = remaining != 8'd0;
  assign first_advance = echo_advance && !streaming;
  assign distance = target - cursor;
  assign seek = target_valid && !streaming && !echo_hold && !echo_advance && ((cursor != target) || stale);
  assign jump = seek && (stale || (distance > 12'd36));
  assign step = seek && !jump && (queue_count != 2'd0);
  assign advance = echo_advance || step;
  assign jump_base = (target - 12'd32) & ~12'd3;

  assign next_time = cursor + 12'd1;
  assign next_pair = queue[0][6*next_time[1:0] +: 6];
  assign pop = advance && (next_time[1:0] == 2'd3);
  assign push = in_flight && (phase == 2'd3) && !jump;

  // Levels for the echo taps
  // Gray code 00 and 10 are the outer levels and a set first bit is a positive level. A symbol
  // sent with tx_valid low, or from a word never written, has no level.
  for (genvar i = 0; i < 4; i++) begin : cycle
    logic valid;
    assign valid = read_data[16 + i] & in_flight_written;
    for (genvar l = 0; l < 2; l++) begin : lane
      logic [1:0] gray;
      assign gray = read_data[4*i + 2*l +: 2];
      assign pushed[6*i + 3*l + 2] = valid & gray[1];
      assign pushed[6*i + 3*l + 1] = valid & ~gray[0];
      assign pushed[6*i + 3*l] = valid & gray[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= 10'd0;
      in_flight <= 1'b0;
      queue_count <= 2'd0;
    end else if (jump) begin
      read_word <= jump_base[11:2];
      in_flight <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (memory_read) begin
        read_word <= read_word + 10'd1;
      end
      in_flight <= memory_read;
      queue_count <= queue_count - {1'b0, pop} + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    in_flight_written <= read_written;
  end

  // Word queue
  always_ff @(posedge clk) begin
    logic [1:0] kept;
    kept = queue_count - {1'b0, pop};
    if (pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (push) begin
      queue[kept] <= pushed;
    end
  end

  // Window and cursor
  always_ff @(posedge clk) begin
    if (rst) begin
      cursor <= 12'd0;
      echo_window <= '0;
    end else if (jump) begin
      cursor <= jump_base - 12'd1;
    end else if (advance) begin
      cursor <= next_time;
      echo_window <= {next_pair, echo_window[197:6]};
    end
  end

  // Run length
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 8'd0;
    end else if (echo_advance) begin
      remaining <= streaming ? remaining - 8'd1 : 8'd255;
    end
  end

  // Target
  assign accept = !echo_hold && (echo_request || prefetch_request);

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid <= 1'b0;
      target <= 12'd0;
    end else if (accept) begin
      target_valid <= 1'b1;
      target <= echo_request ? echo_request_time : prefetch_time;
    end else if (first_advance) begin
      target_valid <= 1'b0;
    end
  end

  // A cursor idle for 2,048 cycles may alias a new target modulo 4,096, so it jumps then.
  always_ff @(posedge clk) begin
    if (rst || advance || jump) begin
      idle_count <= 12'd0;
    end else if (!stale) begin
      idle_count <= idle_count + 12'd1;
    end
  end

  assign stale = idle_count[11];

  // A target reached from idle also waits for two queued words, so the run cannot underflow.
  assign echo_target_valid = target_valid;
  assign echo_target = target;
  assign echo_ready = target_valid && !stale && (cursor + {4'd0, remaining} == target)
                   && (streaming || (queue_count[1] && !seek));

endmodule
