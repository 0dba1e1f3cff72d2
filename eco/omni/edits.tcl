# OMNI patch of the release 1.1 layout, in the names of its final netlist.
# Every gate is a spare. Pins of the base's cells are moved between existing and new nets, and nothing else
# of the base changes.

set patched_points {
  hrdata[0] hrdata[28]
  u_sequencer.eta_value[15]$_DFFE_PP_:data u_sequencer.eta_value[16]$_DFFE_PP_:data
  u_sequencer.eta_value[17]$_DFFE_PP_:data u_sequencer.eta_value[18]$_DFFE_PP_:data
  u_sequencer.eta_value[19]$_DFFE_PP_:data u_sequencer.eta_value[20]$_DFFE_PP_:data
  u_sequencer.eta_value[21]$_DFFE_PP_:data u_sequencer.eta_value[22]$_DFFE_PP_:data
  u_sequencer.eta_exponent[0]$_DFFE_PP_:data u_sequencer.eta_exponent[1]$_DFFE_PP_:data
  u_sequencer.eta_exponent[2]$_DFFE_PP_:data u_sequencer.eta_exponent[3]$_DFFE_PP_:data
  u_sequencer.rest_value[15]$_DFFE_PP_:data u_sequencer.rest_value[16]$_DFFE_PP_:data
  u_sequencer.rest_value[17]$_DFFE_PP_:data u_sequencer.rest_value[18]$_DFFE_PP_:data
  u_sequencer.rest_value[19]$_DFFE_PP_:data u_sequencer.rest_value[20]$_DFFE_PP_:data
  u_sequencer.rest_value[21]$_DFFE_PP_:data u_sequencer.rest_value[22]$_DFFE_PP_:data
  u_sequencer.rest_exponent[0]$_DFFE_PP_:data u_sequencer.rest_exponent[1]$_DFFE_PP_:data
  u_sequencer.rest_exponent[2]$_DFFE_PP_:data u_sequencer.rest_exponent[3]$_DFFE_PP_:data
}

proc output_net {inst_name pin net_name} {
  set out [odb::dbNet_create $::block $net_name]
  [[instance $inst_name] findITerm $pin] connect $out
  touch $out
  return $net_name
}

# CONFIG0 bit 28, on hclk and hresetn as the rest of CONFIG0, written with it
set config0_neighbours {u_ahb.ref_left[0]$_DFFE_PN0P_ u_ahb.ref_left[1]$_DFFE_PN0P_ u_ahb.ref_right[0]$_DFFE_PN0P_
  u_ahb.ref_right[1]$_DFFE_PN1P_}
set here [centre $config0_neighbours]
set omni_register [spare sg13g2_dfrbp_1 $here omni_register "u_ahb omni, CONFIG0 bit 28"]
output_net $omni_register Q_N omni_register_n
attach $omni_register RESET_B [copy_with_room [pin_net {u_ahb.ref_right[0]$_DFFE_PN0P_} RESET_B] $here]
# hwdata[28] gets an input buffer at its pin as the other inputs have, which also keeps the long wire
# to the register off the gate's antenna ratio
set input_buffer [spare sg13g2_buf_4 [port_location {hwdata[28]}] omni_write_data "hwdata[28] input buffer"]
attach $input_buffer A {hwdata[28]}
set here [location [instance $omni_register]]
set write_select [spare sg13g2_mux2_1 $here omni_register_next "u_ahb omni write enable"]
attach $write_select A0 omni_register
attach $write_select A1 omni_write_data
attach $write_select S [copy_with_room u_ahb._091_ $here]
attach $omni_register D omni_register_next

# read data: bit 28 of CONFIG0, and the ID's new revision bit through the select of ID bit 30
# u_ahb._270_ reads CONFIG0 bit 25 under net69188, the inverted CONFIG0 read select.
set here [location [instance _4768_]]
set read_gate [spare sg13g2_nor2_1 $here omni_read "hrdata[28], CONFIG0 bit 28 read"]
attach $read_gate A [copy_with_room [pin_net u_ahb._270_ A] $here]
attach $read_gate B omni_register_n
attach _4768_ A omni_read
set here [location [instance output57912]]
set id_gate [spare sg13g2_xor2_1 $here id_read "hrdata[0], ID revision bit 0"]
attach $id_gate A [pin_net output57912 A]
attach $id_gate B [pin_net output57933 A]
attach output57912 A id_read

# holding register bit, on hclk with no reset as the rest of the hold, loaded with it
# The neighbours' reset pins sit on tie-high nets, and one with room takes the new bit.
set hold_neighbours {u_config_sync.config_hold[23]$_DFFE_PP_ u_config_sync.config_hold[24]$_DFFE_PP_
  u_config_sync.config_hold[25]$_DFFE_PP_ u_config_sync.config_hold[26]$_DFFE_PP_ u_config_sync.config_hold[27]$_DFFE_PP_}
set here [centre $hold_neighbours]
set omni_hold [spare sg13g2_dfrbp_1 $here omni_hold "u_config_sync config_hold OMNI bit"]
set tie_high ""
for {set bit 0} {$bit < 33} {incr bit} {
  set neighbour "u_config_sync.config_hold\[$bit\]\$_DFFE_PP_"
  if {[$block findInst $neighbour] eq "NULL"} {
    continue
  }
  set candidate [pin_net $neighbour RESET_B]
  if {[loads [net $candidate]] < $max_fanout} {
    set tie_high $candidate
    break
  }
}
if {$tie_high eq ""} {
  error "no tie-high net of the holding register has room"
}
attach $omni_hold RESET_B $tie_high
set here [location [instance $omni_hold]]
set loading [copy_with_room u_config_sync._0014_ $here]
set hold_keep [spare sg13g2_nor2_1 $here omni_hold_keep_n "u_config_sync config_hold OMNI keep"]
attach $hold_keep A $loading
attach $hold_keep B omni_hold
set hold_load [spare sg13g2_a21oi_1 $here omni_hold_next "u_config_sync config_hold OMNI load"]
attach $hold_load A1 $loading
attach $hold_load A2 omni_register_n
attach $hold_load B1 omni_hold_keep_n
attach $omni_hold D omni_hold_next

# every hclk leaf holds eight registers, the Liberty fanout limit, so the two new hclk registers get a leaf
# of their own from a spare buffer on a trunk net, one buffer deep as the other leaves are
set here [centre [list $omni_register $omni_hold]]
new_leaf [pin_net {u_config_sync.config_hold[27]$_DFFE_PP_} CLK] $here omni_hclk_leaf "hclk leaf of the OMNI registers"
attach $omni_register CLK omni_hclk_leaf
attach $omni_hold CLK omni_hclk_leaf

# core copy, on the free-running clk and the core reset as the rest of config_core, taken at the capture
set core_neighbours {u_config_sync.config_core[20]$_DFFE_PN1P_ u_config_sync.config_core[21]$_DFFE_PN1P_
  u_config_sync.config_core[22]$_DFFE_PN0P_ u_config_sync.config_core[23]$_DFFE_PN0P_}
set here [centre $core_neighbours]
set omni_core [spare sg13g2_dfrbp_1 $here omni_core "u_config_sync config_core OMNI bit"]
attach $omni_core CLK [leaf_with_room [pin_net {u_config_sync.config_core[23]$_DFFE_PN0P_} CLK] $here]
attach $omni_core RESET_B [copy_with_room [pin_net {u_config_sync.config_core[23]$_DFFE_PN0P_} RESET_B] $here]
set here [location [instance $omni_core]]
set core_select [spare sg13g2_mux2_1 $here omni_core_next "u_config_sync config_core OMNI capture"]
attach $core_select A0 omni_hold
attach $core_select A1 omni_core
attach $core_select S [copy_with_room [pin_net u_config_sync._0476_ S] $here]
attach $omni_core D omni_core_next

# OMNI runs down to the sequencer's bin-start registers through two spare buffers
set sequencer_points {}
foreach point $patched_points {
  if {[string match u_sequencer.* $point]} {
    lappend sequencer_points [regsub {:data$} $point {}]
  }
}
set target [centre $sequencer_points]
set core_place [location [instance $omni_core]]
set near_core [spare sg13g2_buf_4 $core_place omni_core_drive "OMNI to the sequencer, first buffer"]
attach $near_core A omni_core
set halfway [list [expr {([lindex $core_place 0] + [lindex $target 0]) / 2}] \
  [expr {([lindex $core_place 1] + [lindex $target 1]) / 2}]]
set midway [spare sg13g2_buf_4 $halfway omni_sequencer "OMNI to the sequencer, second buffer"]
attach $midway A omni_core_drive

# bin-start selects with OMNI folded in
# The registers load at the bin start through a hold net (low at the start) or a start net (high at the
# start). A start pin moved to omni_plain_start, or a hold pin moved to omni_plain_hold, loads zero when
# OMNI is set. The bits that must load one take a gate of their own.
set hold_seed net61955
set start_seed net62211
set plain_start [spare sg13g2_nor2_1 $target omni_plain_start "bin start with OMNI clear"]
attach $plain_start A [copy_with_room $hold_seed $target]
attach $plain_start B omni_sequencer
set plain_start_copy [spare sg13g2_buf_4 $target omni_plain_start_copy "bin start with OMNI clear, copy"]
attach $plain_start_copy A omni_plain_start
set plain_hold [spare sg13g2_inv_2 $target omni_plain_hold "bin hold or OMNI set"]
attach $plain_hold A omni_plain_start
set omni_start_n [spare sg13g2_nand2_1 $target omni_start_n "bin start with OMNI set, inverted"]
attach $omni_start_n A [copy_with_room $start_seed $target]
attach $omni_start_n B omni_sequencer
set omni_start [spare sg13g2_inv_2 $target omni_start "bin start with OMNI set"]
attach $omni_start A omni_start_n

# bits that load zero: eta 2^-1 .. 2^-7 and 1 - eta, the exponents' low bits
set start_pins {
  u_sequencer._2250_ A1 u_sequencer._1888_ B2 u_sequencer._1890_ B2 u_sequencer._1892_ A1
  u_sequencer._1868_ B2 u_sequencer._1958_ B u_sequencer._1915_ B1 u_sequencer._1917_ B1
  u_sequencer._1928_ C u_sequencer._1931_ A1 u_sequencer._1921_ D
}
set hold_pins {
  u_sequencer._2251_ A2 u_sequencer._1887_ A2 u_sequencer._1935_ A2 u_sequencer._1911_ C
  u_sequencer._1914_ A1 u_sequencer._1920_ A2 u_sequencer._2252_ A2 u_sequencer._1927_ A1
}
set count 0
foreach {inst pin} $start_pins {
  attach $inst $pin [expr {[incr count] <= 5 ? "omni_plain_start" : "omni_plain_start_copy"}]
}
foreach {inst pin} $hold_pins {
  attach $inst $pin omni_plain_hold
}
set rest_top {u_sequencer.rest_value[22]$_DFFE_PP_}
set rest_top_select [spare sg13g2_mux2_1 [location [instance $rest_top]] omni_rest_top "1 - eta bit 22"]
attach $rest_top_select A0 [pin_net $rest_top Q]
attach $rest_top_select A1 omni_plain_start_copy
attach $rest_top_select S [copy_with_room $start_seed [location [instance $rest_top]]]
attach $rest_top D omni_rest_top

# bits that load one: eta 2^0 and the exponents of one and zero
foreach {register gate keep_net} {{u_sequencer.eta_value[22]$_DFFE_PP_} u_sequencer._1894_ omni_eta_value_22_keep_n
    {u_sequencer.eta_exponent[3]$_DFFE_PP_} u_sequencer._1939_ omni_eta_exponent_3_keep_n} {
  set here [location [instance $register]]
  set keep [spare sg13g2_a21oi_1 $here $keep_net "$register, keep or one with OMNI"]
  attach $keep A1 [copy_with_room $hold_seed $here]
  attach $keep A2 [pin_net $register Q]
  attach $keep B1 omni_start
  attach $gate B1 $keep_net
}
set register {u_sequencer.eta_exponent[1]$_DFFE_PP_}
set gate [spare sg13g2_o21ai_1 [location [instance $register]] omni_eta_exponent_1 "$register, one with OMNI"]
attach $gate A1 omni_start_n
attach $gate A2 omni_start_n
attach $gate B1 [pin_net remap65737 A]
attach $register D omni_eta_exponent_1
set register {u_sequencer.rest_exponent[0]$_DFFE_PP_}
set gate [spare sg13g2_mux2_1 [location [instance $register]] omni_rest_exponent_0 "$register, one with OMNI"]
attach $gate A0 [pin_net $register D]
attach $gate A1 omni_start
attach $gate S omni_start
attach $register D omni_rest_exponent_0

set new_endpoints [list $omni_register/D $omni_hold/D $omni_core/D]
check_free_clock $omni_core
check_like $omni_register {u_ahb.ref_right[0]$_DFFE_PN0P_}
check_like $omni_hold {u_config_sync.config_hold[27]$_DFFE_PP_}
check_like $omni_core {u_config_sync.config_core[23]$_DFFE_PN0P_}
