# A stand-in view of fdeq_subfilter for the top's floorplan before the partition has an abstract:
# the given outline, the RTL's ports on the south edge in its east half with clk at the corner (as
# u_sf_xx sees them in R0), and estimated timing, so results that rest on it are estimates.
#
#   tclsh flow/scripts/top_partition_standin.tcl RTL WIDTH HEIGHT OUTPUT_DIR

lassign $argv rtl_file width height output_dir
if { $output_dir eq "" } {
  puts stderr "usage: top_partition_standin.tcl RTL WIDTH HEIGHT OUTPUT_DIR"
  exit 1
}

# ports of the RTL
set channel [open $rtl_file]
set text [read $channel]
close $channel

set parameters {}
foreach {- name value} [regexp -all -inline {parameter\s+int\s+(\w+)\s*=\s*(\d+)} $text] {
  dict set parameters $name $value
}

set ports {}
foreach line [split $text "\n"] {
  if { ![regexp {^\s*(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)} $line \
         - direction msb lsb name] } {
    continue
  }
  set port_width 1
  if { $msb ne "" } {
    set msb [expr [string map $parameters $msb]]
    set lsb [expr [string map $parameters $lsb]]
    set port_width [expr { abs($msb - $lsb) + 1 }]
  }
  lappend ports [list $name $direction $port_width]
}
if { [llength $ports] == 0 || [lsearch -index 0 $ports clk] < 0 } {
  puts stderr "top_partition_standin: no ports with clk found in $rtl_file"
  exit 1
}

# pin sites
# Pins sit on M5 tracks from the south-east corner westward, as far apart as the east half allows,
# at least two tracks.
set m5_pitch 0.048
set m5_offset 0.012
set pin_width 0.024
set pin_depth 0.192

set bits {}
foreach port $ports {
  lassign $port name direction port_width
  if { $port_width == 1 } {
    lappend bits [list $name $direction]
  } else {
    for { set bit 0 } { $bit < $port_width } { incr bit } {
      lappend bits [list "$name\[$bit\]" $direction]
    }
  }
}

set track_count [expr { int(floor(($width - $m5_offset) / $m5_pitch)) }]
set first_track [expr { $track_count - 2 }]
set half_tracks [expr { int(floor($width / 2.0 / $m5_pitch)) }]
set step [expr { min(4, ($first_track - $half_tracks) / ([llength $bits] - 1)) }]
if { $step < 2 } {
  puts stderr "top_partition_standin: [llength $bits] pins do not fit in the east half of $width um"
  exit 1
}

# supply straps
# VDD and VSS pairs on M6 across the whole width, as the partition grid gives them.
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set strap_offset 0.513

file mkdir $output_dir

# abstract
set lef [open [file join $output_dir fdeq_subfilter.lef] w]
puts $lef "# stand-in written by flow/scripts/top_partition_standin.tcl"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO fdeq_subfilter"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN fdeq_subfilter 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

set track $first_track
foreach bit $bits {
  lassign $bit name direction
  set x [expr { $m5_offset + $track * $m5_pitch }]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [string toupper $direction] ;"
  puts $lef "    USE [expr { $name eq {clk} ? {CLOCK} : {SIGNAL} }] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M5 ;"
  puts $lef [format "        RECT %.3f 0.000 %.3f %.3f ;" \
               [expr { $x - $pin_width / 2 }] [expr { $x + $pin_width / 2 }] $pin_depth]
  puts $lef "    END"
  puts $lef "  END $name"
  incr track [expr { -$step }]
}

foreach net {VDD VSS} use {POWER GROUND} shift [list 0 [expr { $strap_width + $strap_spacing }]] {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  for { set y [expr { $strap_offset + $shift }] } { $y + $strap_width < $height } \
      { set y [expr { $y + $strap_pitch }] } {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr { $y + $strap_width }]]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
# the pin ends stay free on M5 so the top can reach them from the south
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" [expr { 2 * $pin_depth }] $width $height]
puts $lef "  END"
puts $lef "END fdeq_subfilter"
puts $lef "END LIBRARY"
close $lef

# timing view
# Every input is captured by a partition input register and every output comes from one, so
# a setup and hold check or a clock-to-output delay on clk stands in for the real arcs.
set clock_to_output 180
set input_setup 40
set input_hold 10
set output_slew 25
set input_capacitance 0.6
set clock_capacitance 4.0

set lib_file [file join $output_dir slow fdeq_subfilter.lib]
file mkdir [file dirname $lib_file]
set lib [open $lib_file w]
puts $lib "/* stand-in written by flow/scripts/top_partition_standin.tcl */"
puts $lib "library (fdeq_subfilter_standin) {"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ps\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1mA\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  leakage_power_unit : \"1pW\";"
puts $lib "  capacitive_load_unit (1, ff);"
puts $lib "  nom_process : 1;"
puts $lib "  nom_voltage : 0.63;"
puts $lib "  nom_temperature : 100;"
puts $lib "  input_threshold_pct_rise : 50;"
puts $lib "  input_threshold_pct_fall : 50;"
puts $lib "  output_threshold_pct_rise : 50;"
puts $lib "  output_threshold_pct_fall : 50;"
puts $lib "  slew_lower_threshold_pct_rise : 10;"
puts $lib "  slew_lower_threshold_pct_fall : 10;"
puts $lib "  slew_upper_threshold_pct_rise : 90;"
puts $lib "  slew_upper_threshold_pct_fall : 90;"
puts $lib "  slew_derate_from_library : 1;"
set bus_types {}
foreach port $ports {
  lassign $port name direction port_width
  if { $port_width > 1 } {
    dict set bus_types $port_width 1
  }
}
foreach port_width [lsort -integer [dict keys $bus_types]] {
  puts $lib "  type (bus_$port_width) {"
  puts $lib "    base_type : array;"
  puts $lib "    data_type : bit;"
  puts $lib "    bit_width : $port_width;"
  puts $lib "    bit_from : [expr { $port_width - 1 }];"
  puts $lib "    bit_to : 0;"
  puts $lib "    downto : true;"
  puts $lib "  }"
}
puts $lib "  cell (fdeq_subfilter) {"
puts $lib [format "    area : %.3f;" [expr { $width * $height }]]
puts $lib "    interface_timing : true;"

proc timing_arcs { lib direction } {
  global clock_to_output input_setup input_hold output_slew
  if { $direction eq "output" } {
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"clk\";"
    puts $lib "        timing_type : rising_edge;"
    foreach table {cell_rise cell_fall} {
      puts $lib "        $table (scalar) { values (\"$clock_to_output\"); }"
    }
    foreach table {rise_transition fall_transition} {
      puts $lib "        $table (scalar) { values (\"$output_slew\"); }"
    }
    puts $lib "      }"
  } else {
    foreach type {setup_rising hold_rising} value [list $input_setup $input_hold] {
      puts $lib "      timing () {"
      puts $lib "        related_pin : \"clk\";"
      puts $lib "        timing_type : $type;"
      foreach table {rise_constraint fall_constraint} {
        puts $lib "        $table (scalar) { values (\"$value\"); }"
      }
      puts $lib "      }"
    }
  }
}

foreach port $ports {
  lassign $port name direction port_width
  if { $name eq "clk" } {
    puts $lib "    pin (clk) {"
    puts $lib "      direction : input;"
    puts $lib "      clock : true;"
    puts $lib "      capacitance : $clock_capacitance;"
    puts $lib "    }"
    continue
  }
  set group [expr { $port_width > 1 ? "bus" : "pin" }]
  puts $lib "    $group ($name) {"
  if { $port_width > 1 } {
    puts $lib "      bus_type : bus_$port_width;"
  }
  puts $lib "      direction : $direction;"
  if { $direction eq "input" } {
    puts $lib "      capacitance : $input_capacitance;"
  }
  timing_arcs $lib $direction
  puts $lib "    }"
}
puts $lib "  }"
puts $lib "}"
close $lib

# The estimate serves both corners.
file mkdir [file join $output_dir fast]
file copy -force $lib_file [file join $output_dir fast fdeq_subfilter.lib]

puts "top_partition_standin: [llength $bits] pins, $width x $height um, in $output_dir"
