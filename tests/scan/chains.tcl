lassign $argv top package_file
set netlists [lrange $argv 2 end]

# NETLIST
# Flat gate-level modules as the layout writes them. Loads are kept only for the pins that a
# chain can pass: scan inputs, buffer and inverter inputs, lockup latch inputs, the partitions'
# scan inputs and assignments.
proc bits {module text} {
  global width
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    return [lmap part [split [string range $text 1 end-1] ,] {string trim $part}]
  }
  if {[info exists width($module,$text)]} {
    lassign $width($module,$text) msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set result {}
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend result "$text\[$bit\]"
    }
    return $result
  }
  return [list $text]
}

proc add_load {module net load} {
  global loads
  lappend loads($module,$net) $load
}

set modules {}
foreach netlist $netlists {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  regsub -all {//[^\n]*} $text {} text
  set module ""
  foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {[regsub {^endmodule\s*} $statement {} statement]} {
      set module ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> module]} {
      lappend modules $module
      set flops($module) {}
      set spares($module) {}
      set plain($module) {}
      set latches($module) {}
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$} $statement -> kind range msb lsb names]} {
      foreach name [lmap part [split $names ,] {string trim $part}] {
        if {$range ne ""} {
          set width($module,$name) [list $msb $lsb]
        }
        if {$kind eq "output" || $kind eq "input"} {
          foreach bit [bits $module $name] {
            set direction($module,$bit) $kind
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach target [bits $module $left] source [bits $module $right] {
        add_load $module $source [list assign $target]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst connections]} {
      continue
    }
    set cells($module,$inst) $cell
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(((?:[^()])*)\)} $connections] {
      set expression [string trim $expression]
      if {$expression eq ""} {
        continue
      }
      if {[info exists direction($cell,scan_in\[0\])]} {
        # A partition's bus pins, most significant bit first
        set pin_bits [bits $cell $pin]
        foreach pin_bit $pin_bits net [bits $module $expression] {
          set pins($module,$inst,$pin_bit) $net
          if {[string match scan_in* $pin_bit]} {
            add_load $module $net [list block $inst $pin_bit]
          }
        }
        continue
      }
      set net $expression
      set pins($module,$inst,$pin) $net
      if {$pin eq "SI" && [string match SDF* $cell]} {
        add_load $module $net [list flop $inst 0]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $cell]} {
        add_load $module $net [list buffer $inst 0]
      } elseif {$pin eq "A" && [string match INV* $cell]} {
        add_load $module $net [list buffer $inst 1]
      } elseif {$pin eq "D" && [string match DLL* $cell]} {
        add_load $module $net [list latch $inst 0]
      }
    }
    if {[string match SDF* $cell] && [string match spare_* $inst]} {
      lappend spares($module) $inst
    } elseif {[string match SDF* $cell]} {
      lappend flops($module) $inst
    } elseif {[regexp {^(DFF|DHL)} $cell]} {
      lappend plain($module) $inst
    } elseif {[string match DLL* $cell]} {
      lappend latches($module) $inst
    }
  }
}

if {[lsearch $modules $top] < 0} {
  puts "SCAN FAIL no module $top in $netlists"
  exit 1
}

# TRACE
# The scan loads of a net, through buffers, inverters and assignments, each with the inversion
# on its way: a scan flop, a partition's scan input or a scan output port.
proc scan_loads {module net inversion depth} {
  global loads pins direction lockup
  set result {}
  if {[info exists direction($module,$net)] && $direction($module,$net) eq "output" && [string match scan_out* $net]} {
    lappend result [list port $net $inversion]
  }
  if {$depth > 64 || ![info exists loads($module,$net)]} {
    return $result
  }
  foreach load $loads($module,$net) {
    switch [lindex $load 0] {
      flop {
        lappend result [list flop [lindex $load 1] $inversion]
      }
      block {
        lappend result [list block [lindex $load 1] [lindex $load 2] $inversion]
      }
      buffer {
        lassign $load kind inst invert
        if {[info exists pins($module,$inst,Y)]} {
          lappend result {*}[scan_loads $module $pins($module,$inst,Y) [expr {$inversion ^ $invert}] [expr {$depth + 1}]]
        }
      }
      assign {
        lappend result {*}[scan_loads $module [lindex $load 1] $inversion [expr {$depth + 1}]]
      }
      latch {
        set inst [lindex $load 1]
        set lockup($module,$inst) 1
        if {[info exists pins($module,$inst,Q)]} {
          lappend result {*}[scan_loads $module $pins($module,$inst,Q) $inversion [expr {$depth + 1}]]
        }
      }
    }
  }
  return $result
}

# One chain of a module from its scan input to the scan output that it reaches. The result is
# the output, the number of flops and whether the chain inverts, or an error.
proc trace {module chain} {
  global pins cells traced on_chain
  if {[info exists traced($module,$chain)]} {
    return $traced($module,$chain)
  }
  set net "scan_in\[$chain\]"
  set length 0
  set parity 0
  while 1 {
    set found [scan_loads $module $net 0 0]
    if {[llength $found] != 1} {
      error "$module chain $chain: [llength $found] scan loads on net $net after $length flops"
    }
    set load [lindex $found 0]
    set parity [expr {$parity ^ [lindex $load end]}]
    switch [lindex $load 0] {
      port {
        set result [list [lindex $load 1] $length $parity]
        break
      }
      flop {
        set inst [lindex $load 1]
        if {[info exists on_chain($module,$inst)]} {
          error "$module chain $chain: flop $inst again, first on chain $on_chain($module,$inst)"
        }
        set on_chain($module,$inst) $chain
        incr length
        set parity [expr {$parity ^ 1}]
        if {![info exists pins($module,$inst,QN)]} {
          error "$module chain $chain: flop $inst drives nothing"
        }
        set net $pins($module,$inst,QN)
      }
      block {
        lassign $load kind inst pin_bit
        regexp {\[(\d+)\]} $pin_bit -> inner
        if {[info exists on_chain($module,$inst,$inner)]} {
          error "$module chain $chain: $inst chain $inner again, first on chain $on_chain($module,$inst,$inner)"
        }
        set on_chain($module,$inst,$inner) $chain
        lassign [trace $cells($module,$inst) $inner] inner_end inner_length inner_parity
        if {$inner_end ne "scan_out\[$inner\]"} {
          error "$module chain $chain: $inst scan_in\[$inner\] reaches $inner_end"
        }
        incr length $inner_length
        set parity [expr {$parity ^ $inner_parity}]
        set net $pins($module,$inst,scan_out\[$inner\])
      }
    }
  }
  set traced($module,$chain) $result
  return $result
}

# CHAINS
set chains 0
while {[info exists direction($top,scan_in\[$chains\])]} {
  incr chains
}
set lengths {}
set inversions {}
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[catch {trace $top $chain} result]} {
    puts "SCAN FAIL $result"
    incr failures
    continue
  }
  lassign $result end length parity
  if {$end ne "scan_out\[$chain\]"} {
    puts "SCAN FAIL $top chain $chain: scan_in\[$chain\] reaches $end"
    incr failures
    continue
  }
  puts "scan chain $chain: $length flops, [expr {$parity ? "inverting" : "not inverting"}]"
  lappend lengths $length
  lappend inversions $parity
}

# COVERAGE
# Every flop is a scan flop and every latch a lockup latch on a chain. Every scan flop of every
# module is on exactly one chain, and so is every chain of every partition. Spare flops stay off
# the chains and are counted apart.
foreach module $modules {
  foreach inst $latches($module) {
    if {![info exists lockup($module,$inst)]} {
      lappend plain($module) $inst
    }
  }
  if {[llength $plain($module)]} {
    puts "SCAN FAIL $module: [llength $plain($module)] flops or latches without scan, first [lindex $plain($module) 0]"
    incr failures
  }
  set missing 0
  foreach inst $flops($module) {
    if {![info exists on_chain($module,$inst)]} {
      incr missing
    }
  }
  foreach name [array names cells $module,*] {
    set inst [string range $name [string length $module,] end]
    set cell $cells($name)
    for {set inner 0} {[info exists direction($cell,scan_in\[$inner\])]} {incr inner} {
      if {![info exists on_chain($module,$inst,$inner)]} {
        puts "SCAN FAIL $module: chain $inner of $inst on no chain"
        incr failures
      }
    }
  }
  if {[llength $flops($module)] == 0} {
    continue
  }
  puts "$module: [expr {[llength $flops($module)] - $missing}] of [llength $flops($module)] scan flops on the chains, [llength $spares($module)] spare flops off them"
  if {$missing} {
    puts "SCAN FAIL $module: $missing scan flops on no chain"
    incr failures
  }
}
if {$failures || $chains == 0} {
  exit 1
}

# PACKAGE
set stream [open $package_file w]
puts $stream "package dgm_scan_chains;"
puts $stream "  localparam int CHAINS = $chains;"
puts $stream "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $stream "  localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
puts $stream "endpackage"
close $stream
