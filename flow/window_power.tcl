# Power of one level over a window of a bench run, from the gate-level VCD of that window, with the parasitics
# and the Liberty corner that sign-off's power check uses.
# Environment: WINDOW_LEFS, WINDOW_LIBS, WINDOW_DEF, WINDOW_SPEF, WINDOW_VCD, WINDOW_SCOPES (one VCD scope for
# each instance of this level), WINDOW_PERIOD_NS, WINDOW_RESULT (file written), and for the top WINDOW_BLOCKS
# (masters counted by their own results) with WINDOW_BLOCK_RESULTS, WINDOW_MEMORY and WINDOW_MEMORY_MW.
# Exits 1 on a window without clock activity and on anything that keeps the figure from being made.

proc fail {message} {
    puts "WINDOW POWER FAIL: $message"
    exit 1
}

foreach name {WINDOW_LEFS WINDOW_LIBS WINDOW_DEF WINDOW_SPEF WINDOW_VCD WINDOW_SCOPES WINDOW_PERIOD_NS WINDOW_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(WINDOW_LEFS) $::env(WINDOW_LIBS) $::env(WINDOW_DEF) $::env(WINDOW_SPEF) $::env(WINDOW_VCD)] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
set blocks [expr {[info exists ::env(WINDOW_BLOCKS)] ? $::env(WINDOW_BLOCKS) : {}}]

# The VCD reader parses bit and vector changes only. A real's change ("r1.5 #U4") leaves its identifier as a
# token of its own, which stops the reader when it begins with # and otherwise counts as a change of another
# variable, so a VCD that declares anything but bits and vectors is refused.
set handle [open $::env(WINDOW_VCD)]
set keyword ""
set declared 0
while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set keyword [lindex $fields 0]
    if {$keyword eq "\$enddefinitions"} {
        break
    }
    if {$keyword ne "\$var"} continue
    if {[llength $fields] < 6 || [lindex $fields end] ne "\$end"} {
        fail "unparsed declaration in $::env(WINDOW_VCD): $line"
    }
    if {[lindex $fields 1] ni {wire reg integer parameter}} {
        fail "$::env(WINDOW_VCD) declares [lindex $fields 4] as [lindex $fields 1], which the VCD reader does not parse"
    }
    incr declared
}
close $handle
if {$keyword ne "\$enddefinitions" || $declared == 0} {
    fail "$::env(WINDOW_VCD) ends before its declarations do, or declares no variable"
}

# design
foreach lef $::env(WINDOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
    read_liberty $lib
}
read_def $::env(WINDOW_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(WINDOW_SPEF)] 1]
read_spef $::env(WINDOW_SPEF)
sta::set_path_divider /

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# The VCD reader wants a clock, but a clock on the clk port would set the activity of the whole clock network from
# its period and hide a window in which the clock does not run. A virtual clock leaves every pin to the VCD.
set period_ps [expr {1000.0 * $::env(WINDOW_PERIOD_NS)}]
create_clock -name window -period $period_ps

set pins [llength [get_ports *]]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] in {input output}} {
            incr pins
        }
    }
}

set result [open $::env(WINDOW_RESULT) w]
foreach scope $::env(WINDOW_SCOPES) {
    sta::redirect_string_begin
    set failed [catch {read_vcd -scope $scope $::env(WINDOW_VCD)} error]
    set message [sta::redirect_string_end]
    if {$failed} {
        fail "$scope: the VCD reader stopped on $::env(WINDOW_VCD) ($error)"
    }
    if {![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
        fail "$scope: no count of annotated pins from the VCD reader: $message"
    }

    # The clock must run at the period through the window, and the VCD must reach nearly every pin. A pin that
    # stays low through the window reads as unknown activity, so the reader's own count is used.
    lassign [get_property [get_ports clk] activity] density duty origin
    set expected [expr {2.0e12 / $period_ps}]
    if {$origin ne "vcd" || $density == 0.0} {
        fail "$scope: clk does not toggle in the window ($density transitions a second, $origin activity)"
    }
    if {abs($density / $expected - 1.0) > 0.01} {
        fail [format "%s: clk toggles %.4g times a second in the window, against %.4g at %s ns" $scope $density \
            $expected $::env(WINDOW_PERIOD_NS)]
    }
    if {$annotated < 0.95 * $pins} {
        fail "$scope: the VCD gives the activity of $annotated of $pins pins"
    }

    # power of every cell, the memories apart, the hardened blocks left to their own results
    set cells 0.0
    set memories 0.0
    set memory_count 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {$master in $blocks} continue
        set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        if {[info exists ::env(WINDOW_MEMORY)] && $master eq $::env(WINDOW_MEMORY)} {
            set memories [expr {$memories + $total}]
            incr memory_count
        } else {
            set cells [expr {$cells + $total}]
        }
    }
    puts $result [format "%s %.6f %.6f %d" $scope [expr {1e3 * $cells}] [expr {1e3 * $memories}] $memory_count]
    puts [format "%s: cells %.3f mW, %d memories %.3f mW, activity of %d of %d pins and ports from the VCD" $scope \
        [expr {1e3 * $cells}] $memory_count [expr {1e3 * $memories}] $annotated $pins]
}
close $result

# the top adds its hardened blocks, measured in their own scopes, and the memories' allowance of the limits
if {[llength $blocks] == 0} {
    exit 0
}
set handle [open $::env(WINDOW_BLOCK_RESULTS)]
set block_lines [split [string trim [read $handle]] "\n"]
close $handle
set placed [llength [get_cells -filter "ref_name == [lindex $blocks 0]" *]]
if {[llength $block_lines] != $placed} {
    fail "$::env(WINDOW_BLOCK_RESULTS) holds [llength $block_lines] results for $placed instances of $blocks"
}
set handle [open $::env(WINDOW_RESULT)]
lassign [string trim [read $handle]] scope cells memory_power memory_count
close $handle
set total [expr {$cells + $memory_power}]
set rows [list [list "top cells" $cells] [list "top memories ($memory_count)" $memory_power]]
foreach line $block_lines {
    lassign $line scope cells memories count
    set name [lindex [split $scope /] end]
    lappend rows [list "$name cells" $cells] [list "$name memories ($count)" $memories]
    set total [expr {$total + $cells + $memories}]
    incr memory_count $count
}
set allowance [expr {$memory_count * $::env(WINDOW_MEMORY_MW)}]
lappend rows [list "memory allowance ($memory_count x $::env(WINDOW_MEMORY_MW) mW)" $allowance]
set total [expr {$total + $allowance}]
puts ""
foreach row $rows {
    puts [format "%-34s %9.3f mW" {*}$row]
}
puts [format "%-34s %9.3f mW" power_mw $total]
puts [format "FIGURE window_power_mw %.3f" $total]
