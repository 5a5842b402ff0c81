# SRAM clock lead: how far the slice's SRAM clock pins run ahead of its bank registers
#
# The specification wants the SRAMs clocked at least 55 ps before the slice's registers at
# FF, so that hold on the SRAM inputs needs no buffers. This reads CHECK_ODB with the
# level's SDC (CHECK_SDC), with CHECK_SPEF if given (else placement parasitics, the clock
# on M5 as the tree builder sees it), and prints for each corner loaded the latest SRAM
# clock arrival, the earliest arrival at a bank register (u_banks) and their difference.
# It fails when a corner named in CHECK_LEAD_CORNER (fast by default) leads by less than
# CHECK_LEAD_PS (55), or when it finds no SRAM or no bank register.
# Run inside ORFS (make ... run RUN_SCRIPT=scripts/sram_lead.tcl), which loads the corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set want_corner fast
if { [info exists ::env(CHECK_LEAD_CORNER)] } {
  set want_corner $::env(CHECK_LEAD_CORNER)
}
set want_ps 55.0
if { [info exists ::env(CHECK_LEAD_PS)] } {
  set want_ps $::env(CHECK_LEAD_PS)
}

set latencies [::clock_arrival::latencies {}]
if { ![dict exists $latencies clk] } {
  puts "SRAM LEAD: FAIL (no clock arrival on clk)"
  exit 1
}
set sram [dict create]
set bank [dict create]
dict for {pin corners} [dict get $latencies clk] {
  set name [sta::get_full_name $pin]
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if { [string match fakeram7_* [$master getName]] } {
    set table sram
    set pick max
  } elseif { [string match u_banks.* $name] } {
    set table bank
    set pick min
  } else {
    continue
  }
  dict for {corner seconds} $corners {
    set ps [expr {$seconds * 1e12}]
    if { [dict exists [set $table] $corner] } {
      set ps [tcl::mathfunc::$pick $ps [dict get [set $table] $corner]]
    }
    dict set $table $corner $ps
  }
}
if { [dict size $sram] == 0 || [dict size $bank] == 0 } {
  puts "SRAM LEAD: FAIL (SRAM clock pins found at [dict size $sram] corners, bank registers at [dict size $bank])"
  exit 1
}
set verdict PASS
set judged 0
dict for {corner sram_ps} $sram {
  set lead [expr {[dict get $bank $corner] - $sram_ps}]
  puts [format "SRAM LEAD %s: latest SRAM clock %.1f ps, earliest bank register %.1f ps, lead %.1f ps" \
    $corner $sram_ps [dict get $bank $corner] $lead]
  if { $corner == $want_corner } {
    set judged 1
    if { $lead < $want_ps } {
      set verdict FAIL
    }
  }
}
if { !$judged } {
  set verdict FAIL
  puts "SRAM LEAD: corner $want_corner is not loaded"
}
puts "SRAM LEAD: $verdict (at least $want_ps ps at $want_corner)"
exit [expr {$verdict == "PASS" ? 0 : 1}]
