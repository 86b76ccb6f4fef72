source $::env(FLOW_DIR)/setup.tcl
read_db $::env(LAYOUT_DIR)/2_scan.odb
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/setRC.tcl

# timing and routability driven
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
# codecs
# each codec's cells are held to the band under its FIFO, beside its FlexRay pins, while the cells
# are spread; left free, a codec's decoder and encoder drifted apart across the die and the gated
# clk_smp subtree under its clock gate set the insertion delay (3.44 ns at ss in r11c)
source $::env(LAYOUT_DIR)/floorplan_geometry.tcl
set block [ord::get_db_block]
set regions {}
foreach item $codec_regions {
  lassign $item index x0 y0 x1 y1
  set region [odb::dbRegion_create $block codec_$index]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
    [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region codec_$index]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "g_channel\\\[$index\\\].u_codec.*" [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "codec $index: $members cells held to ($x0, $y0) - ($x1, $y1)"
  lappend regions $region $group
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# the later stages place freely
foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

write_stage 3_global_place
