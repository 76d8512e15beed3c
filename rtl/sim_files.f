// ---------------------------------------------------------------------------
// sim_files.f  Cell and SRAM models for simulation
// ---------------------------------------------------------------------------

rtl/model/fakeram_256x128.sv
rtl/model/fakeram_256x64.sv
rtl/model/ICGx1_ASAP7_75t_R.sv
rtl/model/AO22x2_ASAP7_75t_R.sv
-f rtl/files.f
