# Hold and removal from clk_core into clk_half, at the fast corner alone
#
# clk_half comes from a divider register inside the clk_core tree, so its
# registers are clocked about 0.8 ns after the clk_core registers that feed
# them (run 16, fast corner: release_q and word_q at 0.87 ns, the out_tx
# registers at 1.69 ns), and sign-off read -0.539 ns of hold and -0.114 ns
# of removal there. With two corners in one session the divided clock takes
# the slow corner's latency up to the divider at the fast corner too, so
# the ECO's own repair cannot judge these checks (flow/repair_modes.tcl
# leaves them out). This session loads the fast corner only, as sign-off
# does, and puts delay cells in front of the clk_half pins that miss.
#
# flow/eco.tcl writes the database (HALF_HOLD_DB) and the nets whose pins it
# changed (HALF_HOLD_NETS), runs this script in an openroad of its own, and
# then sources the journal (HALF_HOLD_JOURNAL): the same insert_buffer
# commands, so that both sessions hold the same netlist.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HALF_HOLD_DB)
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc [file join $::env(CAT_PROJECT_DIR) constraints func.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The routed wires where the ECO left them, estimates where it changed pins
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_fast.spef
set file [open $::env(HALF_HOLD_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set net [sta::find_net $name]
  if { $net ne "NULL" && $net ne "" } {
    est::estimate_parasitic_net $net
  }
}

set margin $::env(HALF_HOLD_MARGIN_NS)
set journal [open $::env(HALF_HOLD_JOURNAL) w]
puts $journal "# Written by flow/half_hold.tcl: delay cells for hold into clk_half"
set inserted 0
for { set round 1 } { $round <= 6 } { incr round } {
  set paths [find_timing_paths -path_delay min -from [get_clocks clk_core] \
    -to [get_clocks clk_half] -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }
  set worst 1e30
  set by_net [dict create]
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
    set pin [get_property $path endpoint]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend by_net $net [get_full_name $pin]
  }
  utl::info FLW 721 [format "clk_half hold, round %d: %d endpoints under %.3f ns, worst %.3f ns." \
    $round [llength $paths] $margin $worst]
  set index 0
  dict for {net pins} $by_net {
    set name half_hold_${round}_$index
    # Pin names hold brackets, which get_pins would read as a pattern
    set command "insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins\
      \[lmap pin [list $pins] {sta::find_pin \$pin}\] -buffer_name $name -net_name ${name}_net"
    set buffer [eval $command]
    puts $journal $command
    # The driver's net lost loads, so its extracted wire no longer holds
    foreach new [get_nets -of_objects [get_pins -of_objects $buffer]] {
      est::estimate_parasitic_net $new
    }
    incr index
    incr inserted
  }
}
close $journal

set paths [find_timing_paths -path_delay min -from [get_clocks clk_core] \
  -to [get_clocks clk_half] -group_path_count 1]
set worst [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
utl::info FLW 722 "clk_half hold: $inserted delay cells, worst hold into clk_half at fast $worst ns."
if { $worst ne "none" && $worst < 0 } {
  utl::warn FLW 723 "Hold into clk_half still misses at the fast corner after six rounds; sign-off judges it."
}
