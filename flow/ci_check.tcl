set mode $::env(USRX_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures 0

proc report_check {name count detail} {
  upvar failures failures
  if {$count > 0} {
    incr failures
    puts "ci: FAIL $name: $count $detail"
  } else {
    puts "ci: pass $name"
  }
}

read_db $::env(USRX_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_sdc $::env(USRX_CONSTRAINTS)/usrx_$mode.sdc

# constraints
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]

# Scan data inputs stay open until the chains are stitched, and the
# asynchronous resets carry a maximum delay instead of an input delay.
# In func the scan inputs reach only the scan multiplexers that case analysis disables.
set asynchronous_inputs {rst_n presetn}
set unused_inputs [expr {$mode eq "func" ? "scan_in*" : ""}]
set section ""
set findings {}
set open_scan_inputs 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match "unconstrained endpoint*" $section] && [string match */SCD $item]} {
    # the database keeps bus brackets escaped in instance names
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $item 0 end-4]]]
    if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open_scan_inputs
      continue
    }
  }
  if {[string match "input port*missing set_input_delay" $section]
      && ($item in $asynchronous_inputs || ($unused_inputs ne "" && [string match $unused_inputs $item]))} {
    continue
  }
  lappend findings "$section: $item"
}
foreach finding [lrange $findings 0 19] {
  puts "ci:   $finding"
}
report_check "check_setup ($mode)" [llength $findings] "findings"
puts "ci: note $open_scan_inputs scan data inputs wait for stitching"

# supplies of every instance
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "ci:   [$inst getName]/[[$iterm getMTerm] getName] has no [string tolower $type] net"
      }
    }
  }
}
report_check "supply pins connected" $unconnected "pins"

# grid: every macro pin and the taps on one network per net
if {$mode eq "func"} {
  foreach net {VDD VSS} {
    set result [catch {check_power_grid -net $net -floorplanning} message]
    report_check "power grid $net" $result $message
  }
}

# macros fixed inside the core
set core [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
    puts "ci:   [$inst getName] is not fixed inside the core"
  }
}
report_check "macros fixed in the core" $illegal "macros"

if {$failures > 0} {
  exit 1
}
