# signal pins from the interface view
# Every signal pin takes the layer, position and size that it has in the committed view of its level,
# and is fixed (FIRM in the database, FIXED in DEF), so that the pin placer leaves it. A pin that is
# placed already is only compared, so the same script after the pin placer shows that nothing moved.
# A script that sets interface_ports before it sources this one places and compares only those.
set block [ord::get_db_block]
set units [$block getDefUnits]
set view_file $::env(INTERFACE_VIEW)

# view
set view [open $view_file]
set macro ""
set pins {}
set pin ""
foreach line [split [read $view] "\n"] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    PIN {
      set pin [lindex $words 1]
      set use SIGNAL
      set shapes {}
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if { $pin ne "" } {
        lappend shapes [list $layer {*}[lmap value [lrange $words 1 4] { expr { round($value * $units) } }]]
      }
    }
    END {
      if { $pin ne "" && [lindex $words 1] eq $pin } {
        if { $use ni {POWER GROUND} } {
          dict set pins $pin $shapes
        }
        set pin ""
      }
    }
  }
}
close $view
if { $macro ne [$block getName] } {
  utl::error FLW 981 "$view_file holds macro '$macro', not [$block getName]"
}

# ports against the view
set ports {}
foreach port [$block getBTerms] {
  if { [$port getSigType] ni {POWER GROUND} } {
    lappend ports [$port getName]
  }
}
set unknown [lmap name $ports { expr { [dict exists $pins $name] ? [continue] : $name } }]
set extra [lmap name [dict keys $pins] { expr { $name in $ports ? [continue] : $name } }]
if { [llength $unknown] || [llength $extra] } {
  utl::error FLW 982 "ports without a pin in $view_file: [lrange $unknown 0 9] ([llength $unknown]);\
    pins of $view_file that are no port: [lrange $extra 0 9] ([llength $extra])"
}
set shaped [lmap name $ports { expr { [llength [dict get $pins $name]] == 1 ? [continue] : $name } }]
if { [llength $shaped] } {
  utl::error FLW 983 "pins of $view_file without exactly one shape: [lrange $shaped 0 9]"
}

set chosen [expr { [info exists interface_ports] ? $interface_ports : $ports }]

# placement
# place_pin takes half of a size rounded up on each side of the centre, so a pin of an odd size in
# database units comes out one unit longer. Such a pin is made again with the shape of the view.
set placed 0
foreach name $chosen {
  set port [$block findBTerm $name]
  if { [llength [$port getBPins]] && [[lindex [$port getBPins] 0] getPlacementStatus] ne "NONE" } {
    continue
  }
  lassign [lindex [dict get $pins $name] 0] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x1 + $x2) / 2.0 / $units }] [expr { ($y1 + $y2) / 2.0 / $units }]] \
    -pin_size [list [expr { ($x2 - $x1) / double($units) }] [expr { ($y2 - $y1) / double($units) }]]
  set bpin [lindex [$port getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set odd_size [expr { ($x2 - $x1) % 2 || ($y2 - $y1) % 2 }]
  set covers [expr { [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2 }]
  set grown [expr { [$box dx] + [$box dy] - ($x2 - $x1) - ($y2 - $y1) }]
  if { $odd_size && $covers && $grown == 1 } {
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $port]
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
  incr placed
}

# every pin as the view has it
set wrong {}
foreach name $chosen {
  set port [$block findBTerm $name]
  set expected [lindex [dict get $pins $name] 0]
  set found {}
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if { [$bpin getPlacementStatus] ne "FIRM" } {
      lappend found [$bpin getPlacementStatus]
    }
  }
  if { $found ne [list $expected] } {
    lappend wrong "$name [join $found {, }] against $expected"
  }
}
if { [llength $wrong] } {
  utl::error FLW 984 "[llength $wrong] pins differ from $view_file: [lrange $wrong 0 4]"
}
utl::info FLW 985 "[llength $chosen] of [llength $ports] signal pins as in $view_file, fixed, $placed of them placed here"
