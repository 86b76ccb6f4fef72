source /opt/signoff/sdc.tcl

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode high drives all three clock trees from clk_scan and hands every reset to the tester
set_case_analysis 1 [get_ports scan_mode]
# scan_en high puts every scan flop on its scan input and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# clk_scan interfaces
set scan_clock [at_mean_arrival clk_scan]

# every port but the clocks and the two mode inputs
set inputs [get_ports {dma_in_* rst_sys_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready rst_ring_n ring_in_* fr_a_rxd fr_b_rxd rst_smp_n scan_in[*]}]
set_input_delay {*}$scan_clock -max 16.0 $inputs
set_input_delay {*}$scan_clock -min 0.0 $inputs
set_output_delay {*}$scan_clock -max 16.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]
