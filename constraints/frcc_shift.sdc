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
