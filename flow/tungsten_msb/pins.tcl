# -----------------------------------------------------------------------------
# pins.tcl : top pins placed from the pin table
# -----------------------------------------------------------------------------
# floorplan.tcl sources this script. Run on its own, it reads the database
# PINS_INPUT, places the pins and writes PINS_OUTPUT. PINS_TABLE may name
# another table than pins.csv beside this script.
set pin_table [file join [file dirname [info script]] pins.csv]
if {[info exists ::env(PINS_TABLE)]} {
  set pin_table $::env(PINS_TABLE)
}

set pins_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$pins_alone} {
  read_db $::env(PINS_INPUT)
}

# A proc keeps its names apart from those of the floorplan script.
proc place_pin_table {table} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set edges [dict create \
    west  [list [expr {[$die xMin] / double($dbu)}] {}] \
    east  [list [expr {[$die xMax] / double($dbu)}] {}] \
    south [list {} [expr {[$die yMin] / double($dbu)}]] \
    north [list {} [expr {[$die yMax] / double($dbu)}]]]

  # Table rows
  set file [open $table]
  set lines [split [read $file] \n]
  close $file
  set rows {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "port,interface,edge,layer,order,offset_um"} {
      continue
    }
    set fields [split $line ,]
    lassign $fields port interface edge layer order offset
    if {[llength $fields] != 6 || ![dict exists $edges $edge] || ![string is integer -strict $order]
        || ![string is double -strict $offset] || [$tech findLayer $layer] eq "NULL"} {
      utl::error FLW 70 "unreadable line in $table: $line"
    }
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 71 "$table places $port, which the design lacks"
    }
    lappend rows [list $port $edge $layer $order $offset]
  }

  # Every signal port once
  set listed [lsort [lmap row $rows { lindex $row 0 }]]
  if {[llength $listed] != [llength [lsort -unique $listed]]} {
    utl::error FLW 72 "$table lists a port more than once"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
      utl::error FLW 73 "port [$bterm getName] has no row in $table"
    }
  }

  # The order column must follow the offsets, north to south on the west
  # and east edges and west to east on the others.
  foreach edge [dict keys $edges] {
    set on_edge [lsearch -all -inline -exact -index 1 $rows $edge]
    if {$edge in {west east}} {
      set on_edge [lsort -real -decreasing -index 4 $on_edge]
    } else {
      set on_edge [lsort -real -increasing -index 4 $on_edge]
    }
    set index 0
    foreach row $on_edge {
      if {[lindex $row 3] != $index} {
        utl::error FLW 74 "[lindex $row 0] has order [lindex $row 3], but its offset puts it at $index on the $edge edge"
      }
      incr index
    }
  }

  # Pins
  set counts {}
  foreach row $rows {
    lassign $row port edge layer order offset
    lassign [dict get $edges $edge] x y
    if {$x eq ""} {
      set x $offset
    } else {
      set y $offset
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    dict incr counts $edge
  }
  puts "pins: [join [lmap {edge count} $counts { list $count $edge }] {, }] from $table"
}

place_pin_table $pin_table

if {$pins_alone} {
  write_db $::env(PINS_OUTPUT)
}
