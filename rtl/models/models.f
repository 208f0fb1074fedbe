rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/fakeregfile_32x46.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
