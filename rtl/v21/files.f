rtl/dba_sync.sv
rtl/dba_reset_sync.sv
rtl/dba_clock_gate.sv
rtl/v2/dba_sram_1r1w_128x64.sv
rtl/v2/dba_sram_1p_256x64.sv
rtl/dba_recip.sv
rtl/dba_ingress.sv
rtl/v2/dba_merge.sv
rtl/dba_recost.sv
rtl/v2/dba_read_queue.sv
rtl/v2/dba_descriptor_store.sv
rtl/v2/dba_place.sv
rtl/v2/dba_map_out.sv
rtl/v2/dba_channel.sv
rtl/dba_regs.sv
rtl/dba_frame_timer.sv
rtl/v21/dba_bridge.sv
rtl/dba_ahb.sv
rtl/v21/dba_top.sv
