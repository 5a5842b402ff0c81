# After the clock tree: the SRAM branch
#
# The SRAMs' clock comes from the clk port ahead of the tree's root, through one BUFx12f
# for each corner parity (four macros each, macro m = 4*level + parity), placed 3 um below
# the middle of its four macros. The SRAMs then clock well ahead of the registers, which
# the specification asks for (at least 55 ps at FF). The timer does not follow nets that
# odb makes in this session, so the branch is judged after the database is read again.
if { [llength $::cts_srams] > 0 } {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set groups [dict create]
  foreach name $::cts_srams {
    set inst [$block findInst $name]
    if { ![regexp {g_macro\\?\[(\d+)\\?\]} $name -> m] } {
      utl::error FLW 731 "Cannot tell the bank of $name."
    }
    dict lappend groups [expr {$m % 4}] $inst
  }
  dict for {parity insts} $groups {
    set buffer [odb::dbInst_create $block $master sram_clk_buf_$parity]
    set net [odb::dbNet_create $block sram_clk_$parity]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach inst $insts {
      [$inst findITerm clk] connect $net
      lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
      lappend ys [[$inst getBBox] yMin]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {[tcl::mathfunc::min {*}$ys] - 3 * [$block getDbUnitsPerMicron]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
  }
  utl::info FLW 732 "SRAM branch: [dict size $groups] buffers for [llength $::cts_srams] macros."
  global_connect
  detailed_placement
}
