# SPARE CELLS
# Clusters of spare cells on a regular grid over each region of rows that the settings name.
# A grid point that falls on a macro, its halo or a placement blockage moves sideways to the
# nearest free place in a row, and a point that lands beside one already taken is dropped.
# Every input of a spare is tied low through the cluster's own tie cell, and every output is
# left open. The gates and ties are kept from optimization. The flops stay free, because the
# tree builder must hang them on the clock, and their scan pins are tied, so they stay off the
# chains. The k-th flop of a cluster takes the k-th clock of the settings.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set to_um [expr {1.0 / $units}]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend keepouts [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
    [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# A point is free when a row holds it and the cluster's half width on either side of it.
proc free {x y} {
  global keepouts rows spare_half_width units
  set half [expr {round($spare_half_width * $units)}]
  foreach probe [list [expr {$x - $half}] $x [expr {$x + $half}]] {
    set in_row 0
    foreach row $rows {
      if {[inside $probe $y $row]} {
        set in_row 1
        break
      }
    }
    if {!$in_row} {
      return 0
    }
    foreach box $keepouts {
      if {[inside $probe $y $box]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_free {x y} {
  global units spare_search
  set step [expr {round(0.27 * $units)}]
  set limit [expr {round($spare_search * $units)}]
  for {set d 0} {$d <= $limit} {incr d $step} {
    foreach candidate [list [list [expr {$x - $d}] $y] [list [expr {$x + $d}] $y] \
                            [list $x [expr {$y - $d}]] [list $x [expr {$y + $d}]]] {
      if {[free {*}$candidate]} {
        return $candidate
      }
    }
  }
  return {}
}

# GRID POINTS
# A region may ask for its clusters as one column of cells, one a row, where a strip is too
# narrow for the usual four rows.
set points {}
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1 columns grid_rows shape
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $grid_rows}]
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(($x0 + ($column + 0.5) * $pitch_x) * $units)}]
      set y [expr {round(($y0 + ($row + 0.5) * $pitch_y) * $units)}]
      set point [nearest_free $x $y]
      if {$point eq ""} {
        puts "spare grid point ([expr {$x * $to_um}], [expr {$y * $to_um}]) has no free place within $spare_search um"
        continue
      }
      set taken 0
      foreach other $points {
        if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < $spare_min_gap * $units} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        lappend points [list {*}$point [expr {$shape eq "column" ? "column" : "block"}]]
      }
    }
  }
}

# CLUSTERS
# The cells of a cluster stand in four rows about its point, and detailed placement legalizes
# them with the rest.
set clock_nets {}
foreach clock $spare_clocks {
  if {[string first / $clock] >= 0} {
    lassign [split $clock /] clock_inst clock_pin
    lappend clock_nets [[[$block findInst $clock_inst] findITerm $clock_pin] getNet]
  } else {
    lappend clock_nets [[$block findBTerm $clock] getNet]
  }
}
set tie_master [$db findMaster $spare_tie]
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
    set tie_pin [$term getName]
  }
}
set row_height [expr {round(0.27 * $units)}]
set cluster 0
set spare_count 0
foreach point $points {
  lassign $point x y shape
  set cells {}
  foreach {master_name count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $master_name $k]
    }
  }
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  [$tie findITerm $tie_pin] connect $low
  lappend cells [list tie 0 $tie]

  set per_row [expr {$shape eq "column" ? 1 : int(ceil([llength $cells] / 4.0))}]
  set lines [expr {int(ceil(double([llength $cells]) / $per_row))}]
  set index 0
  foreach cell $cells {
    lassign $cell master_name k inst
    if {$master_name ne "tie"} {
      set master [$db findMaster $master_name]
      set short [lindex [split $master_name _] 0]
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${short}_$k"]
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} {
          continue
        }
        if {[$term getName] eq "CLK"} {
          [$inst findITerm CLK] connect [lindex $clock_nets [expr {$k % [llength $clock_nets]}]]
        } else {
          [$inst findITerm [$term getName]] connect $low
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr spare_count
    } else {
      $inst setDoNotTouch 1
    }
    set column [expr {$index % $per_row}]
    set line [expr {$index / $per_row}]
    set width [[$inst getMaster] getWidth]
    set left [expr {$shape eq "column" ? $x - $width / 2 : $x + round(($column - $per_row / 2.0) * 0.5 * $units)}]
    $inst setLocation $left [expr {$y + round(($line - ($lines - 1) / 2.0) * $row_height)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  $low setDoNotTouch 1
  incr cluster
}
global_connect
puts "spare cells: $spare_count in $cluster clusters"
