# ============================================================================
# 7_1_eco.tcl
# Metal-only functional change from spare gates
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]
source $flow_dir/$level.tcl
source $flow_dir/clocked.tcl
source $flow_dir/${level}_eco.tcl

set start_db  $::env(ECO_START)
set reference $::env(ECO_REFERENCE)
set python    [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set eco_dir   $results_dir/eco
file mkdir $eco_dir

# The start database is read from its own folder; results go to this one.
set start_spef [file rootname $start_db].spef
set results_dir [file dirname $start_db]
load_clocked_stage [file rootname [file tail $start_db]] none
set results_dir $::env(RESULTS_DIR)
read_spef $start_spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rewire points
# ----------------------------------------------------------------------------
# The cones of the start netlist are compared with a synthesis of the new
# RTL by bit-parallel random simulation. The nets of the old logic whose
# loads, fed from the patch instead, bring every changed endpoint to the
# new function and leave all others alone, are the rewire points.
write_verilog $eco_dir/start.v

set patch [open $eco_dir/patch.txt w]
foreach input $eco_inputs {
    lassign $input signal register pin
    puts $patch "input $signal $register $pin"
}
foreach gate $eco_gates {
    lassign $gate signal master pins
    set words {}
    foreach {pin input} $pins { lappend words $pin=$input }
    puts $patch "gate $signal $master [join $words]"
}
foreach output $eco_outputs { puts $patch "output $output" }
foreach {signal value} $eco_case { puts $patch "case $signal $value" }
close $patch

set liberty_args {}
foreach lib [concat [corner_libraries SS] $block_libs] { lappend liberty_args --liberty $lib }
set hold_args {}
foreach port $held_ports { lappend hold_args --hold $port=0 }
puts [exec $python $flow_dir/eco_cones.py --netlist $eco_dir/start.v --reference $reference \
    {*}$liberty_args {*}$hold_args --ignore scan_out --patch $eco_dir/patch.txt --plan $eco_dir/plan.txt 2>@1]

set plan_inputs  [dict create]
set plan_gates   {}
set plan_drivers {}
set plan_loads   {}
set endpoints    {}
set plan [open $eco_dir/plan.txt]
foreach line [split [read $plan] \n] {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        input    { dict set plan_inputs [lindex $words 1] [lindex $words 2] }
        gate     { lappend plan_gates [lrange $words 1 end] }
        driver   { lappend plan_drivers [lrange $words 1 end] }
        load     { lappend plan_loads [lrange $words 1 end] }
        endpoint { lappend endpoints [lrange $words 1 end] }
        ""       { }
        default  { error "plan line not understood: $line" }
    }
}
close $plan

# The plan names cells and nets as the netlist writes them, without the
# escapes that the database keeps.
set inst_by_name [dict create]
foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
    dict set net_by_name [string map {\\ {}} [$net getName]] $net
}
proc plan_inst {name} { return [dict get $::inst_by_name $name] }
proc plan_net {name} { return [dict get $::net_by_name $name] }

# ----------------------------------------------------------------------------
# Buffered copies of the patch inputs
# ----------------------------------------------------------------------------
# A scan flop drives its QN weakly, and at the top the patch's wire to a spare
# cluster broke the slew limit on two gid bits. With eco_buffered_inputs set,
# a patch input whose net already feeds a buffer of the repair reads that
# buffer's copy, which carries the same value, or else the copy behind a
# pair of the repair's inverters. Hold buffers are left out, since their
# delay would fall on the patch path.
proc inverted_copy {net} {
    if {$net eq ""} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match hold* [$inst getName]] ||
            ![regexp {^INV} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
        }
    }
    return ""
}

set copies 0
if {$eco_buffered_inputs} {
    dict for {signal net_name} $plan_inputs {
        set copy ""
        foreach iterm [[plan_net $net_name] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match hold* [$inst getName]] ||
                ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set copy [$output getNet] }
            }
            if {$copy ne ""} { break }
        }
        # Without a buffer, a pair of the repair's inverters carries the
        # same value: the second one's output is taken.
        if {$copy eq ""} {
            set copy [inverted_copy [inverted_copy [plan_net $net_name]]]
        }
        if {$copy ne ""} {
            dict set plan_inputs $signal [string map {\\ {}} [$copy getName]]
            incr copies
        }
    }
}
puts "7_1_eco inputs: $copies of [dict size $plan_inputs] read a buffered copy"

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
proc path_slack {delay scene through} {
    tee -variable text -quiet [list report_checks -path_delay $delay -scenes $scene -digits 1 {*}$through]
    if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        return $slack
    }
    return "-"
}

proc endpoint_pins {endpoints} {
    set pins {}
    foreach endpoint $endpoints {
        lassign $endpoint kind name
        if {$kind eq "reg"} {
            lappend pins [get_pins "[[plan_inst $name] getName]/D"]
        } elseif {$kind eq "port"} {
            lappend pins [get_ports -quiet $name]
        }
    }
    return $pins
}

proc changed_paths {stage through endpoints} {
    set to [endpoint_pins $endpoints]
    set file $::reports_dir/7_1_eco_paths.rpt
    set out [open $file a]
    set row [list $stage \
        [path_slack max slow [list -through $through]] [path_slack min fast [list -through $through]] \
        [path_slack max slow [list -to $to]] [path_slack min fast [list -to $to]]]
    puts $out [format "%-8s through the change: setup SS %s ps, hold FF %s ps; changed endpoints: setup SS %s ps, hold FF %s ps" {*}$row]
    close $out
    tee -file $file -append -quiet [list report_checks -path_delay max -scenes slow -through $through -fields {fanout capacitance slew} -digits 1]
    tee -file $file -append -quiet [list report_checks -path_delay min -scenes fast -through $through -fields {fanout capacitance slew} -digits 1]
    puts "7_1_eco paths: [format {%-8s %s %s %s %s} {*}$row]"
}

set old_through {}
foreach driver $plan_drivers {
    lappend old_through [get_nets [[plan_net [lindex $driver 0]] getName]]
}
foreach load $plan_loads {
    lassign $load net inst pin
    lappend old_through [get_pins "[[plan_inst $inst] getName]/$pin"]
}
set out [open $reports_dir/7_1_eco_paths.rpt w]
close $out
changed_paths before $old_through $endpoints

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
# A spare is free while its output is open and every input is held by a tie
# cell. Each patch gate takes the free spare of its master nearest to the
# weighted mean of what it connects: its inputs, the gates it feeds and,
# for an output, the loads it takes over. A signal weighs as many patch
# inputs as lie in its cone, so that wide cones stay short and the single
# control inputs take the long wires. Five passes let the places settle.
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_free {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} { continue }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
            continue
        }
        if {$net eq "NULL"} { return 0 }
        set held 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set held 1
            }
        }
        if {!$held} { return 0 }
        incr inputs
    }
    return [expr {$inputs > 0}]
}

proc weighted_mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach {point weight} $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set total [expr {$total + $weight}]
    }
    return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    if {[spare_free $inst]} {
        dict lappend free_spares [[$inst getMaster] getName] $inst
    }
}

# Fixed points: the drivers of the patch inputs and the loads taken over
set place [dict create]
set weight [dict create]
dict for {signal net_name} $plan_inputs {
    foreach iterm [[plan_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} { dict set place $signal [center_of [$iterm getInst]] }
    }
    dict set weight $signal 1
}
set output_loads [dict create]
foreach driver $plan_drivers {
    lassign $driver net_name inst pin output
    foreach iterm [[plan_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} { dict lappend output_loads $output [center_of [$iterm getInst]] 1 }
    }
}
foreach load $plan_loads {
    lassign $load net_name inst pin output
    dict lappend output_loads $output [center_of [plan_inst $inst]] 1
}

set consumers [dict create]
foreach gate $plan_gates {
    set pins [lassign $gate signal master]
    set total 0
    foreach pair $pins {
        lassign [split $pair =] pin input
        incr total [dict get $weight $input]
        dict lappend consumers $input $signal
    }
    dict set weight $signal $total
}

# Length of the longest path of wire from a patch input through the patch
# gates to the farthest load, in database units, with a hundredth of the
# total wire added so that ties go to the shorter patch
proc patch_cost {place} {
    set arrival [dict create]
    set total 0.0
    dict for {signal net_name} $::plan_inputs { dict set arrival $signal 0.0 }
    foreach gate $::plan_gates {
        set pins [lassign $gate signal master]
        lassign [dict get $place $signal] x y
        set latest 0.0
        foreach pair $pins {
            lassign [split $pair =] pin input
            lassign [dict get $place $input] input_x input_y
            set length [expr {abs($x - $input_x) + abs($y - $input_y)}]
            set total [expr {$total + $length}]
            set latest [expr {max($latest, [dict get $arrival $input] + $length)}]
        }
        dict set arrival $signal $latest
    }
    set longest 0.0
    dict for {signal loads} $::output_loads {
        lassign [dict get $place $signal] x y
        foreach {point weight} $loads {
            lassign $point load_x load_y
            set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
            set total [expr {$total + $length}]
            set longest [expr {max($longest, [dict get $arrival $signal] + $length)}]
        }
    }
    return [expr {$longest + 0.01 * $total}]
}

for {set pass 0} {$pass < 5} {incr pass} {
    set free $free_spares
    set spare_of [dict create]
    set chosen_rows {}
    set next_place $place
    foreach gate $plan_gates {
        set pins [lassign $gate signal master]
        set points {}
        foreach pair $pins {
            lassign [split $pair =] pin input
            lappend points [dict get $next_place $input] [dict get $weight $input]
        }
        if {$pass > 0 && [dict exists $consumers $signal]} {
            foreach consumer [dict get $consumers $signal] {
                lappend points [dict get $place $consumer] [dict get $weight $signal]
            }
        }
        if {[dict exists $output_loads $signal]} {
            lappend points [weighted_mean [dict get $output_loads $signal]] [dict get $weight $signal]
        }
        lassign [weighted_mean $points] target_x target_y

        if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
            error "no free spare $master for $signal"
        }
        set best ""
        set best_distance 0
        foreach inst [dict get $free $master] {
            lassign [center_of $inst] x y
            set distance [expr {hypot($x - $target_x, $y - $target_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
        dict set spare_of $signal $best
        dict set next_place $signal [center_of $best]
    }
    set place $next_place
    set cost [patch_cost $place]
    if {![info exists best_cost] || $cost < $best_cost} {
        set best_cost  $cost
        set best_spare $spare_of
        set best_place $place
    }
}
set spare_of $best_spare
set place    $best_place

# Local search: a gate moves to another free spare of its master, or swaps
# with a gate of the same master, while that shortens the longest wire path
# from a patch input to a load.
set used [dict create]
dict for {signal inst} $spare_of { dict set used $inst $signal }
set reach_dbu [ord::microns_to_dbu 60.0]
set improved 1
for {set round 0} {$improved && $round < 20} {incr round} {
    set improved 0
    foreach gate $plan_gates {
        set pins [lassign $gate signal master]
        lassign [dict get $place $signal] gate_x gate_y
        foreach inst [dict get $free_spares $master] {
            lassign [center_of $inst] x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > $reach_dbu} { continue }
            set trial $place
            set other ""
            if {[dict exists $used $inst]} {
                set other [dict get $used $inst]
                if {$other eq $signal} { continue }
                dict set trial $other [dict get $place $signal]
            }
            dict set trial $signal [list $x $y]
            set cost [patch_cost $trial]
            if {$cost < $best_cost - 1} {
                set best_cost $cost
                set previous [dict get $spare_of $signal]
                dict unset used $previous
                if {$other ne ""} {
                    dict set spare_of $other $previous
                    dict set used $previous $other
                }
                dict set spare_of $signal $inst
                dict set used $inst $signal
                set place $trial
                lassign [list $x $y] gate_x gate_y
                set improved 1
            }
        }
    }
}
puts [format "7_1_eco spares: longest wire path %.1f um" [expr {[ord::dbu_to_microns [expr {round($best_cost)}]] / 1.0}]]

set chosen_rows {}
foreach gate $plan_gates {
    set pins [lassign $gate signal master]
    set inst [dict get $spare_of $signal]
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    lassign [center_of $inst] x y
    lappend chosen_rows [list $signal $master [$inst getName] $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Spares and their tie nets are dont_touch. The flag is lifted for each
# connection and set again. The tie cells stay in place and keep holding
# the spares left over; their nets are rerouted without the pins taken.
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc move_iterm {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        touch $net
    }
    $inst setDoNotTouch $inst_held
}

# Outputs that take over a whole net drive that net; others get a new one
set signal_net [dict create]
dict for {signal net_name} $plan_inputs {
    dict set signal_net $signal [plan_net $net_name]
}
foreach driver $plan_drivers {
    lassign $driver net_name inst pin output
    move_iterm [[plan_inst $inst] findITerm $pin] NULL
    dict set signal_net $output [plan_net $net_name]
}

foreach gate $plan_gates {
    set pins [lassign $gate signal master]
    set inst [dict get $spare_of $signal]
    if {![dict exists $signal_net $signal]} {
        dict set signal_net $signal [odb::dbNet_create $block "eco_a1_$signal"]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            move_iterm $iterm [dict get $signal_net $signal]
        }
    }
    foreach pair $pins {
        lassign [split $pair =] pin input
        move_iterm [$inst findITerm $pin] [dict get $signal_net $input]
    }
}

foreach load $plan_loads {
    lassign $load net_name inst pin output
    move_iterm [[plan_inst $inst] findITerm $pin] [dict get $signal_net $output]
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Only the touched nets lose their wires; the rest stay as routed.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc            $reports_dir/7_1_eco_drc.rpt \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -droute_end_iter       $route_iterations \
    -verbose               1
set antennas [check_antennas -report_file $reports_dir/7_1_eco_antennas.rpt]
set wiring [check_wiring]
puts "7_1_eco antennas: $antennas nets, wiring faults: $wiring"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage 7_1_eco
write_def $results_dir/7_1_eco.def
write_verilog $results_dir/7_1_eco.v

set out [open $reports_dir/7_1_eco.rpt w]
puts $out [format "%-10s %-24s %-16s %-10s %9s %9s" signal master spare cluster x_um y_um]
foreach row $chosen_rows {
    puts $out [format "%-10s %-24s %-16s %-10s %9.2f %9.2f" {*}$row]
}
puts $out "\nrewired:"
foreach driver $plan_drivers { puts $out "  driver of [lindex $driver 0] ([lindex $driver 1]/[lindex $driver 2]) to [lindex $driver 3]" }
foreach load $plan_loads { puts $out "  [lindex $load 1]/[lindex $load 2] from [lindex $load 0] to [lindex $load 3]" }
puts $out "\nrerouted nets [dict size $touched]:"
foreach name [lsort -dictionary [dict keys $touched]] { puts $out "  $name" }
puts $out "\nantenna nets $antennas, wiring faults $wiring"
close $out

# ----------------------------------------------------------------------------
# Extraction and timing after
# ----------------------------------------------------------------------------
estimate_wires extracted
write_spef $results_dir/7_1_eco.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set new_through {}
foreach output $eco_outputs {
    if {[dict exists $signal_net $output]} {
        lappend new_through [get_nets [[dict get $signal_net $output] getName]]
    }
}
changed_paths after $new_through $endpoints
report_corners 7_1_eco
check_design
