// ---------------------------------------------------------------------------
// files.f      RTL sources of frm_top
// ---------------------------------------------------------------------------

rtl/frm_reset_sync.sv
rtl/frm_clock_mux.sv
rtl/frm_clock_gate.sv
rtl/frm_sram_256x128.sv
rtl/frm_sram_256x64.sv
rtl/frm_phase.sv
rtl/frm_lane_decode.sv
rtl/frm_crc24.sv
rtl/frm_compact.sv
rtl/frm_packer_slice.sv
rtl/frm_packer.sv
rtl/frm_reader.sv
rtl/frm_gearbox.sv
rtl/frm_stats.sv
rtl/frm_ahb.sv
rtl/frm_top.sv
