# Kumasi-TSQ clock trees

source [file join [file dirname [info script]] corners.tcl]
open_scenes place 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\/ /} [$object getName]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc microns {point {offset 0.0}} {
    global dbu
    list [expr {double([lindex $point 0]) / $dbu + $offset}] [expr {double([lindex $point 1]) / $dbu}]
}

# Buffer each output that placement left driven straight from logic. Placement passes over outputs
# whose value case analysis fixes, such as the scan outputs that scan_en gates in func mode.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location [microns [list $x $y]] \
        -buffer_name port_buffer -net_name port_buffer
    puts "flow: buffered output [$bterm getName]"
}

# Restore the divider flops that placement resized
foreach {name master} $clock_root_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock root cell $name is missing"
    }
    if {[[$inst getMaster] getName] ne $master} {
        puts "flow: $name restored from [[$inst getMaster] getName] to $master"
        $inst swapMaster [$db findMaster $master]
    }
}

# Find the root cells, the clock gates and the SRAMs
set root_cells {}
set gates {}
set macros {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match $clock_gate_master [$master getName]]} {
        lappend gates $inst
    } else {
        foreach pattern $clock_root_cells {
            if {[string match $pattern $name]} {
                lappend root_cells $inst
                break
            }
        }
    }
}
foreach inst [concat $root_cells $gates] {
    if {![string match *_SL [[$inst getMaster] getName]]} {
        error "clock cell [plain_name $inst] is a [[$inst getMaster] getName], not an SLVT cell"
    }
}

# Set apart the gates that clock one SRAM each. Each stays beside its macro and takes the macro's
# place on the SRAM tree, so that its delay stands in for the last buffer of the SRAM branch.
set macro_gates {}
set gate_of_macro [dict create]
foreach inst $gates {
    set loads [lmap iterm [[output_net $inst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        lappend macro_gates $inst
        dict set gate_of_macro [[lindex $loads 0] getInst] $inst
    }
}
set gates [lmap inst $gates { expr {$inst in $macro_gates ? [continue] : $inst} }]
puts "flow: [llength $root_cells] root cells, [llength $gates] clock gates, [llength $macro_gates] SRAM gates, [llength $macros] SRAMs"

# Size every clock gate up, since each drives the head of a tree of hundreds or thousands of registers
foreach inst $gates {
    $inst swapMaster [$db findMaster $clock_gate_cell]
}

# Split each gate with more registers than gate_split_sinks into one gate a quadrant around the die
# centre, each clone on the same enable and test enable. The tag-state gate's single tree of 5,616
# registers came out 10 to 20 ps later than every other tree and set the core aim.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $gates {
    set gated [output_net $inst]
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $gate_split_sinks} continue
    set quadrants [dict create]
    foreach iterm $sinks {
        lassign [centre_of [$iterm getInst]] x y
        dict lappend quadrants [expr {($x >= [lindex $centre 0]) + 2 * ($y >= [lindex $centre 1])}] $iterm
    }
    set first 1
    dict for {quadrant members} $quadrants {
        if {$first} {
            set first 0
            continue
        }
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_q$quadrant"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_q$quadrant"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centre_of $inst]
        $clone setPlacementStatus PLACED
        lappend gates $clone
        puts "flow: [plain_name $inst] split, [llength $members] registers of quadrant $quadrant on [plain_name $clone]"
    }
}

# Move the root to the die centre and the gates onto a ring around it, then legalize and hold them
foreach inst $root_cells {
    $inst setLocation {*}$centre
}
set radius [expr {int($clock_gate_radius * $dbu)}]
foreach inst $gates index [lsearch -all $gates *] {
    set angle [expr {2 * acos(-1) * $index / [llength $gates]}]
    $inst setLocation [expr {[lindex $centre 0] + int($radius * cos($angle))}] \
        [expr {[lindex $centre 1] + int($radius * sin($angle))}]
}

# Put each SRAM gate in the first free sites outside its macro, level with the macro's clock pin
foreach inst $macro_gates {
    set macro [[lindex [lmap iterm [[output_net $inst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
    lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set width [[$inst getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $width - int($macro_gate_gap * $dbu)}]
    } else {
        set x [expr {[$box xMax] + int($macro_gate_gap * $dbu)}]
    }
    $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [concat $root_cells $gates $macro_gates] {
    $inst setPlacementStatus FIRM
}
foreach inst $macro_gates {
    puts [format "flow: SRAM gate %s at %.2f %.2f" [plain_name $inst] {*}[microns [centre_of $inst]]]
}
puts [format "flow: clock root at %.2f %.2f" {*}[microns $centre]]

# Buffer a clock port's net in a straight line to the centre of its loads
proc build_trunk {port} {
    global block dbu trunk_buffer trunk_spacing
    set net [[$block findBTerm $port] getNet]
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set sum_x 0
    set sum_y 0
    set loads [$net getITerms]
    foreach iterm $loads {
        lassign [centre_of [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    set length [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / double($dbu)}]
    set stages [expr {max(1, int(round($length / $trunk_spacing)))}]
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set location [microns [list [expr {$pin_x + $share * ($load_x - $pin_x)}] [expr {$pin_y + $share * ($load_y - $pin_y)}]]]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_buffer -location $location \
            -buffer_name ${port}_trunk -net_name ${port}_trunk]
        set inst [$block findInst [get_full_name $buffer]]
        set net [output_net $inst]
        lappend buffers $inst
    }
    puts [format "flow: %s trunk of %.1f um in %d stages" $port $length $stages]
    return $buffers
}

# Build the trunks from the clock pins on the south and north edges
set clock_cells [concat $clock_buffers $clock_root_buffer $clock_delay_buffer $trunk_buffer]
unset_dont_use $clock_cells
set added_cells [concat [build_trunk clk_core] [build_trunk clk_ring]]

# Give each mux a strong root buffer beside it, so that the mux drives one input whatever hangs on
# its root. The four muxes then keep the same load, and the roots stay matched in both modes.
foreach {domain name} $clock_muxes {
    set mux($domain) [$block findInst $name]
    set buffer [insert_buffer -net [[output_net $mux($domain)] getName] -buffer_cell $clock_root_buffer \
        -location [microns [centre_of $mux($domain)] 1.0] -buffer_name ${domain}_root -net_name ${domain}_root]
    set inst [$block findInst [get_full_name $buffer]]
    set root_net($domain) [output_net $inst]
    lappend added_cells $inst
}
detailed_placement
foreach inst $added_cells {
    $inst setPlacementStatus FIRM
}

# Take the gates off the root nets, so that the builder makes trees of registers alone. The gates
# go back onto the root nets after, at the top of their trees.
set heads {}
foreach inst $gates {
    set iterm [$inst findITerm CLK]
    dict set heads $inst [$iterm getNet]
    $iterm disconnect
}

# Give the SRAMs of each root or gated net and each macro column a buffer and a net of their own,
# hung on that net like a gate. The builder would put them on one macro tree that runs early, and
# hold repair would pay for it. One tree for all the columns ran later than every register tree
# and set the core aim.
set sram_buffers {}
set sram_nets {}
foreach {column side wrappers} $macro_columns {
    foreach wrapper $wrappers {
        set column_of($wrapper) $column
    }
}
if {[info exists macro_plan]} {
    foreach {kind column rows} $macro_plan {
        if {$kind ne "column"} continue
        foreach row [lsearch -all -inline -not -exact $rows gap] {
            foreach {wrapper side} $row {
                set column_of($wrapper) $column
            }
        }
    }
}
foreach inst $macros {
    set iterm [$inst findITerm clk]
    if {[dict exists $gate_of_macro $inst]} {
        set iterm [[dict get $gate_of_macro $inst] findITerm CLK]
    }
    regexp {(u_[a-z_0-9]+)/u_macro$} [plain_name $inst] -> wrapper
    dict lappend srams_on [list [$iterm getNet] $column_of($wrapper)] $iterm
}
dict for {key iterms} $srams_on {
    set net [lindex $key 0]
    set name sram_clock_[llength $sram_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${name}_buffer]
    set sram_net [odb::dbNet_create $block $name]
    $sram_net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $sram_net
    }
    [$buffer findITerm Y] connect $sram_net
    $buffer setLocation {*}[centre_of [[$net getFirstOutput] getInst]]
    $buffer setPlacementStatus PLACED
    dict set heads $buffer $net
    lappend sram_buffers $buffer
    lappend sram_nets $name
}
detailed_placement

# Build a tree on every root net, every gated net and every SRAM net. Clock wires are estimated
# on M5, because the platform's own clock wire figure has over twice M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer
set tree_nets {}
foreach {domain name} $clock_muxes {
    lappend tree_nets [$root_net($domain) getName]
}
foreach inst $gates {
    lappend tree_nets [[output_net $inst] getName]
}
# An SRAM net that feeds only SRAM gates gets no tree: its buffer drives the gates, whose delay
# takes the place of the tree's leaf buffer, so the macros keep their lead on the registers.
foreach name $sram_nets {
    set loads [lmap iterm [[$block findNet $name] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $macro_gates] && [llength [lmap inst $loads { expr {$inst in $macro_gates ? [continue] : $inst} }]] == 0} {
        puts "flow: $name drives [llength $loads] SRAM gates without a tree"
        continue
    }
    lappend tree_nets $name
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_sink_cluster
report_cts

# Put the gates and the SRAM buffers back at the top of their roots
dict for {inst net} $heads {
    [$inst findITerm [expr {$inst in $gates ? "CLK" : "A"}]] connect $net
}

# The sinks of a clock net, through the buffers of its tree and the SRAM gates
proc tree_sinks {net} {
    global root_cells macro_gates
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {([regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $inst ni $root_cells)
            || ($inst in $macro_gates && [[$iterm getMTerm] getName] eq "CLK")} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend sinks {*}[tree_sinks $next]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock arrival at a pin at SS, midway between early and late, in ps
proc arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text { report_arrival -scene func_slow -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# The branches to balance: each root tree without its gates and SRAMs, each gated tree with its
# gate, and each SRAM tree
set branches {}
foreach {domain name} $clock_muxes {
    lappend branches [list $domain root $mux($domain) $root_net($domain)]
}
foreach inst [concat $gates $sram_buffers] {
    set kind [expr {$inst in $gates ? "gate" : "sram"}]
    foreach branch $branches {
        if {[lindex $branch 3] eq [dict get $heads $inst]} {
            lappend branches [list [lindex $branch 0] $kind $inst [output_net $inst]]
        }
    }
}

# Latency of a branch from its mux output to its registers, or to its SRAMs
proc branch_latency {branch} {
    global mux
    lassign $branch domain kind head net
    set sinks {}
    foreach iterm [tree_sinks $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] == ($kind eq "sram") && ![string match ICG* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    set total 0.0
    foreach iterm $sinks {
        set total [expr {$total + [arrival $iterm]}]
    }
    list [expr {$total / [llength $sinks] - [arrival [$mux($domain) findITerm Y]]}] [llength $sinks]
}

# Measure every branch from its mux output
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [lmap branch $branches { lindex [branch_latency $branch] 0 }]
foreach branch $branches latency $latencies {
    puts [format "flow: %-4s %-4s %-40s %6.1f ps from the mux before balancing" {*}[lrange $branch 0 1] \
        [plain_name [lindex $branch 2]] $latency]
}

# Aim every core branch at the latest register branch. The other trees aim at the core aim or at
# the divided trees' target from their own pin, whichever is lower, and never below their own latest
# branch. SRAM branches aim earlier than the registers by the SRAM lead, because every SRAM input
# needs 50 ps of hold, which delay cells paid for at each input while the SRAMs were clocked with
# the registers.
foreach branch $branches latency $latencies {
    if {[lindex $branch 1] ne "sram"} {
        dict lappend domain_latencies [lindex $branch 0] $latency
    }
}
set core_target [tcl::mathfunc::max {*}[dict get $domain_latencies core]]
foreach {domain name} $clock_muxes {
    set own [tcl::mathfunc::max {*}[dict get $domain_latencies $domain]]
    if {$domain eq "core"} {
        set target($domain) $core_target
    } else {
        set allowed [expr {$divided_latency_target - [arrival [$mux($domain) findITerm Y]]}]
        set target($domain) [expr {max($own, min($core_target, $allowed))}]
    }
    puts [format "flow: %s branches aim at %.1f ps from the mux" $domain $target($domain)]
}

# Delay the early branches with buffers at their heads until each lies within the tolerance of its
# aim. The buffers go between the head and its tree, so the gates and SRAM buffers on a root net
# keep their place at its top.
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set added 0
    foreach branch $branches latency $latencies {
        lassign $branch domain kind head net
        set aim [expr {$kind eq "sram" ? $target($domain) - $sram_clock_lead : $target($domain)}]
        if {$latency >= $aim - $balance_tolerance} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $heads [$iterm getInst]]} {
                lappend loads [sta::db_to_sta_pin $iterm]
            }
        }
        set steps [expr {max(1, int(($aim - $latency) / $balance_step))}]
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -load_pins $loads -buffer_cell $clock_delay_buffer \
                -location [microns [centre_of $head] 1.5] -buffer_name clock_delay -net_name clock_delay
        }
        incr added $steps
    }
    puts "flow: balance round $round, $added buffers added"
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
    set latencies [lmap branch $branches { lindex [branch_latency $branch] 0 }]
}
foreach branch $branches {
    lassign $branch domain kind head net
    lassign [branch_latency $branch] latency sinks
    set start [arrival [$mux($domain) findITerm Y]]
    puts [format "flow: %-4s %-4s %-40s %5d sinks %6.1f ps from the mux, %6.1f ps from the pin" \
        $domain $kind [plain_name $head] $sinks $latency [expr {$start + $latency}]]
}

# The buffers of a clock net's tree
proc tree_cells {net} {
    global root_cells
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $inst ni $root_cells} {
            lappend cells $inst
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend cells {*}[tree_cells $next]
            }
        }
    }
    return $cells
}

# Keep every cell of the clock network as it stands, so that later repair leaves the balance alone
set network [concat $root_cells $gates $macro_gates $sram_buffers $added_cells]
foreach branch $branches {
    lappend network {*}[tree_cells [lindex $branch 3]]
}
set_dont_touch [lsort -unique $network]
set_dont_use $dont_use_cells
puts "flow: [llength [lsort -unique $network]] cells in the clock network kept as they are"

# Reorder each scan chain by leaf of the clock tree. A shift path between two leaves carries their
# skew, and hold repair paid for it with thousands of delay cells, while a path inside one leaf
# needed none. Each chain keeps its flops, and runs through them one leaf group at a time, the
# groups in the order the chain reached them by location.
proc chain_load {net master pin} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match $master $name] && [[$iterm getMTerm] getName] eq $pin} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} $name] && ![dict exists $::heads $inst]} {
            set found [chain_load [output_net $inst] $master $pin]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# A synchronizer's first stage feeds one flop's data input, through an inverter where the flop has
# only QN. Shift connections and the chain's own scan output gate do not count.
proc functional_loads {net gate} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] eq $gate} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![dict exists $::heads $inst]} {
            lappend loads {*}[functional_loads [output_net $inst] $gate]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc only_feeds_a_flop {flop gate} {
    set loads [functional_loads [[$flop findITerm QN] getNet] $gate]
    expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [string match SDF* [[[[lindex $loads 0] getInst] getMaster] getName]]}
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set start [chain_load [$scan_in getNet] SDF* SI]
    if {$start eq ""} {
        error "scan_in\[$chain\] reaches no scan flop"
    }
    set start_net [$start getNet]
    set flops {}
    set iterm $start
    while {$iterm ne ""} {
        set flop [$iterm getInst]
        lappend flops $flop
        set iterm [chain_load [[$flop findITerm QN] getNet] SDF* SI]
    }

    # Find the scan output gate that the chain ends on
    set gate [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
        set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    set chain_end [$gate findITerm A]
    if {![string match AND2* [[$gate getMaster] getName]]
        || [chain_load [[[lindex $flops end] findITerm QN] getNet] [[$gate getMaster] getName] A] ne $chain_end} {
        error "chain $chain does not end on its scan output gate"
    }

    # Group by leaf, in the order the chain first reached each leaf
    set groups [dict create]
    foreach flop $flops {
        set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
        dict lappend groups [$leaf getName] $flop
    }
    set order [concat {*}[dict values $groups]]
    set end [expr {[llength $order] - 1}]
    while {[only_feeds_a_flop [lindex $order $end] $gate]} {
        incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    if {[llength $order] != [llength $flops]} {
        error "chain $chain lost flops in reordering"
    }

    # Stitch the new order
    set net $start_net
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $chain_end disconnect
    $chain_end connect $net
    puts "flow: chain $chain reordered, [llength $order] flops on [dict size $groups] leaves"
}

# Remove the buffers that fed only the old shift connections
set orphans 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $heads $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]
            && [[$inst findITerm A] getNet] ne "NULL" && ![[[$inst findITerm A] getNet] isSpecial]
            && [[[$inst findITerm A] getNet] getSigType] ne "CLOCK"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            incr orphans
        }
    }
}
puts "flow: $orphans buffers of the old shift connections removed"
detailed_placement

# Time the ports from the mean arrival of the trees, in both modes
reread_constraints
estimate_parasitics -placement
report_clock_latency > $run_dir/cts_latency.rpt

# Repair slew and load, then setup and hold in both modes at both corners. The nets of ports under
# case analysis are repaired too, because moving the gates to the root stretched the scan_en net
# to their test enables.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage cts
estimate_parasitics -placement
report_scenes $run_dir/cts_timing.rpt
