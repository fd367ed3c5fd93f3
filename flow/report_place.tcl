# Kumasi-TSQ timing at placement

source [file join [file dirname [info script]] load.tcl]
open_stage place
estimate_parasitics -placement

# Fail on any port or endpoint that the constraints leave untimed. The source of a generated clock
# on an output port is listed too, and is no fault.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops \
    > $run_dir/place_check_setup.rpt
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set untimed {}
foreach line [split [read [set channel [open $run_dir/place_check_setup.rpt]]] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $sources} {
        lappend untimed $name
    }
}
close $channel
if {[llength $untimed]} {
    error "[llength $untimed] ports, pins or clocks are untimed, such as [lrange $untimed 0 4]"
}
puts "flow: no untimed endpoint, port or clock pin"

# The unit of a cell is the first instance of its name. Logic that synthesis made has flat names and
# counts for no unit.
proc units_of {names} {
    set units {}
    foreach name $names {
        if {[regexp {^(u_[^/]+)/} $name -> unit]} {
            lappend units $unit
        }
    }
    expr {[llength $units] ? [lsort -unique $units] : "top"}
}

# Collect the worst setup path to every endpoint, grouped by capturing clock
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set groups {}
set ranked {}
foreach end $ends {
    set clock [$end target_clk]
    set group [expr {[$end is_path_delay] ? "max_delay" : ($clock eq "NULL" ? "unclocked" : [get_name $clock])}]
    set slack [expr {[$end slack] * 1e12}]
    lappend ranked [list $slack $end]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create endpoints 0 failing 0 wns 1e30 tns 0.0]
    }
    dict with groups $group {
        incr endpoints
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
}

set report [open $run_dir/place_timing.rpt w]
puts $report [format "%-12s %9s %9s %11s %8s" group endpoints failing "wns_ps" "tns_ps"]
dict for {group figures} $groups {
    dict with figures {
        puts $report [format "%-12s %9d %9d %11.1f %8.1f" $group $endpoints $failing $wns $tns]
    }
}

# Summarize the ten worst paths by their ends and the units that their registers belong to
puts $report ""
puts $report [format "%-9s %-48s %-48s %s" slack_ps startpoint endpoint units]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    lassign $entry slack end
    set pins [lreverse [[$end path] pins]]
    while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} {
        set pins [lrange $pins 1 end]
    }
    set names [lmap pin $pins { get_full_name $pin }]
    set units [units_of $names]
    puts $report [format "%-9.1f %-48s %-48s %s" $slack [lindex $names 0] [lindex $names end] $units]
}
close $report
puts [read [set channel [open $run_dir/place_timing.rpt]]]
close $channel

# Write the setup paths by class
source [file join [file dirname [info script]] path_classes.tcl]
set channel [open $run_dir/place_timing_classes.rpt w]
path_class_table $ends $channel
close $channel

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $run_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/place_electrical.rpt
report_design_area
