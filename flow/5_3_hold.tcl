# ============================================================================
# 5_3_hold.tcl
# Hold repair on the routed database, timed on extracted wires
# ============================================================================
# The repairs before routing time hold on estimated wires. This stage times
# the routed layout on extracted parasitics at both corners and repairs what
# hold is still short of the margin, then legalizes and routes again only the
# nets of the new buffers and of any cell that legalization moved.

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
source $flow_dir/clocked.tcl
load_clocked_stage 5_2_route extracted

report_corners 5_3_before

set block [ord::get_db_block]

# Every instance's place before the repair
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# The repair runs only where hold at FF is short of the margin, since it
# also pads endpoints that meet hold narrowly, which a layout that meets the
# margin doesn't need.
global_route -start_incremental
set start_hold [sta::worst_slack -min -scene fast]
if {$start_hold < $route_hold_margin} {
    keep_held_trees $held_ports 1
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent {*}$routed_hold_repair_options
    keep_held_trees $held_ports 0
    detailed_placement
    check_placement -verbose
} else {
    puts [format "5_3_hold: hold at FF %.1f ps meets the margin of %.1f ps, no repair" $start_hold $route_hold_margin]
}

# Nets of new and moved instances lose their wires
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
        if {[dict get $places $name] eq [$inst getLocation]} { continue }
        incr moved
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts [format "5_3_hold: %d cells added, %d moved, %d nets routed again" $added $moved [dict size $touched]]

if {[dict size $touched] > 0} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -output_drc            $reports_dir/5_3_hold_drc.rpt \
        -bottom_routing_layer  $bottom_layer \
        -top_routing_layer     $top_layer \
        -droute_end_iter       $route_iterations \
        -verbose               1
}
set antennas [check_antennas -report_file $reports_dir/5_3_antennas.rpt]
set wiring [check_wiring]
puts "5_3_hold antennas: $antennas nets, wiring faults: $wiring"

estimate_wires extracted
report_corners 5_3_hold
report_cell_usage -verbose > $reports_dir/5_3_cell_usage.rpt

save_stage 5_3_hold
