# MISSES
# What the ECO round repairs: setup or hold below zero at any corner, and slew or load over its limit.
proc timing_misses {} {
  set misses {}
  if {[worst_slack -max] < 0} { lappend misses setup }
  if {[worst_slack -min] < 0} { lappend misses hold }
  if {[sta::max_slew_violation_count] > 0} { lappend misses slew }
  if {[sta::max_capacitance_violation_count] > 0} { lappend misses capacitance }
  return $misses
}

# CHANGED NETS
# A net's signature is the place of each of its pins. After a repair, every net whose signature changed
# or that is new loses its wire, so that the router draws it again from its new guide.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}
