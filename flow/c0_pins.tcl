# C0's pins where A0's are (Specification, Revision C0): every signal pin of A0's committed abstract is placed at
# its shape there, on its layer, before the pin placer runs, which leaves pins placed so alone. The edge
# constraints of A0's pin script are not needed, since no pin is left for the placer.

set lef_file [file dirname [file normalize [info script]]]/../views/a0/ganga_cce.lef
set handle [open $lef_file]
set lines [split [read $handle] "\n"]
close $handle

set block [ord::get_db_block]
set pin ""
set use ""
set layer ""
set shapes [dict create]
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^PIN\s+(\S+)$} $line -> name]} {
    set pin $name
    set use ""
    set layer ""
  } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;$} $line -> value]} {
    set use $value
  } elseif {$pin ne "" && [regexp {^LAYER\s+(\S+)\s*;$} $line -> value]} {
    set layer $value
  } elseif {$pin ne "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
    if {$use eq "SIGNAL" || $use eq "CLOCK"} {
      if {[dict exists $shapes $pin]} {
        utl::error FLW 970 "pin $pin has more than one shape in $lef_file"
      }
      dict set shapes $pin [list $layer $x0 $y0 $x1 $y1]
    }
  } elseif {$pin ne "" && $line eq "END $pin"} {
    set pin ""
  }
}

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    utl::error FLW 971 "pin $name is not in A0's abstract $lef_file"
  }
  lassign [dict get $shapes $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
if {$placed != [dict size $shapes]} {
  utl::error FLW 972 "$placed pins placed, but A0's abstract has [dict size $shapes] signal pins"
}
puts "pins: $placed pins placed at A0's shapes from $lef_file"
