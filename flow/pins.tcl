# Release 1.4 keeps the chip-facing abstract of release 1.3, so every signal
# pin is placed where, and with the shape that, the 1.3 layout gave it. The
# pin placer that runs next then finds nothing left to place.
set table [open $::env(LVA_ROOT)/flow/pins-1.3.tsv]
set count 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr count
}
close $table

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins.tcl: no place in flow/pins-1.3.tsv for [join $unplaced {, }]" }
puts "pins: $count signal pins placed as in release 1.3"
