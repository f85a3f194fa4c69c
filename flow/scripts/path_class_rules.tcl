# classes of timing paths, for a level alone and for flat timing
# First match wins. Start rules come first and take their startpoints away from every later class, then end
# rules take their endpoints away from the rest, so each class is a product of a set of startpoints and a set
# of endpoints and its worst path is exact. What is left runs from register to register: across a partition
# boundary in flat timing, else into a group of its own level by the endpoint's name.
set path_class_rules {
    partition {
        {rst_n          start port      {^rst_n$}}
        {scan_en        start port      {^scan_en$}}
        {memory_read    start memory    {.}}
        {partition_in   start port      {.}}
        {gate_enable    end   gate      {.}}
        {memory_write   end   memory    {.}}
        {partition_out  end   port      {.}}
    }
    top {
        {rst_n          start port      {^rst_n$}}
        {rst_n          start register  {^u_core_reset_sync\.}}
        {scan_en        start port      {^scan_en$}}
        {err_in         start port      {^err_in_}}
        {spectrum_in    start port      {^spec_in_}}
        {apb            start port      {^(apb_|presetn$)}}
        {scan_chain     start port      {^scan_in}}
        {memory_read    start memory    {.}}
        {partition_out  start partition {.}}
        {gate_enable    end   gate      {.}}
        {memory_write   end   memory    {.}}
        {spectrum_out   end   port      {^spec_out_}}
        {apb            end   port      {^apb_}}
        {scan_chain     end   port      {^scan_out}}
        {partition_in   end   partition {.}}
    }
    flat {
        {rst_n          start port      {^rst_n$}}
        {rst_n          start register  {^u_core_reset_sync\.}}
        {scan_en        start port      {^scan_en$}}
        {err_in         start port      {^err_in_}}
        {spectrum_in    start port      {^spec_in_}}
        {apb            start port      {^(apb_|presetn$)}}
        {scan_chain     start port      {^scan_in}}
        {memory_read    start memory    {.}}
        {gate_enable    end   gate      {.}}
        {memory_write   end   memory    {.}}
        {spectrum_out   end   port      {^spec_out_}}
        {apb            end   port      {^apb_}}
        {scan_chain     end   port      {^scan_out}}
    }
}

# register groups by the endpoint's name within its level
set path_class_groups {
    partition {
        {filter         {^u_filter\.}}
        {update         {^u_update\.}}
        {head_buffer    {^u_banks\.}}
        {tap_access     {^u_tap_access\.}}
        {word_tags      {^(input|read)_}}
    }
    top {
        {west           {^u_ingress\.west_}}
        {north          {^u_err_ingress\.north_}}
        {hub            {^u_(ingress|err_ingress|history|combiner)\.hub_|^u_ctrl\.|^u_core_reset_sync\.}}
        {east           {^u_combiner\.east_}}
        {south          {^u_apb_regs\.|^u_apb_reset_sync\.}}
    }
}

proc path_class_kind {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob -- $cell {
        fakeram_* { return memory }
        fdeq_subfilter* { return partition }
        ICG* { return gate }
        default { return register }
    }
}

# {pin kind level name}, where level is the partition instance in flat timing and name is local to it
proc path_class_object {object kind flat} {
    set name [get_full_name $object]
    set level ""
    if {$flat} {
        set level top
        regexp {^(u_sf_[a-z]+)/(.*)$} $name -> level name
    }
    list $object $kind $level $name
}

# Worst paths of each class: a list of {class paths capped worst_ps startpoint endpoint}, in the order of
# the rules, with paths 0 for a class that has no path. Scope is partition, top or flat; delay max or min.
# Anything that can't be classified is an error.
proc path_class_table {scope delay count} {
    global path_class_rules path_class_groups
    set flat [expr {$scope eq "flat"}]

    # startpoints and endpoints
    set starts {}
    set ends {}
    foreach port [all_inputs -no_clocks] {
        lappend starts [path_class_object $port port 0]
    }
    foreach port [all_outputs] {
        lappend ends [path_class_object $port port 0]
    }
    foreach pin [all_registers -clock_pins] {
        lappend starts [path_class_object $pin [path_class_kind $pin] $flat]
    }
    foreach pin [all_registers -data_pins] {
        lappend ends [path_class_object $pin [path_class_kind $pin] $flat]
    }
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend ends [path_class_object $pin gate $flat]
            }
        }
    }
    if {![llength $starts] || ![llength $ends]} {
        error "$scope: no startpoints or no endpoints"
    }

    set queries {}

    # start and end rules
    set last_side start
    foreach rule [dict get $path_class_rules $scope] {
        lassign $rule class side kind pattern
        if {$side eq "start" && $last_side eq "end"} {
            error "$scope: start rule $class after an end rule"
        }
        set last_side $side
        set pool [expr {$side eq "start" ? $starts : $ends}]
        set matched {}
        set rest {}
        foreach object $pool {
            lassign $object pin object_kind level name
            if {$object_kind eq $kind && [regexp $pattern [get_full_name $pin]]} {
                lappend matched $pin
            } else {
                lappend rest $object
            }
        }
        if {![llength $matched]} {
            error "$scope: rule $class ($side $kind $pattern) matches nothing"
        }
        if {$side eq "start"} {
            set starts $rest
            lappend queries [list $class $matched {}]
        } else {
            set ends $rest
            lappend queries [list $class {} $matched]
        }
    }

    # only registers are left
    foreach object [concat $starts $ends] {
        lassign $object pin kind
        if {$kind ne "register"} {
            error "$scope: [get_full_name $pin] ($kind) has no class"
        }
    }
    set from_pins [dict create]
    set to_objects [dict create]
    foreach object $starts {
        dict lappend from_pins [lindex $object 2] [lindex $object 0]
    }
    foreach object $ends {
        dict lappend to_objects [lindex $object 2] $object
    }
    set from_rest [lmap object $starts { lindex $object 0 }]
    set queries [lmap query $queries {
        lassign $query class from to
        expr {[llength $from] ? $query : [list $class $from_rest $to]}
    }]

    # across the partition boundary
    if {$flat} {
        set into {}
        dict for {level objects} $to_objects {
            if {$level ne "top"} {
                lappend into {*}[lmap object $objects { lindex $object 0 }]
            }
        }
        lappend queries [list partition_in [dict get $from_pins top] $into]
        dict for {level pins} $from_pins {
            if {$level eq "top"} continue
            set out {}
            dict for {other objects} $to_objects {
                if {$other ne $level} {
                    lappend out {*}[lmap object $objects { lindex $object 0 }]
                }
            }
            lappend queries [list partition_out $pins $out]
        }
    }

    # register groups of each level
    dict for {level objects} $to_objects {
        set kind [expr {!$flat ? $scope : ($level eq "top" ? "top" : "partition")}]
        if {![dict exists $from_pins $level]} {
            error "$scope: no register launches inside $level"
        }
        set grouped {}
        foreach group [dict get $path_class_groups $kind] {
            lassign $group class pattern
            set pins {}
            foreach object $objects {
                lassign $object pin object_kind object_level name
                if {[regexp $pattern $name]} {
                    lappend pins $pin
                    dict set grouped $pin 1
                }
            }
            if {![llength $pins]} {
                error "$scope: group $class ($pattern) matches no endpoint in [expr {$flat ? $level : $scope}]"
            }
            lappend queries [list $class [dict get $from_pins $level] $pins]
        }
        set other {}
        foreach object $objects {
            if {![dict exists $grouped [lindex $object 0]]} {
                lappend other [lindex $object 0]
            }
        }
        if {[llength $other]} {
            lappend queries [list other [dict get $from_pins $level] $other]
        }
    }

    # worst paths
    set table [dict create]
    foreach query $queries {
        lassign $query class from to
        if {![dict exists $table $class]} {
            dict set table $class [list 0 0 {} {} {}]
        }
        set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1]
        if {[llength $from]} {
            lappend options -from $from
        }
        if {[llength $to]} {
            lappend options -to $to
        }
        set paths [find_timing_paths {*}$options]
        lassign [dict get $table $class] total capped worst start end
        incr total [llength $paths]
        if {[llength $paths] >= $count} {
            set capped 1
        }
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        dict set table $class [list $total $capped $worst $start $end]
    }
    set rows [lmap class [dict keys $table] { list $class {*}[dict get $table $class] }]

    # the scope's worst path must lie in a class
    set scope_worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    set class_worst ""
    foreach row $rows {
        set worst [lindex $row 3]
        if {$worst ne "" && ($class_worst eq "" || $worst < $class_worst)} {
            set class_worst $worst
        }
    }
    if {$scope_worst < 1e6 && ($class_worst eq "" || abs($class_worst - $scope_worst) > 0.05)} {
        set shown [expr {$class_worst eq "" ? "none" : [format %.2f $class_worst]}]
        error [format "%s: the worst path of the classes, %s ps, is not the scope's worst, %.2f ps" $scope $shown $scope_worst]
    }
    return $rows
}

proc path_class_write {file title rows} {
    set channel [open $file w]
    puts $channel $title
    puts $channel [format "%-14s %7s %10s  %s" class paths worst_ps "worst path"]
    foreach row $rows {
        lassign $row class total capped worst start end
        if {!$total} {
            puts $channel [format "%-14s %7s %10s  %s" $class 0 none "no path"]
        } else {
            puts $channel [format "%-14s %7s %+10.1f  %s -> %s" $class "$total[expr {$capped ? {+} : {}}]" \
                               $worst $start $end]
        }
    }
    close $channel
}
