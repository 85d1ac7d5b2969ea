# Clock drivers over the fanout limit
#
# Where a net's sinks lie within one buffer distance, the tree builder hangs
# every sink cluster on the root (32 on the link clock), above the cells'
# fanout limit of 8. Such loads are split here by place into groups of at
# most eight, each behind a buffer at its centre, so that every load of the
# net gains the same stage.

source [file join $::env(FLOW_DIR) fanout_tree.tcl]

set block [ord::get_db_block]
set fanout_limit 8

set split 0
set added 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] <= $fanout_limit + 1 } {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver == "NULL" || [llength $loads] <= $fanout_limit || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { ![sta::is_clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] } {
    continue
  }
  incr added [build_fanout_tree $net sg13g2_buf_16 $fanout_limit clock_split_$split CLOCK]
  incr split
}
utl::info FLW 520 "$split clock nets over the fanout limit split with $added buffers."
