# After the clock tree: the SRAM branch
#
# The SRAMs' clock comes from the clk port ahead of the tree's root, through one BUFx12f
# for each pair of macros that share a pin channel (macro m = 4*level + parity; a pair holds
# levels 0 and 1, or 2 and 3, of one parity). The macros' clock pins sit at the top of the
# channel, 41 um above its mouth, so the buffer stands at the mouth and drives the two pins
# up the channel. The SRAMs then clock well ahead of the registers, which the specification
# asks for (at least 55 ps at FF). The timer does not follow nets that odb makes in this
# session, so the branch is judged after the database is read again.
if { [llength $::cts_srams] > 0 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm clk] getNet]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set pairs [dict create]
  foreach name $::cts_srams {
    set inst [$block findInst $name]
    if { ![regexp {g_macro\\?\[(\d+)\\?\]} $name -> m] } {
      utl::error FLW 731 "Cannot tell the bank of $name."
    }
    dict lappend pairs [expr {2 * ($m % 4) + $m / 8}] $inst
  }
  dict for {pair insts} $pairs {
    set buffer [odb::dbInst_create $block $master sram_clk_buf_$pair]
    set net [odb::dbNet_create $block sram_clk_$pair]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach inst $insts {
      [$inst findITerm clk] connect $net
      lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
      lappend ys [[$inst getBBox] yMin]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $dbu / 2}]
    # the highest row below the macros
    set bottom [tcl::mathfunc::min {*}$ys]
    set y 0
    foreach row [$block getRows] {
      set row_y [[$row getBBox] yMin]
      if { [[$row getBBox] yMax] <= $bottom && $row_y > $y } {
        set y $row_y
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
  }
  utl::info FLW 732 "SRAM branch: [dict size $pairs] buffers for [llength $::cts_srams] macros."
  global_connect
  detailed_placement
}
