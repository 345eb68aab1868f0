# Hoopoe-SFE SLVT share

set database [expr {[info exists ::env(STAGE_DATABASE)] ? $::env(STAGE_DATABASE) : "6_final.odb"}]
set limit 25.0

read_db $::env(RESULTS_DIR)/$database

# Count the logic cells by threshold voltage, leaving out taps, fillers,
# decaps and the memories, which have no threshold voltage of their own
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    error "Cell [$inst getName] ($name) has no threshold voltage in its name"
  }
  dict incr counts $flavor
  incr cells
}
if {$cells == 0} {
  error "No logic cell in $database"
}
puts "Cells by threshold voltage in $database"
foreach flavor {L R SL} {
  puts [format "  %-4s %7d  %5.1f%%" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  error [format "SLVT SHARE FAIL: %.1f%% of %d cells, over %.0f%%" $share $cells $limit]
}
puts [format "SLVT SHARE PASS: %.1f%% of %d cells, within %.0f%%" $share $cells $limit]
