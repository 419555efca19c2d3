# LAYOUT
# A session of its own, read from the patched DEF, in which only the changed nets are routed.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

# HELD WIRING
# Every other net's wiring becomes special wiring of the same shapes, which the router keeps
# as fixed metal and routes around. Power nets are special already.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held, nets to route: [dict size $changed]"

# ROUTE
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -congestion_report_file $::env(ECO_OUT).congestion.rpt
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
write_def $::env(ECO_OUT)
