# Cut resistance from the technology LEF
# The database holds the values that the platform's setRC.tcl gave the
# flow (2 ohm a cut on Via1 to Via4), while the kit's technology LEF gives
# 20 ohm, and sign-off's extraction takes the LEF's.
set stream [open $::env(TECH_LEF)]
set lef [read $stream]
close $stream
foreach {layer_block name body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1\n} $lef] {
  if { [regexp -line {^\s*TYPE\s+CUT\s*;} $body]
       && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms] } {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
    utl::info FLW 711 "Cut layer $name at $ohms ohm."
  }
}
