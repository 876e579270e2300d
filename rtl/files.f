rtl/icd_code_pkg.sv
rtl/icd_pkg.sv
rtl/icd_decoder_pkg.sv
rtl/icd_clock_gate.sv
rtl/icd_reset_sync.sv
rtl/icd_rf_32x46.sv
rtl/icd_rf_64x64.sv
rtl/icd_rf_128x64.sv
rtl/icd_sram_256x32.sv
rtl/icd_detector.sv
rtl/icd_arrival.sv
rtl/icd_tx_capture.sv
rtl/icd_app_file.sv
rtl/icd_forward_rotator.sv
rtl/icd_reverse_rotator.sv
rtl/icd_decoder_lane.sv
rtl/icd_check_node.sv
rtl/icd_decoder_store.sv
rtl/icd_layer_scheduler.sv
rtl/icd_syndrome.sv
rtl/icd_decoder.sv
rtl/icd_mapper.sv
rtl/icd_booth_recoder.sv
rtl/icd_canceller_tap.sv
rtl/icd_canceller_echo.sv
rtl/icd_compressor.sv
rtl/icd_canceller.sv
rtl/icd_redetect.sv
rtl/icd_output.sv
rtl/icd_axi_regs.sv
rtl/icd_control.sv
rtl/openbill_icd.sv
