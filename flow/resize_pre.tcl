# Before the placement repair: scan_en joins it
#
# The SDC holds scan_en at 0, and the resizer leaves a constant net alone, which left the
# slice's scan_en as one unbuffered net of 7,080 SE pins (54 ns of transition at FF).
# Lifting the case analysis for this step lets repair_design build its buffer tree;
# resize_post.tcl sets it again.
unset_case_analysis [get_ports scan_en]

# The clock nets are the tree builder's. Left to this repair, the top's clk net got four
# wire buffers at the port and one at each slice's clock pin, which the tree then hung
# registers behind, 368 ps after the root.
set_dont_touch [get_nets {clk ring_clk}]

# SRAM inputs
# Each SRAM input pin stands on the macro's edge in a pin channel without rows, up to 41 um
# above the channel's mouth, so whatever drives it sits below the macro row. On the slice
# of commit 7f3df7d the placer had left some of these drivers beside the macro row, 58 um
# from their pin (place8678, a BUFx2, drove 37.6 fF and slewed at 270 ps at SS), and the
# later repairs held the nets. The last driver of every SRAM input now goes to the row
# below its macro, under its pin, as a BUFx6f or an INVx4 of its own threshold voltage, and
# its net is held from here on: the repairs may not buffer it in the channel, where
# legalization finds no site (DPL-0036 on the slice of commit 2830f8e).
set block [ord::get_db_block]
set sram_bottom ""
foreach inst [$block getInsts] {
  if { [string match fakeram7_* [[$inst getMaster] getName]] } {
    set y [[$inst getBBox] yMin]
    set sram_bottom [expr {$sram_bottom == "" ? $y : min($sram_bottom, $y)}]
  }
}
if { $sram_bottom != "" } {
  set mouth_y 0
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if { [[$row getBBox] yMax] <= $sram_bottom && $row_y > $mouth_y } {
      set mouth_y $row_y
    }
  }
  set held {}
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || ![$iterm isInputSignal] } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set cell [$driver getInst]
        set name [[$cell getMaster] getName]
        if { [regexp {^BUFx[0-9a-z]+_ASAP7_75t_(\w+)$} $name -> vt] } {
          set strong BUFx6f_ASAP7_75t_$vt
        } elseif { [regexp {^INVx[0-9a-z]+_ASAP7_75t_(\w+)$} $name -> vt] } {
          set strong INVx4_ASAP7_75t_$vt
        } else {
          continue
        }
        set master [[ord::get_db] findMaster $strong]
        if { $master != "NULL" && $strong != $name } {
          $cell swapMaster $master
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        $cell setLocation $pin_x $mouth_y
        $cell setPlacementStatus PLACED
        incr moved
      }
      lappend held [$net getName]
    }
  }
  if { [llength $held] > 0 } {
    set_dont_touch [get_nets $held]
  }
  utl::info FLW 742 "$moved SRAM input drivers moved under their pins; [llength $held] SRAM input nets held."
}
