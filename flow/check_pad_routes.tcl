# Route check of the pad nets: with every other signal net left out, the
# global router must find a path from each pad's core-side pin to its
# cells, past the core ring, on the signal layers.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]

# Pad nets
set pad_nets {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getName] != "pad" && $net != "NULL"
         && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0 } {
      lappend pad_nets $net
    }
  }
}

# Only the pad nets are routed: the others are marked special for this
# session, which the router skips. Nothing is written back.
foreach net [$block getNets] {
  if { [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0 && [lsearch -exact $pad_nets $net] < 0 } {
    $net setSpecial
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route

set unrouted {}
foreach net $pad_nets {
  if { [llength [$net getGuides]] == 0 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] } {
  utl::error FLW 821 "[llength $unrouted] pad nets have no route: [lrange $unrouted 0 4]."
}
utl::info FLW 822 "All [llength $pad_nets] pad nets route from their pads."
