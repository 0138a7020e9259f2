# ============================================================================
# clock_tree_report.tcl
# Clock insertion and skew at every register sink
# ============================================================================

set platform_dir   $::env(PLATFORM_DIR)
set results_dir    $::env(RESULTS_DIR)
set sdc_file       $::env(SDC_FILE)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit     $::env(SKEW_LIMIT)
set sram_clock_pin clk

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# The kit has a second, newer SIMPLE RVT file, so each group is read by date.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_def $results_dir/6_final.def
read_sdc $sdc_file
read_spef $results_dir/6_final.spef
set_propagated_clock [all_clocks]

# The derates are lifted, so every sink has a single arrival and the spread
# is the tree's own.
unset_timing_derate

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sinks [list sram [$inst getName]/$sram_clock_pin]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]] && ![string match spare_* [$inst getName]]} {
        lappend sinks [list flop [$inst getName]/CLK]
    }
}

proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

set arrivals [dict create flop {} sram {}]
set unclocked {}
set latest   {"" -1e9}
set earliest {"" 1e9}
foreach sink $sinks {
    lassign $sink kind name
    set arrival [rise_arrival [get_pins $name]]
    if {$arrival eq ""} {
        lappend unclocked $name
        continue
    }
    dict lappend arrivals $kind $arrival
    if {$arrival > [lindex $latest 1]}   { set latest   [list $name $arrival] }
    if {$arrival < [lindex $earliest 1]} { set earliest [list $name $arrival] }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-9s %7s %9s %9s %9s" kind sinks min max spread]
set every {}
foreach kind {flop sram} {
    set values [dict get $arrivals $kind]
    lappend every {*}$values
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-9s %7d %9.1f %9.1f %9.1f" $kind [llength $values] $low $high [expr {$high - $low}]]
}
set insertion [lindex $latest 1]
set skew      [expr {$insertion - [lindex $earliest 1]}]
puts [format "%-9s %7d %9.1f %9.1f %9.1f" all [llength $every] [lindex $earliest 1] $insertion $skew]
puts "latest sink   [lindex $latest 0]"
puts "earliest sink [lindex $earliest 0]"

set failures {}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks without a clock arrival (first [lindex $unclocked 0])"
}
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps above the limit of %.1f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps above the limit of %.1f ps" $skew $skew_limit]
}
set figures [format "insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f), %d sinks" \
    $insertion $insertion_limit $skew $skew_limit [llength $every]]
if {[llength $failures]} {
    foreach failure $failures { puts "clock_tree: $failure" }
    puts "clock_tree FAIL: $figures"
    exit 1
}
puts "clock_tree PASS: $figures"
exit 0
