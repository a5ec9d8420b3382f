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

# The layout's list bars the gate cell, which synthesis alone may place.
set clock_gate_cell sg13g2_slgcp_1
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $clock_gate_cell]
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
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# SYNTH_CLOCK_GATES=0 builds the netlist without inferred gates, for the
# count of cells before gating.
set gating [expr {![info exists ::env(SYNTH_CLOCK_GATES)] || $::env(SYNTH_CLOCK_GATES)}]

set ungated {}
foreach list_file [lsort [glob -nocomplain flow/clock_gating*.txt]] {
    set handle [open $list_file]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*([^#\s]+)} $line -> pattern]} continue
        if {[llength [get_cells -quiet $pattern*]] == 0} {
            error "$list_file: $pattern names no register"
        }
        lappend ungated $pattern
    }
    close $handle
}
if {[llength $ungated] == 0} {
    error "no list of ungated registers in flow/clock_gating*.txt"
}

# Under a weight of power an enable of more than -max_bits keeps one gate,
# with a tree behind it in the layout. Without it gatesyn splits each enable
# into even sets of at most 8 (the fan-out limit), leaving gates of 4 to 7.
set build_options {-effort medium}
if {$gating} {
    read_sdc tools/synth_enables.sdc
    set_clock_gating -cells $clock_gate_cell -min_bits 8 -max_bits 32 -free_trees \
        -not_behind_gates -except $ungated
    lappend build_options -power 1
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize {*}$build_options
report_results                  > $reports/results.rpt
report_cell_usage               > $reports/cell_usage.rpt
report_checks -path_count 20    > $reports/checks.rpt
report_memories                 > $reports/memories.rpt
write_register_record -flat $reports/registers_numbered.tsv
write_netlist $reports/netlist_numbered.v

# ------------------------------------------------------------------------------
# Gate names and test enables
# ------------------------------------------------------------------------------
# gatesyn numbers its gates (clockgate$_N) and ties their test enables low.
# Each gate is renamed after the largest register bank behind it, as
# BANK_clock_gate_K, and its test enable is driven by scan_mode as in
# css_clock_gate, so that shift reaches the registers behind it.
set handle [open $reports/registers_numbered.tsv]
set record [read $handle]
close $handle

set banks {}
foreach line [split $record \n] {
    set fields [split $line \t]
    if {![regexp {behind the clock gate (clockgate\$_\d+)} [lindex $fields 5] -> gate]} continue
    regsub {\[\d+\]$} [lindex $fields 0] "" bank
    set count 1
    if {[dict exists $banks $gate $bank]} {
        set count [expr {[dict get $banks $gate $bank] + 1}]
    }
    dict set banks $gate $bank $count
}

set renames {}
set used {}
foreach gate [lsort -dictionary [dict keys $banks]] {
    set counts [dict get $banks $gate]
    set bank [lindex [lsort -dictionary [dict keys $counts]] 0]
    dict for {name count} $counts {
        if {$count > [dict get $counts $bank]} {
            set bank $name
        }
    }
    set index [expr {[dict exists $used $bank] ? [dict get $used $bank] : 0}]
    dict set used $bank [expr {$index + 1}]
    dict set renames $gate "${bank}_clock_gate_$index"
}

set handle [open $reports/netlist_numbered.v]
set text [read $handle]
close $handle
set lines {}
set inferred ""
foreach line [split $text \n] {
    if {[regexp "^(\\s*$clock_gate_cell )(clockgate\\\$_\\d+) \\($" $line -> head gate]} {
        if {![dict exists $renames $gate]} {
            error "clock gate $gate drives no register of the record"
        }
        set inferred $gate
        set line "$head\\[dict get $renames $gate]  ("
    } elseif {$inferred ne "" && [regexp {^(\s*)\.SCE\(} $line -> indent]} {
        set line "$indent.SCE(scan_mode)"
        set inferred ""
    }
    lappend lines $line
}
if {[string first "clockgate\$_" [join $lines \n]] >= 0} {
    error "a clock gate of the netlist was not renamed"
}
set handle [open $netlist w]
puts -nonewline $handle [join $lines \n]
close $handle

set handle [open $reports/registers.tsv w]
puts -nonewline $handle [string map [concat {*}[lmap {gate name} $renames {list "$gate\n" "$name\n" "$gate\t" "$name\t"}]] $record]
close $handle
