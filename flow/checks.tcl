# ============================================================================
# checks.tcl
# Design checks that stop a stage on failure
# ============================================================================

# A constraint whose object list comes up empty is an error, not a warning.
proc read_constraints {sdc} {
    tee -variable sdc_log [list read_sdc $sdc]
    set misses [regexp -all -inline -line {^.*not found.*$} $sdc_log]
    if {[llength $misses] > 0} {
        foreach line $misses { puts "constraint matches nothing: $line" }
        error "[llength $misses] constraints in $sdc match nothing"
    }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Spare cells have tied clocks and inputs, so they are left out of the count.
proc check_constrained_endpoints {} {
    tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints}
    set faults {}
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match *unconstrained* $line] || [string match spare_* $line]} {
            continue
        }
        if {[string match {\[*} $line] || [string match {*Warning*} $line]} {
            continue
        }
        lappend faults $line
    }
    if {[llength $faults] > 0} {
        foreach pin [lrange $faults 0 19] { puts "unconstrained endpoint: $pin" }
        error "[llength $faults] unconstrained endpoints"
    }
    puts "check: every endpoint is constrained"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        set symmetric_x [[$inst getMaster] getSymmetryX]
        set symmetric_y [[$inst getMaster] getSymmetryY]
        switch [$inst getOrient] {
            R0      { }
            MX      { if {!$symmetric_x} { lappend faults "$name is mirrored in x without symmetry" } }
            MY      { if {!$symmetric_y} { lappend faults "$name is mirrored in y without symmetry" } }
            R180    { if {!($symmetric_x && $symmetric_y)} { lappend faults "$name is turned without symmetry" } }
            default { lappend faults "$name has orientation [$inst getOrient]" }
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        foreach fault $faults { puts "illegal macro: $fault" }
        error "[llength $faults] macro faults"
    }
    puts "check: [llength $macros] macros legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Before legalization the cells do not sit on the rails, so only the grid's
# own shapes are checked then.
proc check_supplies {legal} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[$mterm getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        foreach pin [lrange $open 0 19] { puts "unconnected supply: $pin" }
        error "[llength $open] supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "check: every supply pin is on the grid"
}

proc check_design {{legal 1}} {
    check_constrained_endpoints
    check_macros
    check_supplies $legal
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
proc report_setup {stage} {
    estimate_parasitics -placement
    set file $::reports_dir/${stage}_setup.rpt
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
        -digits 1 >> $file
    puts "$stage setup: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
}

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# Macros draw the power that the specification assigns to them, since their
# Liberty has no usable figure. The level is fed from its top straps.
proc report_ir_drop {stage} {
    set_pdnsim_net_voltage -net VDD -voltage $::supply_voltage
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::macro_power $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::macro_power $master]
        }
    }
    set file $::reports_dir/${stage}_ir_drop.rpt
    tee -file $file -quiet {report_power}
    foreach net {VDD VSS} {
        tee -file $file -append [list analyze_power_grid -net $net -source_type STRAPS]
    }
}
