read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion map: $::env(CONGESTION_DB) has no gcell grid; route it globally first"
}

# gcell edges, closed by the die
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]

# capacity and usage of every routing layer in every gcell, in tracks
set map [open $::env(CONGESTION_MAP) w]
puts $map "dbu [$block getDbUnitsPerMicron]"
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
    puts $map "layer [$layer getName] [$layer getDirection]"
  }
}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set line [list gcell [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
    foreach layer $layers {
      lappend line [format %g [$grid getCapacity $layer $i $j]] [format %g [$grid getUsage $layer $i $j]]
    }
    puts $map [join $line]
  }
}
close $map
puts "congestion map: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells, [llength $layers] layers"
