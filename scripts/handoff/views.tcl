# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output times.

set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Every driver with a load must have parasitics. Unread inputs and the tree's
# dummy loads drive nothing and are listed without any.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts $annotation
  error "[file tail $::env(HANDOFF_SPEF)] leaves loaded drivers unannotated: [lrange $missing 0 9]"
}

# timing model
read_sdc $::env(HANDOFF_VIEW_SDC)
write_timing_model -library_name usrx_$corner -cell_name usrx $::env(HANDOFF_LIB_OUT)

# clock arrivals
# With no derate in the view constraints the early and late arrivals are equal.
set stream [open $::env(HANDOFF_CLOCKS_OUT) w]
puts $stream "clock\tpin\tkind\tns"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match sg13g2_* [get_property $cell ref_name]] ? "register" : "macro"}]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      puts $stream [format "%s\t%s\t%s\t%.4f" $clock [get_full_name $pin] $kind $arrival]
    }
  }
}
close $stream

# port timing
# A load set after the parasitics is timed wrongly until they are read again.
source [file join [file dirname [info script]] port_timing.tcl]
read_sdc $::env(HANDOFF_PORTS_SDC)
read_spef $::env(HANDOFF_SPEF)
handoff_write_port_timing $::env(HANDOFF_TIMING_OUT) [handoff_port_clocks]
