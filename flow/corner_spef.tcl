# ----------------------------------------------------------------------------
# corner_spef.tcl : corner parasitics from the nominal extraction
# ----------------------------------------------------------------------------

# usage: tclsh flow/corner_spef.tcl NOMINAL.spef CORNER OUT.spef

lassign $argv nominal corner out

# The kit's extraction rules hold one model, so a corner scales the
# nominal capacitance through the file's C_UNIT: 12% up for the max RC of
# the slow corner and 12% down for the min RC of the fast one, as in the
# sign-off timing. Resistance stays nominal. The kit's own max and min rule
# sets move this layout's capacitance by about 12%, but they are fitted
# to another extractor and give 2.4 times the flow's nominal capacitance.
set capacitance_scale {
  slow 1.12
  typ  1.00
  fast 0.88
}

proc fail {message} {
  puts stderr "corner_spef: $message"
  exit 1
}

if {[llength $argv] != 3} { fail "usage: corner_spef.tcl NOMINAL.spef CORNER OUT.spef" }
if {![dict exists $capacitance_scale $corner]} { fail "no capacitance scale for corner $corner" }
set scale [dict get $capacitance_scale $corner]

# -- Header --------------------------------------------------------------------

set input  [open $nominal r]
set output [open $out.part w]
set found  0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)\M} $line]} {
    puts $output $line
    break
  }
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
    if {![string is double -strict $value] || $value <= 0} { fail "unreadable line in $nominal: $line" }
    set line [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
    incr found
  }
  # The extraction's time stamp goes, so that a rebuilt view is equal.
  regsub {^\*DATE\s.*$} $line {*DATE ""} line
  puts $output $line
}
if {$found != 1} { fail "$nominal has $found C_UNIT lines in its header, not one" }

# -- Body ----------------------------------------------------------------------

fcopy $input $output
close $input
close $output
file rename -force $out.part $out
puts "corner_spef: $out, $corner, capacitance x $scale"
