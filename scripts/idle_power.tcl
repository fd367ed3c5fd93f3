# Kumasi-TSQ window power

# Read the typical-corner views
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow config.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt $lib_vts {
    foreach group $lib_groups {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the design from its DEF, or from a netlist where no layout exists
if {[info exists ::env(POWER_DEF)]} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# Take extracted parasitics where the layout has them, else estimate them from placement
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} elseif {[info exists ::env(POWER_DEF)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Annotate every pin of each simulated net. The rows give transitions per second, and the
# command takes them per unit of the libraries' time.
set time_unit [sta::time_ui_sta 1.0]
set rows [open $::env(POWER_ACTIVITY)]
set nets 0
set missing 0
while {[gets $rows line] >= 0} {
    lassign $line name density duty
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        set net [get_nets -quiet [string map {\\[ [ \\] ]} $name]]
    }
    if {$net eq ""} {
        incr missing
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {$pins ne ""} {
        set_power_activity -pins $pins -density [expr {$density * $time_unit}] -duty $duty
    }
    incr nets
}
close $rows
puts "power: annotated $nets nets, $missing simulated nets not in the design"

report_activity_annotation -report_unannotated
report_power -digits 5
