# Kumasi-TSQ floorplan

source [file join [file dirname [info script]] load.tcl]

read_kit_views
read_slow_libraries
read_verilog $::env(FLOW_NETLIST)
link_design kumasi_tsq
read_sdc $::env(FLOW_SDC)

# Sum the standard cells and the macros. Utilization is cell and macro area over core area; the
# macro halos are not counted, since cells may not use them but wires do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# Size the core for the target utilization at the plan's aspect ratio, in whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_height_over_width)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_width * $aspect_height_over_width / $row_height))}]

# A speed grade that drops into another grade's place keeps its core, in sites and rows, whatever
# its synthesis gives; its starting utilization is then recorded below.
if {[info exists fixed_core_sites_rows]} {
    lassign $fixed_core_sites_rows sites rows
    puts "flow: core held at $sites sites by $rows rows"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "flow: cells %.1f um2, %d macros %.1f um2" $cell_area $macro_count $macro_area]
puts [format "flow: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the routing tracks of the kit
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
