# Hoopoe-SFE utilization

set database [expr {[info exists ::env(STAGE_DATABASE)] ? $::env(STAGE_DATABASE) : "6_final.odb"}]
set synthesis [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "$::env(RESULTS_DIR)/1_synth.odb"}]
set start_target $::env(CORE_UTILIZATION)
set tolerance 1.0

# Sum the area of the cells, the taps and the memories of a block, in um2
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set memories 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set memories [expr {$memories + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $taps $memories]
}

# Measure the final layout
read_db $::env(RESULTS_DIR)/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [areas $block] cells taps memories
set final [expr {100.0 * ($cells + $taps + $memories) / $core_area}]
puts [format "Core %.2f by %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "%s: cells %.1f um2, taps %.1f um2, memories %.1f um2, utilization %.2f%%" \
  $database $cells $taps $memories $final]

# Measure the synthesized netlist against the same core, which the floorplan sized
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $synthesis
lassign [areas [[$synthesized getChip] getBlock]] synth_cells synth_taps synth_memories
set start [expr {100.0 * ($synth_cells + $synth_memories) / $core_area}]
puts [format "%s: cells %.1f um2, memories %.1f um2, utilization %.2f%% of the same core" \
  [file tail $synthesis] $synth_cells $synth_memories $start]
puts [format "Growth from synthesis: cells %+.1f%%, utilization %+.2f points" \
  [expr {100.0 * ($cells / $synth_cells - 1)}] [expr {$final - $start}]]

if {abs($start - $start_target) > $tolerance} {
  error [format "UTILIZATION FAIL: the core gives a start of %.2f%%, not %s%%" $start $start_target]
}
puts [format "UTILIZATION PASS: start %.2f%% for the planned %s%%, final %.2f%%" $start $start_target $final]
