# Kumasi-TSQ setup paths by class, for the run records: the worst path of each class and how many
# endpoints of it miss. Sourced by the stage reports; path_class_table takes the worst path to each
# endpoint, as find_timing_paths gives them, and a channel to write to.

# The class of one path, from its first and last pins and its clocks. The first rule that matches
# wins, in the order of the table.
set path_class_order {
    bounded "set_max_delay bounds (ring and reset crossings)"
    port "port paths: a block input or output at one end"
    crossing "divided-clock crossings: launched and captured on different clocks of clk_core, clk_link, clk_pkt"
    macro_gate "enables of the SRAMs' own clock gates (u_*/u_gate), checked at the gate's clock pin"
    tag_gate "enables of the per-tag state's group clock gates (u_tag_alloc/g_group)"
    gate "enables of the other clock gates"
    counters "the counters' read-modify-write into a counter macro"
    macro_read "macro read: launched by an SRAM (its instance u_macro)"
    macro_write "macro write: captured by an SRAM, other than the counters' read-modify-write"
    crc "CRC: paths from or to the framer and the receiver, which compute and check the link CRC"
    matcher "matcher and chainer"
    other "other register to register paths"
}

proc path_class {end} {
    set first [$end startpoint]
    set last [$end endpoint]
    set start [get_full_name $first]
    set stop [get_full_name $last]
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $stop] < 0}]
    if {[$end is_path_delay]} { return bounded }
    if {$start_port || $end_port} { return port }
    set launch [$end source_clk]
    set capture [$end target_clk]
    set core_clocks {clk_core clk_link clk_pkt clk_link_fwd}
    if {$launch ne "NULL" && $capture ne "NULL"} {
        set from [get_name $launch]
        set to [get_name $capture]
        if {$from ne $to && $from in $core_clocks && $to in $core_clocks} { return crossing }
    }
    if {[string match */ENA $stop] || [string match */SE $stop]} {
        if {[regexp {^u_tag_alloc/g_group} $stop]} { return tag_gate }
        if {[regexp {^(u_counters/)?u_(tag_ctx|retained|log|rob|profile|counter)[0-9]*/u_gate/} $stop]} { return macro_gate }
        return gate
    }
    if {[string match u_counters/* $start] && [string match u_counters/u_counter*/u_macro/* $stop]} { return counters }
    if {[string match */u_macro/* $start]} { return macro_read }
    if {[string match */u_macro/* $stop]} { return macro_write }
    if {[regexp {^u_(framer|receiver)/} $start] || [regexp {^u_(framer|receiver)/} $stop]} { return crc }
    if {[regexp {^u_(matcher|chainer)/} $start] || [regexp {^u_(matcher|chainer)/} $stop]} { return matcher }
    return other
}

proc path_class_table {ends channel} {
    global path_class_order
    set table {}
    foreach {class text} $path_class_order {
        dict set table $class [dict create endpoints 0 failing 0 wns 1e30 start "" stop ""]
    }
    foreach end $ends {
        set class [path_class $end]
        set slack [expr {[$end slack] * 1e12}]
        dict with table $class {
            incr endpoints
            if {$slack < 0} { incr failing }
            if {$slack < $wns} {
                set wns $slack
                set start [get_full_name [$end startpoint]]
                set stop [get_full_name [$end endpoint]]
            }
        }
    }
    puts $channel [format "%-11s %9s %8s %8s  %s" class endpoints failing wns_ps "worst path"]
    foreach {class text} $path_class_order {
        dict with table $class {
            if {$endpoints == 0} {
                puts $channel [format "%-11s %9d %8s %8s  (none) %s" $class 0 - - $text]
            } else {
                puts $channel [format "%-11s %9d %8d %8.1f  %s -> %s" $class $endpoints $failing $wns $start $stop]
            }
        }
    }
}
