# the worst setup paths of the partition at one stage, sorted into classes by start and end point
# The stage is timed as report_stage.tcl times it. CLASS_PATHS paths, one for each endpoint.
set stage $::env(STAGE)
set stage_number [string index $stage 0]

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics
if {$stage_number >= 5 && $stage ne "5_1_grt"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(CLASS_REPORT).spef
    read_spef $::env(CLASS_REPORT).spef
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$stage_number >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
if {$stage_number >= 4} {
    set_propagated_clock [all_clocks]
}

# classes, first match wins
set classes {
    {reset          {^rst_n$}                       {.*}}
    {port_in        {^[a-z_]+(\[[0-9]+\])?$}        {.*}}
    {port_out       {.*}                            {^[a-z_]+(\[[0-9]+\])?$}}
    {gate_enable    {.*}                            {u_icg/}}
    {sram_to_mult   {u_ram/}                        {^u_filter\.}}
    {sram_other     {u_ram/}                        {.*}}
    {mult_to_update {^u_filter\.}                   {^u_update\.|u_ram/}}
    {filter         {^u_filter\.}                   {^u_filter\.}}
    {update         {^u_update\.}                   {.*}}
    {tap_access     {^u_tap_access\.}               {.*}}
    {head_buffer    {^u_banks\.}                    {.*}}
    {other          {.*}                            {.*}}
}

proc path_class { classes from to } {
    foreach class $classes {
        lassign $class name from_pattern to_pattern
        if {[regexp $from_pattern $from] && [regexp $to_pattern $to]} {
            return $name
        }
    }
}

set paths [find_timing_paths -path_delay max -group_path_count $::env(CLASS_PATHS) -endpoint_path_count 1 -sort_by_slack]
set counts [dict create]
set output [open $::env(CLASS_REPORT) w]
puts $output "# $stage, slow corner, $::env(CLASS_PATHS) worst setup endpoints"
puts $output "# slack_ps class start end"
foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set slack [expr {[get_property $path slack]}]
    set name [path_class $classes $from $to]
    puts $output [format "%8.1f %-14s %s %s" $slack $name $from $to]
    if {![dict exists $counts $name]} {
        dict set counts $name [list 0 $slack]
    }
    lassign [dict get $counts $name] count worst
    dict set counts $name [list [incr count] [expr {min($worst, $slack)}]]
}
close $output

puts "class           paths  worst_ps"
foreach name [dict keys $counts] {
    lassign [dict get $counts $name] count worst
    puts [format "%-14s %6d %9.1f" $name $count $worst]
}
