# SPARE CELLS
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
# A grid point that falls on a macro, its halo or a placement blockage moves sideways to the
# nearest free place in a row, and a point that lands beside one already taken is dropped. A
# region may ask for its clusters as one column of cells, one a row, where a strip is too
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

# FLOP CLOCKS
# A clock is named by its port or by the output pin of its gate or root mux.
set clock_nets {}
foreach clock $spare_clocks {
  if {[string first / $clock] >= 0} {
    lassign [split $clock /] clock_inst clock_pin
    lappend clock_nets [[[$block findInst $clock_inst] findITerm $clock_pin] getNet]
  } else {
    lappend clock_nets [[$block findBTerm $clock] getNet]
  }
}

set flop_master ""
foreach {master_name count} $spare_mix {
  if {[[$db findMaster $master_name] isSequential]} {
    set flop_master $master_name
    set flop_count $count
  }
}

# Without a reach in the settings, the k-th flop of a cluster takes the k-th clock.
set point_clocks {}
foreach point $points {
  set clocks {}
  for {set k 0} {$k < $flop_count} {incr k} {
    lappend clocks [expr {$k % [llength $clock_nets]}]
  }
  lappend point_clocks $clocks
}

# With a reach, each clock takes flops at the grid points nearest its registers, the clocks with
# fewer registers first, since fewer points can serve them. A point at a time, the one within
# reach of the most registers of that clock that no point covers yet is taken. A point holds at
# most two flops, or three where a clock's registers have no other point left within reach, as
# a lone register among those of other clocks can. A second flop takes the place of a cell of
# the master that the settings name to yield, so that the cluster keeps its size, and a third is
# added, so that the cluster keeps a cell of every master. A point that no clock takes gets its
# flop on the clock with the most registers within reach, or else on the clock with the most
# registers. Registers in the crowded channels can move several microns after this stage, and
# such a flop gives them a second spare of their clock within reach. Global placement leaves some
# registers on a partition or its halo, from where legalization moves them into the rows of the
# nearest channel, so they are counted at the nearest free place.
if {[info exists spare_flop_reach]} {
  set reach [expr {round($spare_flop_reach * $units)}]
  array unset registers
  set moved 0
  for {set clock 0} {$clock < [llength $clock_nets]} {incr clock} {
    set registers($clock) {}
  }
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $pin eq "NULL"} {
      continue
    }
    set index [lsearch -exact $clock_nets [$pin getNet]]
    if {$index < 0} {
      continue
    }
    set box [$inst getBBox]
    set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach keepout $keepouts {
      if {[inside {*}$position $keepout]} {
        set legal [nearest_free {*}$position]
        if {$legal ne ""} {
          set position $legal
          incr moved
        }
        break
      }
    }
    lappend registers($index) $position
  }
  puts "spare flops: $moved registers on a macro or its halo counted at the nearest free place"
  set by_size {}
  for {set clock 0} {$clock < [llength $clock_nets]} {incr clock} {
    lappend by_size [list $clock [llength $registers($clock)]]
  }
  set by_size [lmap entry [lsort -integer -index 1 $by_size] {lindex $entry 0}]

  set point_clocks [lrepeat [llength $points] {}]
  set in_reach_count [lrepeat [llength $clock_nets] {}]
  foreach clock $by_size {
    set positions $registers($clock)
    set in_reach {}
    foreach point $points {
      lassign $point x y
      set near {}
      set index 0
      foreach position $positions {
        if {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y) <= $reach} {
          lappend near $index
        }
        incr index
      }
      lappend in_reach $near
    }
    lset in_reach_count $clock [lmap near $in_reach {llength $near}]

    array unset covered
    set left [llength $positions]
    set point_flops 2
    while {$left > 0} {
      set best -1
      set best_gain 0
      set index 0
      foreach near $in_reach clocks $point_clocks {
        if {$clock ni $clocks && [llength $clocks] < $point_flops} {
          set gain 0
          foreach register $near {
            if {![info exists covered($register)]} {
              incr gain
            }
          }
          if {$gain > $best_gain} {
            set best $index
            set best_gain $gain
          }
        }
        incr index
      }
      if {$best < 0 && $point_flops == 2} {
        set point_flops 3
        continue
      }
      if {$best < 0} {
        puts "spare flops: $left registers of [lindex $spare_clocks $clock] lie beyond $spare_flop_reach um of every free grid point"
        break
      }
      lset point_clocks $best [concat [lindex $point_clocks $best] $clock]
      foreach register [lindex $in_reach $best] {
        if {![info exists covered($register)]} {
          set covered($register) 1
          incr left -1
        }
      }
    }
  }

  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[llength [lindex $point_clocks $index]] > 0} {
      continue
    }
    set best [lindex $by_size end]
    foreach clock $by_size {
      if {[lindex $in_reach_count $clock $index] > [lindex $in_reach_count $best $index]} {
        set best $clock
      }
    }
    lset point_clocks $index $best
  }
  for {set clock 0} {$clock < [llength $clock_nets]} {incr clock} {
    set taken [llength [lsearch -all -exact [concat {*}$point_clocks] $clock]]
    puts "spare flops on [lindex $spare_clocks $clock]: $taken for [llength $registers($clock)] registers"
  }
}

# CLUSTERS
# The cells of a cluster stand in four rows about its point, and detailed placement legalizes
# them with the rest. Every input is tied low through the cluster's own tie cell and every output
# is left open. The gates and ties are kept from optimization, but the flops stay free, because
# the tree builder must hang them on their clock. Their scan pins are tied too, so they stay off
# the chains.
set tie_master [$db findMaster $spare_tie]
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
    set tie_pin [$term getName]
  }
}
set row_height [expr {round(0.27 * $units)}]
set cluster 0
set spare_count 0
foreach point $points clocks $point_clocks {
  lassign $point x y shape
  set cells {}
  foreach {master_name count} $spare_mix {
    if {$master_name eq $flop_master} {
      set count [llength $clocks]
    } elseif {[info exists spare_flop_yields] && $master_name eq $spare_flop_yields} {
      set count [expr {$count - (min([llength $clocks], $flop_count + 1) - $flop_count)}]
    }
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
          [$inst findITerm CLK] connect [lindex $clock_nets [lindex $clocks $k]]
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
