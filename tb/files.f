+define+FUNCTIONAL
rtl/bse_pkg.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_1p_256x48.sv
rtl/sram_1p_512x64.sv
rtl/sram_2p_512x32.sv
rtl/crc_unit.sv
rtl/encoder_8b10b.sv
rtl/sequencer.sv
rtl/field_expander.sv
rtl/line_encoder.sv
rtl/response_monitor.sv
rtl/engine.sv
rtl/lane_crossbar.sv
rtl/reply_crossbar.sv
rtl/payload_store.sv
rtl/descriptor_queue.sv
rtl/axi_slave.sv
rtl/register_file.sv
rtl/host_interface.sv
rtl/bse.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/clock_gate_cell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
+incdir+tb
tb/bse_model.sv
tb/bse_tb.sv
