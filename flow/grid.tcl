# POWER GRID
# The level's whole grid from its settings: rails, the straps given, and the macros' own straps
# and vias. The pdn stage builds it with the core straps; a level may build it again later with
# more straps, which then stand as if built in one step.
proc build_grid {straps} {
  global grid_pins grid_connects macro_connects macro_straps

  # SUPPLIES
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # CORE GRID
  # Rails on M1 and M2 under the rows, straps above them, and the supply pins on the top strap
  # layer. A strap may give a count after its offset, for straps over one part of the die.
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset count
    set options {}
    if {$count ne ""} {
      set options [list -number_of_straps $count]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$options
  }
  foreach connect $grid_connects {
    add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
  }

  # MACRO HOOKUP
  # Each kind of macro joins the straps that cross it from its own supply layer. Where a level
  # gives a kind straps of its own, they run over the macro alone and join the grid above.
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
  foreach master [lsort -unique $macro_masters] {
    foreach {pattern layers} $macro_connects {
      if {[string match $pattern $master]} {
        define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {0 0 0 0}
        foreach {strap_pattern strap} $macro_straps {
          if {[string match $strap_pattern $master]} {
            lassign $strap layer width spacing pitch offset
            add_pdn_stripe -grid $master -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
          }
        }
        foreach connect $layers {
          add_pdn_connect -grid $master -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
        }
        break
      }
    }
  }

  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
}
