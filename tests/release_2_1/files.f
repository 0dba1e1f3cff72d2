  tests/release_2_1/mvdr_2_1.sv
  tests/release_2_1/mvdr_ahb_2_1.sv
  tests/release_2_1/mvdr_carry_save_2_1.sv
  tests/release_2_1/mvdr_clock_gate_2_1.sv
  tests/release_2_1/mvdr_config_sync_2_1.sv
  tests/release_2_1/mvdr_fetch_2_1.sv
  tests/release_2_1/mvdr_input_2_1.sv
  tests/release_2_1/mvdr_lane_2_1.sv
  tests/release_2_1/mvdr_mbist_2_1.sv
  tests/release_2_1/mvdr_microcode_2_1.sv
  tests/release_2_1/mvdr_output_2_1.sv
  tests/release_2_1/mvdr_reciprocal_2_1.sv
  tests/release_2_1/mvdr_registers_2_1.sv
  tests/release_2_1/mvdr_reset_sync_2_1.sv
  tests/release_2_1/mvdr_sequencer_2_1.sv
  tests/release_2_1/mvdr_sram_2_1.sv
  tests/release_2_1/mvdr_sync_2_1.sv
  tests/release_2_1/mvdr_writeback_2_1.sv
