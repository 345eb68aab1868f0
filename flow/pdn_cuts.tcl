# Hoopoe-SFE: crowded cuts between the power grids
#
# pdngen builds each grid's vias on its own. Where an M9 strap straddles the
# edge of a memory's halo, the core grid's rail stack (M2 to M9) and the
# memory grid's M8 to M9 array both put V8 cuts under the same strap, a few
# nanometres apart, against the 57 nm that the design rules (V8.S.1-2)
# allow. remove_crowded_grid_vias finds every pair of supply vias whose cuts
# on one layer stand closer than that layer's spacing rule, and removes the
# via with fewer cuts, where its metal on both of its layers lies inside a
# strap of the same net, so that the supply keeps its path through the
# other via. Any other crowded pair stops the stage.
#
# Spacing between cuts of one layer in nm, Euclidean, from the design rules
# of ASAP7 (V1.S.1 to V9.S.1-2): V1 to V3 take 18 nm where the cuts face
# each other and 27 nm corner to corner. V1 (the cell rails' own stack) is
# left out here: one connection draws it, at one pitch.
set ::pdn_cut_spacing {V2 {18 27} V3 {18 27} V4 {33 33} V5 {33 33} V6 {45 45} V7 {45 45} V8 {57 57} V9 {57 57}}

# Boxes of a supply via in database units, as {layer xmin ymin xmax ymax}
proc pdn_via_boxes {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] ox oy
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] \
      [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}]]
  }
  return $boxes
}

# Does box b lie inside box a? Both are {layer xmin ymin xmax ymax}.
proc pdn_box_inside {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  expr {$la eq $lb && $bx0 >= $ax0 && $by0 >= $ay0 && $bx1 <= $ax1 && $by1 <= $ay1}
}

# Gap between two cuts in nm, and whether they face each other
proc pdn_cut_gap {a b dbu} {
  lassign $a l ax0 ay0 ax1 ay1
  lassign $b l bx0 by0 bx1 by1
  set gx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set gy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  set gap [expr {hypot($gx, $gy) * 1000.0 / $dbu}]
  return [list $gap [expr {$gx == 0 || $gy == 0}]]
}

# Name of a supply via's definition
proc pdn_via_name {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [$via getName]
}

proc remove_crowded_grid_vias {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell [expr {2 * $dbu}]
  array set spacing $::pdn_cut_spacing

  # Every supply via with its net, its boxes, and its cuts by layer; the
  # bounding box of each layer's cuts is filed in a grid of 2 um squares
  set vias {}
  set straps {}
  array set bins {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend straps [list $net_name [list [[$sbox getTechLayer] getName] \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
          continue
        }
        set boxes [pdn_via_boxes $sbox]
        array unset cuts
        foreach box $boxes {
          set layer [lindex $box 0]
          if {[info exists spacing($layer)]} {
            lappend cuts($layer) $box
          }
        }
        if {[array size cuts] == 0} continue
        set id [llength $vias]
        lappend vias [list $sbox $net_name $boxes [array get cuts]]
        foreach layer [array names cuts] {
          set x0 [::tcl::mathfunc::min {*}[lmap c $cuts($layer) {lindex $c 1}]]
          set y0 [::tcl::mathfunc::min {*}[lmap c $cuts($layer) {lindex $c 2}]]
          set x1 [::tcl::mathfunc::max {*}[lmap c $cuts($layer) {lindex $c 3}]]
          set y1 [::tcl::mathfunc::max {*}[lmap c $cuts($layer) {lindex $c 4}]]
          for {set gx [expr {$x0 / $cell}]} {$gx <= $x1 / $cell} {incr gx} {
            for {set gy [expr {$y0 / $cell}]} {$gy <= $y1 / $cell} {incr gy} {
              lappend bins($layer,$gx,$gy) [list $id $x0 $y0 $x1 $y1]
            }
          }
        }
      }
    }
  }

  # Vias whose cuts on one layer come near each other's, then their cuts
  # pair by pair
  array set pairs {}
  array set done {}
  foreach key [array names bins] {
    lassign [split $key ,] layer gx gy
    lassign $spacing($layer) facing corner
    set reach [expr {int(ceil($corner * $dbu / 1000.0))}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set other $layer,[expr {$gx + $dx}],[expr {$gy + $dy}]
        if {[info exists bins($other)]} {
          lappend near {*}$bins($other)
        }
      }
    }
    foreach entry $bins($key) {
      lassign $entry id x0 y0 x1 y1
      foreach other $near {
        lassign $other oid ox0 oy0 ox1 oy1
        if {$oid <= $id || [info exists done($layer,$id,$oid)]} continue
        if {$ox0 >= $x1 + $reach || $x0 >= $ox1 + $reach || $oy0 >= $y1 + $reach || $y0 >= $oy1 + $reach} continue
        set done($layer,$id,$oid) 1
        set cuts_a [dict get [lindex $vias $id 3] $layer]
        set cuts_b [dict get [lindex $vias $oid 3] $layer]
        foreach cut $cuts_a {
          foreach ocut $cuts_b {
            lassign [pdn_cut_gap $cut $ocut $dbu] gap faces
            set rule [expr {$faces ? $facing : $corner}]
            if {$gap < $rule && (![info exists pairs($id,$oid)] || $gap < [lindex $pairs($id,$oid) 1])} {
              set pairs($id,$oid) [list $layer $gap]
            }
          }
        }
      }
    }
  }

  # Remove the via with fewer cuts of each pair, where straps of its net
  # hold its metal on both of its layers
  set removed {}
  foreach pair [lsort -dictionary [array names pairs]] {
    lassign [split $pair ,] a b
    lassign $pairs($pair) layer gap
    set count_a [llength [concat {*}[dict values [lindex $vias $a 3]]]]
    set count_b [llength [concat {*}[dict values [lindex $vias $b 3]]]]
    if {$count_a > $count_b} {
      lassign [list $b $a] a b
    }
    lassign [lindex $vias $a] sa neta boxesa
    lassign [lindex $vias $b] sb netb
    if {$sa in $removed || $sb in $removed} continue
    set held [expr {$neta eq $netb}]
    foreach box $boxesa {
      if {[info exists spacing([lindex $box 0])] || ![string match M* [lindex $box 0]]} continue
      set inside 0
      foreach strap $straps {
        lassign $strap net shape
        if {$net eq $neta && [pdn_box_inside $shape $box]} {
          set inside 1
          break
        }
      }
      set held [expr {$held && $inside}]
    }
    set where [format "(%.3f, %.3f)" [expr {double([$sa xMin]) / $dbu}] [expr {double([$sa yMin]) / $dbu}]]
    if {!$held} {
      error [format "%s cuts of supply vias %s (%s) and %s (%s) stand %.1f nm apart at %s, and neither can go" \
        $layer [pdn_via_name $sa] $neta [pdn_via_name $sb] $netb $gap $where]
    }
    puts [format "Removed %s via %s at %s: its %s cuts stood %.1f nm from those of %s" \
      $neta [pdn_via_name $sa] $where $layer $gap [pdn_via_name $sb]]
    lappend removed $sa
  }
  foreach sbox $removed {
    odb::dbSBox_destroy $sbox
  }
  puts "Removed [llength $removed] crowded supply vias"
  return [llength $removed]
}
