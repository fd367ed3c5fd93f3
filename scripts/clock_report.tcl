# Kumasi-TSQ clock latency and skew report

source [file join [file dirname [info script]] .. flow corners.tcl]

set limits {core_insertion 350 link_insertion 420 pkt_insertion 420 skew 80 crossing 80}
set crossings {{clk_core clk_link} {clk_link clk_core} {clk_core clk_pkt} {clk_pkt clk_core}}
set failed 0

proc figure {name value limit} {
    global failed
    puts [format "FIGURE %s %.1f" $name $value]
    if {$limit ne ""} {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
        puts [format "%s %s %.1f ps against %s ps" $verdict $name $value $limit]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
    }
}

# Check the inputs
foreach name {CLOCK_STAGE CLOCK_CORNER RUN_DIR FLOW_SDC} {
    if {![info exists ::env($name)]} {
        error "clock report: $name is not set"
    }
}
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
    error "clock report: CLOCK_CORNER is $corner, not slow or fast"
}
if {![file exists $run_dir/$stage.odb]} {
    error "clock report: there is no database $run_dir/$stage.odb"
}
puts "clock report: $stage at the $corner corner"

# Load one corner in both modes. A session of its own for each corner keeps the latency of the
# divided clocks up to their dividers from mixing corners.
read_db $run_dir/$stage.odb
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
set ::clock_tree_built 1
read_constraints

# Take the routed parasitics where the stage has them
set spef [expr {$stage eq "finish" ? "$run_dir/eco.spef" : "$run_dir/$stage.spef"}]
if {[file exists $spef]} {
    read_spef $spef
    puts "clock report: parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from the placement"
}

# Find the registers of each tree by walking down from its mux, through buffers and gates
set block [ord::get_db_block]
proc walk {net domain} {
    global register_domain sram_domain
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk [$output getNet] $domain
                }
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            dict set register_domain [string map {\\/ / \\[ [ \\] ]} [$inst getName]] $domain
        } elseif {[[$inst getMaster] isBlock]} {
            dict set sram_domain [string map {\\/ / \\[ [ \\] ]} [$inst getName]] $domain
        }
    }
}
set register_domain {}
set sram_domain {}
foreach {domain name} $clock_muxes {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
        error "clock report: there is no clock mux $name"
    }
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            walk [$iterm getNet] $domain
        }
    }
}
foreach {domain name} $clock_muxes {
    set count [llength [lsearch -all [dict values $register_domain] $domain]]
    if {$count == 0} {
        error "clock report: the $domain tree reaches no register"
    }
    puts "clock report: $count registers on the $domain tree"
}

# Clock arrival at each register's clock pin, midway between early and late
proc latency {register mode} {
    global corner
    set pin [get_pins $register/CLK]
    with_output_to_variable text { report_arrival -scene ${mode}_$corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock report: no rising clock arrival at $register/CLK in $mode"
    }
    expr {($early + $late) / 2}
}
foreach mode {func scan} {
    dict for {register domain} $register_domain {
        dict set latencies $mode $register [latency [string map {[ \\[ ] \\]} $register] $mode]
    }
}

# Insertion delay and skew of each tree
foreach mode {func scan} {
    foreach {domain name} $clock_muxes {
        set values {}
        dict for {register own} $register_domain {
            if {$own eq $domain} {
                lappend values [dict get $latencies $mode $register]
            }
        }
        set insertion [tcl::mathfunc::max {*}$values]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
        set limit [expr {[dict exists $limits ${domain}_insertion] ? [dict get $limits ${domain}_insertion] : ""}]
        figure clock_${corner}_${mode}_${domain}_insertion_ps $insertion $limit
        figure clock_${corner}_${mode}_${domain}_mean_ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] ""
        figure clock_${corner}_${mode}_${domain}_skew_ps $skew [dict get $limits skew]
    }
}

# Arrival at the SRAMs' clock pins against the core registers. The SRAMs are meant to lead the
# registers, since each of their inputs needs about 50 ps of hold.
if {[dict size $sram_domain] == 0} {
    error "clock report: the core tree reaches no SRAM"
}
puts "clock report: [dict size $sram_domain] SRAMs on the core tree"
foreach mode {func scan} {
    set values {}
    dict for {sram domain} $sram_domain {
        set pin [get_pins [string map {[ \\[ ] \\]} $sram]/clk]
        with_output_to_variable text { report_arrival -scene ${mode}_$corner -digits 3 $pin }
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock report: no rising clock arrival at $sram/clk in $mode"
        }
        lappend values [expr {($early + $late) / 2}]
    }
    set core {}
    dict for {register domain} $register_domain {
        if {$domain eq "core"} {
            lappend core [dict get $latencies $mode $register]
        }
    }
    set sram_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure clock_${corner}_${mode}_sram_insertion_ps [tcl::mathfunc::max {*}$values] [dict get $limits core_insertion]
    figure clock_${corner}_${mode}_sram_lead_ps [expr {[tcl::mathop::+ {*}$core] / [llength $core] - $sram_mean}] ""
}

# The register pairs of every synchronous crossing, from the functional paths between the clocks
proc register_of {pin} {
    regsub {/[^/]+$} [get_full_name $pin] {} name
    return $name
}
foreach pair $crossings {
    lassign $pair from to
    set found {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
            -scenes func_$corner -group_path_count 1000000 -endpoint_path_count 1] {
        set start [register_of [get_property $end startpoint]]
        set finish [register_of [get_property $end endpoint]]
        if {[dict exists $register_domain $start] && [dict exists $register_domain $finish]} {
            dict set found "$start $finish" 1
        }
    }
    if {![dict size $found]} {
        error "clock report: no register pair crosses from $from to $to"
    }
    puts "clock report: [dict size $found] register pairs cross from $from to $to"
    foreach mode {func scan} {
        set worst 0.0
        foreach registers [dict keys $found] {
            lassign $registers start finish
            set skew [expr {abs([dict get $latencies $mode $start] - [dict get $latencies $mode $finish])}]
            set worst [expr {max($worst, $skew)}]
        }
        figure clock_${corner}_${mode}_${from}_${to}_skew_ps $worst [dict get $limits crossing]
    }
}

if {$failed} {
    puts "clock report: FAIL"
    exit 1
}
puts "clock report: PASS"
