# ==============================================================================
# grid.tcl
# Power grid: rails, straps and the macro grid
# ==============================================================================

source flow/common.tcl

load_views
read_db $::env(SCAN_DB)
set_thread_count $thread_count
run_hook grid

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal1 carries the block's supply pins; TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset
# The stacks from the rails up to TopMetal1 are one cut wide. Full-width
# stacks closed about eight vertical tracks in every gcell column that holds
# a strap, and beside the macros' west corners, where the routes from the
# west column turn, those columns overflowed in global routing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# Core Metal5 straps lie midway between a power and a ground rail. They join
# TopMetal1 alone, so the rails reach them only through the stacks at the
# TopMetal1 crossings, and those stacks land beside the straps, not under
# their vias. A Metal1 to Metal5 connection would put a via wall under the
# whole length of each strap and close Metal2 to Metal4 there. The straps
# form a grid of their own, since in the rails' grid the channel repair takes
# them for the rails' next layer and fails.
set first_row [lindex [[block] getRows] 0]
set row_height [microns [[$first_row getSite] getHeight]]
set power_rail [expr {[microns [lindex [$first_row getOrigin] 1]] + ([$first_row getOrient] eq "R0" ? $row_height : 0.0)}]
set strap_m5_offset [expr {$power_rail - [microns [[[block] getCoreArea] yMin]] + (2 * $strap_m5_rails + 0.5) * $row_height}]

define_pdn_grid -name core_straps -voltage_domains CORE
add_pdn_stripe -grid core_straps -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset -starts_with POWER
add_pdn_connect -grid core_straps -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The SRAM supply pins stand upright on Metal4 under the Metal1 to Metal4
# blockage, so Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_outputs 2_3_grid
