# Flat timing of dru_top with its partitions' netlists linked in, run by sta; exits non-zero on a violation or a bad input

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail_input { message } {
  puts "flat_timing: FAIL $message"
  exit 2
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set results [setting FLAT_RESULTS $root/build/flow/results/asap7]
set top_netlist [setting FLAT_TOP_NETLIST $results/dru_top/base/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $results/dru_top/base/6_final.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST $results/dru_slice/base/6_final.v]
set slice_spef [setting FLAT_SLICE_SPEF $results/dru_slice/base/6_final.spef]
set frontend_netlist [setting FLAT_FRONTEND_NETLIST $results/dru_frontend/base/6_final.v]
set frontend_spef [setting FLAT_FRONTEND_SPEF $results/dru_frontend/base/6_final.spef]
set sram_lib [setting FLAT_SRAM_LIB $flow_home/platforms/asap7/lib/NLDM/fakeram7_256x32.lib]
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {slow typ fast}]
set b0 [setting FLAT_B0 0]
set clocks [setting FLAT_CLOCKS propagated]
set out [setting FLAT_OUT $root/build/measure/[expr {$b0 ? "flat_b0" : "flat"}]]

set partitions {
  u_frontend frontend
  u_slice0 slice
  u_slice1 slice
  u_slice2 slice
  u_slice3 slice
}

# The platform's cell libraries of a corner, from ORFS itself, so that the Vt set is the flow's own.
proc corner_libs { corner } {
  global flow_home root
  set names {slow WC fast BC typ TC}
  if { ![dict exists $names $corner] } {
    fail_input "unknown corner $corner, expected slow, typ or fast"
  }
  set variable [dict get $names $corner]_NLDM_LIB_FILES
  set line [exec make --no-print-directory -s -C $flow_home \
    DESIGN_CONFIG=$root/flow/dru_slice/config.mk print-$variable]
  return [lrange [regsub {^[^:]*:} $line ""] 0 end]
}

# a step's messages, kept in the log and returned; an error in it fails the input
proc captured { step body } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $body } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $failed } {
    fail_input "$step: $message"
  }
  return $text
}

proc complaints { text } {
  return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

# a path's pins from start to end, its clock network left out
proc data_pins { path } {
  set pins {}
  foreach pin [lreverse [$path pins]] {
    if { ![sta::is_clock $pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

# the partitions that the pins pass through, in order
proc regions { pins } {
  set found {}
  foreach pin $pins {
    set region top
    regexp {^(u_slice[0-3]|u_frontend)/} [sta::get_full_name $pin] -> region
    if { [lindex $found end] ne $region } {
      lappend found $region
    }
  }
  return $found
}

if { ![info exists ::env(FLAT_SESSION)] } {

  # inputs
  set inputs [list $top_netlist $top_spef $slice_netlist $slice_spef \
    $frontend_netlist $frontend_spef $sram_lib]
  foreach mode $modes {
    lappend inputs [setting FLAT_SDC_[string toupper $mode] $root/constraints/dru_top.$mode.sdc]
  }
  set libs [dict create]
  foreach corner $corners {
    dict set libs $corner [corner_libs $corner]
    lappend inputs {*}[dict get $libs $corner]
  }
  set missing 0
  foreach file $inputs {
    if { ![file isfile $file] } {
      puts "flat_timing: missing $file"
      incr missing
    }
  }
  if { $missing } {
    fail_input "$missing input files missing"
  }

  # One session for each mode and corner. Every session reads the SDC as the run found it,
  # so that an edit made meanwhile cannot mix two versions in one summary.
  file mkdir $out

  # The SDC's port budgets count from a reference register that at_mean_arrival (the
  # signoff command's sdc.tcl) picks near the mean clock arrival of the top's port
  # registers. On the flat netlist that set takes in the partitions' registers behind the
  # top's ports as well: on run 13 the flat sessions counted the budgets from a pin 629 ps
  # into the tree at SS against the top's 760 ps, so every input's hold read 131 ps worse
  # and its setup 131 ps better than the top's own timing. The flat sessions take the
  # reference pins that the top's own session chose, read from the SDC that the flow wrote
  # with the top's finish (FLAT_TOP_SDC), one pin for each clock in both modes.
  set top_sdc [setting FLAT_TOP_SDC $results/dru_top/base/6_final.sdc]
  if { ![file isfile $top_sdc] } {
    fail_input "missing $top_sdc, the top's written SDC with its reference pins"
  }
  set file [open $top_sdc]
  set references [dict create]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin] } {
      dict lappend references $clock $pin
    }
  }
  close $file
  foreach mode $modes {
    set file [open [setting FLAT_SDC_[string toupper $mode] $root/constraints/dru_top.$mode.sdc]]
    set text [read $file]
    close $file
    foreach clock [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \S+\]} $text]] {
      regexp {^\[at_mean_arrival (\S+)\]$} $clock -> name
      if { ![dict exists $references $name] } {
        fail_input "$top_sdc gives no reference pin for clock $name"
      }
      set pins [lsort -unique [dict get $references $name]]
      if { [llength $pins] != 1 } {
        fail_input "$top_sdc gives [llength $pins] reference pins for clock $name: $pins"
      }
      set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins \{[lindex $pins 0]\}\]\]"] $text]
      puts "flat_timing: $mode budgets of $name count from [lindex $pins 0] (the top's own reference, $top_sdc)"
    }
    if { [string match {*at_mean_arrival*} $text] } {
      fail_input "$mode: at_mean_arrival left in the SDC after the reference pins were set"
    }
    set file [open $out/$mode.sdc w]
    puts -nonewline $file "# generated by scripts/flat_timing.tcl: the top's $mode SDC with the top's own reference pins\n$text"
    close $file
  }
  set tool [info nameofexecutable]
  set threads [setting FLAT_THREADS 2]
  set summary {}
  set violations {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_SESSION) [list $mode $corner]
      set ::env(FLAT_SESSION_LIBS) [dict get $libs $corner]
      set log $out/${mode}_$corner.log
      set result $out/${mode}_$corner.result
      file delete $result
      set start [clock seconds]
      set status [catch { exec $tool -no_init -threads $threads -exit [info script] > $log 2>@1 }]
      set seconds [expr {[clock seconds] - $start}]
      if { $status || ![file exists $result] } {
        set reasons [lsearch -all -inline [split [exec cat $log] "\n"] "flat_timing: *"]
        if { $reasons eq "" } {
          set reasons [list "flat_timing: FAIL $mode at $corner stopped, see $log"]
        }
        puts [join $reasons "\n"]
        exit 2
      }
      set file [open $result]
      set figures [read $file]
      close $file
      dict with figures {
        foreach check { setup hold } {
          set boundary [set ${check}_boundary]
          set ${check}_boundary [expr {$boundary eq "" ? "none" : [format %.1f $boundary]}]
        }
        set line [format "flat_timing: %-5s %-4s setup WNS %7.1f TNS %9.1f (%d) boundary %7s  hold WNS %6.1f TNS %8.1f (%d) boundary %6s  crossing %d/%d  %d s" \
          $mode $corner $setup_wns $setup_tns $setup_count $setup_boundary \
          $hold_wns $hold_tns $hold_count $hold_boundary $crossing $paths $seconds]
        if { $setup_count > 0 } {
          lappend violations [format "setup in %s at %s (%.1f ps, %d endpoints)" $mode $corner $setup_wns $setup_count]
        }
        if { $hold_count > 0 } {
          lappend violations [format "hold in %s at %s (%.1f ps, %d endpoints)" $mode $corner $hold_wns $hold_count]
        }
      }
      puts $line
      lappend summary $line
    }
  }

  # verdict
  set margins [expr {$b0 ? "B0 databases and constraints" : "A0 databases and constraints"}]
  if { [llength $violations] } {
    lappend summary "flat_timing: FAIL, $margins: [join $violations {; }]"
  } else {
    lappend summary "flat_timing: PASS, $margins: no violation in [llength $modes] modes at [llength $corners] corners"
  }
  puts [lindex $summary end]
  set file [open $out/summary.txt w]
  puts $file [join $summary "\n"]
  close $file
  exit [expr {[llength $violations] ? 1 : 0}]
}

# session: one mode at one corner
lassign $::env(FLAT_SESSION) mode corner
set sdc $out/$mode.sdc
puts "flat_timing session: $mode at $corner, $clocks clocks"

# ASAP7's libraries warn of timing groups on output ports in hundreds of cells.
sta::suppress_msg 1212

# Cell libraries go first, because the SRAM's is in ns and the first read sets the units.
foreach lib $::env(FLAT_SESSION_LIBS) {
  captured "liberty $lib" { read_liberty $lib }
}
captured "liberty $sram_lib" { read_liberty $sram_lib }

# netlists and link
set text [captured "netlist $top_netlist" { read_verilog $top_netlist }]
append text [captured "netlist $slice_netlist" { read_verilog $slice_netlist }]
append text [captured "netlist $frontend_netlist" { read_verilog $frontend_netlist }]
append text [captured "link" { link_design dru_top }]
set unresolved [lsearch -all -inline [complaints $text] "*not found*"]
if { [llength $unresolved] } {
  fail_input "link: [llength $unresolved] unresolved, first [lindex $unresolved 0]"
}
foreach { instance partition } $partitions {
  set cell [get_cells -quiet $instance]
  if { $cell eq "" || ![get_property $cell is_hierarchical] } {
    fail_input "link: $instance is not linked to a netlist of its partition"
  }
}

# parasitics: the top's own, then each partition's copy at its instance
set text [captured "spef $top_spef" { read_spef $top_spef }]
foreach { instance partition } $partitions {
  set spef [set ${partition}_spef]
  append text [captured "spef $spef" { read_spef -path $instance $spef }]
}
set spef_complaints [complaints $text]
if { [llength $spef_complaints] } {
  fail_input "spef: [llength $spef_complaints] complaints, first [lindex $spef_complaints 0]"
}
set text [captured "annotation" { report_parasitic_annotation -report_unannotated }]
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
if { ![info exists unannotated] || ![info exists partial] } {
  fail_input "annotation: no count in the report"
}
# A driver whose output is wired to nothing (the tree builder's dummy loads, clkload*) has
# no net to annotate; it is counted apart and named in the log. Every other one fails.
set floating 0
set listed 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  # an unconnected pin's net reads NULL
  if { $pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL} } {
    incr floating
  }
}
if { $listed != $unannotated + $partial } {
  fail_input "annotation: $listed drivers listed against $unannotated unannotated and $partial partially annotated"
}
puts "flat_timing: $floating unannotated drivers have no net on their output (left out)"
if { $unannotated + $partial - $floating > 0 } {
  fail_input "annotation: [expr {$unannotated - $floating}] unannotated nets besides $floating floating outputs, and $partial partially annotated"
}

# constraints: port budgets count from the built tree
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set text [captured "sdc $sdc" { read_sdc $sdc }]
set sdc_complaints [complaints $text]
if { [llength $sdc_complaints] } {
  fail_input "sdc: [llength $sdc_complaints] complaints, first [lindex $sdc_complaints 0]"
}
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# figures
set figures [dict create]
foreach { check side } { setup max hold min } {
  dict set figures ${check}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  dict set figures ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures ${check}_count [sta::endpoint_violation_count $side]
}

# worst paths, and the partitions they pass through
set paths_file $out/${mode}_$corner.paths
report_checks -path_delay max -group_path_count 5 > $paths_file
report_checks -path_delay min -group_path_count 5 >> $paths_file
set crossing 0
set count 0
set file [open $paths_file a]
puts $file "\nWorst paths by the partitions they pass through\n"
foreach side { max min } {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5] {
    set pins [data_pins [$path_end path]]
    set through [regions $pins]
    incr count
    if { [llength $through] > 1 } {
      incr crossing
    }
    set line [format "%s %8.1f %s -> %s  %s" $side [sta::time_sta_ui [$path_end slack]] \
      [sta::get_full_name [lindex $pins 0]] [sta::get_full_name [lindex $pins end]] \
      [join $through " > "]]
    puts $file $line
    puts $line
  }
}

# The worst paths through a partition port, which no partition's own timing sees whole.
set ports [get_pins [lmap { instance partition } $partitions { string cat $instance /* }]]
puts $file "\nWorst paths through a partition port\n"
foreach { check side } { setup max hold min } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -through $ports -group_path_count 5 -sort_by_slack] {
    set pins [data_pins [$path_end path]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if { $worst eq "" } {
      set worst $slack
    }
    puts $file [format "%s %8.1f %s -> %s  %s" $side $slack [sta::get_full_name [lindex $pins 0]] \
      [sta::get_full_name [lindex $pins end]] [join [regions $pins] " > "]]
  }
  dict set figures ${check}_boundary $worst
}
close $file
dict set figures crossing $crossing
dict set figures paths $count

set file [open $out/${mode}_$corner.result w]
puts $file $figures
close $file
