# Kumasi-TSQ macro placement

source [file join [file dirname [info script]] load.tcl]
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

# Find each macro by its wrapper, whatever the hierarchy above it
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\/ /} [$inst getName]]
    if {![regexp {(?:^|/)(u_[a-z_0-9]+)/u_macro$} $name -> wrapper]} {
        error "macro $name is not the u_macro of an SRAM wrapper"
    }
    set macro($wrapper) $inst
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc stack_height {wrappers} {
    global macro macro_halo
    set height 0.0
    foreach wrapper [lsearch -all -inline -not -exact $wrappers gap] {
        set height [expr {$height + [lindex [macro_size $macro($wrapper)] 1] + 2 * $macro_halo}]
    }
    return $height
}

# Place the macros by the plan of explicit columns and channel widths where the settings give
# one, and otherwise by the columns and channel shares below
if {[info exists macro_plan]} {
    source [file join [file dirname [info script]] macro_plan.tcl]
} else {
    set planned [lsearch -all -inline -not -exact [concat {*}[lmap {name side wrappers} $macro_columns { set wrappers }]] gap]
    if {[lsort [array names macro]] ne [lsort $planned]} {
        error "macros found ([lsort [array names macro]]) differ from the column settings ($planned)"
    }

    # Restack a column that is taller than the core, working from each edge inwards. Its lowest macros
    # go to the top of the next column of the same half, which faces the same channel, and what the
    # inner column cannot hold goes to a new column behind it that faces the centre. Utilization stays
    # at its target.
    set west_columns {}
    set east_columns {}
    foreach {name side wrappers} $macro_columns {
        if {[string index $name 0] eq "W"} {
            lappend west_columns $name $side $wrappers
        } else {
            set east_columns [linsert $east_columns 0 $name $side $wrappers]
        }
    }
    set columns {}
    foreach half {W E} half_columns [list $west_columns $east_columns] {
        set overflow {}
        foreach {name side wrappers} $half_columns {
            set wrappers [concat $overflow $wrappers]
            set overflow {}
            while {[stack_height $wrappers] > $core_height} {
                if {"gap" in $wrappers} {
                    error "column $name has a gap and is taller than the core"
                }
                set overflow [concat [lindex $wrappers end] $overflow]
                set wrappers [lrange $wrappers 0 end-1]
            }
            lappend columns $name $side $wrappers
        }
        if {[llength $overflow]} {
            set side [expr {$half eq "W" ? "east" : "west"}]
            lappend columns ${half}3 $side $overflow
            puts "flow: restacked $overflow into ${half}3, facing the centre"
        }
    }
    foreach {name side wrappers} $columns {
        if {[stack_height $wrappers] > $core_height} {
            error "column $name needs [stack_height $wrappers] um of core height, the core has $core_height"
        }
    }

    proc column_width {wrappers} {
        global macro
        tcl::mathfunc::max {*}[lmap wrapper [lsearch -all -inline -not -exact $wrappers gap] { lindex [macro_size $macro($wrapper)] 0 }]
    }

    # Share the width between the columns among the west channel, the centre and the east channel.
    # The edge columns sit flush with the core, the inner ones a channel away, and restacked ones back
    # to back with the inner ones.
    set halo $macro_halo
    set free [expr {$core_right - $core_left}]
    foreach {name side wrappers} $columns {
        set free [expr {$free - [column_width $wrappers] - 2 * $halo}]
    }
    foreach {part share} $channel_shares {
        set room($part) [expr {$free * $share}]
    }
    puts [format "flow: west channel %.1f um, centre %.1f um, east channel %.1f um" $room(west) $room(centre) $room(east)]
    foreach part {west centre east} {
        if {$room($part) < $min_channel} {
            error "the $part room between the macro columns is under $min_channel um"
        }
    }
    foreach {name side wrappers} $columns {
        set width [column_width $wrappers]
        switch $name {
            W1 { set left $core_left }
            W2 { set left [expr {$extent(W1,right) + 2 * $halo + $room(west)}] }
            W3 { set left [expr {$extent(W2,right) + 2 * $halo}] }
            E1 { set left [expr {$core_right - $width}] }
            E2 { set left [expr {$extent(E1,left) - 2 * $halo - $room(east) - $width}] }
            E3 { set left [expr {$extent(E2,left) - 2 * $halo - $width}] }
        }
        set extent($name,left) $left
        set extent($name,right) [expr {$left + $width}]
    }

    # Place each column centred in height, top to bottom, with the pin edge of each macro on the
    # column edge that faces its channel. A column with a gap is split there: the macros above it
    # stack down from the top of the core and those below it up from the bottom, which leaves the gap
    # open to every routing layer. Fakeram pins are on the left edge, so a column facing east is
    # mirrored about the y axis. Each bottom edge is put down onto the M4 track pitch, where the pins
    # sit, so that the placer does not snap a macro up into the halo above it.
    set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
    proc place_in_column {name wrapper x bottom orientation} {
        global macro
        place_macro -macro_name [$macro($wrapper) getName] -location [list $x $bottom] -orientation $orientation
        $macro($wrapper) setPlacementStatus FIRM
        puts [format "flow: %s %s at %.3f %.3f %s" $name $wrapper $x $bottom $orientation]
    }
    foreach {name side wrappers} $columns {
        set orientation [expr {$side eq "east" ? "MY" : "R0"}]
        set gap [lsearch -exact $wrappers gap]
        set above [expr {$gap >= 0 ? [lrange $wrappers 0 $gap-1] : $wrappers}]
        set below [expr {$gap >= 0 ? [lrange $wrappers $gap+1 end] : {}}]
        set top [expr {$gap >= 0 ? $core_top + $halo : $core_bottom + ($core_height + [stack_height $wrappers]) / 2.0}]
        foreach wrapper $above {
            lassign [macro_size $macro($wrapper)] width height
            set top [expr {$top - $halo}]
            set bottom [expr {floor(($top - $height) / $pin_pitch) * $pin_pitch}]
            set x [expr {$side eq "east" ? $extent($name,right) - $width : $extent($name,left)}]
            place_in_column $name $wrapper $x $bottom $orientation
            set top [expr {$bottom - $halo}]
        }
        set base [expr {$core_bottom - $halo}]
        foreach wrapper [lreverse $below] {
            lassign [macro_size $macro($wrapper)] width height
            set bottom [expr {ceil(($base + $halo) / $pin_pitch) * $pin_pitch}]
            set x [expr {$side eq "east" ? $extent($name,right) - $width : $extent($name,left)}]
            place_in_column $name $wrapper $x $bottom $orientation
            set base [expr {$bottom + $height + $halo}]
        }
        if {$gap >= 0} {
            puts [format "flow: %s gap between the macros from %.3f to %.3f um" $name [expr {$base - $halo}] [expr {$top + $halo}]]
        }
    }

    # Keep standard cells out of each macro's halo, which also covers the gaps between stacked macros
    foreach wrapper [lsort [array names macro]] {
        set box [$macro($wrapper) getBBox]
        set margin [expr {int(round($halo * $dbu))}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }

    # Block each gap between stacked macros over their common width, in case snapping left it wider
    # than the two halos
    foreach {name side wrappers} $columns {
        foreach upper [lrange $wrappers 0 end-1] lower [lrange $wrappers 1 end] {
            if {"gap" in [list $upper $lower]} continue
            set upper_box [$macro($upper) getBBox]
            set lower_box [$macro($lower) getBBox]
            set margin [expr {int(round($halo * $dbu))}]
            odb::dbBlockage_create $block \
                [expr {max([$upper_box xMin], [$lower_box xMin]) - $margin}] [$lower_box yMax] \
                [expr {min([$upper_box xMax], [$lower_box xMax]) + $margin}] [$upper_box yMin]
        }
    }
}

# Cut the rows around the macros and place taps. Row pieces narrower than the tap rule allows
# for are dropped, because a short row beside a macro would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage macros
