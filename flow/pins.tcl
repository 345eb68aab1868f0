# Hoopoe-SFE pin placement

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Expand bus ranges such as name[0:511] into their bits
proc expand_names {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

# Spread pins evenly over a span of an edge, on alternating layers snapped to their tracks.
# A pin named in fixed goes to the track nearest its given position instead.
proc place_edge {names edge layers low high {fixed {}}} {
  global block tech dbu width height placed
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    if {[dict exists $fixed $name]} {
      set position [dict get $fixed $name]
    } else {
      set position [expr {$low + ($index + 0.5) * $step}]
    }
    if {$edge eq "west" || $edge eq "east"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set target [expr {round($position * $dbu)}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($nearest - $target)} {
        set nearest $track
      }
    }
    set position [expr {double($nearest) / $dbu}]
    set layer_width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {ceil([$layer getArea] / $layer_width * 500) / 500}]
    switch $edge {
      west {
        set location [list [expr {$length / 2}] $position]
        set size [list $length $layer_width]
      }
      east {
        set location [list [expr {$width - $length / 2}] $position]
        set size [list $length $layer_width]
      }
      south {
        set location [list $position [expr {$length / 2}]]
        set size [list $layer_width $length]
      }
      north {
        set location [list $position [expr {$height - $length / 2}]]
        set size [list $layer_width $length]
      }
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "Pin $name of the $edge edge is no port of the design"
    }
    if {[dict exists $placed $name]} {
      error "Pin $name is listed twice"
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    dict set placed $name $edge
    incr index
  }
  puts [format "%s edge: %d pins from %.2f to %.2f um" $edge [llength $names] $low $high]
}

# Keep pins clear of the corners and, on the long edges, of the memory row
set placed {}
set corner_margin 2.0
set memory_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory_top [expr {max($memory_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set long_low [expr {$memory_top + $::env(MEMORY_HALO)}]
set long_high [expr {$height - $corner_margin}]
set short_low $corner_margin
set short_high [expr {$width - $corner_margin}]
set long_layers $::env(PIN_LAYERS_WEST_EAST)
set short_layers $::env(PIN_LAYERS_NORTH_SOUTH)

# West: codeword lanes in the lower half of the span, table lanes in the upper half,
# and the core clock at the middle of the edge
set west [expand_names {west_data[0:255] west_valid west_credit west_link_up west_data[256:511]}]
set middle [expr {$height / 2}]
set clock_index [expr {round(($middle - $long_low) / ($long_high - $long_low) * ([llength $west] + 1) - 0.5)}]
set west [linsert $west $clock_index core_clk]
place_edge $west west $long_layers $long_low $long_high [dict create core_clk $middle]

# East: the hasher's order
set file [open $::env(EAST_PIN_ORDER)]
set east {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend east $line
}
close $file
place_edge [expand_names $east] east $long_layers $long_low $long_high

# North: challenge in, polynomial out
set north [expand_names {north_chal_valid north_chal_ready north_chal_data[0:127] north_link_up
  north_poly_ready north_poly_valid north_poly_data[0:383]}]
place_edge $north north $short_layers $short_low $short_high

# South: resets, scan and the ring, with the ring clock between ring input and output
set south [expand_names {core_rst_n scan_en scan_in[0:8] scan_out[0:8] ring_rst_n ring_node_id[0:3]
  ring_in_valid ring_in_data[0:63] ring_clk ring_out_valid ring_out_data[0:63]}]
place_edge $south south $short_layers $short_low $short_high

# Every port must have found its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {![dict exists $placed [$bterm getName]]} {
    error "Port [$bterm getName] is on no edge"
  }
}

save_stage 2_2_pins.odb
