# Routing tracks on the cells' own grid, counted from the core origin: 0.48 um
# across and 0.42 um up on Metal1 to Metal5. The platform's pitches miss that
# grid and slow the router.
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set x_origin [expr {[$core xMin] / double($units)}]
set y_origin [expr {[$core yMin] / double($units)}]
set x_offset [expr {fmod($x_origin, 0.48)}]
set y_offset [expr {fmod($y_origin, 0.42)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
