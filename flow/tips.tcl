# Hoopoe-SFE wire tip patches

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 5_hold.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Stream the database and list the patches that it needs
proc list_patches {name} {
  set def $::env(OBJECTS_DIR)/$name.def
  set gds $::env(OBJECTS_DIR)/$name.gds
  set list $::env(OBJECTS_DIR)/$name.txt
  write_def $def
  puts [exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/def_to_gds.py $def $gds 2>@1]
  puts [exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/tip_patches.py $gds $list 2>@1]
  set file [open $list]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  file delete $def $gds
  return [lsearch -all -inline -not $lines {}]
}

# Map the DEF reader's net names, which have no escapes, to the nets
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}

# Lengthen each signal wire past the supply shape's tip. The patch is a
# path of the layer's width on the wire's own track, so the DEF, the GDS and
# extraction read it like any routed segment.
set patched 0
foreach line [list_patches 5_tips_before] {
  if {[lindex $line 0] eq "LEFT"} {
    puts "Left: [lrange $line 1 end]"
    continue
  }
  if {[llength $line] != 6} {
    error "Unreadable patch line: $line"
  }
  lassign $line name layer_name x0 y0 x1 y1
  if {![dict exists $nets_by_name $name]} {
    error "No net $name in the database"
  }
  set net [dict get $nets_by_name $name]
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  foreach value {x0 y0 x1 y1} {
    set $value [expr {round([set $value] * $dbu)}]
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set start [list [expr {$x0 + $width / 2}] [expr {($y0 + $y1) / 2}]]
    set end [list [expr {$x1 - $width / 2}] [expr {($y0 + $y1) / 2}]]
    set across [expr {$y1 - $y0}]
  } else {
    set start [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $width / 2}]]
    set end [list [expr {($x0 + $x1) / 2}] [expr {$y1 - $width / 2}]]
    set across [expr {$x1 - $x0}]
  }
  if {$across != $width} {
    error "Patch of $name is $across wide on $layer_name, not the layer's $width"
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint {*}$start
  $encoder addPoint {*}$end
  $encoder end
  puts "Patched $name on $layer_name from ($x0, $y0) to ($x1, $y1)"
  incr patched
}
puts "Wire tips patched: $patched"

# Measure again: no patch may be wanting
set wanting [lsearch -all -inline -not [list_patches 5_tips_after] LEFT*]
if {[llength $wanting]} {
  error "[llength $wanting] tips still want a patch: [join $wanting {; }]"
}

save_stage 5_tips.odb
