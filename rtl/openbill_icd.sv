module openbill_icd #(
  parameter int BLOCKS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        fe_valid,
  input  logic        fe_cw_start,
  input  logic [15:0] fe_eq,
  input  logic [15:0] fe_ffe,

  input  logic        tx_valid,
  input  logic [3:0]  tx_symbol,

  output logic        pcs_valid,
  output logic [31:0] pcs_data,
  output logic        pcs_first,
  output logic        pcs_last,
  output logic [7:0]  pcs_status,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic         rst;
  logic         axi_rst;
  logic [11:0]  cycle_count;

  logic         arrival_clk;
  logic         decoder_clk;
  logic         mapper_clk;
  logic         canceller_clk;
  logic         redetect_clk;
  logic         output_clk;
  logic         control_clk;
  logic [3:0]   llr_store_clk;
  logic [1:0]   ffe_store_clk;
  logic         arrival_clock_request;
  logic         output_clock_request;
  logic         record_warning;
  logic         ctrl_clock_request;
  logic [3:0]   llr_write_request;
  logic         arrival_ffe_write_request;

  logic         ctrl_enable;
  logic         ctrl_pass_two_enable;
  logic         commit_request;
  logic         commit_ack;
  logic [879:0] shadow_bank;
  logic         bank_parity;

  logic         record_valid;
  logic         record_llr_slot;
  logic [1:0]   record_ffe_slot;
  logic [2:0]   record_flags;
  logic [11:0]  record_start_time;
  logic         record_previous_valid;

  logic [3:0]   llr_write_enable;
  logic [5:0]   llr_write_address;
  logic [47:0]  llr_write_data;
  logic         llr_read_enable;
  logic [5:0]   llr_read_address;
  logic [63:0]  llr_read_word [4];
  logic [191:0] llr_read_data;

  logic         arrival_ffe_write_enable;
  logic [6:0]   arrival_ffe_write_address;
  logic [127:0] arrival_ffe_write_data;
  logic         ffe_write_enable;
  logic [6:0]   ffe_write_address;
  logic [127:0] ffe_write_data;
  logic         ffe_read_enable;
  logic [6:0]   ffe_read_address;
  logic [63:0]  ffe_read_word [2];
  logic [127:0] ffe_read_data;

  logic         sample_valid;
  logic [4:0]   sample_column;
  logic         redetect_load_valid;
  logic [4:0]   redetect_load_column;
  logic [191:0] redetect_load_llr;

  logic         decoder_load_valid;
  logic [4:0]   decoder_load_column;
  logic [191:0] decoder_load_llr;
  logic         decoder_start;
  logic         decoder_region;
  logic         decoder_busy;
  logic         decoder_done;
  logic         decoder_converged;
  logic [1:0]   decoder_iterations;
  logic         decoder_extract_valid;
  logic [4:0]   decoder_extract_column;
  logic [255:0] decoder_extract_app;
  logic [31:0]  decoder_extract_signs;

  logic         mapper_app_valid;
  logic [4:0]   mapper_app_column;
  logic         mapper_soft_slot;
  logic         soft_read_enable;
  logic [5:0]   soft_read_address;
  logic [79:0]  soft_read_data;

  logic         canceller_start;
  logic [1:0]   canceller_ffe_slot;
  logic         canceller_soft_slot;
  logic         canceller_previous_valid;
  logic [11:0]  canceller_start_time;
  logic         canceller_run_parity;
  logic         canceller_busy;
  logic [5:0]   canceller_columns_written;
  logic         canceller_done;
  logic [6:0]   canceller_ffe_read_address;
  logic         canceller_ffe_write_enable;
  logic [6:0]   canceller_ffe_write_address;
  logic [127:0] canceller_ffe_write_data;

  logic         prefetch_request;
  logic [11:0]  prefetch_time;
  logic         echo_request;
  logic [11:0]  echo_request_time;
  logic         echo_hold;
  logic         echo_advance;
  logic         echo_target_valid;
  logic [11:0]  echo_target;
  logic         echo_ready;
  logic [197:0] echo_window;

  logic         decision_valid;
  logic [4:0]   decision_index;
  logic [31:0]  decision_word;
  logic [1:0]   decision_sequence;
  logic [7:0]   decision_status;
  logic [31:0]  codeword_count;
  logic [31:0]  pass_two_count;
  logic [31:0]  failed_count;
  logic [31:0]  framing_count;
  logic [31:0]  rescued_count;

  logic         unused;

  // Control, resets and root clock gates
  icd_control #(
    .BLOCKS_PER_CYCLE (BLOCKS_PER_CYCLE)
  ) u_control (
    .clk                        (clk),
    .axi_clk                    (axi_clk),
    .rst_n                      (rst_n),
    .axi_rst_n                  (axi_rst_n),
    .scan_en                    (scan_en),
    .test_mode                  (test_mode),
    .rst                        (rst),
    .axi_rst                    (axi_rst),
    .cycle_count                (cycle_count),
    .arrival_clk                (arrival_clk),
    .decoder_clk                (decoder_clk),
    .mapper_clk                 (mapper_clk),
    .canceller_clk              (canceller_clk),
    .redetect_clk               (redetect_clk),
    .output_clk                 (output_clk),
    .control_clk                (control_clk),
    .llr_store_clk              (llr_store_clk),
    .ffe_store_clk              (ffe_store_clk),
    .arrival_clock_request      (arrival_clock_request),
    .output_clock_request       (output_clock_request),
    .record_warning             (record_warning),
    .ctrl_clock_request         (ctrl_clock_request),
    .llr_write_request          (llr_write_request),
    .arrival_ffe_write_request  (arrival_ffe_write_request),
    .pass_two_enable            (ctrl_pass_two_enable),
    .commit_request             (commit_request),
    .commit_ack                 (commit_ack),
    .record_valid               (record_valid),
    .record_llr_slot            (record_llr_slot),
    .record_ffe_slot            (record_ffe_slot),
    .record_flags               (record_flags),
    .record_start_time          (record_start_time),
    .record_previous_valid      (record_previous_valid),
    .llr_read_enable            (llr_read_enable),
    .llr_read_address           (llr_read_address),
    .llr_read_data              (llr_read_data),
    .ffe_read_enable            (ffe_read_enable),
    .ffe_read_address           (ffe_read_address),
    .canceller_ffe_read_address (canceller_ffe_read_address),
    .sample_valid               (sample_valid),
    .sample_column              (sample_column),
    .redetect_load_valid        (redetect_load_valid),
    .redetect_load_column       (redetect_load_column),
    .redetect_load_llr          (redetect_load_llr),
    .decoder_load_valid         (decoder_load_valid),
    .decoder_load_column        (decoder_load_column),
    .decoder_load_llr           (decoder_load_llr),
    .decoder_start              (decoder_start),
    .decoder_region             (decoder_region),
    .decoder_done               (decoder_done),
    .decoder_converged          (decoder_converged),
    .decoder_iterations         (decoder_iterations),
    .decoder_extract_valid      (decoder_extract_valid),
    .decoder_extract_column     (decoder_extract_column),
    .decoder_extract_signs      (decoder_extract_signs),
    .mapper_app_valid           (mapper_app_valid),
    .mapper_app_column          (mapper_app_column),
    .mapper_soft_slot           (mapper_soft_slot),
    .prefetch_request           (prefetch_request),
    .prefetch_time              (prefetch_time),
    .canceller_start            (canceller_start),
    .canceller_ffe_slot         (canceller_ffe_slot),
    .canceller_soft_slot        (canceller_soft_slot),
    .canceller_previous_valid   (canceller_previous_valid),
    .canceller_start_time       (canceller_start_time),
    .canceller_run_parity       (canceller_run_parity),
    .canceller_busy             (canceller_busy),
    .canceller_columns_written  (canceller_columns_written),
    .canceller_done             (canceller_done),
    .decision_valid             (decision_valid),
    .decision_index             (decision_index),
    .decision_word              (decision_word),
    .decision_sequence          (decision_sequence),
    .decision_status            (decision_status)
  );

  // Arrival
  icd_arrival u_arrival (
    .clk                   (clk),
    .gated_clk             (arrival_clk),
    .rst                   (rst),
    .test_mode             (test_mode),
    .cycle_count           (cycle_count),
    .enable                (ctrl_enable),
    .fe_valid              (fe_valid),
    .fe_cw_start           (fe_cw_start),
    .fe_eq                 (fe_eq),
    .fe_ffe                (fe_ffe),
    .clock_request         (arrival_clock_request),
    .record_warning        (record_warning),
    .llr_write_request     (llr_write_request),
    .ffe_write_request     (arrival_ffe_write_request),
    .llr_write_enable      (llr_write_enable),
    .llr_write_address     (llr_write_address),
    .llr_write_data        (llr_write_data),
    .ffe_write_enable      (arrival_ffe_write_enable),
    .ffe_write_address     (arrival_ffe_write_address),
    .ffe_write_data        (arrival_ffe_write_data),
    .record_valid          (record_valid),
    .record_llr_slot       (record_llr_slot),
    .record_ffe_slot       (record_ffe_slot),
    .record_flags          (record_flags),
    .record_start_time     (record_start_time),
    .record_previous_valid (record_previous_valid)
  );

  // Channel LLR store, macro m holds LLRs 8m to 8m+7 of a block column
  icd_rf_64x64 u_llr_store_0 (
    .clk           (llr_store_clk[0]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_word[0]),
    .write_enable  (llr_write_enable[0]),
    .write_address (llr_write_address),
    .write_data    ({16'd0, llr_write_data})
  );

  icd_rf_64x64 u_llr_store_1 (
    .clk           (llr_store_clk[1]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_word[1]),
    .write_enable  (llr_write_enable[1]),
    .write_address (llr_write_address),
    .write_data    ({16'd0, llr_write_data})
  );

  icd_rf_64x64 u_llr_store_2 (
    .clk           (llr_store_clk[2]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_word[2]),
    .write_enable  (llr_write_enable[2]),
    .write_address (llr_write_address),
    .write_data    ({16'd0, llr_write_data})
  );

  icd_rf_64x64 u_llr_store_3 (
    .clk           (llr_store_clk[3]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_word[3]),
    .write_enable  (llr_write_enable[3]),
    .write_address (llr_write_address),
    .write_data    ({16'd0, llr_write_data})
  );

  assign llr_read_data = {llr_read_word[3][47:0], llr_read_word[2][47:0], llr_read_word[1][47:0], llr_read_word[0][47:0]};

  // FFE history; arrival writes in phase 4 and the canceller in phase 0
  assign ffe_write_enable = arrival_ffe_write_enable || canceller_ffe_write_enable;
  assign ffe_write_address = arrival_ffe_write_enable ? arrival_ffe_write_address : canceller_ffe_write_address;
  assign ffe_write_data = arrival_ffe_write_enable ? arrival_ffe_write_data : canceller_ffe_write_data;

  icd_rf_128x64 u_ffe_store_0 (
    .clk           (ffe_store_clk[0]),
    .read_enable   (ffe_read_enable),
    .read_address  (ffe_read_address),
    .read_data     (ffe_read_word[0]),
    .write_enable  (ffe_write_enable),
    .write_address (ffe_write_address),
    .write_data    (ffe_write_data[63:0])
  );

  icd_rf_128x64 u_ffe_store_1 (
    .clk           (ffe_store_clk[1]),
    .read_enable   (ffe_read_enable),
    .read_address  (ffe_read_address),
    .read_data     (ffe_read_word[1]),
    .write_enable  (ffe_write_enable),
    .write_address (ffe_write_address),
    .write_data    (ffe_write_data[127:64])
  );

  assign ffe_read_data = {ffe_read_word[1], ffe_read_word[0]};

  // Decoder
  icd_decoder #(
    .BLOCKS_PER_CYCLE (BLOCKS_PER_CYCLE)
  ) u_decoder (
    .clk            (decoder_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load_valid     (decoder_load_valid),
    .load_column    (decoder_load_column),
    .load_llr       (decoder_load_llr),
    .start          (decoder_start),
    .region         (decoder_region),
    .busy           (decoder_busy),
    .done           (decoder_done),
    .converged      (decoder_converged),
    .iterations     (decoder_iterations),
    .extract_valid  (decoder_extract_valid),
    .extract_column (decoder_extract_column),
    .extract_app    (decoder_extract_app)
  );

  // Hard decisions are the APP signs
  for (genvar i = 0; i < 32; i++) begin : g_sign
    assign decoder_extract_signs[i] = decoder_extract_app[8*i + 7];
  end

  // Mapper and soft-symbol store
  icd_mapper u_mapper (
    .clk               (mapper_clk),
    .rst               (rst),
    .app_valid         (mapper_app_valid),
    .app_column        (mapper_app_column),
    .app               (decoder_extract_app),
    .soft_slot         (mapper_soft_slot),
    .soft_read_enable  (soft_read_enable),
    .soft_read_address (soft_read_address),
    .soft_read_data    (soft_read_data)
  );

  // Canceller
  icd_canceller u_canceller (
    .clk               (canceller_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cycle_count       (cycle_count),
    .commit_request    (commit_request),
    .shadow_bank       (shadow_bank),
    .commit_ack        (commit_ack),
    .bank_parity       (bank_parity),
    .start             (canceller_start),
    .ffe_slot          (canceller_ffe_slot),
    .soft_slot         (canceller_soft_slot),
    .previous_valid    (canceller_previous_valid),
    .start_time        (canceller_start_time),
    .run_parity        (canceller_run_parity),
    .busy              (canceller_busy),
    .columns_written   (canceller_columns_written),
    .done              (canceller_done),
    .soft_read_enable  (soft_read_enable),
    .soft_read_address (soft_read_address),
    .soft_read_data    (soft_read_data),
    .ffe_read_address  (canceller_ffe_read_address),
    .ffe_read_data     (ffe_read_data),
    .ffe_write_enable  (canceller_ffe_write_enable),
    .ffe_write_address (canceller_ffe_write_address),
    .ffe_write_data    (canceller_ffe_write_data),
    .echo_request      (echo_request),
    .echo_request_time (echo_request_time),
    .echo_hold         (echo_hold),
    .echo_advance      (echo_advance),
    .echo_target_valid (echo_target_valid),
    .echo_target       (echo_target),
    .echo_ready        (echo_ready),
    .echo_window       (echo_window)
  );

  // Transmit capture
  icd_tx_capture u_tx_capture (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cycle_count       (cycle_count),
    .tx_valid          (tx_valid),
    .tx_symbol         (tx_symbol),
    .prefetch_request  (prefetch_request),
    .prefetch_time     (prefetch_time),
    .echo_request      (echo_request),
    .echo_request_time (echo_request_time),
    .echo_hold         (echo_hold),
    .echo_advance      (echo_advance),
    .echo_target_valid (echo_target_valid),
    .echo_target       (echo_target),
    .echo_ready        (echo_ready),
    .echo_window       (echo_window)
  );

  // Re-detection on the pass-two load
  icd_redetect u_redetect (
    .clk           (redetect_clk),
    .rst           (rst),
    .sample_valid  (sample_valid),
    .sample_column (sample_column),
    .samples       (ffe_read_data),
    .load_valid    (redetect_load_valid),
    .load_column   (redetect_load_column),
    .load_llr      (redetect_load_llr)
  );

  // PCS output and counters
  icd_output u_output (
    .clk               (output_clk),
    .rst               (rst),
    .decision_valid    (decision_valid),
    .decision_index    (decision_index),
    .decision_word     (decision_word),
    .decision_sequence (decision_sequence),
    .decision_status   (decision_status),
    .clock_request     (output_clock_request),
    .pcs_valid         (pcs_valid),
    .pcs_data          (pcs_data),
    .pcs_first         (pcs_first),
    .pcs_last          (pcs_last),
    .pcs_status        (pcs_status),
    .codeword_count    (codeword_count),
    .pass_two_count    (pass_two_count),
    .failed_count      (failed_count),
    .framing_count     (framing_count),
    .rescued_count     (rescued_count)
  );

  // AXI4-Lite registers
  icd_axi_regs #(
    .BLOCKS_PER_CYCLE (BLOCKS_PER_CYCLE)
  ) u_axi_regs (
    .axi_clk              (axi_clk),
    .axi_rst              (axi_rst),
    .control_clk          (control_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .ctrl_clock_request   (ctrl_clock_request),
    .ctrl_enable          (ctrl_enable),
    .ctrl_pass_two_enable (ctrl_pass_two_enable),
    .commit_request       (commit_request),
    .shadow_bank          (shadow_bank),
    .commit_ack           (commit_ack),
    .bank_parity          (bank_parity),
    .codeword_count       (codeword_count),
    .pass_two_count       (pass_two_count),
    .failed_count         (failed_count),
    .framing_count        (framing_count),
    .rescued_count        (rescued_count)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  assign unused = decoder_busy ^ (^scan_in);

endmodule
