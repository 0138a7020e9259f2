# ============================================================================
# flat_timing.tcl
# Timing across the hierarchy: the top with each slice as its own netlist
# ============================================================================
# One corner and one mode a session. The top's netlist and parasitics are
# read with the slice's netlist under each slice instance and the slice's
# parasitics by read_spef -path, so that paths into, out of and inside the
# slices are timed on their own cells and wires, not on the slice's timing
# view. In the functional mode at the slow corner the clock tree is also
# measured from the clock port to every register and SRAM clock pin of the
# block, slices included.
#
# Environment: PLATFORM_DIR, LIB_CORNER (SS, TT or FF), CORNER_NAME (the
# signoff corner's name: slow, typical or fast), MODE, SDC_FILE,
# TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, SLICE_PATTERN, REPORT,
# and for the clock tree INSERTION_LIMIT and SKEW_LIMIT (ps).

set platform_dir $::env(PLATFORM_DIR)
set lib_corner   $::env(LIB_CORNER)
set corner_name  $::env(CORNER_NAME)
set mode         $::env(MODE)
set report_file  $::env(REPORT)
file delete -force $report_file
set measure_tree [expr {$mode eq "func" && $lib_corner eq "SS"}]

foreach name {SDC_FILE TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        puts "flat_timing FAIL: $name $::env($name) does not exist"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# The cell Liberty sets the time unit (ps) and is read before the SRAMs (ns).
# The kit has a second, newer SIMPLE file at FF, so each group is read by
# the date of the set that the other corners use.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fhc_top

set slices {}
foreach cell [get_cells $::env(SLICE_PATTERN)] {
    lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
    puts "flat_timing FAIL: [llength $slices] slice instances match $::env(SLICE_PATTERN), not 4"
    exit 1
}
foreach slice $slices {
    if {[get_property [get_cells $slice] ref_name] ne "fhc_slice"} {
        puts "flat_timing FAIL: $slice is not linked to the slice's netlist"
        exit 1
    }
}

# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read once more after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every net of both levels must have its parasitics, or the timing is that
# of ideal wires. Outputs left open (spare gates, unused carries) drive no
# wire and are not counted.
tee -variable missing -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $missing -> listed names]} {
    puts "flat_timing FAIL: the parasitic annotation report could not be read"
    exit 1
}
set unannotated 0
set open_outputs 0
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0} {
        incr open_outputs
    } else {
        incr unannotated
    }
}
if {$unannotated + $open_outputs != $listed} {
    puts "flat_timing FAIL: $listed unannotated drivers reported, [expr {$unannotated + $open_outputs}] read"
    exit 1
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set tns   [sta::total_negative_slack -max]

set out [open $report_file w]
puts $out [format "flat timing, mode %s, corner %s (%s libraries)" $mode $corner_name $lib_corner]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; %d drivers of wires without parasitics, %d open outputs" \
    $setup $tns $hold $unannotated $open_outputs]
close $out
tee -file $report_file -append -quiet {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $report_file -append -quiet {report_checks -path_delay min -group_path_count 5 -format end}
tee -file $report_file -append -quiet {report_checks -path_delay max -fields {fanout capacitance slew} -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay min -fields {fanout capacitance slew} -digits 1}

set failures {}
if {$setup < 0} { lappend failures [format "setup WNS %.1f ps" $setup] }
if {$hold < 0}  { lappend failures [format "hold WNS %.1f ps" $hold] }
if {$unannotated > 0} { lappend failures "$unannotated drivers without parasitics" }
set figures [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner_name $setup $tns $hold]

# ----------------------------------------------------------------------------
# Clock tree, block-wide
# ----------------------------------------------------------------------------
# Late arrival of the rising edge at each sink without the derates, so that
# the spread is the tree's own. Spare flops are unclocked by design.
# A sink on another clock (the ring registers) gives "other".
proc rise_arrival {pin} {
    tee -variable text -quiet [list report_arrival -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return [expr {[regexp {\(\S+ \^\) r } $text] ? "other" : ""}]
    }
    if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

if {$measure_tree} {
    unset_timing_derate
    set sinks {}
    foreach cell [get_cells -hierarchical *] {
        set ref  [get_property $cell ref_name]
        set name [get_full_name $cell]
        if {[regexp {(^|/)spare_} $name]} { continue }
        if {[regexp {^(SDF|DFF)} $ref]} {
            set where [expr {[regexp {^u_slice\d+/} $name] ? "slice" : "top"}]
            lappend sinks [list $where $name/CLK]
        } elseif {[string match fakeram_* $ref]} {
            set where [expr {[regexp {^u_slice\d+/} $name] ? "slice" : "top"}]
            lappend sinks [list $where $name/clk]
        }
    }
    set arrivals [dict create top {} slice {}]
    set unclocked {}
    set other_clock 0
    set latest   {"" -1e9}
    set earliest {"" 1e9}
    foreach sink $sinks {
        lassign $sink where pin
        set arrival [rise_arrival [get_pins $pin]]
        if {$arrival eq "other"} {
            incr other_clock
            continue
        }
        if {$arrival eq ""} {
            lappend unclocked $pin
            continue
        }
        dict lappend arrivals $where $arrival
        if {$arrival > [lindex $latest 1]}   { set latest   [list $pin $arrival] }
        if {$arrival < [lindex $earliest 1]} { set earliest [list $pin $arrival] }
    }
    set out [open $report_file a]
    puts $out "\nclock tree of clk, late rising arrival without derates"
    puts $out [format "%-9s %7s %9s %9s %9s" sinks count min max spread]
    foreach where {top slice} {
        set values [dict get $arrivals $where]
        if {[llength $values] == 0} {
            lappend failures "no $where sinks found"
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $out [format "%-9s %7d %9.1f %9.1f %9.1f" $where [llength $values] $low $high [expr {$high - $low}]]
    }
    set insertion [lindex $latest 1]
    set skew      [expr {$insertion - [lindex $earliest 1]}]
    set counted   [expr {[llength $sinks] - [llength $unclocked] - $other_clock}]
    puts $out [format "%-9s %7d %9.1f %9.1f %9.1f" block $counted \
        [lindex $earliest 1] $insertion $skew]
    puts $out "$other_clock sinks on other clocks, not counted"
    puts $out "latest sink   [lindex $latest 0]"
    puts $out "earliest sink [lindex $earliest 0]"
    close $out
    if {[llength $unclocked]} {
        lappend failures "[llength $unclocked] sinks without a clock arrival (first [lindex $unclocked 0])"
    }
    if {$insertion > $::env(INSERTION_LIMIT)} {
        lappend failures [format "insertion %.1f ps above %s ps" $insertion $::env(INSERTION_LIMIT)]
    }
    if {$skew > $::env(SKEW_LIMIT)} {
        lappend failures [format "skew %.1f ps above %s ps" $skew $::env(SKEW_LIMIT)]
    }
    append figures [format "; clock insertion %.1f ps (limit %s), skew %.1f ps (limit %s) over %d sinks" \
        $insertion $::env(INSERTION_LIMIT) $skew $::env(SKEW_LIMIT) $counted]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set out [open $report_file a]
if {[llength $failures]} {
    foreach failure $failures { puts "flat_timing: $failure"; puts $out "flat_timing: $failure" }
    puts "flat_timing FAIL: $figures"
    puts $out "flat_timing FAIL: $figures"
    close $out
    exit 1
}
puts "flat_timing PASS: $figures"
puts $out "flat_timing PASS: $figures"
close $out
exit 0
