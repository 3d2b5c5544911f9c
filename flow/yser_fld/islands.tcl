# SAMPLE ISLANDS
# The sample domain stands in three islands by its pads, so that its clock tree spans short
# trunks instead of the whole core: sample input and write FIFO west of the rake, symbol
# output by the east pads, feedback by the south-east pads. The global placer diverged with
# fences (GPL-0305, GPL-0307), so each island's cells are moved after global placement:
# their spread is mapped into the island's box, and the detailed placer legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc pad_box {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isPad]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 907 "no pads match $pattern"
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# Unnamed logic joins an island when two thirds of the cells it connects to belong to it.
proc grow_island {members} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $members $inst] || [$inst isFixed] || ![string match _* [$inst getName]]} {
        continue
      }
      set inside 0
      set total 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          incr total
          if {[dict exists $members $neighbour]} {
            incr inside
          }
        }
      }
      if {$total > 0 && 3 * $inside >= 2 * $total} {
        dict set members $inst 1
        incr added
      }
    }
    if {$added == 0} {
      break
    }
  }
  return $members
}

set rake_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rake"} {
    set rake_box [$inst getBBox]
  }
}
lassign [pad_box *u_pad_sym_data*] east_x0 east_y0 east_x1 east_y1
lassign [pad_box *u_pad_fb_*] south_x0 south_y0 south_x1 south_y1
lassign [pad_box *u_pad_smp_*] west_x0 west_y0 west_x1 west_y1
set width [expr {240 * $dbu}]
set margin [expr {10 * $dbu}]
set islands [list \
  west [list [expr {[$core xMin] + $margin}] [expr {max($west_y0, [$rake_box yMin])}] \
    [expr {[$rake_box xMin] - $margin}] [expr {min($west_y1, [$core yMax]) - $margin}]] \
    {u_smp_rx.* u_smp_fifo.* u_rst_sync_smp.* u_rst_sync_rx.* u_rst_sync_smp_status.*} \
  east [list [expr {[$core xMax] - $width}] $east_y0 [expr {[$core xMax] - $margin}] $east_y1] \
    {u_sym_tx.*} \
  south_east [list $south_x0 [expr {[$core yMin] + $margin}] [expr {[$core xMax] - $margin}] [expr {[$core yMin] + $width}]] \
    {u_fb_tx.*}]

set island_cells {}
foreach {name box patterns} $islands {
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && ![$inst isFixed]} {
        dict set members $inst 1
        break
      }
    }
  }
  set named [dict size $members]
  set members [grow_island $members]
  set island_cells [dict merge $island_cells $members]

  # The members' own spread, mapped linearly into the box.
  set xs {}
  set ys {}
  foreach inst [dict keys $members] {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set x_span [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
  set y_span [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
  lassign $box box_x0 box_y0 box_x1 box_y1
  foreach inst [dict keys $members] {
    lassign [$inst getLocation] x y
    set new_x [expr {$box_x0 + int(double($x - $x_low) / $x_span * ($box_x1 - $box_x0 - [[$inst getMaster] getWidth]))}]
    set new_y [expr {$box_y0 + int(double($y - $y_low) / $y_span * ($box_y1 - $box_y0 - [[$inst getMaster] getHeight]))}]
    $inst setLocation $new_x $new_y
  }
  utl::info FLW 908 [format "Island %s: %d cells (%d by name) moved into %.0f x %.0f um." $name \
    [dict size $members] $named [expr {($box_x1 - $box_x0) / double($dbu)}] [expr {($box_y1 - $box_y0) / double($dbu)}]]
}

# PLACEMENT ROUND THE ISLANDS
# Global placement runs again with the flow's own arguments while the islands' cells stand
# fixed, so that the unnamed logic round them, such as the sample FIFO's write and read
# multiplexers, follows the islands to their boxes. Left where the first placement put it,
# that logic ties the west island to cells east of the rake, and the resizer's repeaters on
# those nets stand inside the rake's outline, from where detailed placement moves them
# hundreds of microns into the channels along its edges.
dict for {inst member} $island_cells {
  $inst setPlacementStatus FIRM
}
do_placement $::global_placement_args
dict for {inst member} $island_cells {
  $inst setPlacementStatus PLACED
}
