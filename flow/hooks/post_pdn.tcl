# VDD and VSS enter at five TopMetal2 taps each: three on the north edge strap,
# two on the south one, and each VSS tap 30 um east of its VDD tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length 20.0
set taps {north {1 3 5} south {2 4}}

# the edge strap of a net: its TopMetal2 shape nearest the edge
proc usrx_edge_strap {net edge} {
  set core [[ord::get_db_block] getCoreArea]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} {
        continue
      }
      set distance [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$box yMin] [$box yMax]]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > 50 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return {}
  }
  return [lrange $best 1 2]
}

set sources {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set east_shift [expr {$name eq "VSS" ? 30.0 : 0.0}]
  foreach {edge sixths} $taps {
    lassign [usrx_edge_strap $net $edge] y_low y_high
    if {$y_low eq ""} {
      utl::error FLW 901 "no TopMetal2 edge strap of $name along the $edge edge"
    }
    foreach sixth $sixths {
      set x [expr {[$die xMin] / double($dbu) + [$die dx] / double($dbu) * $sixth / 6.0 + $east_shift}]
      set x [expr {round($x * 1000 / 5) * 5 / 1000.0}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {round(($x - $tap_length / 2) * $dbu)}] $y_low \
        [expr {round(($x + $tap_length / 2) * $dbu)}] $y_high
      $pin setPlacementStatus FIRM
      lappend sources $name [format {["TopMetal2", %.3f, %.3f]} $x [expr {($y_low + $y_high) / 2.0 / $dbu}]]
    }
  }
}

# feed points for sign-off's drop analysis
set toml [open $::env(USRX_TAPS_TOML) w]
puts $toml "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach {net point} $sources {
    if {$net eq $name} {
      lappend points $point
    }
  }
  puts $toml "sources.$name = \[[join $points {, }]\]"
}
close $toml
