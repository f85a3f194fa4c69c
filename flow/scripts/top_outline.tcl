# Prints the top's die or core area from the partition's LEF: two partition columns with the
# channel between them, two partition rows with the spine between them.
#
#   tclsh flow/scripts/top_outline.tcl die|core PARTITION_LEF CHANNEL_LIMIT SPINE_HEIGHT

lassign $argv area lef_file channel_limit spine_height

set channel [open $lef_file]
set text [read $channel]
close $channel
if { ![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text - width height] } {
  puts stderr "top_outline: no SIZE in $lef_file"
  exit 1
}

# channel
# The partitions' pins lie on M5 tracks of their own (offset 0.012, pitch 0.048). A mirrored
# partition keeps them on the top's tracks only if the die width is 0.024 more than a whole
# number of pitches, and the rows fill the die only if it is a whole number of sites (0.054).
# Both hold at 0.216 plus a multiple of 0.432, so the channel is the widest such value within
# the limit.
set steps [expr { int(floor((2 * $width + $channel_limit - 0.216) / 0.432 + 1e-6)) }]
set die_width [expr { 0.216 + $steps * 0.432 }]
set channel_width [expr { $die_width - 2 * $width }]
if { $channel_width <= 0 } {
  puts stderr "top_outline: no channel fits within $channel_limit um"
  exit 1
}

# spine
# The die height is a whole number of rows (0.27), so a partition height that is not widens the
# spine a little.
set rows [expr { int(ceil((2 * $height + $spine_height) / 0.27 - 1e-6)) }]
set die_height [expr { $rows * 0.27 }]

# The core stops one row short of the die at the top and bottom, so that the rails on its edge
# rows stay inside the die.
if { $area eq "core" } {
  puts [format "0 0.27 %.3f %.3f" $die_width [expr { $die_height - 0.27 }]]
} else {
  puts [format "0 0 %.3f %.3f" $die_width $die_height]
}
