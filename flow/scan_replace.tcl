# frc_interp scan flop replacement

source flow/open.tcl

# Replace every flop by its scan twin
# This must run before the power grid, because scan_replace crashes on this
# kit once the grid is built.
set_dft_config -max_chains [expr {$::env(FRC_CORE_CHAINS) + $::env(FRC_REG_CHAINS)}] -clock_mixing no_mix
scan_replace

# Connect the scan enables now and the scan inputs once placed
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        [$instance findITerm SCE] connect $scan_enable
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
puts "== $scan_flops scan flops, $plain_flops plain flops"
if {$plain_flops} {
    error "$plain_flops flops were not replaced"
}

write_db $::env(FRC_OUTPUT)
