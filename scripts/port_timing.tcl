# Kumasi-TSQ port timing windows

proc fail {message} {
    puts "port timing: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {PORT_CORNER PORT_MODE PORT_NETLIST PORT_SPEF_DIR RUN_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
if {$corner ni {slow fast}} {
    fail "PORT_CORNER is $corner, not slow or fast"
}
if {$mode ni {func scan}} {
    fail "PORT_MODE is $mode, not func or scan"
}
set checkout [file normalize [file join [file dirname [info script]] ..]]
set run_dir $::env(RUN_DIR)
set netlist $::env(PORT_NETLIST)
set spef $::env(PORT_SPEF_DIR)/[dict get {slow SS.spef fast FF.spef} $corner]
set sdc $checkout/constraints/kumasi_tsq_$mode.sdc
foreach file [list $netlist $spef $sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "there is no $file"
    }
}
set table_file $run_dir/port_timing_${corner}_$mode.tsv
set report_file $run_dir/port_timing_${corner}_$mode.rpt
file delete -force $table_file $report_file
puts "port timing: $mode mode at the $corner corner"

# Take the divider from the SPEF's header, as sign-off does. A SPEF of another design fails here.
proc spef_divider {file} {
    set channel [open $file]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"?kumasi_tsq"?\s*$} $header]} {
        fail "$file holds no parasitics of kumasi_tsq"
    }
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        fail "$file has no divider in its header"
    }
    return $divider
}

proc read_parasitics {file} {
    sta::set_path_divider [spef_divider $file]
    if {[catch {read_spef $file} message]} {
        fail "cannot read $file ($message)"
    }
    sta::set_path_divider /
}

# Copy the clock gates' Liberty without the condition on their falling arc. Where the condition
# holds by constants, as with scan_en high in scan, OpenSTA disables the gate's rising arc, and
# every register behind the gate loses its clock. Sign-off times on copies mended the same way.
proc mended_library {file} {
    global run_dir
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
        return $file
    }
    set copy $run_dir/port_timing_liberty/[file tail [regsub {\.gz$} $file {}]]
    file mkdir [file dirname $copy]
    set channel [open $copy wb]
    puts -nonewline $channel $text
    close $channel
    puts "port timing: $count clock gate arcs mended in $copy"
    return $copy
}

# Liberty files of the corner, the SRAM views in both
source $checkout/flow/config.tcl
set libraries {}
foreach vt $lib_vts {
    foreach group $lib_groups {
        set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        lappend libraries [mended_library [expr {$corner eq "slow" ? $slow : [string map {_SS_ _FF_} $slow]}]]
    }
}
foreach macro $macro_masters {
    lappend libraries $platform/lib/NLDM/$macro.lib
}

# Load the netlist and its parasitics as sign-off loads a timing session
suppress_msg 1212
foreach file $libraries {
    read_liberty $file
}
read_verilog $netlist
link_design kumasi_tsq
read_parasitics $spef

# Vertices in the fanin of a pin
proc fanin_vertices {pin} {
    set waiting [$pin vertices]
    set seen {}
    for {set at 0} {$at < [llength $waiting]} {incr at} {
        set vertex [lindex $waiting $at]
        if {[dict exists $seen $vertex]} continue
        dict set seen $vertex 1
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            lappend waiting [[$edges next] from]
        }
        $edges finish
    }
    return $seen
}

# Count a port's input delay from the clock's edge where the port lies ahead of its own reference
# pin, as test_mode does through the clock muxes. OpenSTA's search from any port never ends while
# such a delay stands. Sign-off's audit does the same, and the port must have no timed path.
source /opt/signoff/sdc.tcl
set ahead_ports {}
rename ::clock_arrival::set_delay ::clock_arrival::referenced_delay
proc ::clock_arrival::set_delay {pin edge clock clock_edge reference args} {
    global fanin ahead_ports
    if {$reference ne "NULL"} {
        if {![info exists fanin($reference)]} {
            set fanin($reference) [fanin_vertices $reference]
        }
        foreach vertex [$pin vertices] {
            if {[dict exists $fanin($reference) $vertex]} {
                dict set ahead_ports [get_full_name $pin] [get_full_name $reference]
                set reference NULL
                break
            }
        }
    }
    ::clock_arrival::referenced_delay $pin $edge $clock $clock_edge $reference {*}$args
}

# Read the mode's constraints from the top of the checkout, with every clock propagated
set ::clock_tree_built 1
set here [pwd]
cd $checkout
source $sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again. The loads that the constraints set after asking for a clock arrival
# reach a net's reduced model only then.
read_parasitics $spef
puts "port timing: parasitics from $spef"
dict for {name reference} $ahead_ports {
    puts "port timing: $name counts from the clock edge, because it lies ahead of $reference"
}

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

# Read the launching and capturing edges, the slack, the clock uncertainty, the external delay,
# the clock arrival that the delay counts from, the block pin that the clock enters by and the
# pessimism removed, out of the timer's report of one path. The clock pin comes from the report
# with the clock paths expanded, which OpenSTA cuts short ahead of a generated clock's reference
# pin, and the rest from the one without. Both reports are kept beside the table.
set number {(-?[0-9]+\.[0-9]+)}
proc read_report {command} {
    global number report
    with_output_to_variable text [list {*}$command -format full_clock]
    with_output_to_variable expanded [list {*}$command -format full_clock_expanded]
    puts $report $text
    puts $report $expanded
    set lines [split $text \n]
    set edge "^\\s*\\S+\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)"
    set split [lsearch -regexp $lines {data arrival time}]
    if {$split < 0} {
        fail "no data arrival in the report of [lrange $command 0 2]"
    }
    if {![regexp -line $edge [join [lrange $lines 0 $split] \n] -> launch]} {
        fail "no launching edge in the report of [lrange $command 0 2]"
    }
    if {![regexp -line $edge [join [lrange $lines $split end] \n] -> capture]} {
        fail "no capturing edge in the report of [lrange $command 0 2]"
    }
    if {![regexp -line "^\\s*$number\\s+$number\\s+clock uncertainty" $text -> step time]} {
        fail "no clock uncertainty in the report of [lrange $command 0 2]"
    }
    set uncertainty [expr {abs($step)}]
    set credit 0.0
    if {[regexp -line "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $text -> step time]} {
        set credit [expr {abs($step)}]
    }
    if {![regexp -line "$number\\s+slack \\(" $text -> slack]} {
        fail "no slack in the report of [lrange $command 0 2]"
    }
    if {![regexp -line "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+) \\(in\\)" $expanded -> step time root]} {
        fail "no clock pin in the report of [lrange $command 0 2]"
    }
    set index [lsearch -regexp $lines {(input|output) external delay}]
    if {$index < 0 || ![regexp "^\\s*$number\\s+$number" [lindex $lines $index] -> delay at]} {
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
    return [list $launch $capture $slack $uncertainty $delay $reference $time $root $credit $at]
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Early and late arrival of a clock's rising edge, each the mean over the clock's flip-flops.
# SRAMs, clock gates and dividers are left out, as sign-off's mean-arrival helper leaves them out,
# so the midpoint of the two is the mean arrival that the budgets count from. Without the layout's
# database OpenSTA can't tell an SRAM from a flip-flop, so the SRAMs are named by the layout settings.
proc tree_latency {name} {
    global macro_masters
    set clock [get_clocks $name]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set head "($name ^) r "
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $macro_masters} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f first last] != 2} continue
        lappend early [expr {$first - $rise}]
        lappend late [expr {$last - $rise}]
    }
    set count [llength $early]
    if {!$count} {
        fail "no flip-flop of $name reports an arrival"
    }
    return [list $count [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}]]
}

# Read what the windows need out of one path end. OpenSTA frees its path ends at the next report,
# so no end is kept.
proc end_record {end direction} {
    if {$direction eq "input"} {
        set port [get_full_name [get_property $end startpoint]]
        set other [get_full_name [get_property $end endpoint]]
    } else {
        set port [get_full_name [get_property $end endpoint]]
        set other [get_full_name [get_property $end startpoint]]
    }
    set pair [list [get_name [get_property $end startpoint_clock]] [get_name [$end target_clk]] \
        [[$end target_clk_edge] transition]]
    return [dict create port $port other $other pair $pair slack [ps [$end slack]] \
        arrival [ps [$end data_arrival_time]] required [ps [$end data_required_time]] \
        margin [ps [$end margin]] delay [ps [$end target_clk_delay]]]
}

# Pessimism removed from one path, from its required time and the capturing edge and clock
# uncertainty of its pair of clocks
proc path_credit {path check capture uncertainty} {
    dict with path {
        if {$check eq "setup"} {
            return [expr {$required - $capture - $delay + $uncertainty + $margin}]
        }
        return [expr {$capture + $delay + $uncertainty + $margin - $required}]
    }
}

# Figure of one path as the window counts it. Budgets against a clock at its own block pin keep
# that pin's arrival, less the pessimism of the clock path it shares with the register, as the
# reference. Budgets against a register's arrival are counted from the clock pin instead, so
# an input's figure moves by that arrival and an output's is its own arrival. Such an input
# also loses the pessimism that OpenSTA removes through the reference register (the source path
# of a generated clock), because the sender shares no clock path with the block.
proc path_figure {path uncertainty credit kind direction check limit launch offset} {
    set spare [expr {[dict get $path slack] + $uncertainty}]
    if {$kind eq "register"} {
        set spare [expr {$spare - $credit}]
    }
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
        set figure [expr {[dict get $path arrival] - $launch}]
    }
    return $figure
}

# The larger of two figures is the worse, but for the earliest change of an output
proc worse {direction check figure other} {
    if {$direction eq "output" && $check eq "hold"} {
        return [expr {$figure < $other}]
    }
    return [expr {$figure > $other}]
}

# Time each bus, setup and hold. A row gives the worst bit, and a pin line the worst path of
# each port.
set table [open $table_file w]
set report [open $report_file w]
puts $table [join [list run $corner $mode $netlist $spef $sdc] \t]
set rows 0
set pins 0
set latencies {}
foreach bus [lsort [dict keys $bus_ports]] {
    set direction [dict get $bus_direction $bus]
    set ports [dict get $bus_ports $bus]
    set key [list [dict get $bus_edge $bus] $bus $direction [llength $ports] $mode $corner]
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $ports -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1]
        }

        # Keep the port checks. A max-delay exception sets a bound, not a window. The path with
        # the least slack of each pair of clocks is reported.
        set timed {}
        set exceptions 0
        set least {}
        foreach end $ends {
            if {[$end is_path_delay]} {
                incr exceptions
                continue
            }
            if {[$end is_unconstrained] || !([$end is_output_delay] || [$end is_check])} continue
            set path [end_record $end $direction]
            lappend timed $path
            set pair [dict get $path pair]
            if {![dict exists $least $pair] || [dict get $path slack] < [dict get $least $pair slack]} {
                dict set least $pair [dict merge $path [dict create start [get_property $end startpoint] \
                    finish [get_property $end endpoint] clock [get_property $end startpoint_clock] \
                    target_clock [$end target_clk]]]
            }
        }
        if {![llength $timed]} {
            set status [expr {$exceptions ? "max_delay" : "no_path"}]
            puts $table [join [list row {*}$key $check $status {*}[lrepeat 11 -] $exceptions] \t]
            puts "port timing: $mode $check $bus not timed ($status)"
            incr rows
            continue
        }
        foreach port $ports {
            if {[dict exists $ahead_ports [get_full_name $port]]} {
                fail "$mode $check $bus is timed, but [get_full_name $port] lost its reference pin"
            }
        }

        # Read the capturing edge and clock uncertainty of each pair of clocks, and the budget and
        # its reference from the report of the path with the least slack. Every bit of a bus
        # shares them.
        set options [list -path_delay $delay -digits 4 -no_line_splits]
        set captures {}
        set bus_least ""
        dict for {pair path} $least {
            if {$direction eq "input"} {
                set command [list report_checks -from [dict get $path start] -to [dict get $path finish] {*}$options]
            } else {
                set command [list report_checks -to [dict get $path finish] {*}$options]
            }
            set parsed [read_report $command]
            lassign $parsed launch capture slack uncertainty external reference time root credit
            if {abs($slack - [dict get $path slack]) > 0.01} {
                fail "$mode $check $bus: the report shows another path (slack $slack ps)"
            }
            if {abs($credit - [path_credit $path $check $capture $uncertainty]) > 0.01} {
                fail "$mode $check $bus: the report's pessimism $credit ps is not the timer's"
            }
            dict set captures $pair [list $capture $uncertainty]
            if {$bus_least eq "" || [dict get $path slack] < [dict get $bus_least slack]} {
                set bus_least $path
                set bus_parsed $parsed
            }
        }
        lassign $bus_parsed launch capture slack uncertainty external reference time root credit at
        if {$direction eq "input"} {
            # Take the reference arrival from the external delay's own line. The report prints the
            # reference register's clock path from 0 even where the launching edge is a later one,
            # as on a path from the core clock into a divided clock.
            set clock [dict get $bus_least clock]
            set offset [expr {$at - $external - $launch}]
        } else {
            set clock [dict get $bus_least target_clock]
            set external [expr {0.0 - $external}]
            set offset [expr {$time - $capture}]
            if {abs($offset - [dict get $bus_least delay]) > 0.01} {
                fail "$mode $check $bus: the report's reference arrival $time ps is not the timer's"
            }
        }
        foreach pair [dict keys $least] {
            if {[lindex $pair [expr {$direction eq "input" ? 0 : 1}]] ne [get_name $clock]} {
                fail "$mode $check $bus: its ports count from more than one clock"
            }
        }
        set source [get_full_name [get_property $clock sources]]
        if {$reference in [list source $source]} {
            set kind pin
            set reference $source
            set anchor $source
        } else {
            set kind register
            set anchor $root
            if {![dict exists $latencies [get_name $clock]]} {
                dict set latencies [get_name $clock] [list $root {*}[tree_latency [get_name $clock]]]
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
        foreach path $timed {
            lassign [dict get $captures [dict get $path pair]] path_capture path_uncertainty
            set credit [path_credit $path $check $path_capture $path_uncertainty]
            set figure [path_figure $path $path_uncertainty $credit $kind $direction $check $limit $launch $offset]
            set port [dict get $path port]
            set entry [list $figure $path_uncertainty $credit [dict get $path slack] $port [dict get $path other]]
            if {![dict exists $port_worst $port] || [worse $direction $check $figure [lindex [dict get $port_worst $port] 0]]} {
                dict set port_worst $port $entry
            }
            if {$worst eq "" || [worse $direction $check $figure [lindex $worst 0]]} {
                set worst $entry
            }
        }
        lassign $worst figure uncertainty credit path_slack port other
        foreach name [lsort -dictionary [dict keys $port_worst]] {
            lassign [dict get $port_worst $name] pin_figure pin_uncertainty pin_credit pin_slack pin_port pin_other
            puts $table [join [list pin $mode $corner $check $pin_port $pin_other [format %.3f $pin_figure] \
                [format %.3f $pin_slack] [format %.3f $pin_uncertainty] [format %.3f $pin_credit]] \t]
            incr pins
        }
        puts $table [join [list row {*}$key $check timed [format %.3f $figure] [format %.3f $external] \
            [format %.3f $cycle] [format %.3f $uncertainty] [get_name $clock] $anchor $reference \
            [format %.3f $offset] [format %.3f $path_slack] $port $other [llength $timed]] \t]
        puts [format "port timing: %s %s %s %.1f ps from %s, slack %.1f ps over %d paths" \
            $mode $check $bus $figure $anchor $path_slack [llength $timed]]
        incr rows
    }
}

# Mean arrival of each clock that a budget counts from
dict for {name latency} $latencies {
    lassign $latency root count early late
    puts $table [join [list latency $mode $corner $name $root $count [format %.3f $early] [format %.3f $late]] \t]
    puts [format "port timing: %s %s mean arrival %.1f ps after %s (early %.1f ps, late %.1f ps, %d flip-flops)" \
        $mode $name [expr {($early + $late) / 2}] $root $early $late $count]
}
puts $table [join [list end $rows $pins] \t]
close $table
close $report
puts "port timing: $rows rows and $pins pins written to $table_file"
