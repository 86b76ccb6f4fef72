lassign $argv threads out file_list sdc kit
set_thread_count $threads
file mkdir $out/reports

# libraries
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach liberty [lsort [glob $kit/sky130_sram_*.lib]] {
  read_liberty $liberty
}
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $kit/sky130_sram_*.lef]] {
  read_lef $lef
}

# cells left out
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}
# the layout swaps in scan flops after the floorplan; enable flops would become sedfxtp, which is
# slower than a mux ahead of sdfxtp on the slow corner
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}
# clock gates are sdlclkp alone, whose test enable the scan step ties to scan_en
set_dont_use {sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__dlxb* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*}

# sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
read_rtl -top frcc {*}$sources
set_reset_inputs {rst_sys_n rst_smp_n rst_ring_n}

# registers stay as written, for the register-by-register comparison with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock structure and macros
set_dont_touch [get_cells {u_clkmux_sys.u_cell u_clkmux_smp.u_cell u_clkmux_ring.u_cell}]
set_dont_touch [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells -filter "ref_name =~ sky130_sram_*"]

# the longest search: on the RTL of release 2.2 it gave 1.3 % less cell area than the default effort
# (0.3110 against 0.3152 mm2) and a worst slack of -2.10 ns at ss against -2.37 ns; the default's area
# took the routed layout to 45.6 % utilization, over the 45.5 % bound (run r26)
synthesize -effort max -stages $out/stages
write_netlist $out/frcc.v
write_hints $out/hints

report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 10 -slack_max 0 > $out/reports/failing.txt
foreach clock {clk_sys clk_smp clk_ring} {
  report_checks -path_count 1 -to [get_clocks $clock] > $out/reports/worst_$clock.txt
}
report_wns > $out/reports/wns.txt
report_tns > $out/reports/tns.txt
report_results > $out/reports/results.txt
