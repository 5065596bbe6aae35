set kit $::env(FLOW_HOME)/platforms/asap7
set stack $::env(STACK_DIR)
set libs $::env(LIB_DIR)
set build $::env(FLOW_DIR)
set_thread_count 8
# the kit's libraries time some pins from an output, which the timer ignores
suppress_message STA 1212

# technology and cells
read_lef $stack/asap7_tech_m7.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

# corners
# the ss corner comes first, so its library sets the units.
define_corners ss ff
foreach corner {ss ff} {
    set suffix [string toupper $corner]
    foreach lib [lsort [glob $libs/asap7sc7p5t_*_SS_*.lib]] {
        set lib [string map [list _SS_ _${suffix}_] $lib]
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $libs/fakeram_256x128.lib
    read_liberty -corner $corner $libs/fakeram_256x64.lib
}

# cells kept out of repair, set once a design is loaded
proc set_repair_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFF* DHL* DLL*}
}

# free: ports whose case analysis is left out while the file is read, so that the port budgets' mean clock arrival is
# taken as sign-off takes it. with scan_en held at 1 the clock gates pass no edge in this timer, the gated registers
# drop out of the mean, and the shift passes read the input budgets 15 ps early at ff (run 11: 175.4 against 190.6 ps
# at cand_data[560]), which put hold buffers on functional input paths and cost their setup.
proc read_constraints {mode {free {}}} {
    # every object that the constraints name must exist
    set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    if {[llength $free]} {
        set ::free_case_ports $free
        rename ::set_case_analysis ::held_set_case_analysis
        proc ::set_case_analysis {value objects} {
            set kept {}
            foreach object $objects {
                if {[get_full_name $object] ni $::free_case_ports} {
                    lappend kept $object
                }
            }
            if {[llength $kept]} {
                ::held_set_case_analysis $value $kept
            }
        }
    }
    foreach lookup $lookups {
        rename ::$lookup ::loose_$lookup
        proc ::$lookup {args} [string map [list LOOKUP $lookup] {
            set found [::loose_LOOKUP {*}$args]
            if {![llength $found]} {
                error "constraints: LOOKUP $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc} message]
    foreach lookup $lookups {
        rename ::$lookup {}
        rename ::loose_$lookup ::$lookup
    }
    if {[llength $free]} {
        rename ::set_case_analysis {}
        rename ::held_set_case_analysis ::set_case_analysis
    }
    if {$failed} {
        error $message
    }
}

proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        error "constraints: check_setup is not clean"
    }
}

proc set_wire_estimates {} {
    source $::env(STACK_DIR)/setRC_m7.tcl
    # clock nets on m5, whose resistance is well below the platform's clock estimate
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layer M3
}

proc check_supplies {} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "supply: $unconnected unconnected supply pins"
    }
}

proc report_summary {path} {
    set channel [open $path w]
    foreach {label corner kind} {ss_setup ss max ff_hold ff min ss_hold ss min} {
        set worst [worst_slack -corner $corner -$kind]
        set total [total_negative_slack -corner $corner -$kind]
        puts $channel [format "%-9s wns %9.1f ps  tns %12.1f ps" $label $worst $total]
    }
    close $channel
    puts [exec cat $path]
}

# worst slew, capacitance and fanout against their limits, appended to a report under a label
proc report_electrical {path label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -digits 3
    set worst [string trim [sta::redirect_string_end]]
    set channel [open $path a]
    puts $channel "== $label"
    puts $channel [format "violations: slew %d, capacitance %d, fanout %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $channel $worst
    close $channel
}
