# Gossamer top sources, with the partition as a black box

gossamer_sources = gossamer_pkg.sv clock_gate.sv sync_2ff.sv reset_sync.sv sram_64x256.sv regfile_64x64.sv \
  gossamer.sv ring_node.sv desc_store.sv stream_context.sv stream_scheduler.sv round_robin_picker.sv \
  request_path.sv late_select.sv return_path.sv return_slot.sv return_buffer.sv fabric_port.sv
