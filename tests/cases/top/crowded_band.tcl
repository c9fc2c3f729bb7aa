# -----------------------------------------------------------------------------
# crowded_band.tcl : a thousand extra M4 guides across the band's middle
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m4    [$tech findLayer M4]

# Each new net runs one M4 track over the full width of the band
set row_top [[[$block findInst u_slice1] getBBox] yMax]
set die     [$block getDieArea]
for {set track 0} {$track < 1000} {incr track} {
  set y   [expr {$row_top + 1000 + $track * 48}]
  set net [odb::dbNet_create $block crowded_band_$track]
  odb::dbGuide_create $net $m4 $m4 [odb::new_Rect [$die xMin] $y [$die xMax] [expr {$y + 48}]] 0
}
