// Transmit history by time, and the echo window of the canceller.
// Each four cycles of the port registers are packed into a word, written in phase 0 of the
// next four cycles at the word address of its time. Two readers share the other phases. The
// seek reader reads in phase 3: it moves its cursor to the requested start time, stepping at
// most 36 pairs or first jumping to 32 to 35 pairs before it, and holds the 33-pair window of
// the times cursor - 32 to cursor with three words queued behind it. When a launched run is
// due, the run reader takes that window and queue over and streams them, reading in phase 2,
// so the seek reader is free for the next start time while a run streams and a run can follow
// the previous one without a gap, whatever the spacing of their start times.
module icd_tx_capture (
  input  logic         clk,                // ungated
  input  logic         rst,
  input  logic         scan_en,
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
  logic [7:0]   memory_address;
  // Bits 31:20 of a history word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         data_written;
  logic [23:0]  pushed;

  // Run reader
  logic         run_read;
  logic [9:0]   run_read_word;
  logic [9:0]   run_read_age;
  logic         run_in_flight;
  logic         run_push;
  logic [23:0]  run_queue [3];
  logic [1:0]   run_queue_count;
  logic [11:0]  run_cursor;
  logic [11:0]  run_next_time;
  logic         run_pop;
  logic [7:0]   remaining;
  logic         streaming;
  logic         streams_on;
  logic         take;
  logic         taken;

  // Seek reader
  logic         seek_read;
  logic [9:0]   seek_read_word;
  logic [9:0]   seek_read_age;
  logic         seek_in_flight;
  logic         seek_push;
  logic [23:0]  seek_queue [3];
  logic [1:0]   seek_queue_count;
  logic [11:0]  seek_cursor;
  logic [197:0] seek_window;
  logic [11:0]  seek_next_time;
  logic         seek_pop;
  logic         seek;
  logic [11:0]  distance;
  logic         jump;
  logic         step;
  logic [11:0]  jump_base;
  logic         in_place;

  logic [11:0]  target;
  logic         target_valid;
  logic [11:0]  idle_count;
  logic         stale;
  logic         accept;

  // Reader clocks
  logic         seek_clk;
  logic         seek_queue_clk;
  logic         run_clk;
  logic         run_queue_clk;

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

  // History macro, write in phase 0, run reads in phase 2 and seek reads in phase 3
  // A word can be read once the write of its four cycles is done.
  assign run_read_age = now_word - run_read_word;
  assign seek_read_age = now_word - seek_read_word;
  assign memory_write = (phase == 2'd0) && pack_full;
  assign run_read = (phase == 2'd2) && (run_queue_count != 2'd3)
                 && (run_read_age != 10'd0) && !run_read_age[9];
  assign seek_read = (phase == 2'd3) && (seek_queue_count != 2'd3)
                  && (seek_read_age != 10'd0) && !seek_read_age[9] && !jump;

  always_comb begin
    if (memory_write) begin
      memory_address = 8'(now_word[7:0] - 8'd1);
    end else if (phase == 2'd2) begin
      memory_address = run_read_word[7:0];
    end else begin
      memory_address = seek_read_word[7:0];
    end
  end

  icd_sram_256x32 u_history (
    .clk          (clk),
    .enable       (memory_write || run_read || seek_read),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({12'd0, pack_valid, pack_symbols}),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    data_written <= fill_count[8] || ({1'b0, memory_address} < fill_count);
  end

  // Levels for the echo taps
  // Gray code 00 and 10 are the outer levels and a set first bit is a positive level. A symbol
  // sent with tx_valid low, or from a word never written, has no level.
  for (genvar i = 0; i < 4; i++) begin : cycle
    logic valid;
    assign valid = read_data[16 + i] & data_written;
    for (genvar l = 0; l < 2; l++) begin : lane
      logic [1:0] gray;
      assign gray = read_data[4*i + 2*l +: 2];
      assign pushed[6*i + 3*l + 2] = valid & gray[1];
      assign pushed[6*i + 3*l + 1] = valid & ~gray[0];
      assign pushed[6*i + 3*l] = valid & gray[0];
    end
  end

  // Reader clock gates
  // The readers' registers stand still at idle and between runs, so each group is clocked only
  // in the cycles in which it can change. The enables are combinational, like the holding
  // gate's, because a step or a tap must move the registers at the next edge.
  icd_clock_gate u_seek_gate (
    .clk         (clk),
    .enable      (seek || accept || take || rst),
    .test_enable (scan_en),
    .gated_clk   (seek_clk)
  );

  icd_clock_gate u_seek_queue_gate (
    .clk         (clk),
    .enable      (seek || seek_in_flight || ((phase == 2'd3) && (seek_queue_count != 2'd3)) || rst),
    .test_enable (scan_en),
    .gated_clk   (seek_queue_clk)
  );

  icd_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (take || echo_advance || rst),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  icd_clock_gate u_run_queue_gate (
    .clk         (clk),
    .enable      (take || run_pop || run_in_flight || ((phase == 2'd2) && (run_queue_count != 2'd3)) || rst),
    .test_enable (scan_en),
    .gated_clk   (run_queue_clk)
  );

  // Target
  assign accept = !echo_hold && (echo_request || prefetch_request);

  always_ff @(posedge seek_clk) begin
    if (rst) begin
      target_valid <= 1'b0;
      target <= 12'd0;
    end else if (accept) begin
      target_valid <= 1'b1;
      target <= echo_request ? echo_request_time : prefetch_time;
    end else if (take && (seek_cursor == target)) begin
      target_valid <= 1'b0;
    end
  end

  // Seek cursor
  // A launched run keeps its target, so the seek reader stands still under echo_hold.
  assign distance = target - seek_cursor;
  assign seek = target_valid && !echo_hold && ((seek_cursor != target) || stale);
  assign jump = seek && (stale || (distance > 12'd36));
  assign step = seek && !jump && (seek_queue_count != 2'd0);
  assign jump_base = (target - 12'd32) & ~12'd3;
  assign seek_next_time = seek_cursor + 12'd1;
  assign seek_pop = step && (seek_next_time[1:0] == 2'd3);
  assign seek_push = seek_in_flight && (phase == 2'd0) && !jump;

  always_ff @(posedge seek_queue_clk) begin
    if (rst) begin
      seek_read_word <= 10'd0;
      seek_in_flight <= 1'b0;
      seek_queue_count <= 2'd0;
    end else if (jump) begin
      seek_read_word <= jump_base[11:2];
      seek_in_flight <= 1'b0;
      seek_queue_count <= 2'd0;
    end else begin
      if (seek_read) begin
        seek_read_word <= seek_read_word + 10'd1;
      end
      seek_in_flight <= seek_read;
      seek_queue_count <= seek_queue_count - {1'b0, seek_pop} + {1'b0, seek_push};
    end
  end

  always_ff @(posedge seek_queue_clk) begin
    logic [1:0] kept;
    kept = seek_queue_count - {1'b0, seek_pop};
    if (seek_pop) begin
      seek_queue[0] <= seek_queue[1];
      seek_queue[1] <= seek_queue[2];
    end
    if (seek_push) begin
      seek_queue[kept] <= pushed;
    end
  end

  always_ff @(posedge seek_clk) begin
    if (rst) begin
      seek_cursor <= 12'd0;
      seek_window <= '0;
    end else if (jump) begin
      seek_cursor <= jump_base - 12'd1;
    end else if (step) begin
      seek_cursor <= seek_next_time;
      seek_window <= {seek_queue[0][6*seek_next_time[1:0] +: 6], seek_window[197:6]};
    end
  end

  // A cursor idle for 2,048 cycles may alias a new target modulo 4,096, so it jumps then.
  always_ff @(posedge clk) begin
    if (rst || step || jump) begin
      idle_count <= 12'd0;
    end else if (!stale) begin
      idle_count <= idle_count + 12'd1;
    end
  end

  assign stale = idle_count[11];

  // Hand-over
  // A run launches only with the seek reader in place, which then stands still under
  // echo_hold. Its window and queue pass to the run reader once, as soon as the previous run
  // has taken its last tap, so at the latest in the cycle before the first tap. A request
  // accepted in the launch cycle moves only the target, for the run after.
  assign in_place = target_valid && (seek_cursor == target) && (seek_queue_count == 2'd3);
  assign streaming = remaining != 8'd0;
  assign streams_on = echo_advance ? (!streaming || (remaining != 8'd1)) : streaming;
  assign take = echo_hold && !taken && !streams_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= echo_hold && (taken || take);
    end
  end

  // Run reader
  assign run_next_time = run_cursor + 12'd1;
  assign run_pop = echo_advance && (run_next_time[1:0] == 2'd3);
  assign run_push = run_in_flight && (phase == 2'd3);

  always_ff @(posedge run_queue_clk) begin
    if (rst) begin
      run_read_word <= 10'd0;
      run_in_flight <= 1'b0;
      run_queue_count <= 2'd0;
    end else if (take) begin
      run_read_word <= seek_read_word;
      run_in_flight <= 1'b0;
      run_queue_count <= seek_queue_count;
    end else begin
      if (run_read) begin
        run_read_word <= run_read_word + 10'd1;
      end
      run_in_flight <= run_read;
      run_queue_count <= run_queue_count - {1'b0, run_pop} + {1'b0, run_push};
    end
  end

  always_ff @(posedge run_queue_clk) begin
    logic [1:0] kept;
    kept = run_queue_count - {1'b0, run_pop};
    if (take) begin
      run_queue <= seek_queue;
    end else begin
      if (run_pop) begin
        run_queue[0] <= run_queue[1];
        run_queue[1] <= run_queue[2];
      end
      if (run_push) begin
        run_queue[kept] <= pushed;
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (rst) begin
      run_cursor <= 12'd0;
      echo_window <= '0;
    end else if (take) begin
      run_cursor <= seek_cursor;
      echo_window <= seek_window;
    end else if (echo_advance) begin
      run_cursor <= run_next_time;
      echo_window <= {run_queue[0][6*run_next_time[1:0] +: 6], echo_window[197:6]};
    end
  end

  // Run length
  always_ff @(posedge run_clk) begin
    if (rst) begin
      remaining <= 8'd0;
    end else if (echo_advance) begin
      remaining <= streaming ? remaining - 8'd1 : 8'd255;
    end
  end

  assign echo_target_valid = target_valid;
  assign echo_target = target;
  assign echo_ready = in_place && !stale;

endmodule
