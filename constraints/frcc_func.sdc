source /opt/signoff/sdc.tcl

# clk_sys
create_clock -name clk_sys -period 13.333 [get_ports clk_sys]
set_clock_uncertainty -setup 0.4 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# clk_smp
create_clock -name clk_smp -period 12.5 [get_ports clk_smp]
set_clock_uncertainty -setup 0.4 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# clk_ring
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode low selects the functional clock at each clock mux and the synchronized resets
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every scan flop on its data input and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only the scan inputs of the chains, which scan_en low leaves unselected
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {fr_a_txd fr_a_txen_n fr_b_txd fr_b_txen_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# hold margin at the SRAM input pins
# the SRAMs have a typical view only, so their hold windows are the typical figure at every corner;
# the specification (Clocks and resets, SRAM hold margin) derives a margin from how the plain flops'
# hold grows from tt to each corner: 0.05 ns at ss and 0.07 ns at ff, an estimate. It stands on the
# macros' clock pins as hold uncertainty, which covers every address, data, mask and select pin of
# their ports. A pin's uncertainty takes the place of its clock's and is held to every clock's
# figures, so its setup figure is the largest of the mode (1.0 ns), which costs nothing against the
# SRAM input pins' 4 ns of setup slack at ss. Sign-off names the corner; the layout, which times
# all corners at once, takes the largest margin.
# The margin is a hold figure of the built trees, so synthesis and placement do without it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set sram_hold_margins {ss_100C_1v60 0.05 tt_025C_1v80 0.0 ff_n40C_1v95 0.07}
  if {[info exists ::env(SIGNOFF_CORNER)] && [dict exists $sram_hold_margins $::env(SIGNOFF_CORNER)]} {
    set sram_hold_margin [dict get $sram_hold_margins $::env(SIGNOFF_CORNER)]
  } else {
    set sram_hold_margin [tcl::mathfunc::max {*}[dict values $sram_hold_margins]]
  }
  set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
  set_clock_uncertainty -setup 1.0 $sram_clock_pins
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
}

# slew limit
# the macros' address and mask pins carry a 0.04 ns limit that no cell meets, so the run-time views drop it
# and these pins are held to the design's limit; 0.75 ns is half the cells' own and stays near the range
# over which the macros were characterized
set_max_transition 0.75 [current_design]

# clk_sys interfaces
set sys_clock [at_mean_arrival clk_sys]

# pass-through
set dma_inputs [get_ports {dma_in_data[*] dma_in_ecc[*] dma_in_valid}]
set_input_delay {*}$sys_clock -max 5.3 $dma_inputs
set_input_delay {*}$sys_clock -min 0.4 $dma_inputs
set dma_outputs [get_ports {dma_out_data[*] dma_out_ecc[*] dma_out_valid}]
set_output_delay {*}$sys_clock -max 6.0 $dma_outputs
set_output_delay {*}$sys_clock -min -0.3 $dma_outputs

# AHB-Lite slave, its reset and the interrupts
set ahb_inputs [get_ports {rst_sys_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$sys_clock -max 6.7 $ahb_inputs
set_input_delay {*}$sys_clock -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq[*]}]
set_output_delay {*}$sys_clock -max 6.0 $ahb_outputs
set_output_delay {*}$sys_clock -min 0.0 $ahb_outputs

# clk_smp interfaces
set smp_clock [at_mean_arrival clk_smp]

# FlexRay transmitters
set flexray_outputs [get_ports {fr_a_txd fr_a_txen_n fr_b_txd fr_b_txen_n}]
set_output_delay {*}$smp_clock -max 5.0 $flexray_outputs
set_output_delay {*}$smp_clock -min 0.0 $flexray_outputs

# clk_ring interfaces
set ring_clock [at_mean_arrival clk_ring]

# configuration ring and its reset
set ring_inputs [get_ports {rst_ring_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# asynchronous inputs
# the receive lines and the sample-clock reset enter through two-stage synchronizers, so hold is
# meaningless; one sample period bounds the wire to the first stage. The zero input delay only gives
# their endpoints a clock, so that a check for unconstrained endpoints does not take them as open.
set async_inputs [get_ports {fr_a_rxd fr_b_rxd rst_smp_n}]
set_input_delay -clock clk_smp 0.0 $async_inputs
set_max_delay 12.5 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# crossing endpoints
# every crossing ends in the first stage of a synchronizer (handshake toggles, Gray pointer bits and
# the levels of the reset links) or in a held word, which its handshake keeps stable from three
# destination cycles before the load until the acknowledge returns. Synchronizer stages have no
# input from their own clock. The held words are named by destination clock, since their load
# enables are timed paths of that clock. Any other path between these clocks is timed as a
# synchronous one, so a crossing outside these schemes fails timing.
set sync_first_stages [get_pins {*.u_req_sync.stage1*/D *.u_ack_sync.stage1*/D *.g_sync*.u_sync.stage1*/D
  u_link_*.u_up_sync.stage1*/D u_link_*.u_sees_sync.stage1*/D}]
set held_words_smp [get_pins {g_channel*.u_txw_cdc.dst_data*/D u_cmd_cdc.dst_data*/D u_cfg_cdc.dst_data*/D}]
set held_words_sys [get_pins {g_channel*.u_txev_cdc.dst_data*/D u_resp_cdc.dst_data*/D u_status_cdc.u_word.dst_data*/D}]

# clk_sys and clk_smp crossings
# one sample period keeps the skew across a Gray pointer's bits below one write clock
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_sys] -to [concat $sync_first_stages $held_words_smp]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_smp] -to [concat $sync_first_stages $held_words_sys]
set_false_path -hold -from [get_clocks clk_sys] -to [concat $sync_first_stages $held_words_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [concat $sync_first_stages $held_words_sys]

# clk_ring and clk_smp crossings
# the configuration handshake and the reset link, bounded by the faster clock's period
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [concat $sync_first_stages $held_words_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [concat $sync_first_stages $held_words_smp]

# scan paths between the trees
# a chain passes from one clock tree to the next through a lockup latch. scan_en holds every scan
# flop on its data input in this mode, so these paths carry no data; one sample period bounds them
# as it bounds the other crossings. The latches exist from the layout's scan step on.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay 12.5 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
