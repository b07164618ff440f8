# ==============================================================================
# partition_views.tcl  Crosspoint views as the region reads them
# ==============================================================================

# Usage: tclsh partition_views.tcl SOURCE_DIR TARGET_DIR SLOW_PS FAST_PS
#
# A view written from a built tree carries the partition's insertion delay in
# its clock tree path and in every arc, and is copied as it is. The placed
# abstract has ideal clocks inside, so the top would see the partition's
# registers at its clock pins. Its arcs are moved by the assumed insertion
# delay instead: outputs later, setup earlier, hold later.
lassign $argv source_dir target_dir slow_delay fast_delay
file mkdir $target_dir

# ------------------------------------------------------------------------------
# Abstract outline
# ------------------------------------------------------------------------------

# The abstract's obstructions stand 22 nm beyond the partition's outline, and
# the router then finds no access point for the clk pin on the inner edge
# (DRT-0073). They are clipped to the outline, so a partition shape that
# reaches past its edge is not seen by the top's router and is left to DRC.
set stream [open [file join $source_dir crosspoint.lef]]
set text [read $stream]
close $stream
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height
set clipped {}
set in_obstruction 0
foreach line [split $text \n] {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {[string trim $line] eq "END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %s %s %s%s" $head [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
      [expr {min($x2, $width)}] [expr {min($y2, $height)}] $tail]
  }
  lappend clipped $line
}
set stream [open [file join $target_dir crosspoint.lef] w]
puts -nonewline $stream [join $clipped \n]
close $stream

foreach {corner delay} [list slow $slow_delay fast $fast_delay] {
  set stream [open [file join $source_dir crosspoint_$corner.lib]]
  set lines [split [read $stream] \n]
  close $stream

  # ----------------------------------------------------------------------------
  # Insertion delay already in the view
  # ----------------------------------------------------------------------------

  set built 0
  set type ""
  foreach line $lines {
    if {[regexp {timing_type : (\w+);} $line -> type]} continue
    if {$type eq "max_clock_tree_path" && [regexp {values\("([-0-9.]+)"\)} $line -> value] && $value > 0} {
      set built 1
    }
  }
  set target [file join $target_dir crosspoint_$corner.lib]
  set means [file join $source_dir crosspoint_$corner.insertion]
  file delete -force [file join $target_dir crosspoint_$corner.insertion]
  if {$built} {
    # The flow's repair reads the fast view's output arcs 7% short, as a
    # margin for hold on the partitions' outputs. Flat timing derates the
    # partition's own cells and wires by 0.95 at the early edge, but OpenSTA
    # applies no derate to a timing model's arcs, by cell or by instance:
    # the region's run saw +6.5 ps on the worst such path where flat timing
    # saw -14.6 ps (xp-17 and region-18, fast corner). Sign-off reads the
    # views unchanged.
    set early [expr {$corner eq "fast" ? 0.93 : 1.0}]
    if {$early == 1.0} {
      file copy -force [file join $source_dir crosspoint_$corner.lib] $target
    } else {
      set type ""
      set table ""
      set scaled 0
      set scaled_lines {}
      foreach line $lines {
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s*(\w+)\(.*\{\s*$} $line -> table
        if {$type eq "rising_edge" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
          set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] * $early}]}]
          set line "${head}[join $values ,]$tail"
          incr scaled
        }
        lappend scaled_lines $line
      }
      set stream [open $target w]
      puts -nonewline $stream [join $scaled_lines \n]
      close $stream
    }
    puts "crosspoint_$corner.lib: insertion delay from the view, output arcs scaled by $early"
    if {[file exists $means]} {
      file copy -force $means [file join $target_dir crosspoint_$corner.insertion]
      puts "crosspoint_$corner.insertion: mean register arrivals beside the view"
    }
    continue
  }

  # ----------------------------------------------------------------------------
  # Arcs moved by the assumed delay
  # ----------------------------------------------------------------------------

  # The unbuffered clock nets load each clock pin with over 1 pF, which would
  # make the top's macro tree nanoseconds late. A built tree shows its root
  # buffer and the wire to it instead, taken as 10 fF.
  set clock_pin_load 10.0

  set stream [open $target w]
  set type ""
  set table ""
  set moved 0
  set clock_pin 0
  foreach line $lines {
    if {[string match *clock\ :\ true* $line]} {
      set clock_pin 1
    } elseif {$clock_pin && [regexp {^(\s*capacitance : )[0-9.]+;} $line -> head]} {
      set line "${head}[format %.4f $clock_pin_load];"
      set clock_pin 0
    }
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\(.*\{\s*$} $line -> table
    if {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
      switch -- $type/$table {
        rising_edge/cell_rise -
        rising_edge/cell_fall -
        hold_rising/rise_constraint -
        hold_rising/fall_constraint { set shift $delay }
        setup_rising/rise_constraint -
        setup_rising/fall_constraint { set shift [expr {-$delay}] }
        min_clock_tree_path/cell_rise -
        min_clock_tree_path/cell_fall -
        max_clock_tree_path/cell_rise -
        max_clock_tree_path/cell_fall { set shift "" }
        default { set shift 0 }
      }
      if {$shift eq ""} {
        set line "${head}[format %.5f $delay]$tail"
      } elseif {$shift != 0} {
        set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line "${head}[join $values ,]$tail"
        incr moved
      }
    }
    puts $stream $line
  }
  close $stream
  puts "crosspoint_$corner.lib: $moved tables moved by an assumed $delay ps"
}
