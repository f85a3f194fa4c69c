# Holds the share of SLVT cells to the specification's limit.
# Environment: CHECK_ODB (database), SLVT_LIMIT (largest share, 0.35 unless set).
# Cells count as signoff counts placed cells: without macros, taps, fill and decap.
# Exits 1 over the limit, and on anything that keeps the check from running.

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL slvt_share: CHECK_ODB is not set or names no file"
    exit 1
}
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.35}]
read_db $::env(CHECK_ODB)

set cells 0
set shares {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
        puts "FAIL slvt_share: [$inst getName] ([$master getName]) has no Vt that the check knows"
        exit 1
    }
    dict incr shares $vt
    incr cells
}
if {$cells == 0} {
    puts "FAIL slvt_share: no placed cells in $::env(CHECK_ODB)"
    exit 1
}

set slvt [expr {double([dict get $shares SL]) / $cells}]
set detail [format "%d of %d cells SLVT (%.1f%%), LVT %.1f%%, RVT %.1f%%, limit %.0f%%" [dict get $shares SL] $cells \
    [expr {100.0 * $slvt}] [expr {100.0 * [dict get $shares L] / $cells}] [expr {100.0 * [dict get $shares R] / $cells}] \
    [expr {100.0 * $limit}]]
if {$slvt > $limit} {
    puts "FAIL slvt_share: $detail"
    exit 1
}
puts "PASS slvt_share: $detail"
exit 0
