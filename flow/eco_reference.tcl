# ============================================================================
# eco_reference.tcl: where the port budgets' reference register sits
# ============================================================================

# The SDCs give port delays from the mean clock arrival at the registers,
# by a reference register that at_mean_arrival (the sign-off tool's SDC
# procedure) picks when the SDC is read: the register nearest the mean at
# every corner, under the parasitics loaded at that moment. The post-route
# stages read the SDC before their parasitics, so their reference register
# is the one nearest the mean without wires, and its arrival with the
# wires can lie off the mean. A register that lies later than the mean
# makes every input port's hold look better than it is against a
# reference that sits on the mean, by that amount.

# The reference register that at_mean_arrival picked for a clock, by name.
proc eco_reference_pin {clock} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "eco_reference_pin: [llength $names] reference registers recorded for $clock, expected 1"
  }
  return [string range [lindex $names 0] [string length $clock,] end]
}

# The amount in ps by which the reference register's arrival exceeds the
# registers' mean arrival, at the corner where it does so most; 0 where it
# never does. Each corner's figures are printed. Call it with the
# parasitics loaded.
proc eco_reference_late {clock} {
  set reference [eco_reference_pin $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "eco_reference_late: $clock has no propagated register latencies"
  }
  set late 0.0
  set found 0
  dict for {pin corners} $pins {
    if {[sta::get_full_name $pin] ne $reference} {
      continue
    }
    set found 1
    dict for {corner time} $corners {
      set off [expr {($time - [dict get $means $corner]) * 1e12}]
      puts [format "reference %s for %s at %s: %.2f ps, mean %.2f ps, %+.2f ps off the mean" \
              $reference $clock $corner [expr {$time * 1e12}] [expr {[dict get $means $corner] * 1e12}] $off]
      set late [expr {max($late, $off)}]
    }
  }
  if {!$found} {
    error "eco_reference_late: reference register $reference is not among ${clock}'s registers"
  }
  return $late
}
