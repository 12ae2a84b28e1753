# Bank group sources

bank_group_sources = gossamer_pkg.sv clock_gate.sv sram_256x128.sv bank_group.sv bank_channel.sv \
  bank_read_port.sv bank_write_port.sv bank_rotate.sv bank_lane_mask.sv
