# the input port at the root of a clock net, through buffers and clock gates
proc usrx_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    set clock_input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend inputs $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_input $iterm
      }
    }
    if {$clock_input eq "" && [llength $inputs] == 1} {
      set clock_input [lindex $inputs 0]
    }
    if {$clock_input eq ""} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

# cut units sorted along one axis into groups of the given flop counts
proc usrx_split {units axis sizes} {
  set sorted [lsort -integer -index $axis $units]
  set groups {}
  set index 0
  set filled 0
  set target 0
  foreach size $sizes {
    incr target $size
    set group {}
    while {$index < [llength $sorted] && $filled < $target} {
      set unit [lindex $sorted $index]
      lappend group $unit
      incr filled [llength [lindex $unit 2]]
      incr index
    }
    lappend groups $group
  }
  return $groups
}

# Serpentine over an even number of bands, out along the first and back along
# the next, so that both ends of a chain lie on one side of its strip. Band
# widths around the one that suits a uniform spread, and both directions, are
# tried, and the order with the shortest wire including the port stubs is kept.
proc usrx_serpentine {units port} {
  set best ""
  foreach across {0 1} along {1 0} {
    set spread [lsort -integer [lmap unit $units {lindex $unit $across}]]
    set reach [lsort -integer [lmap unit $units {lindex $unit $along}]]
    set low [lindex $spread 0]
    set width [expr {max(1, [lindex $spread end] - $low)}]
    set length [expr {max(1, [lindex $reach end] - [lindex $reach 0])}]
    set nominal [expr {$width / sqrt(3.0 * $width * $length / [llength $units])}]
    foreach scale {0.5 0.7 1.0 1.4 2.0} {
      set bands [expr {max(2, 2 * round($nominal * $scale / 2.0))}]
      set keyed {}
      foreach unit $units {
        set band [expr {min($bands - 1, ([lindex $unit $across] - $low) * $bands / $width)}]
        set position [lindex $unit $along]
        lappend keyed [list $band [expr {$band % 2 ? -$position : $position}] $unit]
      }
      set order {}
      set wire 0
      set previous $port
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set unit [lindex $entry 2]
        lappend order $unit
        set wire [expr {$wire + abs([lindex $unit 0] - [lindex $previous 0]) + abs([lindex $unit 1] - [lindex $previous 1])}]
        set previous $unit
      }
      set wire [expr {$wire + abs([lindex $port 0] - [lindex $previous 0]) + abs([lindex $port 1] - [lindex $previous 1])}]
      if {$best eq "" || $wire < [lindex $best 0]} {
        set best [list $wire $order]
      }
    }
  }
  return [lindex $best 1]
}

# flop counts of the chains sharing one clock
proc usrx_lengths {total chains} {
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  }
  return $lengths
}

# scan ports
set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count < 2} {
  utl::error FLW 910 "scan stitching needs at least two scan_in ports, found $chain_count"
}

# chain 0 takes every pclk flop, the other chains share the clk flops
set chains_of [dict create pclk 0]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  dict lappend chains_of clk $chain
}

# scan flops by clock root
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set root ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set root [usrx_clock_root [$iterm getNet]]
    }
  }
  if {![dict exists $chains_of $root]} {
    utl::error FLW 911 "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
}

# First synchronizer stages go just ahead of the stage they feed. A chain then
# never ends on one, and their outputs gain no scan load besides that stage.
set leader [dict create]
set first_stages [dict create]
dict for {root flops} $domains {
  foreach inst $flops {
    set module [[$inst getModule] getName]
    if {![regexp {^usrx_(reset_)?sync(\$|$)} $module]} {
      continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set next [$load getInst]
      if {$next ne $inst && [[$load getMTerm] getName] eq "D" && [$next getModule] eq [$inst getModule]
          && [[$next getMaster] findMTerm SCD] ne "NULL"} {
        dict set leader $next $inst
        dict set first_stages $inst 1
      }
    }
  }
}
if {[dict size $first_stages] == 0} {
  utl::warn FLW 912 "no synchronizer first stage found among the scan flops"
}

# chain order
set chains [dict create]
dict for {root flops} $domains {
  set units {}
  foreach inst $flops {
    if {[dict exists $first_stages $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $leader $inst]} {
      set members [list [dict get $leader $inst] $inst]
    }
    lappend units [list $x $y $members]
  }
  set numbers [dict get $chains_of $root]
  set strips [usrx_split $units 0 [usrx_lengths [llength $flops] [llength $numbers]]]
  foreach chain $numbers strip $strips {
    set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set order {}
    foreach unit [usrx_serpentine $strip [list [$pin xMin] [$pin yMin]]] {
      lappend order {*}[lindex $unit 2]
    }
    dict set chains $chain [list $root $order]
  }
}

# chain ports take the buffer that buffer_ports gave the other inputs
set enable_load [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set buffer_master [[$enable_load getInst] getMaster]
set buffer_in ""
set buffer_out ""
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    lappend buffer_in [$mterm getName]
  } elseif {[$mterm getIoType] eq "OUTPUT"} {
    lappend buffer_out [$mterm getName]
  }
}
if {[llength $buffer_in] != 1 || [llength $buffer_out] != 1} {
  utl::error FLW 913 "scan_en drives [$buffer_master getName], which is no port buffer"
}

# stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $chains $chain] root order
  if {[dict exists $first_stages [lindex $order end]]} {
    utl::error FLW 914 "scan chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
  }

  # scan_in through a buffer at its pin
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set pin [[lindex [$port_in getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_${chain}_in_buffer"]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $net
  }
  [$buffer findITerm $buffer_in] connect $net
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm $buffer_out] connect $net

  # flop to flop
  set path 0
  set previous ""
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $net
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set path [expr {$path + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. The tie goes, and the last flop drives the port
  # through a buffer at its pin. The long wire then lies between two cells, where
  # repair can buffer it; from a buffer beside the flop it ran to the port, which
  # repair leaves, with edges of up to 2.5 ns.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$tie getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
        incr used
      }
    }
    if {$used == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_${chain}_out_buffer"]
  set pin [[lindex [$port_out getBPins] 0] getBBox]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $buffer_in] connect $net
  [$buffer findITerm $buffer_out] connect $out_net

  set summary [format "chain %d clock %s flops %d path %.2f mm" $chain $root [llength $order] \
    [expr {$path / double($dbu) / 1000.0}]]
  puts "scan $summary"
  puts $report $summary
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
