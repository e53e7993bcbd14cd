# a row piece beside a macro keeps its taps only while it is 14 um or wider, so the halo is small
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.5 \
  -halo_width_y 0.54

# Each SRAM clock pin has a clock gate of its own, which stands beside the pin, fixed, before placement:
# one row below or above the pin's row where the pin's row is taken, 3 um out from the macro edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc overlaps_placed {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set other [$inst getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      return 1
    }
  }
  return 0
}

# the row that holds a cell of this width at x, y, or NULL
proc row_at {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    set gate "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} {
      utl::error FLW 940 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    if {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]} {
      set x [expr {[$macro_box xMin] - 3 * $dbu - $width}]
    } else {
      set x [expr {[$macro_box xMax] + 3 * $dbu}]
    }
    set x [expr {$site_width * ($x / $site_width)}]
    set placed 0
    foreach step {0 -1 1 -2 2 -3 3} {
      set y [expr {$row_height * ([$pin_box yCenter] / $row_height + $step)}]
      set row [row_at $block $x $y $width]
      if {$row eq "NULL" || [overlaps_placed $block $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} continue
      set x [expr {[[$row getBBox] xMin] + $site_width * (($x - [[$row getBBox] xMin]) / $site_width)}]
      $gate setOrient [$row getOrient]
      $gate setLocation $x $y
      $gate setPlacementStatus FIRM
      set placed 1
      break
    }
    if {!$placed} {
      utl::error FLW 941 "no free site beside [$inst getName]/[[$iterm getMTerm] getName] for [$gate getName]"
    }
    incr sram_gates
  }
}
utl::info FLW 942 "$sram_gates SRAM clock gates placed beside their pins"
