-f rtl/files.f
models/fakeram7_256x32.v
models/fakeram_256x64.v
models/fakeregfile_32x46.v
tb/ICGx1_ASAP7_75t_R.sv
tb/avs_model.sv
tb/bourne_avs_tb.sv
