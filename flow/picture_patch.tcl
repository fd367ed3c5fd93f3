# Kumasi-TSQ picture of a patched layout

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Name the run and DEF that the picture shows, from the folder layout build/<run>/final
set def_file [file normalize $::env(PICTURE_DEF)]
set run [file tail [file dirname [file dirname $def_file]]]
set def_hash [string range [lindex [exec sha256sum $def_file] 0] 0 7]
set record "Run $run, [file tail $def_file] with sha256 $def_hash"

# A name read from DEF keeps its escapes
proc def_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# Highlight a cell and keep it for the close-up, with its kind, group and output for the table
proc mark_cell {name kind group output highlight} {
    global marked
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst $name $highlight
    if {$kind eq ""} {
        set kind [[$inst getMaster] getName]
    }
    if {$group eq ""} {
        set group $name
    }
    lappend marked [list $name $kind $group $output $inst]
}

# Mark the changed cells and the rerouted nets of the patch record
set marked {}
set marked_nets 0
set channel [open $::env(PATCH_RECORD)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] change name
    if {$change in {added resized "clock moved"}} {
        mark_cell [def_name $name] "" "" "" [expr {$change eq "clock moved" ? 1 : 0}]
    } elseif {$change in {"net added" "net rerouted" "net reconnected"}} {
        set name [def_name $name]
        if {[$block findNet $name] eq "NULL"} {
            error "picture: no net $name in $::env(PICTURE_DEF)"
        }
        gui::highlight_net $name 2
        incr marked_nets
    }
}
close $channel

# Mark the used spare gates of the spare record
if {[info exists ::env(PICTURE_SPARES)]} {
    set channel [open $::env(PICTURE_SPARES)]
    set header [split [gets $channel] ,]
    foreach column {instance state kind group output} {
        set field($column) [lsearch -exact $header $column]
        if {$field($column) < 0} {
            error "picture: $::env(PICTURE_SPARES) has no $column column"
        }
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields $field(state)] eq "used"} {
            mark_cell [def_name [lindex $fields $field(instance)]] [lindex $fields $field(kind)] \
                spare_[lindex $fields $field(group)] [lindex $fields $field(output)] 0
        }
    }
    close $channel
}
if {[llength $marked] == 0 && $marked_nets == 0} {
    error "picture: the patch record $::env(PATCH_RECORD) marks nothing"
}
puts "picture: $record"
puts "picture: marked [llength $marked] cells and $marked_nets nets"

# Group the marked cells and find the box of each group and of them all
proc grow {edges box} {
    if {$edges eq ""} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $edges x0 y0 x1 y1
    return [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set groups {}
set cells_box {}
foreach cell $marked {
    set group [lindex $cell 2]
    set box [[lindex $cell 4] getBBox]
    if {$group ni $groups} {
        lappend groups $group
        set group_box($group) {}
    }
    set group_box($group) [grow $group_box($group) $box]
    set cells_box [grow $cells_box $box]
    lappend group_cells($group) $cell
}

# Scale of the close-up in pixels a um, and the text sizes and spacing in pixels
set scale 24.0
set pixel [expr {1.0 / $scale}]
set text_size 18
set line_px 30
set table_px 570
set title_px 90
set margin 5.0

# Close-up area: the cells with a margin, the table to the west and the record above
lassign [lmap value $cells_box {expr {$value / double($units)}}] x0 y0 x1 y1
set table_um [expr {$table_px * $pixel}]
set area_x0 [expr {$x0 - $margin - $table_um}]
set area_x1 [expr {$x1 + $margin + 6}]
set area_y1 [expr {$y1 + $margin + $title_px * $pixel}]
set area_y0 [expr {min($y0 - $margin, $area_y1 - ($title_px + ([llength $marked] + 2) * $line_px) * $pixel)}]

# Draw the whole die with the cells and wires hidden, so that the highlights and text stand clear,
# with the record in a band above the die
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($units)}]
set die_y [expr {[$die yMax] / double($units)}]
add_label -position [list 2 [expr {$die_y + 5}]] -anchor "left center" -color white -size 20 -name die_record $record
add_label -position [list [expr {$x1 + 4}] [expr {($y0 + $y1) / 2}]] -anchor "left center" -color yellow -size 20 \
    -name die_patch patch
save_image -width 1200 -area [list 0 0 $die_x [expr {$die_y + 10}]] $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: $::env(PICTURE_PNG) was not written"
}
gui::delete_label die_record
gui::delete_label die_patch

# Number each cell above or below its group, alternating from west to east, so that no two
# numbers of a group meet. Name each group to its east.
set number 0
set table {}
foreach group $groups {
    lassign [lmap value $group_box($group) {expr {$value / double($units)}}] gx0 gy0 gx1 gy1
    set position 0
    foreach cell [lsort -command {apply {{a b} {
        expr {[lindex [[lindex $a 4] getLocation] 0] - [lindex [[lindex $b 4] getLocation] 0]}
    }}} $group_cells($group)] {
        lassign $cell name kind - output inst
        incr number
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        if {$position % 2 == 0} {
            add_label -position [list $x [expr {$gy1 + 3 * $pixel}]] -anchor "bottom center" -color yellow -size 20 $number
        } else {
            add_label -position [list $x [expr {$gy0 - 3 * $pixel}]] -anchor "top center" -color yellow -size 20 $number
        }
        lappend table [list $number [lindex [split $name /] end] $kind $output]
        incr position
    }
    add_label -position [list [expr {$gx1 + 0.8}] [expr {$gy1 + 14 * $pixel}]] -anchor "left center" -color white \
        -size $text_size $group
}

# Write the record and the table of numbered cells at the top west corner
set left [expr {$area_x0 + 12 * $pixel}]
set y [expr {$area_y1 - 24 * $pixel}]
add_label -position [list $left $y] -anchor "left center" -color white -size 20 $record
set y [expr {$y - $line_px * $pixel}]
add_label -position [list $left $y] -anchor "left center" -color white -size $text_size \
    "[llength $marked] cells numbered, and the $marked_nets nets of the patch record in cyan"
set y [expr {$y - 1.6 * $line_px * $pixel}]
set columns [list 0 55 310 430]
foreach row [concat [list {No. Cell Kind Output}] $table] color [concat white [lrepeat [llength $table] yellow]] {
    foreach text $row offset $columns {
        add_label -position [list [expr {$left + $offset * $pixel}] $y] -anchor "left center" -color $color \
            -size $text_size $text
    }
    set y [expr {$y - $line_px * $pixel}]
}

# Draw the close-up
save_image -resolution $pixel -area [list $area_x0 $area_y0 $area_x1 $area_y1] $::env(PICTURE_ZOOM_PNG)
if {![file exists $::env(PICTURE_ZOOM_PNG)]} {
    error "picture: $::env(PICTURE_ZOOM_PNG) was not written"
}
puts "picture: wrote $::env(PICTURE_PNG) and $::env(PICTURE_ZOOM_PNG)"

# Leave the viewer, which the highlights need
exit
