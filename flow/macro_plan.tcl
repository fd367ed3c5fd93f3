# Kumasi-TSQ macro plan of columns and channel widths

# Check that the plan names every macro once
set planned {}
foreach {kind name body} $macro_plan {
    if {$kind ni {column channel}} {
        error "macro_plan entry $kind $name is neither a column nor a channel"
    }
    if {$kind eq "column"} {
        foreach row $body {
            if {$row ne "gap"} {
                foreach {wrapper side} $row {
                    lappend planned $wrapper
                }
            }
        }
    }
}
if {[lsort [array names macro]] ne [lsort $planned]} {
    error "macros found ([lsort [array names macro]]) differ from the macro plan ($planned)"
}

# Lay the columns and channels out from the west edge. The edge columns stand flush with the
# core, their outer halos outside it, and a column's width is its widest row with a halo on each
# side of every macro.
set halo $macro_halo
set x [expr {$core_left - $halo}]
set column_names {}
foreach {kind name body} $macro_plan {
    if {$kind eq "channel"} {
        if {$body < $min_channel} {
            error "the $name channel is $body um wide, under $min_channel um"
        }
        puts [format "flow: %s channel from %.3f to %.3f um, %.2f um wide" $name $x [expr {$x + $body}] $body]
        set x [expr {$x + $body}]
        continue
    }
    set width 0.0
    foreach row $body {
        if {$row eq "gap"} continue
        set row_width 0.0
        foreach {wrapper side} $row {
            set row_width [expr {$row_width + [lindex [macro_size $macro($wrapper)] 0] + 2 * $halo}]
        }
        set width [expr {max($width, $row_width)}]
    }
    set extent($name) [list $x [expr {$x + $width}]]
    lappend column_names $name
    puts [format "flow: column %s from %.3f to %.3f um with its halos" $name $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
}
if {abs($x - $core_right - $halo) > 0.01} {
    error [format "the macro plan ends at %.3f um, not at the core's east edge and its halo (%.3f um)" \
        $x [expr {$core_right + $halo}]]
}

proc place_row {column row top} {
    global macro extent halo dbu pin_pitch
    lassign $extent($column) left right
    set height [tcl::mathfunc::max {*}[lmap {wrapper side} $row { lindex [macro_size $macro($wrapper)] 1 }]]
    set bottom [expr {floor(($top - $height) / $pin_pitch + 1e-6) * $pin_pitch}]
    set count [expr {[llength $row] / 2}]
    set x [expr {$left + $halo}]
    foreach {wrapper side} $row {
        lassign [macro_size $macro($wrapper)] width
        # A macro alone in a wider column stands on the side that its pins face
        set place_x [expr {$count == 1 && $side eq "east" ? $right - $halo - $width : $x}]
        set orientation [expr {$side eq "east" ? "MY" : "R0"}]
        place_macro -macro_name [$macro($wrapper) getName] -location [list $place_x $bottom] -orientation $orientation
        $macro($wrapper) setPlacementStatus FIRM
        puts [format "flow: %s %s at %.3f %.3f %s, pins facing %s" $column $wrapper $place_x $bottom $orientation $side]
        set x [expr {$x + $width + 2 * $halo}]
    }
    return $bottom
}

# Stack each column's rows down from the top of the core to its gap and up from the bottom below
# it, so that the gap is open to every layer. A column without a gap is centred. Each bottom edge
# is put onto the M4 pitch, where the macros' pins sit.
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
foreach {kind name body} $macro_plan {
    if {$kind ne "column"} continue
    set gap [lsearch -exact $body gap]
    set above [expr {$gap >= 0 ? [lrange $body 0 $gap-1] : $body}]
    set below [expr {$gap >= 0 ? [lrange $body $gap+1 end] : {}}]
    set heights [lmap row [concat $above $below] {
        expr {[tcl::mathfunc::max {*}[lmap {wrapper side} $row { lindex [macro_size $macro($wrapper)] 1 }]] + 2 * $halo}
    }]
    set stack [expr [join [concat 0 $heights] +]]
    if {$stack > $core_top - $core_bottom + 2 * $halo} {
        error "column $name needs $stack um of height with its halos, the core has [expr {$core_top - $core_bottom}] um"
    }
    set top [expr {$gap >= 0 ? $core_top : $core_bottom + ($core_top - $core_bottom + $stack) / 2.0 - $halo}]
    set rows($name) {}
    foreach row $above {
        set bottom [place_row $name $row $top]
        lappend rows($name) $row
        set top [expr {$bottom - 2 * $halo}]
    }
    set base $core_bottom
    set lower_rows {}
    foreach row [lreverse $below] {
        set height [tcl::mathfunc::max {*}[lmap {wrapper side} $row { lindex [macro_size $macro($wrapper)] 1 }]]
        set bottom [expr {ceil($base / $pin_pitch - 1e-6) * $pin_pitch}]
        place_row $name $row [expr {$bottom + $height}]
        set lower_rows [linsert $lower_rows 0 $row]
        set base [expr {$bottom + $height + 2 * $halo}]
    }
    if {$gap >= 0} {
        puts [format "flow: %s gap between the macros from %.3f to %.3f um" $name [expr {$base - $halo}] [expr {$top + $halo}]]
        lappend rows($name) gap
    }
    set rows($name) [concat $rows($name) $lower_rows]
}

# Keep standard cells out of each macro's halo
set margin [expr {int(round($halo * $dbu))}]
foreach wrapper [lsort [array names macro]] {
    set box [$macro($wrapper) getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Block the space between two stacked rows over the macros' common width, so that no cell goes
# between stacked macros even where snapping left it wider than two halos
foreach name $column_names {
    foreach upper [lrange $rows($name) 0 end-1] lower [lrange $rows($name) 1 end] {
        if {"gap" in [list $upper $lower]} continue
        set upper_boxes [lmap {wrapper side} $upper { $macro($wrapper) getBBox }]
        set lower_boxes [lmap {wrapper side} $lower { $macro($wrapper) getBBox }]
        set left [tcl::mathfunc::max [tcl::mathfunc::min {*}[lmap box $upper_boxes { $box xMin }]] \
            [tcl::mathfunc::min {*}[lmap box $lower_boxes { $box xMin }]]]
        set right [tcl::mathfunc::min [tcl::mathfunc::max {*}[lmap box $upper_boxes { $box xMax }]] \
            [tcl::mathfunc::max {*}[lmap box $lower_boxes { $box xMax }]]]
        set upper_bottom [tcl::mathfunc::min {*}[lmap box $upper_boxes { $box yMin }]]
        set lower_top [tcl::mathfunc::max {*}[lmap box $lower_boxes { $box yMax }]]
        odb::dbBlockage_create $block [expr {$left - $margin}] $lower_top [expr {$right + $margin}] $upper_bottom
    }
}
