  tests/release_2_0/mvdr_2_0.sv
  tests/release_2_0/mvdr_ahb_2_0.sv
  tests/release_2_0/mvdr_carry_save_2_0.sv
  tests/release_2_0/mvdr_clock_gate_2_0.sv
  tests/release_2_0/mvdr_config_sync_2_0.sv
  tests/release_2_0/mvdr_fetch_2_0.sv
  tests/release_2_0/mvdr_input_2_0.sv
  tests/release_2_0/mvdr_lane_2_0.sv
  tests/release_2_0/mvdr_mbist_2_0.sv
  tests/release_2_0/mvdr_microcode_2_0.sv
  tests/release_2_0/mvdr_output_2_0.sv
  tests/release_2_0/mvdr_reciprocal_2_0.sv
  tests/release_2_0/mvdr_registers_2_0.sv
  tests/release_2_0/mvdr_reset_sync_2_0.sv
  tests/release_2_0/mvdr_sequencer_2_0.sv
  tests/release_2_0/mvdr_sram_2_0.sv
  tests/release_2_0/mvdr_sync_2_0.sv
  tests/release_2_0/mvdr_writeback_2_0.sv
