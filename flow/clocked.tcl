# ============================================================================
# clocked.tcl
# Two-corner loading and clock reports behind the tree
# ============================================================================

# Kit Liberty of one corner, cells first for the time unit. The dates are
# named because the kit ships a second, newer SIMPLE RVT file at FF, whose
# cells would replace the delays of the first.
proc corner_libraries {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libs \
        $::platform_dir/lib/NLDM/fakeram_256x64.lib \
        $::platform_dir/lib/NLDM/fakeram_256x128.lib
    return $libs
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at FF in one session, so that hold repair
# sees the setup slack it spends. The SRAMs have one view, read into both.
# The constraints are read a second time once the wires are estimated,
# because their port budgets take the mean clock arrival from the tree.
proc load_clocked_stage {stage parasitics} {
    define_corners slow fast
    read_physical_libraries
    foreach {scene corner} {slow SS fast FF} {
        foreach lib [corner_libraries $corner] { read_liberty -corner $scene $lib }
    }
    foreach {scene lib} $::block_scene_libs { read_liberty -corner $scene $lib }
    read_db $::results_dir/$stage.odb

    set ::clock_tree_built 1
    read_constraints $::sdc_file
    set_propagated_clock [all_clocks]
    set_parasitic_model
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    if {$::keep_port_buffers} {
        set_opt_config -keep_port_buffers 1
    }
    estimate_wires $parasitics
    read_constraints $::sdc_file
    set_propagated_clock [all_clocks]
}

proc estimate_wires {parasitics} {
    switch $parasitics {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted      { extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing }
        none           { }
        default        { error "unknown parasitics '$parasitics'" }
    }
}

# ----------------------------------------------------------------------------
# Nets held by the modes
# ----------------------------------------------------------------------------
# Both modes hold the scan and test inputs by case analysis, so the repairs
# see their nets as constant. They leave those ports unbuffered, and may
# shrink or move the driver of the clock gates' SE net past its slew limit.
# The cases are lifted for one repair of limits and read again after it.
proc repair_held_nets {ports {buffer_ports 0}} {
    unset_case_analysis [get_ports $ports]
    if {$buffer_ports} {
        buffer_ports -inputs -outputs
    }
    repair_design
    read_constraints $::sdc_file
    set_propagated_clock [all_clocks]
}

# The held nets' trees, from each port through buffers and inverters, are
# kept from the timing repairs that follow, which would otherwise size their
# drivers as constants. A limits repair after the timing repairs would undo
# them instead: it buffers again, for sharper edges, the nets that setup
# repair had just cleared of buffers (110 ps lost on the top's global routes).
proc held_trees {ports} {
    set nets {}
    set insts {}
    set queue {}
    foreach port $ports {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $port [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
            }
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[$net getName] in $nets} { continue }
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
            lappend insts [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return [list $nets $insts]
}

proc keep_held_trees {ports keep} {
    lassign [held_trees $ports] nets insts
    set command [expr {$keep ? "set_dont_touch" : "unset_dont_touch"}]
    if {[llength $nets]}  { $command [get_nets $nets] }
    if {[llength $insts]} { $command [get_cells $insts] }
    if {$keep} { puts "held trees: [llength $nets] nets and [llength $insts] buffers kept from repair" }
}

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------
# Latency of the rising edge at each flop, clock gate and SRAM clock pin,
# midway between early and late, read from the timer one pin at a time.
proc sink_latency {pin scene} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc report_clock_tree {stage} {
    set file $::reports_dir/${stage}_clock.rpt
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] && [matches_any $name $::sram_masters]} {
            lappend sinks [list sram [$inst getName]/$::sram_clock_pin]
        } elseif {[$master isBlock]} {
            lappend sinks [list block [$inst getName]/$::block_clock_pin]
        } elseif {[regexp {^(SDF|DFF|ICG)} $name] && ![string match spare_* [$inst getName]]} {
            lappend sinks [list [expr {[string match ICG* $name] ? "gate" : "flop"}] [$inst getName]/CLK]
        }
    }

    set out [open $file w]
    puts $out [format "%-6s %-6s %8s %8s %8s %8s %7s" corner kind sinks min max mean spread]
    set summary {}
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach scene $scenes {
        set by_kind [dict create]
        set all {}
        set pins {}
        foreach sink $sinks {
            lassign $sink kind pin
            set latency [sink_latency [get_pins $pin] $scene]
            if {$latency eq ""} { continue }
            dict lappend by_kind $kind $latency
            if {$kind in {flop sram}} { lappend all $latency }
            lappend pins [list $pin $kind $latency]
        }
        dict set by_kind registers $all
        foreach kind {flop sram gate block registers} {
            if {![dict exists $by_kind $kind]} { continue }
            set values [dict get $by_kind $kind]
            set low    [tcl::mathfunc::min {*}$values]
            set high   [tcl::mathfunc::max {*}$values]
            set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%-6s %-6s %8d %8.1f %8.1f %8.1f %7.1f" $scene $kind [llength $values] $low $high $mean [expr {$high - $low}]]
            if {$kind eq "registers"} {
                lappend summary [format "%s insertion %.1f to %.1f ps, spread %.1f ps" $scene $low $high [expr {$high - $low}]]
            }
        }
        dict set ::clock_sinks $scene $pins
    }
    # Sharpest edge that a sink receives, over all corners
    set worst_slew 0.0
    set worst_pin  ""
    foreach sink $sinks {
        set pin  [lindex $sink 1]
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $pin
        }
    }
    puts $out [format "\nslowest clock edge at a sink %.1f ps (%s)\n" $worst_slew $worst_pin]
    lappend summary [format "slowest sink edge %.1f ps" $worst_slew]
    close $out
    foreach scene $scenes {
        tee -file $file -append -quiet [list report_clock_skew -setup -scenes $scene -digits 1]
        tee -file $file -append -quiet [list report_clock_skew -hold -scenes $scene -digits 1]
        tee -file $file -append -quiet [list report_clock_latency -scenes $scene -digits 1]
    }

    set out [open $::reports_dir/${stage}_clock_sinks.rpt w]
    foreach scene $scenes {
        foreach entry [lsort -real -index 2 [dict get $::clock_sinks $scene]] {
            lassign $entry pin kind latency
            puts $out [format "%-5s %-5s %8.1f  %s" $scene $kind $latency $pin]
        }
    }
    close $out
    foreach line $summary { puts "$stage clock: $line" }
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
proc report_corners {stage} {
    set file $::reports_dir/${stage}_timing.rpt
    set setup [sta::worst_slack -max -scene slow]
    set tns   [sta::total_negative_slack -max -scene slow]
    set hold  [sta::worst_slack -min -scene fast]
    set hold_slow [sta::worst_slack -min -scene slow]
    set out [open $file w]
    puts $out [format "setup SS WNS %.1f ps, TNS %.1f ps" $setup $tns]
    puts $out [format "hold  FF WNS %.1f ps, SS WNS %.1f ps" $hold $hold_slow]
    close $out
    tee -file $file -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
    tee -file $file -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
    tee -file $file -append -quiet {report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1}
    tee -file $file -append -quiet {report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1}
    tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [format "%s timing: setup SS WNS %.1f ps, TNS %.1f ps; hold FF WNS %.1f ps" $stage $setup $tns $hold]
}
