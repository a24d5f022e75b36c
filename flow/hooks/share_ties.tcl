# Floorplanning gives every constant pin a tie cell of its own, since this
# OpenROAD's repair_tie_fanout ignores -max_fanout, and about 9,800 flip-flops
# without a reset hold RESET_B high that way. Once the cells are placed,
# neighbouring pins of one constant share a tie cell, up to the Liberty fanout
# limit of 8 and within 60 um (half perimeter of the pins), and the spare ties are
# removed before legalisation. Pins are taken in the order of a Hilbert curve over
# a 2 um grid, so that each group is compact.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_span [expr {60 * $dbu}]
set tie_step [expr {2 * $dbu}]

proc usrx_hilbert_index {x y order} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc usrx_share_ties {block master_name fanout span step} {
  set core [$block getCoreArea]
  set order 1
  while {(1 << $order) * $step < max([$core dx], [$core dy])} { incr order }

  # constant pins by tie cell, in the order of a space-filling curve
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    set output [lsearch -inline -exact -index 0 \
      [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getSigType] $iterm}] SIGNAL]
    set net [[lindex $output 1] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set key [usrx_hilbert_index [expr {($x - [$core xMin]) / $step}] \
        [expr {($y - [$core yMin]) / $step}] $order]
      lappend loads [list $key $x $y $iterm $inst]
    }
  }
  set loads [lsort -integer -index 0 $loads]

  # greedy groups along the curve
  set groups {}
  set group {}
  foreach load $loads {
    lassign $load key x y
    if {[llength $group] > 0} {
      set xs [concat [lmap item $group {lindex $item 1}] $x]
      set ys [concat [lmap item $group {lindex $item 2}] $y]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] >= $fanout || $extent > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  # Each group keeps one of its own ties, placed at the middle of its pins, and
  # the detailed placer legalises it. The others are removed with their nets.
  set kept [dict create]
  foreach group $groups {
    set tie ""
    foreach load $group {
      set candidate [lindex $load 4]
      if {![dict exists $kept [$candidate getName]]} {
        set tie $candidate
        break
      }
    }
    if {$tie eq ""} {
      set tie [odb::dbInst_create $block [[lindex $group 0 4] getMaster] \
        "[[lindex $group 0 4] getName]_shared[dict size $kept]"]
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $net
        }
      }
    }
    dict set kept [$tie getName] 1
    set net ""
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    set xs [lsort -integer [lmap load $group {lindex $load 1}]]
    set ys [lsort -integer [lmap load $group {lindex $load 2}]]
    set middle [expr {[llength $group] / 2}]
    foreach load $group {
      set iterm [lindex $load 3]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $tie setLocation [lindex $xs $middle] [lindex $ys $middle]
    $tie setPlacementStatus PLACED
  }

  set removed 0
  foreach tie $ties {
    if {[dict exists $kept [$tie getName]]} {
      continue
    }
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  utl::info FLW 940 [format "%s: %d pins on %d ties, %d removed" \
    $master_name [llength $loads] [dict size $kept] $removed]
}

foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  usrx_share_ties $block $master_name $tie_fanout $tie_span $tie_step
}
