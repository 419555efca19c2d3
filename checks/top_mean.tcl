# TOP'S MEAN IN FLAT TIMING
# The top's port budgets count from the mean clock arrival at the top's own registers, as at the
# top's sign-off, where each partition is a macro and holds no register of the mean. Linked flat,
# the partitions' registers would outnumber the top's three to one and move the mean and its
# reference register, so they are left out of it here.
if {[info commands ::clock_arrival::sinks] eq ""} {
  error "the sign-off helper has no register list to filter"
}
catch {rename ::clock_arrival::all_sinks {}}
rename ::clock_arrival::sinks ::clock_arrival::all_sinks
proc ::clock_arrival::sinks {clock} {
  set found {}
  dict for {corner pins} [::clock_arrival::all_sinks $clock] {
    dict for {pin time} $pins {
      if {![string match u_pipe* [get_full_name $pin]]} {
        dict set found $corner $pin $time
      }
    }
  }
  return $found
}
