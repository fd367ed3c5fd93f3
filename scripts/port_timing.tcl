# Kumasi-TSQ port timing windows

proc fail {message} {
    puts "port timing: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {PORT_CORNER RUN_DIR FLOW_SDC PNR_THREADS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(PORT_CORNER)
if {$corner ni {slow fast}} {
    fail "PORT_CORNER is $corner, not slow or fast"
}
set database $::env(RUN_DIR)/finish.odb

# Take the parasitics from PORT_SPEF_DIR where it names a sign-off run's extraction of this
# layout (SS.spef, FF.spef). The layout's own eco.spef comes from another extractor, and puts
# port paths up to about 12 ps away from sign-off's timing.
set spef_dir [expr {[info exists ::env(PORT_SPEF_DIR)] ? $::env(PORT_SPEF_DIR) : ""}]
if {$spef_dir eq ""} {
    set spef $::env(RUN_DIR)/eco.spef
} else {
    set spef $spef_dir/[dict get {slow SS.spef fast FF.spef} $corner]
}
foreach file [list $database $spef $::env(FLOW_SDC)] {
    if {![file exists $file]} {
        fail "there is no $file"
    }
}
set table_file $::env(RUN_DIR)/port_timing_$corner.tsv
set report_file $::env(RUN_DIR)/port_timing_$corner.rpt
file delete -force $table_file $report_file

source [file join [file dirname [info script]] .. flow corners.tcl]
puts "port timing: finish at the $corner corner"

# Load one corner in both modes. With both corners in one session, a generated clock would take
# the slow latency up to its divider at the fast corner too, and the windows would mix corners.
read_db $database
set libraries [corner_libraries $corner]
foreach file $libraries {
    read_liberty $file
}
foreach mode {func scan} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
set_mode func
set_wire_values

# Apply the timer settings that the make include hands over, which keep this timer in step with
# sign-off's
if {[info exists ::env(PORT_TIMER_HOOK)] && $::env(PORT_TIMER_HOOK) ne ""} {
    source $::env(PORT_TIMER_HOOK)
    puts "port timing: timer settings from $::env(PORT_TIMER_HOOK)"
}

set ::clock_tree_built 1
read_constraints
read_spef $spef
puts "port timing: parasitics from $spef"

# Refuse parasitics of another layout. Only drivers of nets without loads, such as unused SRAM
# outputs and carry outputs, go without them.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "$name drives a net that $spef leaves without parasitics"
    }
    incr bare
}
puts "port timing: every loaded net annotated, $bare drivers without loads left bare"

# Sort the ports into edges and buses. The south edge takes the ports that the constraints time
# against clk_core, rst_ring_n among them.
set edges {
    link {lnk_*}
    packet {pkt_*}
    ring {ring_*}
    south {div_sync rst_n rst_link_n rst_ring_n test_mode scan_en scan_in[*] scan_out[*]}
}
set clock_ports {clk_core clk_ring clk_link_out}
set bus_edge {}
set bus_direction {}
set bus_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set bus [regsub {\[[0-9]+\]$} $name {[*]}]
    set edge ""
    foreach {candidate patterns} $edges {
        foreach pattern $patterns {
            if {$bus eq $pattern || [string match $pattern $bus]} {
                set edge $candidate
            }
        }
        if {$edge ne ""} break
    }
    if {$edge eq ""} {
        fail "port $name belongs to no edge"
    }
    dict set bus_edge $bus $edge
    dict set bus_direction $bus [get_property $port direction]
    dict lappend bus_ports $bus $port
}
foreach edge [dict keys $edges] {
    set buses 0
    set ports 0
    dict for {bus owner} $bus_edge {
        if {$owner eq $edge} {
            incr buses
            incr ports [llength [dict get $bus_ports $bus]]
        }
    }
    puts "port timing: $edge edge, $buses buses of $ports ports"
}

# Read the launching edge, the slack, the external delay, the clock arrival that the delay
# counts from and the block pin that the clock enters by, out of the timer's report of one path.
# The report is kept beside the table.
set number {(-?[0-9]+\.[0-9]+)}
proc read_report {command} {
    global number report
    with_output_to_variable text $command
    puts $report $text
    set lines [split $text \n]
    if {![regexp -line "^\\s*\\S+\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $text -> launch]} {
        fail "no launching edge in the report of [lrange $command 0 2]"
    }
    if {![regexp -line "$number\\s+slack \\(" $text -> slack]} {
        fail "no slack in the report of [lrange $command 0 2]"
    }
    if {![regexp -line "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+) \\(in\\)" $text -> step time root]} {
        fail "no clock pin in the report of [lrange $command 0 2]"
    }
    set index [lsearch -regexp $lines {(input|output) external delay}]
    if {$index < 0 || ![regexp "^\\s*$number\\s+$number" [lindex $lines $index] -> delay]} {
        fail "no external delay in the report of [lrange $command 0 2]"
    }

    # Walk back from the external delay past uncertainty and pessimism
    set reference ""
    for {set line [expr {$index - 1}]} {$line >= 0} {incr line -1} {
        set entry [lindex $lines $line]
        if {[regexp {clock uncertainty|reconvergence pessimism} $entry]} continue
        if {[regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+)" $entry -> step time pin]} {
            set reference $pin
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock (network delay|source latency|\\S+ \\()" $entry -> step time]} {
            set reference source
        } else {
            continue
        }
        break
    }
    if {$reference eq ""} {
        fail "no reference arrival in the report of [lrange $command 0 2]"
    }
    return [list $launch $slack $delay $reference $time $root]
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Early and late arrival of a clock's rising edge, each the mean over the clock's flip-flops.
# SRAMs, clock gates and dividers are left out, as the constraints' mean-arrival helper leaves
# them out, so the midpoint of the two is the mean arrival that the budgets count from.
proc tree_latency {mode name} {
    global corner
    set_mode $mode
    set clock [get_clocks $name]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set head "($name ^) r "
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -scene ${mode}_$corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f first last] != 2} continue
        lappend early [expr {$first - $rise}]
        lappend late [expr {$last - $rise}]
    }
    set_mode func
    set count [llength $early]
    if {!$count} {
        fail "no flip-flop of $name in $mode reports an arrival"
    }
    return [list $count [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}]]
}

# Figure of one path as the window counts it. Budgets against a clock at its own block pin keep
# that pin's arrival, less the pessimism of the clock path it shares with the register, as the
# reference. Budgets against a register's arrival are counted from the clock pin instead, so
# an input's figure moves by that arrival and an output's is its own arrival.
proc path_figure {end kind direction check limit launch offset} {
    if {$check eq "setup"} {
        set uncertainty [expr {[$end target_clk_arrival] + [$end check_crpr] - [$end margin] - [$end data_required_time]}]
    } else {
        set uncertainty [expr {[$end data_required_time] - [$end target_clk_arrival] - [$end check_crpr] - [$end margin]}]
    }
    set spare [ps [expr {[$end slack] + $uncertainty}]]
    if {$kind eq "pin" || $direction eq "input"} {
        if {$check eq "setup" || $direction eq "input"} {
            set figure [expr {$limit - $spare}]
        } else {
            set figure [expr {$limit + $spare}]
        }
        if {$kind eq "register"} {
            set figure [expr {$check eq "setup" ? $figure - $offset : $figure + $offset}]
        }
    } else {
        set figure [expr {[ps [$end data_arrival_time]] - $launch}]
    }
    return [list $figure [ps $uncertainty]]
}

# The larger of two figures is the worse, but for the earliest change of an output
proc worse {direction check figure other} {
    if {$direction eq "output" && $check eq "hold"} {
        return [expr {$figure < $other}]
    }
    return [expr {$figure > $other}]
}

# Time each bus in both modes, setup and hold. A row gives the worst bit, and a pin line the
# worst path of each port.
set table [open $table_file w]
set report [open $report_file w]
puts $table [join [list run $corner $database $spef $::env(FLOW_SDC) $scan_sdc] \t]
set rows 0
set pins 0
set latencies {}
foreach mode {func scan} {
    set scene ${mode}_$corner
    foreach bus [lsort [dict keys $bus_ports]] {
        set direction [dict get $bus_direction $bus]
        set ports [dict get $bus_ports $bus]
        set key [list [dict get $bus_edge $bus] $bus $direction [llength $ports] $mode $corner]
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $ports -path_delay $delay -scenes $scene \
                    -group_path_count 1000000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $ports -path_delay $delay -scenes $scene \
                    -group_path_count 1000000 -endpoint_path_count 1]
            }

            # Keep the port checks. A max-delay exception sets a bound, not a window.
            set timed {}
            set exceptions 0
            foreach end $ends {
                if {[$end is_path_delay]} {
                    incr exceptions
                    continue
                }
                if {[$end is_unconstrained] || !([$end is_output_delay] || [$end is_check])} continue
                lappend timed $end
            }
            if {![llength $timed]} {
                set status [expr {$exceptions ? "max_delay" : "no_path"}]
                puts $table [join [list row {*}$key $check $status {*}[lrepeat 11 -] $exceptions] \t]
                puts "port timing: $scene $check $bus not timed ($status)"
                incr rows
                continue
            }

            # Read the budget and its reference from the report of the path with the least
            # slack. Every bit of a bus shares them.
            set least [lindex $timed 0]
            foreach end $timed {
                if {[$end slack] < [$least slack]} {
                    set least $end
                }
            }
            set options [list -path_delay $delay -scenes $scene -format full_clock_expanded -digits 4 -no_line_splits]
            set start [get_property $least startpoint]
            set finish [get_property $least endpoint]
            if {$direction eq "input"} {
                set clock [get_property $least startpoint_clock]
                lassign [read_report [list report_checks -from $start -to $finish {*}$options]] \
                    launch slack external reference time root
                set offset [expr {$time - $launch}]
            } else {
                set clock [get_property $least endpoint_clock]
                lassign [read_report [list report_checks -to $finish {*}$options]] \
                    launch slack external reference time root
                set external [expr {0.0 - $external}]
                set offset [expr {$time - [ps [$least target_clk_time]]}]
                if {abs($time - [ps [$least target_clk_arrival]]) > 0.01} {
                    fail "$scene $check $bus: the report's reference arrival $time ps is not the timer's"
                }
            }
            if {abs($slack - [ps [$least slack]]) > 0.01} {
                fail "$scene $check $bus: the report shows another path (slack $slack ps)"
            }
            set source [get_full_name [get_property $clock sources]]
            if {$reference in [list source $source]} {
                set kind pin
                set reference $source
                set anchor $source
            } else {
                set kind register
                set anchor $root
                if {![dict exists $latencies $mode [get_name $clock]]} {
                    dict set latencies $mode [get_name $clock] [list $root {*}[tree_latency $mode [get_name $clock]]]
                }
            }
            set cycle [ps [$clock period]]
            if {$check eq "setup"} {
                set limit [expr {$cycle - $external}]
            } elseif {$direction eq "input"} {
                set limit $external
            } else {
                set limit [expr {0.0 - $external}]
            }

            # Worst path of each port and of the bus
            set worst ""
            set port_worst {}
            foreach end $timed {
                lassign [path_figure $end $kind $direction $check $limit $launch $offset] figure uncertainty
                if {$direction eq "input"} {
                    set port [get_full_name [get_property $end startpoint]]
                    set other [get_full_name [get_property $end endpoint]]
                } else {
                    set port [get_full_name [get_property $end endpoint]]
                    set other [get_full_name [get_property $end startpoint]]
                }
                set entry [list $figure $uncertainty [ps [$end slack]] $port $other]
                if {![dict exists $port_worst $port] || [worse $direction $check $figure [lindex [dict get $port_worst $port] 0]]} {
                    dict set port_worst $port $entry
                }
                if {$worst eq "" || [worse $direction $check $figure [lindex $worst 0]]} {
                    set worst $entry
                }
            }
            lassign $worst figure uncertainty path_slack port other
            foreach name [lsort -dictionary [dict keys $port_worst]] {
                lassign [dict get $port_worst $name] pin_figure pin_uncertainty pin_slack pin_port pin_other
                puts $table [join [list pin $mode $corner $check $pin_port $pin_other [format %.3f $pin_figure] \
                    [format %.3f $pin_slack] [format %.3f $pin_uncertainty]] \t]
                incr pins
            }
            puts $table [join [list row {*}$key $check timed [format %.3f $figure] [format %.3f $external] \
                [format %.3f $cycle] [format %.3f $uncertainty] [get_name $clock] $anchor $reference \
                [format %.3f $offset] [format %.3f $path_slack] $port $other [llength $timed]] \t]
            puts [format "port timing: %s %s %s %.1f ps from %s, slack %.1f ps over %d paths" \
                $scene $check $bus $figure $anchor $path_slack [llength $timed]]
            incr rows
        }
    }
}

# Mean arrival of each clock that a budget counts from
dict for {mode clocks} $latencies {
    dict for {name latency} $clocks {
        lassign $latency root count early late
        puts $table [join [list latency $mode $corner $name $root $count [format %.3f $early] [format %.3f $late]] \t]
        puts [format "port timing: %s %s mean arrival %.1f ps after %s (early %.1f ps, late %.1f ps, %d flip-flops)" \
            $mode $name [expr {($early + $late) / 2}] $root $early $late $count]
    }
}
puts $table [join [list end $rows $pins] \t]
close $table
close $report
puts "port timing: $rows rows and $pins pins written to $table_file"
