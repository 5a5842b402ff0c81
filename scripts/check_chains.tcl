# Scan chain check of a placed level: CHECK_ODB, CHECK_CHAINS (scan_chains.txt) and
# SCAN_CHAINS in, exits 1 on a miss

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set misses 0

proc miss { message } {
  global misses
  puts "check_chains: MISS $message"
  incr misses
}

# clock port behind a clock pin, through buffers and clock gates. The bound only stops a
# loop: the top's clock reaches a port register through its trunk, the balance's delay
# chains and the tree, 43 stages on the top of commit 8dbfeec, where a bound of 32 read
# 1,597 flops as clocked from nothing.
proc clock_port { net } {
  for { set depth 0 } { $depth < 1024 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach term {CLK A} {
          set input [[$iterm getInst] findITerm $term]
          if { $input != "NULL" } {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  if { $net != "NULL" } {
    return "(no port within 1024 stages)"
  }
  return ""
}

# the loads of a net that continue a chain, through buffers and inverters
proc chain_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(BUF|INV|HB)} $master] && $pin == "A" } {
      foreach load [chain_loads [[$inst findITerm Y] getNet]] {
        lappend loads $load
      }
    } elseif { $pin == "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend loads $bterm
    }
  }
  return $loads
}

# the cells that a net feeds, through buffers and inverters
proc stage_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      lappend loads {*}[stage_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [$inst getName]
    }
  }
  return $loads
}

# the stitched order, as the flow wrote it
set order [dict create]
set file [open $::env(CHECK_CHAINS)]
foreach line [split [read $file] "\n"] {
  if { $line == "" } {
    continue
  }
  if { ![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name] } {
    miss "unreadable line in $::env(CHECK_CHAINS): $line"
    continue
  }
  dict lappend order $chain $name
}
close $file

set clocks {0 clk 1 ring_clk}
set chained [dict create]
foreach {chain head tail} $::env(SCAN_CHAINS) {
  if { ![dict exists $order $chain] } {
    miss "chain $chain is not in $::env(CHECK_CHAINS)"
    continue
  }
  set expected [dict get $order $chain]
  # the head: an input port, or a partition's output pin
  set parts [split $head /]
  if { [llength $parts] == 2 } {
    set head_inst [$block findInst [lindex $parts 0]]
    set head_iterm [expr {$head_inst == "NULL" ? "NULL" : [$head_inst findITerm [lindex $parts 1]]}]
    if { $head_iterm == "NULL" || [$head_iterm getNet] == "NULL" } {
      miss "no pin $head"
      continue
    }
    set net [$head_iterm getNet]
  } else {
    set bterm [$block findBTerm $head]
    if { $bterm == "NULL" } {
      miss "no port $head"
      continue
    }
    set net [$bterm getNet]
  }

  # walk the chain from its head
  set found {}
  set ended ""
  while { [llength $found] <= [llength $expected] } {
    set loads [chain_loads $net]
    set flops {}
    set ends {}
    foreach load $loads {
      if { [string match *dbITerm* $load] && [[$load getMTerm] getName] == "SI" } {
        lappend flops [$load getInst]
      } else {
        lappend ends $load
      }
    }
    if { [llength $flops] > 1 } {
      miss "chain $chain forks after [llength $found] flops"
      break
    }
    if { [llength $flops] == 0 } {
      foreach end $ends {
        if { [string match *dbBTerm* $end] } {
          set ended [$end getName]
        } else {
          set ended [[$end getInst] getName]/[[$end getMTerm] getName]
        }
      }
      break
    }
    set inst [lindex $flops 0]
    lappend found [$inst getName]
    dict set chained [$inst getName] $chain
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if { $port != [dict get $clocks $chain] } {
      miss "[$inst getName] in chain $chain is clocked from '$port'"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if { $ended != $tail } {
    miss "chain $chain ends on '$ended', not on $tail"
  }
  if { $found != $expected } {
    miss "chain $chain has [llength $found] flops in its wiring and [llength $expected] in its list, or another order"
  }
  if { [llength $found] > 0 && [regexp {_sync\\?\.stage\\?\[0\\?\]} [lindex $found end]] } {
    miss "chain $chain ends on the synchronizer stage [lindex $found end]"
  }
  puts "check_chains: chain $chain from $head to $ended, [llength $found] flops"
}

# every scan flop in a chain, and every synchronizer stage feeding only the next one
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  incr scan_flops
  set name [$inst getName]
  if { ![dict exists $chained $name] } {
    lappend unchained $name
  }
  if { [regexp {^(.*_sync\\?\.stage\\?\[)(\d+)(\\?\].*)$} $name -> prefix stage suffix] } {
    set next_stage "$prefix[expr {$stage + 1}]$suffix"
    if { [$block findInst $next_stage] == "NULL" } {
      continue
    }
    foreach other [stage_loads [[$inst findITerm QN] getNet]] {
      if { $other != $next_stage } {
        miss "synchronizer stage $name also feeds $other"
      }
    }
  }
}

if { [llength $unchained] > 0 } {
  miss "[llength $unchained] scan flops are in no chain, for example [lrange $unchained 0 4]"
}

puts "check_chains: $scan_flops scan flops, [dict size $chained] in chains, $misses misses"
exit [expr {$misses > 0}]
