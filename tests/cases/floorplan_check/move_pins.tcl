# ============================================================================
# move_pins.tcl : Copy of a database with north and south pins moved
# ============================================================================

# Usage: MME_ODB=<placed database> MME_PIN_TABLE=<csv> MME_BAD_ODB=<output>
#        openroad -no_init -no_splash -exit move_pins.tcl

read_db $::env(MME_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each row's pin keeps its layer, size and y and moves to the row's x
set table [open $::env(MME_PIN_TABLE)]
gets $table
set moved 0
while {[gets $table line] >= 0} {
    lassign [split $line ,] name direction type edge layer x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "move_pins: no port $name"
        exit 1
    }
    set bpin   [lindex [$bterm getBPins] 0]
    set box    [lindex [$bpin getBoxes] 0]
    set layer  [$box getTechLayer]
    set half   [expr {([$box xMax] - [$box xMin]) / 2}]
    set centre [expr {round($x * $dbu)}]
    lassign [list [$box yMin] [$box yMax]] y0 y1
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
    $bpin setPlacementStatus $status
    incr moved
}
close $table
puts "move_pins: $moved pins moved"

write_db $::env(MME_BAD_ODB)
