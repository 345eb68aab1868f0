# Hoopoe-SFE corner spacing of cuts

# Add a cut spacing rule for cuts that do not face each other. The
# technology LEF gives V1 and V2 18 nm in any direction, while the design
# rule manual (V1.S.1) asks 27 nm between cuts on parallel tracks that are
# not aligned, so the router drew diagonal neighbours 25.5 nm apart. The
# rule is LEF 5.8's SPACING ADJACENTCUTS 1 WITHIN NOPRL, made on the loaded
# technology; the database keeps it, so later stages route with it too.
proc space_cut_corners {layer_names spacing_nm} {
  set tech [ord::get_db_tech]
  set spacing [expr {round($spacing_nm * [$tech getDbUnitsPerMicron] / 1000.0)}]
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    foreach rule [$layer getTechLayerCutSpacingRules] {
      if {[$rule getType] == $::odb::dbTechLayerCutSpacingRule_ADJACENTCUTS && [$rule isNoPrl]} {
        error "$name already has a corner spacing rule of [$rule getCutSpacing]"
      }
    }
    set rule [odb::dbTechLayerCutSpacingRule_create $layer]
    $rule setType $::odb::dbTechLayerCutSpacingRule_ADJACENTCUTS
    $rule setCutSpacing $spacing
    $rule setAdjacentCuts 1
    $rule setWithin $spacing
    $rule setNoPrl 1
    puts "$name: cuts kept $spacing_nm nm apart corner to corner"
  }
}
