# Hoopoe-SFE: routing kept off the tips of the supply vias' pads on M3
#
# The grid stacks each cell rail from M2 to M9. On M3 each stack's pad is
# 142 x 34 nm, and its 34 nm tips face the M3 tracks beside it. The router
# keeps the layer's spacing of 18 nm from them, but the kit's design rule
# manual (section 3.12, M3.S.2, tip to side) asks 25 nm between an edge of
# 36 nm or less and a longer one, and the pads' east tips stand 19 nm from
# the next track's wire. keep_routing_off_supply_tips puts a routing
# obstruction over each supply shape on the layer, larger by the rule's
# spacing less the router's, so that the router keeps the rule's spacing
# from the pads' tips and sides. Obstructions are not drawn in the GDS.

# Obstructions on one routing layer around every supply shape there, grown
# by (gap_nm - the layer's spacing); returns their number
proc keep_routing_off_supply_tips {layer_name gap_nm} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set dbu [$tech getDbUnitsPerMicron]
  set grow [expr {round($gap_nm * $dbu / 1000.0) - [$layer getSpacing]}]
  if {$grow <= 0} {
    error "$layer_name: the router's spacing already meets $gap_nm nm"
  }
  set made 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set boxes [pdn_via_boxes $sbox]
        } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
          set boxes [list [list $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } else {
          continue
        }
        foreach box $boxes {
          lassign $box name x0 y0 x1 y1
          if {$name ne $layer_name} continue
          odb::dbObstruction_create $block $layer \
            [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
          incr made
        }
      }
    }
  }
  puts "Routing kept [expr {$grow * 1000.0 / $dbu}] nm further off $made supply shapes on $layer_name"
  return $made
}
