# Connectivity and router rules of a spliced layout

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Return a net's metal as groups of {layer xlo ylo xhi yhi} boxes: one group
# for each wire and each via, and one for each pin.
proc net_groups {net} {
  set groups {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend groups [list wire $boxes]
      } else {
        set box [$shape getBox]
        lappend groups [list wire [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups [list pin $boxes [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups [list pin $boxes [$bterm getName]]
  }
  return $groups
}

proc groups_touch {first second} {
  foreach a $first {
    lassign $a layer x0 y0 x1 y1
    foreach b $second {
      lassign $b other a0 b0 a1 b1
      if {$layer eq $other && $x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc find_root {index} {
  while {$::parent($index) != $index} {
    set ::parent($index) $::parent($::parent($index))
    set index $::parent($index)
  }
  return $index
}

# Return the faults of one net: pins that its metal leaves apart, and metal
# that reaches no pin.
proc net_faults {net} {
  set groups [net_groups $net]
  set count [llength $groups]
  array unset ::parent
  for {set i 0} {$i < $count} {incr i} {
    set ::parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set boxes [lindex $groups $i 1]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[find_root $i] != [find_root $j] && [groups_touch $boxes [lindex $groups $j 1]]} {
        set ::parent([find_root $j]) [find_root $i]
      }
    }
  }
  set pin_roots {}
  set wire_roots {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $groups $i 0] eq "pin"} {
      lappend pin_roots [find_root $i]
    } else {
      lappend wire_roots [find_root $i]
    }
  }
  set faults {}
  set pin_roots [lsort -unique $pin_roots]
  if {[llength $pin_roots] > 1} {
    lappend faults "[llength $pin_roots] separate parts join its pins"
  }
  set floating 0
  foreach root [lsort -unique $wire_roots] {
    if {$root ni $pin_roots} {
      incr floating
    }
  }
  if {$floating > 0} {
    lappend faults "$floating pieces of metal reach no pin"
  }
  return $faults
}

set def_file     $::env(ECO_SPLICED)
set touched_file $::env(ECO_TOUCHED)
set out_dir      $::env(ECO_OUT)
file mkdir $out_dir
set_thread_count [env_or ECO_THREADS 8]

# read the technology, the cells and the spliced layout
read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Check that the metal of each touched net joins all its pins and nothing
# floats. Untouched nets are left to the comparison with the start.
set checked 0
set open_nets 0
set input [open $touched_file]
while {[gets $input line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  set name [lindex $fields 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "check_spliced: ERROR touched net $name is not in $def_file"
    exit 1
  }
  set faults [net_faults $net]
  if {[llength $faults] > 0} {
    puts "check_spliced: $name: [join $faults {, }]"
    incr open_nets
  }
  incr checked
}
close $input
if {$checked == 0} {
  puts "check_spliced: ERROR $touched_file lists no net"
  exit 1
}
puts "check_spliced: $checked touched nets checked, $open_nets with opens or floating metal"

# count the router's rule violations over the whole layout
drt::check_drc -output_file $out_dir/spliced_drc.rpt
if {![file exists $out_dir/spliced_drc.rpt]} {
  puts "check_spliced: ERROR the rule check wrote no report"
  exit 1
}
set report [open $out_dir/spliced_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "check_spliced: $violations rule violations, listed in $out_dir/spliced_drc.rpt"

# Count dead ends, rings and loose joints. The start has none, so each
# comes from the change, and sign-off can reject them. The router's own
# check stands in the file that WIRING_FAULTS_TCL names.
source $::env(WIRING_FAULTS_TCL)
set wiring_faults [wiring_faults]
puts "check_spliced: $wiring_faults faults of wiring (dead ends, rings, loose joints)"

if {$open_nets != 0 || $violations != 0 || $wiring_faults != 0} {
  puts "check_spliced: FAIL"
  exit 1
}
puts "check_spliced: PASS"
