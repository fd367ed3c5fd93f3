# Kumasi-TSQ reference arrivals of sign-off's port budgets

proc fail {message} {
    puts "port compare: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {COMPARE_CORNER COMPARE_MODE COMPARE_SIGNOFF_DIR COMPARE_ARRIVALS CORE_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
if {$corner ni {slow fast}} {
    fail "COMPARE_CORNER is $corner, not slow or fast"
}
if {$mode ni {func scan}} {
    fail "COMPARE_MODE is $mode, not func or scan"
}
set signoff $::env(COMPARE_SIGNOFF_DIR)
set folder $signoff/timing/$mode/[dict get {slow SS fast FF} $corner]
set session $folder/sta.tcl
set netlist $signoff/layout/final.v
foreach file [list $session $netlist $folder/effective.sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "there is no $file"
    }
}
file delete -force $::env(COMPARE_ARRIVALS)
puts "port compare: $mode mode at the $corner corner, loaded as $session"

# Take sign-off's own Liberty files, parasitics, constraints and mode variables out of its session
# script. Its set lines are evaluated in a safe interpreter, so nothing else in the script runs.
set reader [interp create -safe]
set channel [open $session]
set text [read $channel]
close $channel
foreach name {libs spef sdc vars root} {
    if {![regexp -line "^set ::so::${name} (.*)\$" $text -> value]} {
        fail "$session sets no ::so::$name"
    }
    if {[catch {$reader eval [list set value] $value} result]} {
        fail "cannot read ::so::$name in $session ($result)"
    }
    set $name $result
}
interp delete $reader
foreach file [concat $libs [list $spef] $sdc] {
    if {![file isfile $file]} {
        fail "$session names $file, which is gone"
    }
}

proc read_parasitics {file} {
    set channel [open $file]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        fail "$file has no divider in its header"
    }
    sta::set_path_divider $divider
    if {[catch {read_spef $file} message]} {
        fail "cannot read $file ($message)"
    }
    sta::set_path_divider /
}

# Load the design as sign-off does, from the netlist exported beside its database
suppress_msg 1212
foreach file $libs {
    read_liberty $file
}
read_verilog $netlist
link_design kumasi_tsq
read_parasitics $spef

# Read the constraints from the checkout that sign-off read them from
set ::clock_tree_built 1
dict for {name value} $vars {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $root
foreach file $sdc {
    source $file
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, as sign-off does, so that loads set by the constraints reach the nets
read_parasitics $spef
puts "port compare: [llength $libs] Liberty files, $netlist, $spef, CORE_PERIOD_PS $::env(CORE_PERIOD_PS)"

# Early and late arrival of a clock's rising edge at a pin
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# Collect the reference pins of sign-off's effective constraints
set channel [open $folder/effective.sdc]
set pattern {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]}
set pairs {}
while {[gets $channel line] >= 0} {
    if {[regexp $pattern $line -> direction clock pin]} {
        dict set pairs [list $clock $pin] 1
    }
}
close $channel

# Measure each reference, and the spread of a generated clock at its own source pin
set table [open $::env(COMPARE_ARRIVALS).part w]
foreach pair [dict keys $pairs] {
    lassign $pair clock pin
    lassign [arrival $clock $pin] early late
    set source -
    set spread 0.0
    set object [get_clocks $clock]
    if {[get_property $object is_generated]} {
        set source [get_full_name [get_property $object sources]]
        lassign [arrival $clock $source] source_early source_late
        set spread [expr {$source_late - $source_early}]
    }
    puts $table [join [list arrival $mode $corner $clock $pin [format %.4f $early] [format %.4f $late] \
        $source [format %.4f $spread]] \t]
    puts [format "port compare: %s at %s early %.3f ps late %.3f ps, spread %.3f ps at %s" \
        $clock $pin $early $late $spread $source]
}
puts $table [join [list end [dict size $pairs]] \t]
close $table
file rename -force $::env(COMPARE_ARRIVALS).part $::env(COMPARE_ARRIVALS)
puts "port compare: [dict size $pairs] reference arrivals written to $::env(COMPARE_ARRIVALS)"
