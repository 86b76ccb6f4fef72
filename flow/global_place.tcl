source $::env(FLOW_DIR)/setup.tcl
read_db $::env(LAYOUT_DIR)/2_scan.odb
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
placement_wire_rc

# timing and routability driven
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE_BELOW_OVERFLOW)
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
# each cell counts a few sites wider, which leaves room for the repairs' buffers near their nets
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(GPL_CELL_PADDING) -pad_right $::env(GPL_CELL_PADDING) \
  {*}$options

write_stage 3_global_place
