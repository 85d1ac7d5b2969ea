# out_valid's output register cannot launch, to show that the Liberty model stops at its port-arc check
set_disable_timing -from CLK -to Q [get_cells {u_core/u_out_tx/out_valid$_DFF_PN0_}]
