# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
# The platform's copy of the SRAM Liberty limits A_DOUT to 6.4e-14 pF, which no load meets;
# the kit's own views give 0.064 pF and are read here, as by synthesis and sign-off.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set corner_libs [dict create \
  slow $slow_libs \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib] \
  fast $fast_libs]
set site_name CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
# plain fill cells only, because the decap cells break the Metal1 spacing rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set design_name mvdr
set build_dir $::env(BUILD_DIR)

# extraction
# The kit's rules are nominal. Capacitance is scaled by the spread of its other rule sets to read as sign-off
# does, and the typical view takes the nominal file.
set corner_capacitance {slow 1.12 fast 0.88}
set corner_spefs [dict create slow ${design_name}_slow.spef typ $design_name.spef fast ${design_name}_fast.spef]

# floorplan
# The outline was sized once from the 52% rule on the first full netlist and is frozen since, so a later
# netlist moves the utilization and not the outline.
set die_width 2379.84
set die_height 1587.60
set keepout_width_share 0.20
set keepout_height_share 0.25

# macros
set channel_height 160.0
# the global router's gcell, 15 tracks of Metal2
set gcell_size 7.2
# the lone SRAM of the west stack faces a strip of its own, which at 80 um ran one track short at its mouth
set strip_height 120.0
# the SRAMs' n-wells reach close to their edges, and a cell row 2 um away broke the kit's rule of
# 1.8 um of p-well between n-wells of different nets, so rows keep 4 um clear
set macro_halo 4.0
set west_stack {u_sram_s0 u_sram_s1 u_sram_p0 u_sram_p1 u_sram_p2}
set east_stack {u_sram_ry0 u_sram_ry1 u_sram_rn0 u_sram_rn1}

# regions
# each unit is matched by the leading part of its flattened instance names
set region_members {
  west_band  {u_input u_lane[0]}
  east_band  {u_output u_lane[1]}
  centre     {u_fetch u_writeback u_registers u_sequencer u_microcode u_reciprocal u_ahb u_config_sync u_mbist u_lane[2]}
}
set max_region_density 0.50

# routing layers
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set clock_bottom_layer Metal4
set clock_top_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# reserved Metal5 tracks
# Metal5 tracks lie at y = k * 0.42 from the die origin, and track k is reserved when k mod 4 equals 2.
# Gaps between reserved tracks are then centred on multiples of 1.68 um, where the grid's Metal5 shapes go.
set reserved_layer Metal5
set reserved_period 4
set reserved_phase 2
set reserved_wire_width 0.21

# manufacturability
set padding_min_signal_pins 5
set padding_sites 1
# the sequencer's sample registers take as much free room again as their own width
set sample_padding_sites 18

# grid
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 50.16
set top_strap_offset 12.54
set sram_strap_width 0.8
set sram_strap_pitch 26.88
# rail stacks: Via1 to Via3 on the rail, a Metal4 landing, Via4 and TopVia1 under the strap. The first
# letter of a via's name gives its lower pad (X 0.29 by 0.21 um, Y 0.21 by 0.29 um), the second its upper
# pad (X 0.72 by 0.2 um, Y 0.2 by 0.72 um): narrow across the tracks of every layer that the pad is on.
set rail_stack_vias {Via1_XY_s Via2_YX_s Via3_XY_s}
set rail_stack_via4 Via4_YX_s
set rail_stack_landing_width 0.2

# placement
set place_density 0.55
# read capture registers and the buffer that takes their read bus to the fetch
set capture_master sg13g2_sdfrbpq_2
set read_buffer_master sg13g2_buf_4

# spare cells
# Groups stand on a triangular lattice, every other row shifted by half the pitch. Pitches are stretched to
# whole intervals, at most 172.8 um along a row and 151.2 um between rows, so that no point between them is
# more than about 97 um from a group. The outer rows stand 50.4 um in from the die's edges, which keeps an
# edge point halfway between two groups of a row within 96 um.
set spare_reach 100.0
set spare_pitch 172.8
set spare_row_pitch 151.2
set spare_edge_inset 50.4
# each SRAM's pin edge keeps a band clear, where the capture and write registers and the buses crowd,
# and so do the gcell columns beside the west stack south of the P2 strip, which global routing filled
set spare_pin_band 10.0
set spare_clear_box {784.48 824.42 828.0 1065.96}
set spare_search_step 7.2
set spare_search_reach 57.6
# the fill looks for places out of reach on a grid of one gcell
set spare_sample_step 7.2
set spare_group_width 40.0
# a tie cell holds at most eight inputs, the kit's fanout limit
set spare_tie_fanout 8
set spare_cells {
  inv0   sg13g2_inv_2
  inv1   sg13g2_inv_2
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  a21oi  sg13g2_a21oi_1
  o21ai  sg13g2_o21ai_1
  xor2   sg13g2_xor2_1
  mux2   sg13g2_mux2_1
  buf    sg13g2_buf_4
  dff0   sg13g2_dfrbp_1
  dff1   sg13g2_dfrbp_1
}
set spare_tie_master sg13g2_tielo

# global routing capacity
# each layer keeps the share of its tracks that detailed routing was seen to fill, clean, in its
# fullest gcell, the lower of two routed trials. The reserved Metal5 tracks are blockages already,
# so the Metal5 share counts the free tracks alone.
set route_layer_adjustments {Metal2 0.21 Metal3 0.17 Metal4 0.01 Metal5 0.02}
set ocv_derate 0.05

# scan
set scan_chain_count 8
set scan_core_chains 7
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_buffer_master sg13g2_buf_1
set scan_row_bucket 15.12
set sync_first_stage_pattern {*stage1*}
