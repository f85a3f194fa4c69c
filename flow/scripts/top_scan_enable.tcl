# scan_en reaches every scan flop and clock gate of the top and the four partitions' scan_en pins,
# over the whole die. Its loads are grouped by place under leaf buffers, and the leaves by region
# under branch buffers, so that the tree does not depend on what repair makes of a net with a
# thousand loads. The buffers are kept through later repairs, which may still add to the nets
# between them.
set block [ord::get_db_block]

set net [[$block findBTerm scan_en] getNet]

proc center { term } {
  set units [expr { double([[ord::get_db_block] getDefUnits]) }]
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]]
}

# Splits the input pins of a net into groups of at most LIMIT that lie in one square of PITCH.
proc groups { net pitch limit } {
  set squares {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    lassign [center $term] x y
    dict lappend squares [list [expr { int($x / $pitch) }] [expr { int($y / $pitch) }]] [list $x $y $term]
  }
  set result {}
  foreach key [lsort [dict keys $squares]] {
    set members [lsort -real -index 0 [dict get $squares $key]]
    set count [expr { int(ceil([llength $members] / double($limit))) }]
    set size [expr { int(ceil([llength $members] / double($count))) }]
    for { set first 0 } { $first < [llength $members] } { incr first $size } {
      lappend result [lrange $members $first [expr { $first + $size - 1 }]]
    }
  }
  return $result
}

proc buffer_groups { net pitch limit cell name } {
  set buffers {}
  foreach group [groups $net $pitch $limit] {
    set x [expr { [tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group] }]
    set pins [lmap member $group { sta::db_to_sta_pin [lindex $member 2] }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                  -buffer_name $name -net_name $name]
    lappend buffers $buffer
  }
  return $buffers
}

set loads [llength [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]]
set leaves [buffer_groups $net 30.0 24 BUFx4_ASAP7_75t_R scan_enable_leaf]
set branches [buffer_groups $net 75.0 8 BUFx8_ASAP7_75t_R scan_enable_branch]
foreach buffer [concat $leaves $branches] {
  set_dont_touch $buffer
}
utl::info FLW 955 "scan_en: $loads loads under [llength $leaves] leaf and [llength $branches] branch buffers"
