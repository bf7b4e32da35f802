# frc_interp power grid

source flow/open.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the supply pins of the block. TopMetal2 is left
# to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(FRC_RAIL_WIDTH) -followpins
# Each Metal5 strap ends on a rail of its own net, nine rows from the strap
# of the other net. A strap closer to a rail of the other net blocks that
# rail's via stacks to TopMetal1, and pdngen then stops on unrepaired channels.
set rails_apart [expr {9 * 3.78 - $::env(FRC_METAL5_STRAP_WIDTH)}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(FRC_METAL5_STRAP_WIDTH) \
    -pitch $::env(FRC_STRAP_PITCH) -offset [expr {3.78 - $::env(FRC_METAL5_STRAP_WIDTH)}] -spacing $rails_apart
# The offset counts from the core edge, eight sites in from the die's.
set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(FRC_TOP_STRAP_WIDTH) \
    -pitch $::env(FRC_STRAP_PITCH) -offset [expr {$::env(FRC_STRAP_PITCH) / 4.0 - $core_left}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
# Metal5 straps cross the upright Metal4 supply pins of every SRAM. The pitch
# is below the height of each pin band, so that every band is crossed.
define_pdn_grid -name macros -macro -cells $::env(FRC_SRAM) -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid macros -layer Metal5 -width $::env(FRC_METAL5_STRAP_WIDTH) \
    -pitch $::env(FRC_MACRO_STRAP_PITCH) -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Keep the supply pins on TopMetal1
# pdngen also makes pins where the Metal1 rails and Metal5 straps meet the
# die edge, and the chip connects to the block on TopMetal1 alone.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept [odb::dbBPin_create $bterm]
    foreach bpin [$bterm getBPins] {
        if {$bpin eq $kept} {
            continue
        }
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "TopMetal1"} {
                odb::dbBox_create $kept $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    $kept setPlacementStatus FIRM
    puts "== $net pin: [llength [$kept getBoxes]] TopMetal1 shapes"
}

write_db $::env(FRC_OUTPUT)
