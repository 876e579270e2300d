tb/macros/fakeregfile_32x46.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/icd_pkg.sv
rtl/icd_code_pkg.sv
rtl/icd_decoder_pkg.sv
rtl/icd_clock_gate.sv
rtl/icd_rf_32x46.sv
rtl/icd_forward_rotator.sv
rtl/icd_reverse_rotator.sv
rtl/icd_app_file.sv
rtl/icd_decoder_lane.sv
rtl/icd_check_node.sv
rtl/icd_decoder_store.sv
rtl/icd_syndrome.sv
rtl/icd_layer_scheduler.sv
rtl/icd_decoder.sv
tests/unit/icd_code_model_pkg.sv
tests/unit/icd_decoder_tb.sv
