# Hoopoe-SFE scan flop replacement

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 2_2_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "Port scan_en drives no net"
}

# Measure the flops and the area before the swap
proc cell_area {block dbu} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
set area_before [cell_area $block $dbu]

# Replace each plain flop by the scan flop of its size and threshold voltage.
# The scan input stays open until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "No scan flop SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
set area_after [cell_area $block $dbu]

puts [format "Scan flops: %d swapped, cell area %.1f um2 before, %.1f um2 after (+%.1f%%)" \
  $swapped $area_before $area_after [expr {100.0 * ($area_after / $area_before - 1)}]]
if {[llength $kept]} {
  puts "Flops without a scan twin: [llength $kept]"
  foreach entry $kept {
    puts "  $entry"
  }
}
if {$swapped == 0} {
  error "No flop was swapped"
}

save_stage 2_3_scan.odb
