# ==============================================================================
# synth.tcl
# Synthesis of kilmar_css with gatesyn
# ==============================================================================

source flow/settings.tcl

set netlist     $::env(SYNTH_NETLIST)
set reports     $::env(SYNTH_REPORTS)
set file_list   $::env(RTL_FILE_LIST)
set sdc_folder  $::env(SIGNOFF_HOME)
file mkdir $reports

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set sources {}
set includes {}
set list_folder [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes [string trimright $folder +]
        continue
    }
    if {![file exists $line] && [file exists [file join $list_folder $line]]} {
        set line [file join $list_folder $line]
    }
    lappend sources $line
}
close $handle

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set_thread_count $thread_count
read_lef $tech_lef

# The standard cells come first, since the first library sets the units.
foreach lib $slow_libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells
set_tie_cells -low $tie_low -high $tie_high

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep the names and polarity of the RTL, so that sign-off's
# register pairing and the equivalence check both hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top -parameter LANES=$lanes]
foreach folder $includes {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$sources
link_design $top
read_sdc -read_dir $sdc_folder $func_sdc

# An always-enabled gate would be dropped otherwise.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort medium
report_results                  > $reports/results.rpt
report_cell_usage               > $reports/cell_usage.rpt
report_checks -path_count 20    > $reports/checks.rpt
report_memories                 > $reports/memories.rpt
write_netlist $netlist
