# Hoopoe-SFE floorplan

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 1_synth.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Measure the synthesized cell and memory area
set cell_area 0.0
set memory_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Synthesized cells: %d, area %.1f um2; memories %.1f um2" $cell_count $cell_area $memory_area]

# Size the outline from the utilization of the core, twice as tall as wide
set used_area [expr {$cell_area + $memory_area}]
set core_area [expr {$used_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
# A width in steps of 0.27 um is a whole number of sites, and twice it a whole number of rows
set grid_step 0.27
set exact [expr {(($aspect + 1) * $margin + sqrt(($aspect - 1) ** 2 * $margin ** 2 + $aspect * $core_area)) / $aspect}]
set width [expr {round($exact / $grid_step) * $grid_step}]
set height [expr {$aspect * $width}]
set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set utilization [expr {100.0 * $used_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "Outline %.3f um by %.3f um, core utilization %.2f%%" $width $height $utilization]

# Create the rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find the memories by name, in their row order
set memories {}
foreach name $::env(MEMORY_ORDER) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MEMORY_MASTER)} continue
    if {$name in [split [$inst getName] /]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Memory $name: [llength $found] instances of $::env(MEMORY_MASTER) found"
  }
  lappend memories [lindex $found 0]
}
set memory_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MEMORY_MASTER)} {
    incr memory_count
  }
}
if {$memory_count != [llength $memories]} {
  error "$memory_count memories in the netlist, [llength $memories] named in MEMORY_ORDER"
}

# Size the pin channels for the memories' hold buffers
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set memory_inputs 0
foreach mterm [$memory_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
  set lib_pin [get_lib_pins -quiet */$::env(MEMORY_MASTER)/[$mterm getName]]
  if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock]} continue
  incr memory_inputs
}
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
set halo $::env(MEMORY_HALO)
set hold_width [expr {2 * $memory_inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $hold_area \
  / ($memory_height * $::env(CHANNEL_DENSITY))}]
set channel_need [expr {2 * $halo + $hold_width}]

# Share the width left over by the memories among the three channels
set pairs [expr {[llength $memories] / 2}]
set channel [expr {($width - 2 * $margin - [llength $memories] * $memory_width - 2 * $halo \
  - 2 * $halo * ($pairs - 1)) / $pairs}]
puts [format "Channel %.2f um wide, %.2f um needed for %d inputs a memory" \
  $channel $channel_need $memory_inputs]
if {$channel < $channel_need} {
  error "The outline leaves too little width for the memory channels"
}

# Place the memories in pairs whose pins face a shared channel
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set memory_y [expr {$margin + ceil(($::env(MEMORY_STRIP_HEIGHT) - $margin) / $row_height) * $row_height}]
set x [expr {$margin + $halo}]
set index 0
foreach inst $memories {
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$inst getName] $x $memory_y $orientation]
  if {$index % 2 == 0} {
    set x [expr {$x + $memory_width + $channel}]
  } else {
    set x [expr {$x + $memory_width + 2 * $halo}]
  }
  incr index
}

# Keep cells out of the halo around each memory
foreach inst $memories {
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}

# Keep global placement out of the channels, so that design repair and hold
# buffers find them free. Legalization and repair ignore a soft blockage.
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west_box [[lindex $memories [expr {2 * $pair}]] getBBox]
  set east_box [[lindex $memories [expr {2 * $pair + 1}]] getBBox]
  set x1 [expr {double([$west_box xMax]) / $dbu + $halo}]
  set x2 [expr {double([$east_box xMin]) / $dbu - $halo}]
  set y1 [expr {double([$west_box yMin]) / $dbu}]
  set y2 [expr {double([$west_box yMax]) / $dbu}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

save_stage 2_1_floorplan.odb
