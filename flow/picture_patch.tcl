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

# Mark the added and reclocked cells and the rerouted nets of the patch record. A name read from
# DEF keeps its escapes.
proc def_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}
# Draw a box of rulers 3 um around a cell, with its name, since a highlight alone is hard to find
proc mark_box {box text} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 [expr {[$box xMin] / double($units) - 3}]
    set y0 [expr {[$box yMin] / double($units) - 3}]
    set x1 [expr {[$box xMax] / double($units) + 3}]
    set y1 [expr {[$box yMax] / double($units) + 3}]
    gui::add_ruler $x0 $y0 $x1 $y0 "" "" 0
    gui::add_ruler $x1 $y0 $x1 $y1 "" "" 0
    gui::add_ruler $x1 $y1 $x0 $y1 "" "" 0
    gui::add_ruler $x0 $y1 $x0 $y0 "" "" 0
    gui::add_label $x0 [expr {$y1 + 0.5}] $text
}
# Highlight and box a cell, and widen the close-up to take it in
proc mark_cell {name group} {
    global xs ys marked_cells
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst $name $group
    lassign [$inst getLocation] x y
    mark_box [$inst getBBox] [lindex [split $name /] end]
    lappend xs $x
    lappend ys $y
    incr marked_cells
}
set marked_cells 0
set marked_nets 0
set xs {}
set ys {}
set channel [open $::env(PATCH_RECORD)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] change name
    if {$change in {added resized "clock moved"}} {
        mark_cell [def_name $name] [expr {$change eq "clock moved" ? 1 : 0}]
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

# Mark the used spare gates of a spare record, where the patch rewired spares
if {[info exists ::env(PICTURE_SPARES)]} {
    set channel [open $::env(PICTURE_SPARES)]
    set header [split [gets $channel] ,]
    set instance_field [lsearch -exact $header instance]
    set state_field [lsearch -exact $header state]
    if {$instance_field < 0 || $state_field < 0} {
        error "picture: $::env(PICTURE_SPARES) has no instance and state columns"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields $state_field] eq "used"} {
            mark_cell [def_name [lindex $fields $instance_field]] 0
        }
    }
    close $channel
}
if {$marked_cells == 0 && $marked_nets == 0} {
    error "picture: the patch record $::env(PATCH_RECORD) marks nothing"
}
puts "picture: marked $marked_cells cells and $marked_nets nets"

# Draw the whole die, then the patch with 15 um around it
set options [list \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/Names false}]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
    {*}$options $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: $::env(PICTURE_PNG) was not written"
}
set margin [expr {15 * $units}]
set x0 [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}]
set y0 [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}]
set x1 [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}]
set y1 [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]
save_image -width 800 -area [list $x0 $y0 $x1 $y1] {*}$options $::env(PICTURE_ZOOM_PNG)
if {![file exists $::env(PICTURE_ZOOM_PNG)]} {
    error "picture: $::env(PICTURE_ZOOM_PNG) was not written"
}
puts "picture: wrote $::env(PICTURE_PNG) and $::env(PICTURE_ZOOM_PNG)"

# Leave the viewer, which the highlights need
exit
