# mlse_tile slice-column membership of new cells

# The columns tile the core, so a new buffer joins the column that its centre
# stands in, or the shared column while it has no place yet. The legalizer
# can't move a cell that starts outside its own column, so every member that
# overlaps a column edge is first moved inside.
proc settle_columns {block} {
  set joined 0
  set moved 0
  set shared [$block findGroup shared]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getGroup] eq "NULL"} {
      set group $shared
      if {[$inst isPlaced]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region [$block getRegions] {
          set boundary [lindex [$region getBoundaries] 0]
          if {$x >= [$boundary xMin] && $x < [$boundary xMax] \
            && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
            set group [$block findGroup [$region getName]]
          }
        }
      }
      $group addInst $inst
      incr joined
    }
    if {![$inst isPlaced]} {
      continue
    }
    set boundary [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
    if {[$box xMin] < [$boundary xMin]} {
      $inst setLocation [$boundary xMin] [$box yMin]
      incr moved
    } elseif {[$box xMax] > [$boundary xMax]} {
      $inst setLocation [expr {[$boundary xMax] - [$box getDX]}] [$box yMin]
      incr moved
    }
  }
  puts "slice columns: $joined cells joined, $moved moved inside their column"
}
