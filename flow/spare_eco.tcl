# Kumasi-TSQ metal-only patch on spare gates

source [file join [file dirname [info script]] corners.tcl]
open_scenes base
set block [ord::get_db_block]

# Hold the database to the signed-off DEF of release 3.0 before anything changes
set base_hashes [file join [file dirname [info script]] .. compact_eco release_3_0.sha256]
set channel [open $base_hashes]
set expected [lindex [regexp -inline -line {^([0-9a-f]{64})\s+\*?kumasi_tsq\.def$} [read $channel]] 1]
close $channel
if {$expected eq ""} {
    error "patch: no DEF hash in $base_hashes"
}
write_def $run_dir/base.def
set found [lindex [exec sha256sum $run_dir/base.def] 0]
if {$found ne $expected} {
    error "patch: the base database writes a DEF with hash $found, not release 3.0's $expected"
}
puts "flow: the base database is release 3.0's, DEF hash [string range $found 0 7]"

# Pins of every signal net, to find the nets that the patch touches
proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Record every cell's master and place
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_pins]

# Keep the new wires to the lowest signal layers, so that the fewest masks change. The old routes
# of the touched nets lie on M1 to M4.
set patch_layers M2-M3
set_routing_layers -signal $patch_layers -clock $clock_layers

global_route -start_incremental

# Procedures that the written patch calls
proc eco_create_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Spare gates and their tie nets are dont_touch, so the marks come off while a pin moves and go
# back after
proc eco_connect {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no cell $inst_name in the layout"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "patch: no net $net_name in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
}

source $run_dir/spare_patch.tcl

# Check that no cell was added, removed, moved, turned or resized
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        puts "flow: cell $name was added"
        incr faults
        continue
    }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "flow: cell $name changed master, place or orientation"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    puts "flow: the layout had [dict size $base_cells] cells and has [llength [$block getInsts]]"
    incr faults
}
if {$faults > 0} {
    error "patch: $faults cells changed, and a metal-only patch changes none"
}

# Route again only the nets whose pins changed. Their wires stay, so that the router keeps what
# still serves and redraws only the branches to moved pins.
set after [net_pins]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    lappend touched $name
}
set channel [open $run_dir/patch_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
puts "flow: [llength $touched] nets to route again: [lsort $touched]"
global_route -end_incremental
detailed_route -output_drc $run_dir/patch_drc.rpt -verbose 1

# Check the routing and the antennas
set violations [routing_violations $run_dir/patch_drc.rpt]
puts "flow: $violations routing violations after the patch"
if {$violations > 0} {
    save_stage patch_unclosed
    error "the patch left $violations routing violations, listed in patch_drc.rpt"
}
set antennas [check_antennas -report_file $run_dir/patch_antennas.rpt]
if {$antennas > 0} {
    save_stage patch_unclosed
    error "the patched layout has $antennas antenna violations"
}

# Write the database, the DEF and the netlist without fill and taps
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $run_dir/finish.v

# Time the patched layout on its own extraction, which the views take as the ECO stage's
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/eco.spef
read_spef $run_dir/eco.spef
report_scenes $run_dir/patch_timing.rpt

# Fail on a broken slew, capacitance or fanout limit, which the slack table does not show
set electrical 0
foreach mode {func scan} {
    set_mode $mode
    foreach check {max_slew max_capacitance max_fanout} {
        set count [sta::${check}_violation_count]
        puts "flow: $mode mode, $count $check violations"
        incr electrical $count
    }
}
set_mode func
if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    error "the patched layout breaks $electrical slew, capacitance or fanout limits"
}
