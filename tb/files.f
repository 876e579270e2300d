tb/macros/fakeram7_256x32.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_32x46.sv
tb/macros/fakeregfile_64x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/icd_model_pkg.sv
tb/openbill_icd_tb.sv
