# Kumasi-TSQ hand-off timing session

proc fail {message} {
    puts "handoff check: FAIL $message"
    exit 1
}

proc environment {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set kind [environment CHECK_KIND]
set corner [environment CHECK_CORNER]
if {$corner ni {SS TT FF}} {
    fail "CHECK_CORNER is $corner, not SS, TT or FF"
}
set checkout [file normalize [file join [file dirname [info script]] ..]]

# Copy a Liberty file without the condition on the clock gates' falling arc. Where the condition
# holds by constants, as with scan_en high in scan, OpenSTA disables the gate's rising arc, and
# every register behind the gate loses its clock. Sign-off times on copies mended the same way.
proc mended_library {file folder} {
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
    set copy $folder/[file tail [regsub {\.gz$} $file {}]]
    set channel [open $copy.part wb]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.part $copy
    puts "handoff check: $count clock gate arcs mended in $copy"
    return $copy
}

# Write the list of the corner's Liberty files, the SRAM views in every corner
if {$kind eq "liberty"} {
    set list [environment CHECK_LIBERTY]
    set folder [file dirname $list]
    source $checkout/flow/config.tcl
    set libraries {}
    foreach vt $lib_vts {
        foreach group $lib_groups {
            set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
            lappend libraries [mended_library [string map [list _SS_ _${corner}_] $slow] $folder]
        }
    }
    foreach macro $macro_masters {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    set channel [open $list.part w]
    puts $channel [join $libraries \n]
    close $channel
    file rename -force $list.part $list
    puts "handoff check: [llength $libraries] Liberty files at $corner listed in $list"
    exit 0
}

# Check the inputs of a timing session
if {$kind ni {written project}} {
    fail "CHECK_KIND is $kind, not liberty, written or project"
}
set mode [environment CHECK_MODE]
if {$mode ni {func scan}} {
    fail "CHECK_MODE is $mode, not func or scan"
}
set netlist [environment CHECK_NETLIST]
set spef [environment CHECK_SPEF]
set sdc [environment CHECK_SDC]
set list [environment CHECK_LIBERTY]
set table [environment CHECK_TABLE]
if {$kind eq "project"} {
    environment CORE_PERIOD_PS
}
foreach file [list $netlist $spef $sdc $list] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "there is no $file"
    }
}
set channel [open $list]
set libraries [split [string trim [read $channel]] \n]
close $channel
file delete -force $table
puts "handoff check: $mode mode at $corner, $kind constraints $sdc on $spef"

# Take the divider from the SPEF's header. A SPEF of another design fails here.
proc read_parasitics {file} {
    set channel [open $file]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"?kumasi_tsq"?\s*$} $header]} {
        fail "$file holds no parasitics of kumasi_tsq"
    }
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        fail "$file has no divider in its header"
    }
    sta::set_path_divider $divider
    if {[catch {read_spef $file} message]} {
        fail "cannot read $file ($message)"
    }
    sta::set_path_divider /
}

# Load the netlist and the Liberty files
suppress_msg 1212
foreach file $libraries {
    if {![file isfile $file]} {
        fail "$list names $file, which is gone"
    }
    read_liberty $file
}
read_verilog $netlist
link_design kumasi_tsq
puts "handoff check: [llength $libraries] Liberty files and $netlist"

# Read the written constraints as they stand, and then the parasitics, so that the port loads
# reach every net's reduced model
if {$kind eq "written"} {
    if {[catch {read_sdc $sdc} message]} {
        fail "cannot read $sdc ($message)"
    }
    read_parasitics $spef
}

# Reference registers of the written constraints, one for each clock
proc written_references {file} {
    set channel [open $file]
    set references {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
                $line -> clock pin]} continue
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            fail "$file counts the port delays of $clock from both [dict get $references $clock] and $pin"
        }
        dict set references $clock $pin
    }
    close $channel
    return $references
}

# Count the project's port delays from the registers that the written constraints name, so that
# the two sessions differ in nothing but the file. The register that the mean-arrival helper
# picks in this session is kept for the table.
namespace eval ::handoff {
    variable written {}
    variable picked {}
}
proc ::handoff::referenced {command arguments} {
    variable written
    variable picked
    set at [lsearch -exact $arguments -reference_pin]
    set clock_at [lsearch -exact $arguments -clock]
    if {$at >= 0 && $clock_at >= 0} {
        set clock [lindex $arguments $clock_at+1]
        if {![catch {get_name $clock} name]} {
            set clock $name
        }
        dict set picked $clock [get_full_name [lindex $arguments $at+1]]
        if {[dict exists $written $clock]} {
            lset arguments $at+1 [get_pins [dict get $written $clock]]
        }
    }
    uplevel #0 [list $command {*}$arguments]
}

# Read the project's constraints as sign-off does, with the trees built and every clock
# propagated, and the parasitics again once the loads are set
if {$kind eq "project"} {
    set ::handoff::written [written_references [environment CHECK_REFERENCES]]
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        proc ::$command {args} "::handoff::referenced ::sta::$command \$args"
    }
    read_parasitics $spef
    set ::clock_tree_built 1
    set here [pwd]
    cd $checkout
    if {[catch {source $sdc} message]} {
        fail "cannot read $sdc ($message)"
    }
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_parasitics $spef
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Refuse parasitics of another layout. Only drivers of nets without loads, such as unused SRAM
# outputs and carry outputs, go without them.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "$spef leaves $name without parasitics, and the netlist has no such pin"
    }

    # An open output, such as a spare gate's, is on no net at all
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "$name drives a net that $spef leaves without parasitics"
    }
    incr bare
}
puts "handoff check: every loaded net annotated, $bare drivers without loads left bare"

proc picoseconds {seconds} {
    format %.4f [sta::time_sta_ui $seconds]
}

proc port_slack {port side} {
    set value [get_property $port slack_$side]
    return [expr {[string is double -strict $value] ? [string tolower [format %.4f $value]] : "inf"}]
}

proc name_of {object} {
    expr {$object in {NULL {}} ? "-" : [get_full_name $object]}
}

set lines {}
lappend lines [list session $mode $corner $kind [file tail $spef]]

# Worst slack of the session, and of each path group
foreach {check side} {setup max hold min} {
    set worst [picoseconds [sta::worst_slack_cmd $side]]
    lappend lines [list worst $check $worst]
    puts "handoff check: worst $check slack $worst ps"
    set groups {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set key [list [name_of [get_property $end startpoint_clock]] [name_of [$end target_clk]] [$end check_role]]
        set slack [picoseconds [$end slack]]
        if {![dict exists $groups $key] || $slack < [dict get $groups $key]} {
            dict set groups $key $slack
        }
    }
    dict for {key slack} $groups {
        lappend lines [list group $check {*}$key $slack]
    }
}

# Worst slack through each port
set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
foreach name $ports {
    set port [get_ports $name]
    lappend lines [list port $name [port_slack $port max] [port_slack $port min]]
}
puts "handoff check: [llength $ports] ports timed"

# Early and late arrival of a clock's rising edge at a pin
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no rising arrival of $clock at $pin"
    }
    return [list [format %.4f $early] [format %.4f $late]]
}

# Reference registers of the port delays as the timer holds them, with their arrivals, and in the
# project's session the register that the helper picked and the mean arrival that it aims at
set effective [file rootname $table].sdc
write_sdc -no_timestamp -digits 6 $effective
dict for {clock pin} [written_references $effective] {
    lassign [arrival $clock $pin] early late
    set line [list reference $clock $pin $early $late]
    puts "handoff check: port delays of $clock count from $pin, early $early ps, late $late ps"
    if {$kind eq "project"} {
        if {![dict exists $::handoff::picked $clock]} {
            fail "the project's constraints give $clock no reference register"
        }
        set own [dict get $::handoff::picked $clock]
        set mean [format %.4f [mean_clock_arrival $clock]]
        lappend line $own {*}[arrival $clock $own] $mean
        puts "handoff check: the helper picked $own for $clock, whose registers arrive at $mean ps on average"
    }
    lappend lines $line
}

# Write the table whole, so that a session that stops leaves none
set channel [open $table.part w]
foreach line $lines {
    puts $channel [join $line \t]
}
puts $channel [join [list end [llength $lines]] \t]
close $channel
file rename -force $table.part $table
puts "handoff check: [llength $lines] lines written to $table"
