# Holds the placed top and its flow settings to the floorplan of the plan.
# Environment: CHECK_ODB (placed database), CONFIG (flow config.mk).
# Exits 1 on any miss, and on anything that keeps a check from running, which leaves no verdict line.

set passed 0
set failed 0

proc verdict { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  if { $failed } {
    puts "FLOORPLAN CHECK FAIL: $failed of [expr { $passed + $failed }] items failed"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS: $passed items"
  exit 0
}

foreach name {CHECK_ODB CONFIG} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    verdict setup 0 "$name is not set or names no file"
    exit 1
  }
}

# flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line - key value] } {
    dict set settings $key $value
  }
}
close $config
foreach key {TOP_CHANNEL_LIMIT TOP_SPINE_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if { ![dict exists $settings $key] } {
    verdict setup 0 "$key missing from $::env(CONFIG)"
    exit 1
  }
}
set channel_limit [dict get $settings TOP_CHANNEL_LIMIT]
set spine_least [dict get $settings TOP_SPINE_HEIGHT]

# routing layers
# Signals route on M7 at most, and the pin layers stay below it too. M8 and M9 carry power only.
set layer_number {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set pin_layers [concat [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
set high {}
foreach layer $pin_layers {
  if { ![dict exists $layer_number $layer] || [dict get $layer_number $layer] > 7 } {
    lappend high $layer
  }
}
verdict routing_layers [expr { $top_layer eq "M7" && [llength $high] == 0 }] \
  "signals up to $top_layer, pins on $pin_layers"

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [expr { double([$block getDefUnits]) }]
proc um { value } {
  global units
  return [expr { $value / $units }]
}
proc near { a b } {
  return [expr { abs($a - $b) < 0.01 }]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# partitions
set expected {u_sf_xx {R0 west north} u_sf_xy {MY east north} u_sf_yx {MX west south} u_sf_yy {R180 east south}}
set boxes {}
foreach name [dict keys $expected] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
    verdict partitions 0 "$name is missing or not a hardened block"
    finish
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set wrong {}
foreach {name placement} $expected {
  lassign $placement orientation side level
  set inst [$block findInst $name]
  lassign [dict get $boxes $name] x1 y1 x2 y2
  set flush_side [expr { $side eq "west" ? [near $x1 0] : [near $x2 $die_width] }]
  set flush_level [expr { $level eq "south" ? [near $y1 0] : [near $y2 $die_height] }]
  if { [$inst getOrient] ne $orientation || !$flush_side || !$flush_level || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend wrong "$name [$inst getOrient] at $x1 $y1"
  }
}
verdict partition_placement [expr { [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? $wrong : "xx R0 north-west, xy MY north-east, yx MX south-west, yy R180 south-east, fixed and flush with the die" }]

# outline, channels and spine
lassign [dict get $boxes u_sf_xx] - north_bottom north_west_right -
lassign [dict get $boxes u_sf_xy] north_east_left - - -
lassign [dict get $boxes u_sf_yx] - - south_west_right south_top
lassign [dict get $boxes u_sf_yy] south_east_left - - -
set north_channel [expr { $north_east_left - $north_west_right }]
set south_channel [expr { $south_east_left - $south_west_right }]
set spine [expr { $north_bottom - $south_top }]
set partition_width [expr { $north_west_right }]
set partition_height [expr { $die_height - $north_bottom }]
verdict outline [expr { [near $die_width [expr { 2 * $partition_width + $north_channel }]] && \
                        [near $die_height [expr { 2 * $partition_height + $spine }]] }] \
  [format "die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]
verdict channels [expr { $north_channel > 0 && $north_channel <= $channel_limit && [near $north_channel $south_channel] }] \
  [format "north %.3f um, south %.3f um, at most %.1f" $north_channel $south_channel $channel_limit]
verdict spine [expr { $spine >= $spine_least - 0.01 && $spine < $spine_least + 0.27 }] \
  [format "%.3f um, at least %.2f and within one row of it" $spine $spine_least]
set hub_x [expr { ($north_west_right + $north_east_left) / 2 }]
set hub_y [expr { ($north_bottom + $south_top) / 2 }]

# partition pins
# Every signal pin of a partition lies on its spine-facing edge in the half nearer the hub, and its
# clk at the inner corner, about 26 um from the hub, since half the spine is 25.1 um.
set clock_reach 26.0
set misplaced {}
set clock_distances {}
foreach name [dict keys $expected] {
  set inst [$block findInst $name]
  lassign [dict get $boxes $name] x1 y1 x2 y2
  set edge_y [expr { $y1 > $hub_y ? $y1 : $y2 }]
  set corner_x [expr { $x2 < $hub_x ? $x2 : $x1 }]
  set half [expr { ($x2 - $x1) / 2 }]
  foreach term [$inst getITerms] {
    if { [[$term getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$term getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]]
    set y [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
    set pin [[$term getMTerm] getName]
    if { abs($y - $edge_y) > 0.5 || abs($x - $corner_x) > $half } {
      lappend misplaced "$name/$pin"
    }
    if { $pin eq "clk" } {
      if { abs($x - $corner_x) > 1.0 } {
        lappend misplaced "$name/clk [format %.2f [expr { abs($x - $corner_x) }]] um from the inner corner"
      }
      set distance [expr { hypot($x - $hub_x, $y - $hub_y) }]
      if { $distance > $clock_reach } {
        set misplaced [linsert $misplaced 0 [format "%s/clk %.2f um from the hub, over %.1f" $name $distance $clock_reach]]
      }
      lappend clock_distances [format %.2f $distance]
    }
  }
}
verdict partition_pins [expr { [llength $misplaced] == 0 && [llength $clock_distances] == 4 }] \
  [expr { [llength $misplaced] ? [lrange $misplaced 0 9] : "on the spine-facing edges, hub half, clk at the inner corners, [join $clock_distances {, }] um from the hub, at most $clock_reach" }]

# history banks
# Two banks stand upright in the spine on each side of the hub, mirrored on the west, so that every
# bank has its pins toward the hub.
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend banks $inst
  }
}
set wrong {}
set sides {west 0 east 0}
foreach bank $banks {
  set box [$bank getBBox]
  set x1 [um [$box xMin]]
  set x2 [um [$box xMax]]
  set y1 [um [$box yMin]]
  set y2 [um [$box yMax]]
  set side [expr { $x2 < $hub_x ? "west" : "east" }]
  dict incr sides $side
  set orientation [expr { $side eq "west" ? "MY" : "R0" }]
  set pins_x {}
  foreach term [$bank getITerms] {
    if { [[$term getMTerm] getSigType] ni {POWER GROUND} } {
      set pin_box [$term getBBox]
      lappend pins_x [um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]]
    }
  }
  set pins_x [lsort -real $pins_x]
  set facing [expr { $side eq "west" ? [lindex $pins_x 0] > ($x1 + $x2) / 2 : [lindex $pins_x end] < ($x1 + $x2) / 2 }]
  set upright [expr { $y2 - $y1 > $x2 - $x1 }]
  set in_spine [expr { $y1 >= $south_top && $y2 <= $north_bottom }]
  if { [$bank getOrient] ne $orientation || !$facing || !$upright || !$in_spine || [$bank getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend wrong "[$bank getName] [$bank getOrient] at [format {%.3f %.3f} $x1 $y1]"
  }
}
verdict history_banks [expr { [llength $banks] == 4 && [dict get $sides west] == 2 && [dict get $sides east] == 2 && [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? $wrong : "[llength $banks] banks upright in the spine, two a side, MY west and R0 east, pins toward the hub" }]

# top pins
# Spectrum in on the west within the spine, spectrum out on the east within the spine, the error on the
# north within the north channel, and clocks, resets, APB and scan on the south within the south channel.
proc region_of { name } {
  switch -glob $name {
    spec_in_* { return west }
    spec_out_* { return east }
    err_in_* { return north }
    default { return south }
  }
}
set spans [list west [list $south_top $north_bottom] east [list $south_top $north_bottom] \
             north [list $north_west_right $north_east_left] south [list $south_west_right $south_east_left]]
set misplaced {}
set counts {west 0 east 0 north 0 south 0}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$port getBPins]
  if { [llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
    lappend misplaced "$name has [llength $pins] placed pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  set region [region_of $name]
  lassign [dict get $spans $region] low high
  switch $region {
    west { set ok [expr { [$box xMin] == [$die xMin] && $y > $low && $y < $high }] }
    east { set ok [expr { [$box xMax] == [$die xMax] && $y > $low && $y < $high }] }
    north { set ok [expr { [$box yMax] == [$die yMax] && $x > $low && $x < $high }] }
    south { set ok [expr { [$box yMin] == [$die yMin] && $x > $low && $x < $high }] }
  }
  if { !$ok || [dict get $layer_number $layer] > 7 } {
    lappend misplaced [format "%s on %s at %.3f %.3f" $name $layer $x $y]
  } else {
    dict incr counts $region
  }
}
verdict pin_sides [expr { [llength $misplaced] == 0 }] \
  [expr { [llength $misplaced] ? [lrange $misplaced 0 9] : "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], south [dict get $counts south], each within its span" }]

# edge registers
set fences {west_ingress {0 0} east_output {0 0} north_error {0 0}}
foreach region [$block getRegions] {
  set name [$region getName]
  if { ![dict exists $fences $name] } {
    continue
  }
  set strip [lindex [$region getBoundaries] 0]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      if { [$box xMin] < [$strip xMin] || [$box xMax] > [$strip xMax] || [$box yMin] < [$strip yMin] || [$box yMax] > [$strip yMax] } {
        incr outside
      }
    }
  }
  dict set fences $name [list $members $outside]
}
set empty {}
dict for {name figures} $fences {
  lassign $figures members outside
  if { $members == 0 || $outside > 0 } {
    lappend empty "$name $members registers, $outside outside"
  }
}
verdict edge_registers [expr { [llength $empty] == 0 }] \
  [expr { [llength $empty] ? $empty : [join [lmap {name figures} $fences { format "%s %d" $name [lindex $figures 0] }] ", "] }]

finish
