#!/usr/bin/env tclsh
# Supply feed points of ratid for sign-off
#
# A parent joins the block's M8 supply straps from M9 straps, one pair every 21.6 um across the die:
# VDD at 5.4 um and VSS at 16.2 um from the left edge, then every 21.6 um. Each crossing with an M8
# stripe of the same net is a feed point. Usage: tclsh flow/power_sources.tcl FINAL.def; paste the
# two lines it prints under [power] in signoff/ratid.toml.

set parent_pitch 21.6
set parent_offset {VDD 5.4 VSS 16.2}

if {$argc != 1} {
  puts stderr "usage: power_sources.tcl FINAL.def"
  exit 1
}

# M8 stripes of each supply net in the DEF's special nets, as {y x_from x_to} in um
proc m8_straps {path} {
  set straps {}
  set net ""
  set inside 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "SPECIALNETS*" $line]} {
      set inside 1
    } elseif {[string match "END SPECIALNETS*" $line]} {
      break
    } elseif {$inside} {
      regexp {^\s*-\s+(\S+)} $line -> net
      if {$net ne "" && [regexp {M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> width x1 y1 x2 y2]} {
        # Take the 1.6 um straps only; the grid also leaves a 0.1 um VSS shape along the bottom edge.
        if {$y1 == $y2 && $width >= 1000} {
          dict lappend straps $net [list [expr {$y1 / 1000.0}] [expr {min($x1, $x2) / 1000.0}] [expr {max($x1, $x2) / 1000.0}]]
        }
      }
    }
  }
  close $channel
  return $straps
}

set straps [m8_straps [lindex $argv 0]]
foreach net {VDD VSS} {
  if {![dict exists $straps $net]} {
    puts stderr "power_sources: no M8 stripes of $net in [lindex $argv 0]"
    exit 1
  }
  set points {}
  foreach strap [lsort -real -index 0 [lsort -real -index 1 [dict get $straps $net]]] {
    lassign $strap y x_from x_to
    # Count the crossings in integer steps, so that rounding can't add or drop a column
    for {set column 0} {1} {incr column} {
      set x [expr {[dict get $parent_offset $net] + $column * $parent_pitch}]
      if {$x >= $x_to} break
      if {$x > $x_from + 0.8} { lappend points [format {["M8", %.2f, %.2f]} $x $y] }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
  puts stderr "power_sources: $net fed at [llength $points] points"
}
