# Scan flops
# scan_replace crashes once the power grid exists, so the flops become
# sg13g2_sdfrbpq here, right after the floorplan.
scan_replace

# Scan enable and placeholder scan data
# The chains are stitched by placement later. Until then every scan flop
# takes its enable from the core's scan enable (the scan_en pad gated by
# test_mode) and shifts its own output, so the scan pins carry a load and a
# timed path instead of floating.
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_core/u_scan_enable_gate/u_cell] findITerm X] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  if { [$enable_pin getNet] == "NULL" } {
    $enable_pin connect $scan_enable
  }
  set data_pin [$inst findITerm SCD]
  set output [[$inst findITerm Q] getNet]
  if { [$data_pin getNet] == "NULL" && $output != "NULL" } {
    $data_pin connect $output
  }
  incr scan_flops
}
utl::info FLW 701 "$scan_flops scan flops, enabled from [$scan_enable getName]."
