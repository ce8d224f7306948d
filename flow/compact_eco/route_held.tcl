# Metal-only change routed with every other wire held

set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "route_held: %-15s %6.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

proc fail {message} {
  puts "route_held: ERROR $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Return the shapes of a net's wire as {layer xlo ylo xhi yhi}, with each
# via split into its layers.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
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
      foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      set box [$shape getBox]
      lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Return a net's metal as groups of {layer xlo ylo xhi yhi} boxes: one group
# for each wire shape and each via, then one for each cell pin.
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
          lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend groups [list wire $boxes]
      } else {
        set box [$shape getBox]
        lappend groups [list wire [list [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups [list pin $boxes $iterm]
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

# Return the parts of a net's metal as a list of {pins wired}: the cell pins
# that each part joins, and whether it holds any wire.
proc net_parts {net} {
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
  array set pins {}
  array set wired {}
  for {set i 0} {$i < $count} {incr i} {
    set root [find_root $i]
    lappend pins($root)
    if {[lindex $groups $i 0] eq "pin"} {
      lappend pins($root) [lindex $groups $i 2]
    } else {
      set wired($root) 1
    }
  }
  set parts {}
  foreach root [lsort -integer [array names pins]] {
    lappend parts [list $pins($root) [info exists wired($root)]]
  }
  return $parts
}

proc pin_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set def_file     $::env(ECO_DEF)
set touched_file $::env(ECO_TOUCHED)
set out_dir      $::env(ECO_OUT)
set bottom_layer [env_or ECO_BOTTOM_LAYER M2]
set top_layer    [env_or ECO_TOP_LAYER M5]
file mkdir $out_dir
set_thread_count [env_or ECO_THREADS 8]

# read the technology, the cells and the patched layout
read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set instance_count [llength [$block getInsts]]
step_done read

# Read the touched nets, one "NET KIND" a line; further columns are
# ignored. Names are split on blanks, never parsed as Tcl lists, since they
# hold backslashes.
array set kind {}
set line_number 0
set input [open $touched_file]
while {[gets $input line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  if {[llength $fields] < 2} {
    fail "$touched_file:$line_number: expected 'NET KIND', read '$line'"
  }
  lassign $fields name net_kind
  if {$net_kind ni {gained lost new}} {
    fail "$touched_file:$line_number: kind '$net_kind' is none of gained, lost, new"
  }
  if {[info exists kind($name)]} {
    fail "$touched_file:$line_number: net $name is listed twice"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$touched_file:$line_number: net $name is not in $def_file"
  }
  if {[$net isSpecial]} {
    fail "$touched_file:$line_number: net $name is a special net"
  }
  set kind($name) $net_kind
}
close $input
if {[array size kind] == 0} {
  fail "$touched_file lists no net"
}
set counts [dict create gained 0 lost 0 new 0]
foreach name [array names kind] {
  dict incr counts $kind($name)
}
puts "route_held: touched nets: [dict get $counts gained] gained pins, [dict get $counts lost] lost pins, [dict get $counts new] new"

# Read the trimmed nets, the first column of the trim report. Their kept
# wiring is held like that of a gained net.
array set trimmed {}
if {[env_or ECO_TRIMMED ""] ne ""} {
  set input [open $::env(ECO_TRIMMED)]
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    set name [lindex $fields 0]
    if {![info exists kind($name)] || $kind($name) ne "lost"} {
      fail "trimmed net $name is not listed as losing pins"
    }
    set trimmed($name) 1
  }
  close $input
}
puts "route_held: [array size trimmed] of [dict get $counts lost] nets that lose pins come trimmed"

# Read the stub cut points of trimmed nets, one "NET LAYER X Y XLO YLO XHI
# YHI" a line: where kept wiring above the top layer now ends in the air.
array set stubs {}
set stub_count 0
if {[env_or ECO_STUBS ""] ne ""} {
  set input [open $::env(ECO_STUBS)]
  set line_number 0
  while {[gets $input line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    set numbers [lrange $fields 2 end]
    if {[llength $fields] != 8 || [lsearch -not -regexp $numbers {^-?[0-9]+$}] >= 0} {
      fail "$::env(ECO_STUBS):$line_number: expected 'NET LAYER X Y XLO YLO XHI YHI', read '$line'"
    }
    set name [lindex $fields 0]
    if {![info exists trimmed($name)]} {
      fail "$::env(ECO_STUBS):$line_number: net $name keeps a stub and is not trimmed"
    }
    if {[$tech findLayer [lindex $fields 1]] eq "NULL"} {
      fail "$::env(ECO_STUBS):$line_number: layer [lindex $fields 1] is not in the technology"
    }
    lappend stubs($name) [lrange $fields 1 end]
    incr stub_count
  }
  close $input
}
puts "route_held: $stub_count stub cut points on [array size stubs] trimmed nets"

# List the nets to be routed whole that have wiring above the top layer:
# routing would change it, so they stop the run.
foreach layer [list $bottom_layer $top_layer] {
  if {[$tech findLayer $layer] eq "NULL"} {
    fail "layer $layer is not in the technology"
  }
}
set top_number [[$tech findLayer $top_layer] getNumber]
set high_nets {}
foreach name [lsort [array names kind]] {
  set net [$block findNet $name]
  if {$kind($name) eq "new" && [$net getWire] ne "NULL"} {
    fail "new net $name already carries wiring"
  }
  if {$kind($name) ne "lost" || [info exists trimmed($name)]} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[[lindex $shape 0] getNumber] > $top_number} {
      lappend high_nets $name
      break
    }
  }
}
set output [open $out_dir/high_nets.txt w]
foreach name $high_nets {
  puts $output $name
}
close $output
if {[llength $high_nets] > 0} {
  foreach name $high_nets {
    puts "route_held: $name loses pins, is not trimmed and has wiring above $top_layer"
  }
  fail "[llength $high_nets] nets to be routed whole have wiring above $top_layer, listed in $out_dir/high_nets.txt"
}
puts "route_held: no net to be routed whole has wiring above $top_layer"
step_done check_high

# Split each gained or trimmed net into parts: pins joined by its held
# metal, and pins that nothing reaches. A part without pins is floating
# metal and stops the run. The part with the most pins stays; every other
# part goes into a branch net with the nearest pin of the parts that hold
# wiring, so that the router joins them while the net's own wire is held.
set branches {}
set stub_branches {}
set branch_index 0
set whole_trimmed {}
set open_count 0
set branched_trimmed 0
foreach name [lsort [array names kind]] {
  if {$kind($name) ne "gained" && ![info exists trimmed($name)]} {
    continue
  }
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    fail "net $name has a port, which a branch can't take"
  }
  set pin_count [llength [$net getITerms]]
  if {[$net getWire] eq "NULL"} {
    if {$kind($name) eq "gained"} {
      fail "gained net $name has no wiring to join"
    }
    if {$pin_count > 1} {
      lappend whole_trimmed $name
    }
    continue
  }
  set wired_parts {}
  set loose_pins {}
  foreach part [net_parts $net] {
    lassign $part pins wired
    if {[llength $pins] == 0} {
      fail "net $name: part of its wiring reaches no pin"
    }
    if {$wired} {
      lappend wired_parts $pins
    } else {
      lappend loose_pins {*}$pins
    }
  }
  if {[llength $wired_parts] == 0} {
    fail "net $name: its wiring reaches no cell pin"
  }
  if {$kind($name) eq "gained" && [llength $loose_pins] == 0 && [llength $wired_parts] == 1} {
    fail "gained net $name: its wiring reaches every pin"
  }

  # Give each stub cut point the nearest pin that no wire reaches, nearest
  # pairs first. That pin's branch ends on the cut point, so the stub
  # carries it to the loads instead of dangling.
  if {[info exists stubs($name)]} {
    if {[llength $stubs($name)] > [llength $loose_pins]} {
      fail "net $name keeps [llength $stubs($name)] stubs above $top_layer, the first cut at\
            [lrange [lindex $stubs($name) 0] 0 2], and has [llength $loose_pins] new pins to branch from"
    }
    set pairs {}
    foreach stub $stubs($name) {
      lassign $stub layer x y
      foreach iterm $loose_pins {
        set box [$iterm getBBox]
        lappend pairs [list [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}] $stub $iterm]
      }
    }
    set used_stubs {}
    set used_pins {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance stub iterm
      if {$stub in $used_stubs || $iterm in $used_pins} {
        continue
      }
      lappend used_stubs $stub
      lappend used_pins $iterm
      lappend stub_branches [list $name $iterm $stub $distance]
    }
    set remaining {}
    foreach iterm $loose_pins {
      if {$iterm ni $used_pins} {
        lappend remaining $iterm
      }
    }
    set loose_pins $remaining
  }

  # the part with most pins stays, the others are joined to it
  set main {}
  set wired_pins {}
  foreach pins $wired_parts {
    lappend wired_pins {*}$pins
    if {[llength $pins] > [llength $main]} {
      set main $pins
    }
  }
  array unset group
  array unset member
  foreach pins $wired_parts {
    if {$pins eq $main} {
      continue
    }
    incr open_count
    set best ""
    foreach iterm $pins {
      foreach old $main {
        set distance [pin_distance $iterm $old]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $old $iterm]
          set best_distance $distance
        }
      }
    }
    lassign $best old iterm
    lappend group([pin_name $old]) $iterm
    set member([pin_name $iterm]) [pin_name $old]
    set anchor([pin_name $old]) $old
  }

  # each loose pin goes with the nearest wired pin
  foreach iterm $loose_pins {
    set best ""
    foreach old $wired_pins {
      set distance [pin_distance $iterm $old]
      if {$best eq "" || $distance < $best_distance} {
        set best $old
        set best_distance $distance
      }
    }
    set key [pin_name $best]
    if {[info exists member($key)]} {
      set key $member($key)
    }
    lappend group($key) $iterm
    if {![info exists anchor($key)]} {
      set anchor($key) $best
    }
  }
  if {[info exists trimmed($name)] && ([array size group] > 0 || [info exists stubs($name)])} {
    incr branched_trimmed
  }

  # Move each group to a branch net of its own. The other wired pins,
  # nearest first, stand by as anchors in case the held wire shuts the
  # anchor in.
  foreach key [lsort [array names group]] {
    while {[$block findNet eco_branch_$branch_index] ne "NULL"} {
      incr branch_index
    }
    set branch_name eco_branch_$branch_index
    set branch [odb::dbNet_create $block $branch_name]
    $branch setSigType [$net getSigType]
    foreach iterm [concat [list $anchor($key)] $group($key)] {
      $iterm disconnect
      $iterm connect $branch
    }
    set ranked {}
    foreach old $wired_pins {
      if {[info exists member([pin_name $old])]} {
        continue
      }
      set nearest ""
      foreach iterm $group($key) {
        set distance [pin_distance $iterm $old]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend ranked [list $nearest $old]
    }
    set candidates {}
    foreach pair [lsort -integer -index 0 $ranked] {
      lappend candidates [lindex $pair 1]
    }
    lappend branches $branch_name
    set branch_parent($branch_name) $name
    set branch_anchor($branch_name) $anchor($key)
    set branch_members($branch_name) $group($key)
    set branch_candidates($branch_name) $candidates
    set anchor_of([pin_name $anchor($key)]) $branch_name
  }
  array unset anchor
}

# Move each pin given a stub to a branch net of its own, whose other pin is
# a temporary port on the cut point. The port is left out at the splice. It
# is one wire width square, so that the router ends the branch on the cut
# point itself. On a port as large as the via's metal the branch ended
# 15 nm past the point, and that tail is a dead end once spliced.
set stub_index 0
foreach entry $stub_branches {
  lassign $entry name iterm stub distance
  lassign $stub layer x y
  while {[$block findNet eco_branch_$branch_index] ne "NULL"} {
    incr branch_index
  }
  while {[$block findBTerm eco_stub_$stub_index] ne "NULL"} {
    incr stub_index
  }
  set branch_name eco_branch_$branch_index
  set port_name eco_stub_$stub_index
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block $branch_name]
  $branch setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $branch
  set port [odb::dbBTerm_create $branch $port_name]
  $port setIoType OUTPUT
  $port setSigType [$net getSigType]
  set port_pin [odb::dbBPin_create $port]
  set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
  odb::dbBox_create $port_pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
  $port_pin setPlacementStatus PLACED
  lappend branches $branch_name
  set branch_parent($branch_name) $name
  set branch_anchor($branch_name) ""
  set branch_stub($branch_name) $port_name
  set branch_cut($branch_name) $stub
  set branch_members($branch_name) [list $iterm]
  set branch_candidates($branch_name) {}
  set stub_of($port_name) $branch_name
  set microns [expr {$distance / double([$tech getDbUnitsPerMicron])}]
  puts [format "route_held: %s of %s joins %s to the stub cut on %s at (%d %d), %.3f um apart" \
          $branch_name $name [pin_name $iterm] $layer $x $y $microns]
}
puts "route_held: [llength $branches] branch nets, [llength $stub_branches] of them to stubs,\
      $branched_trimmed trimmed nets among their parents, $open_count parts left apart by trimming"
if {[llength $whole_trimmed] > 0} {
  puts "route_held: [llength $whole_trimmed] trimmed nets have no wiring left and are routed whole: [join $whole_trimmed { }]"
}
step_done split

# Hold every other net: its wire becomes special wiring, which the router
# keeps exactly. The nets to route lose their old wire.
array set to_route {}
foreach name [array names kind] {
  if {$kind($name) ne "gained" && ![info exists trimmed($name)]} {
    set to_route($name) 1
  }
}
foreach name $whole_trimmed {
  set to_route($name) 1
}
foreach branch $branches {
  set to_route($branch) 1
}
# Return the stub branch of a held shape that lies on a cut point: a via
# placed there, or metal of the cut's layer over that via. Else return "".
proc stub_branch_at {name shape} {
  if {![info exists ::stub_ports($name)]} {
    return ""
  }
  foreach entry $::stub_ports($name) {
    lassign $entry branch_name layer x y x0 y0 x1 y1
    if {[$shape isVia]} {
      if {[$shape getViaXY] eq [list $x $y]} {
        return $branch_name
      }
    } elseif {[[$shape getTechLayer] getName] eq $layer} {
      set box [$shape getBox]
      if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
        return $branch_name
      }
    }
  }
  return ""
}

# Hold the metal on a cut point as the branch's own, in special wiring of
# its own. As the parent's it would cover the stub port as another net's
# metal, and the router then finds no way into the port. The global router
# leaves out a net with special wiring, so that wiring is taken off for
# the global route and put back for the detailed route.
proc hold_stub_shapes {} {
  foreach entry $::stub_shapes {
    set branch [$::block findNet [lindex $entry 0]]
    if {[llength [$branch getSWires]] == 0} {
      odb::dbSWire_create $branch ROUTED
    }
    odb::dbSBox_create [lindex [$branch getSWires] 0] {*}[lrange $entry 1 end] NONE
  }
}

proc release_stub_shapes {} {
  foreach name [lsort -unique [lmap entry $::stub_shapes {lindex $entry 0}]] {
    foreach special_wire [[$::block findNet $name] getSWires] {
      odb::dbSWire_destroy $special_wire
    }
  }
}

set stub_shapes {}
array set stub_ports {}
foreach branch_name $branches {
  if {[info exists branch_stub($branch_name)]} {
    lappend stub_ports($branch_parent($branch_name)) [list $branch_name {*}$branch_cut($branch_name)]
  }
}

set held 0
set held_open 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[info exists to_route([$net getName])]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set entry [list $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        set entry [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set branch_name [stub_branch_at [$net getName] $shape]
      if {$branch_name ne ""} {
        lappend stub_shapes [list $branch_name {*}$entry]
        continue
      }
      odb::dbSBox_create $special_wire {*}$entry NONE
    }
    odb::dbWire_destroy $wire
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr held_open
  }
  $net setSpecial
  incr held
}
puts "route_held: $held nets held, [array size to_route] nets to route"
if {[llength $stub_shapes] > 0} {
  puts "route_held: [llength $stub_shapes] held shapes on stub cut points, held as their branch's own"
}
if {$held_open > 0} {
  puts "route_held: $held_open held nets with several pins have no wiring in $def_file"
}
foreach name [lsort [array names to_route]] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    puts "route_held: $name has $pins pins and is left without wiring"
  }
}
step_done hold

# Move a branch to the next wired pin of its parent that is neither refused
# nor anchoring another branch. Failing that, its pins join the nearest
# other branch of the same parent. Return 0 where neither can be done.
proc move_anchor {branch_name} {
  set old $::branch_anchor($branch_name)
  if {$old eq ""} {
    return 0
  }
  set old_name [pin_name $old]
  lappend ::refused $old_name
  set next ""
  set other ""
  foreach candidate $::branch_candidates($branch_name) {
    set key [pin_name $candidate]
    if {$key in $::refused} {
      continue
    }
    if {![info exists ::anchor_of($key)]} {
      set next $candidate
      break
    }
    if {$other eq "" && $::branch_parent($::anchor_of($key)) eq $::branch_parent($branch_name)} {
      set other $::anchor_of($key)
    }
  }
  if {$next eq "" && $other eq ""} {
    return 0
  }
  set parent_net [$::block findNet $::branch_parent($branch_name)]
  set branch [$::block findNet $branch_name]
  $old disconnect
  $old connect $parent_net
  unset ::anchor_of($old_name)
  if {$next ne ""} {
    $next disconnect
    $next connect $branch
    set ::anchor_of([pin_name $next]) $branch_name
    set ::branch_anchor($branch_name) $next
    puts "route_held: $branch_name of $::branch_parent($branch_name) moves its anchor from $old_name to [pin_name $next]"
    return 1
  }
  set target [$::block findNet $other]
  foreach iterm $::branch_members($branch_name) {
    $iterm disconnect
    $iterm connect $target
  }
  lappend ::branch_members($other) {*}$::branch_members($branch_name)
  odb::dbNet_destroy $branch
  set ::branches [lsearch -all -inline -exact -not $::branches $branch_name]
  unset ::to_route($branch_name)
  puts "route_held: $branch_name of $::branch_parent($branch_name) gives up its anchor $old_name and joins $other"
  return 1
}

proc write_branches {} {
  set output [open $::out_dir/branches.txt w]
  foreach branch_name $::branches {
    if {$::branch_anchor($branch_name) eq ""} {
      set pin_names PIN/$::branch_stub($branch_name)
    } else {
      set pin_names [pin_name $::branch_anchor($branch_name)]
    }
    foreach iterm $::branch_members($branch_name) {
      lappend pin_names [pin_name $iterm]
    }
    puts $output "$branch_name $::branch_parent($branch_name) [join $pin_names { }]"
  }
  close $output
}

# Route the nets to route, everything else held, and sort the router's
# violations. A net's held wire and its branch are two nets here that meet
# on the old pin, so the router sees shorts and small areas there that
# vanish once the branch is spliced back; those are left to the check of
# the spliced layout. So are violations above the top layer, which only
# held wiring reaches: there a stub's via belongs to its branch, and the
# parent's wire ends short of it. Where the router finds no way into an
# anchor, or leaves another violation within a micron of one, the branch
# moves to the next wired pin of its parent and the route starts again with
# a new seed; so it does once more where nothing moved, and stops when the
# same violations come back.
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set dbu [$tech getDbUnitsPerMicron]
set refused {}

# Anchors that the make file refuses, each for a reason given there, are
# replaced before the first route. One that anchors no branch is stale.
set refused_at_start [env_or ECO_REFUSED_ANCHORS ""]
set anchored {}
foreach branch_name $branches {
  if {$branch_anchor($branch_name) ne ""} {
    set pin [pin_name $branch_anchor($branch_name)]
    if {$pin in $refused_at_start} {
      lappend anchored $branch_name
    }
  }
}
foreach pin $refused_at_start {
  if {![info exists anchor_of($pin)]} {
    fail "the refused anchor $pin anchors no branch"
  }
  lappend refused $pin
}
foreach branch_name $anchored {
  set pin [pin_name $branch_anchor($branch_name)]
  if {![move_anchor $branch_name]} {
    fail "branch $branch_name of $branch_parent($branch_name): no wired pin is left to anchor it once $pin is refused"
  }
}
set previous {}
set attempts [env_or ECO_ROUTE_ATTEMPTS 6]
for {set attempt 1} {1} {incr attempt} {
  foreach name [array names to_route] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  file delete $out_dir/congestion.rpt $out_dir/route_drc.rpt $out_dir/route.guide
  release_stub_shapes
  if {[catch {global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
    set overflow 0
    if {[file exists $out_dir/congestion.rpt]} {
      set report [open $out_dir/congestion.rpt]
      set overflow [regexp -all -line {^violation type:} [read $report]]
      close $report
    }
    fail "global route stopped with overflow in $overflow places, listed in $out_dir/congestion.rpt: $message"
  }
  puts "route_held: global route without overflow"

  # every net to route with two pins or more needs its guides
  set guided {}
  set input [open $out_dir/route.guide]
  while {[gets $input line] >= 0} {
    if {[regexp {^[^()\s]\S*$} $line]} {
      lappend guided $line
    }
  }
  close $input
  set unguided {}
  foreach name [lsort [array names to_route]] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [lsearch -exact $guided $name] < 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    fail "the global route gave [llength $unguided] nets to route no guides: [lrange $unguided 0 9]"
  }
  puts "route_held: guides for [llength $guided] nets"
  hold_stub_shapes
  step_done global_route

  utl::teeStringBegin
  set failed [catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                       -or_seed [expr {$attempt - 1}] -output_drc $out_dir/route_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  step_done detailed_route

  # pins that the held wire shuts in
  if {$failed} {
    set closed {}
    foreach {words pin} [regexp -all -inline {No access point for (\S+)} $route_log] {
      lappend closed $pin
    }
    if {$message ne "DRT-0073" || [llength $closed] == 0 || $attempt == $attempts} {
      fail "detailed route stopped: $message"
    }
    foreach pin [lsort -unique $closed] {
      regsub {^PIN/(.*?)\.?$} $pin {\1} port_name
      if {[info exists stub_of($port_name)]} {
        fail "the router finds no way into the stub port $port_name of $branch_parent($stub_of($port_name))"
      }
      if {![info exists anchor_of($pin)]} {
        fail "the router finds no way into $pin, which is no branch's anchor"
      }
      if {![move_anchor $anchor_of($pin)]} {
        fail "branch $anchor_of($pin) of $branch_parent($anchor_of($pin)): no wired pin is left to anchor it"
      }
    }
    continue
  }

  # violations within a family and others
  array unset family
  foreach branch_name $branches {
    set family($branch_name) $branch_parent($branch_name)
    set family($branch_parent($branch_name)) $branch_parent($branch_name)
  }
  if {![file exists $out_dir/route_drc.rpt]} {
    fail "the router wrote no violation report"
  }
  set split_count 0
  set high_count 0
  set others {}
  set near {}
  set report [open $out_dir/route_drc.rpt]
  set type ""
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      set parents {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
          lappend parents [expr {[info exists family($name)] ? $family($name) : "-"}]
        }
      }
      set parents [lsort -unique $parents]
      continue
    }
    if {![regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)} $line \
            -> x0 y0 x1 y1 layer_name]} {
      if {[regexp {^\s*bbox} $line]} {
        fail "unparsed line in $out_dir/route_drc.rpt: $line"
      }
      continue
    }
    if {[llength $parents] == 1 && $parents ne "-"} {
      incr split_count
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getNumber] > $top_number} {
      incr high_count
      continue
    }
    lappend others "$type at ($x0 $y0) [join $nets { }]"
    foreach name $nets {
      if {[lsearch -exact $branches $name] >= 0 && $branch_anchor($name) ne ""} {
        set box [$branch_anchor($name) getBBox]
        set gap [expr {max([$box xMin] - $x1 * $dbu, $x0 * $dbu - [$box xMax], \
                           [$box yMin] - $y1 * $dbu, $y0 * $dbu - [$box yMax])}]
        if {$gap <= $dbu} {
          lappend near $name
        }
      }
    }
  }
  close $report
  puts "route_held: router violations: [expr {$split_count + $high_count + [llength $others]}],\
        $split_count of them between a net and its own branch, $high_count above $top_layer among held wiring"
  if {[llength $others] == 0} {
    break
  }
  foreach violation [lrange $others 0 19] {
    puts "route_held: $violation"
  }
  set moved 0
  if {$attempt < $attempts && $others ne $previous} {
    foreach name [lsort -unique $near] {
      incr moved [move_anchor $name]
    }
  }
  if {$moved == 0 && ($attempt == $attempts || $others eq $previous)} {
    write_branches
    write_def $out_dir/routed_failed.def
    fail "[llength $others] router violations after $attempt routes, listed in $out_dir/route_drc.rpt; the wiring is in $out_dir/routed_failed.def"
  }
  set previous $others
}
write_branches
puts "route_held: [llength $refused] anchors refused and replaced, $attempt routes"

# no cell may have come or gone
if {[llength [$block getInsts]] != $instance_count} {
  fail "routing changed the cell count from $instance_count to [llength [$block getInsts]]"
}

write_def $out_dir/routed.def
step_done write
