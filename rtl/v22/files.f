rtl/dba_sync.sv
rtl/dba_reset_sync.sv
rtl/dba_clock_gate.sv
rtl/v2/dba_sram_1r1w_128x64.sv
rtl/v2/dba_sram_1p_256x64.sv
rtl/dba_recip.sv
rtl/v22/dba_ingress.sv
rtl/v22/dba_merge.sv
rtl/v22/dba_recost.sv
rtl/v2/dba_read_queue.sv
rtl/v22/dba_descriptor_store.sv
rtl/v22/dba_place.sv
rtl/v22/dba_map_out.sv
rtl/v22/dba_channel.sv
rtl/v22/dba_regs.sv
rtl/dba_frame_timer.sv
rtl/v21/dba_bridge.sv
rtl/dba_ahb.sv
rtl/v21/dba_top.sv
