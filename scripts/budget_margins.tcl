# ==============================================================================
# budget_margins.tcl  Partition budget tables from flat timing reports
# ==============================================================================

# Usage: tclsh scripts/budget_margins.tcl REPORT... (one flat timing report a
# corner, as make flat-timing writes them). Prints reStructuredText tables.
if {![llength $argv]} {
  puts stderr "usage: budget_margins.tcl REPORT..."
  exit 2
}

set partitions {u_xp_nw u_xp_ne u_xp_sw u_xp_se}
set groups {
  outer_rx in  outer_credit out  west_rx in  west_credit out  east_rx in  east_credit out
  inner_rx in  inner_credit out  device_rx in  device_credit out  tx out  tx_credit in
  ctrl_in in  ctrl_out out
}

# Outside / inside split in ps, by group where it differs from its direction's
set splits {
  in        "450 / 550"
  out       "750 / 250"
  device_rx "500 / 500"
  tx_credit "600 / 400"
}

proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts ""
  puts $rule
  puts [string trimright [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "]]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  puts $rule
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set status 0
foreach file $argv {
  if {![file readable $file]} {
    puts stderr "FAIL cannot read $file"
    exit 1
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {Flat timing of router_region, corner (\w+)} $text -> corner]} {
    puts stderr "FAIL $file is not a flat timing report"
    exit 1
  }
  set margins [dict create]
  set means [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(u_xp_\w+)\s+(\w+)\s+(\S+)\s+([-0-9.]+)\s+\d+\s+(\S+)\s+(\S+)\s+(holds|missed|not timed)$} \
           $line -> partition group clock mean setup hold verdict]} {
      dict set margins $partition $group [list $setup $hold]
      dict set means $partition $clock $mean
    }
  }
  set count [expr {[llength $partitions] * [llength $groups] / 2}]
  set found [tcl::mathop::+ {*}[lmap partition [dict keys $margins] {dict size [dict get $margins $partition]}]]
  if {$found != $count} {
    puts stderr "FAIL $file: $found of $count budget rows found"
    set status 1
    continue
  }

  puts "\n.. $corner corner, from $file"
  set rows {}
  foreach {group direction} $groups {
    set split [dict get $splits [expr {[dict exists $splits $group] ? $group : $direction}]]
    set row [list $group $direction $split]
    foreach partition $partitions {
      lappend row [join [dict get $margins $partition $group] " / "]
    }
    lappend rows $row
  }
  table [concat {Ports Direction "Outside / inside"} [lmap partition $partitions {string cat $partition " setup / hold"}]] $rows

  puts "\n.. $corner corner, mean clock arrival at each copy's registers"
  set rows {}
  foreach partition $partitions {
    set row [list $partition]
    foreach clock {clk clk_north clk_south clk_west clk_east} {
      lappend row [expr {[dict exists $means $partition $clock] ? [dict get $means $partition $clock] : "-"}]
    }
    lappend rows $row
  }
  table {Partition clk clk_north clk_south clk_west clk_east} $rows
}
exit $status
