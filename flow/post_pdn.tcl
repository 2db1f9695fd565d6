# ============================================================================
# post_pdn.tcl         Grid vias that hold no whole cut
# ============================================================================
# Where a macro grid's strap ends only a few nanometres into a strap of the
# core grid, the grid generator still puts a via array into the overlap,
# made with a metal box narrower than the cut. Its cuts then stick out of
# the metal (the kit's V<n>.AUX.1 rule: a via must lie inside the metal
# below and above it). Such an array is taken out: the strap it sat on
# joins the other grid at its other crossings.
#
# A via definition is bad when one of its cuts is not inside its own metal
# box on the layer below and on the layer above. Every special via of a bad
# definition is removed and named in the log, and the stage stops if any
# special via of a bad definition is left.

proc dwp_box_inside {inner outer} {
  return [expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] &&
                [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}]
}

proc dwp_bad_via {via} {
  set boxes [$via getBoxes]
  foreach cut $boxes {
    set layer [$cut getTechLayer]
    if {[$layer getType] ne "CUT"} {
      continue
    }
    foreach metal_layer [list [$layer getLowerLayer] [$layer getUpperLayer]] {
      set held 0
      foreach metal $boxes {
        if {[$metal getTechLayer] eq $metal_layer && [dwp_box_inside $cut $metal]} {
          set held 1
          break
        }
      }
      if {!$held} {
        return 1
      }
    }
  }
  return 0
}

set dwp_block [ord::get_db_block]
set dwp_units [$dwp_block getDbUnitsPerMicron]
set dwp_bad_vias {}
foreach via [$dwp_block getVias] {
  if {[dwp_bad_via $via]} {
    lappend dwp_bad_vias [$via getName]
  }
}
puts "post_pdn: [llength $dwp_bad_vias] grid via definitions hold a cut outside their metal: $dwp_bad_vias"

set dwp_removed 0
if {[llength $dwp_bad_vias] > 0} {
  foreach net [$dwp_block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          continue
        }
        if {[lsearch -exact $dwp_bad_vias [$via getName]] >= 0} {
          puts [format "post_pdn: removed %s of %s at (%.3f, %.3f) um" [$via getName] [$net getName] \
                  [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dwp_units}] \
                  [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dwp_units}]]
          odb::dbSBox_destroy $sbox
          incr dwp_removed
        }
      }
    }
  }
}

# Nothing of a bad definition may be left
set dwp_left 0
foreach net [$dwp_block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" &&
          [lsearch -exact $dwp_bad_vias [[$sbox getBlockVia] getName]] >= 0} {
        incr dwp_left
      }
    }
  }
}
puts "post_pdn: $dwp_removed grid vias removed, $dwp_left left"
if {$dwp_left > 0} {
  error "post_pdn: $dwp_left grid vias with a cut outside their metal are left"
}
