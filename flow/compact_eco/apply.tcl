# Label guard on the derivative's spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# The first-stage bound only made room for the guard. With the guard in,
# its paths are judged against the period, as sign-off judges them.
set window_register [get_cells -regexp {u_epe\.window_.*}]
set first_products [get_cells -regexp {u_epe\.u_interpolator\.product_(sum|carry)_q.*}]
unset_path_exceptions -from $window_register -to $first_products

# record every cell as it stands
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start database"

# read the patch
set channel [open $::env(SPARE_PATCH)]
set records [split [string trim [read $channel]] \n]
close $channel

# apply it: new nets, spare pins and moved loads
set gained {}
set lost {}
set created {}
set held_nets {}
foreach record $records {
    if {[regexp {^\s*(#|$)} $record]} continue
    set fields [lassign $record kind]
    switch $kind {
        net {
            set name [lindex $fields 0]
            if {[$block findNet $name] ne "NULL"} { error "eco: net $name is already in the design" }
            odb::dbNet_create $block $name
            dict set created $name 1
        }
        connect - move {
            lassign $fields inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "eco: $record names what the design lacks" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin_name" }
            set old [$iterm getNet]
            if {$kind eq "move" && $old eq "NULL"} { error "eco: $inst_name/$pin_name is on no net" }

            # Spares and their ties are dont_touch: lift it for the edit
            # alone, so that later repair still leaves them be.
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach other [list $old $net] {
                if {$other ne "NULL" && [$other isDoNotTouch]} {
                    $other setDoNotTouch 0
                    lappend held_nets $other
                }
            }
            if {$old ne "NULL"} {
                if {$old eq $net} { error "eco: $inst_name/$pin_name is already on $net_name" }
                dict set lost [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            $inst setDoNotTouch $held
            dict set gained $net_name 1
        }
        default { error "eco: unknown patch record $kind" }
    }
}

foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }

# nothing of the base layers may change
if {[llength [$block getInsts]] != [dict size $start_cells]} { error "eco: the number of cells changed" }
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells [$inst getName]] || [dict get $start_cells [$inst getName]] ne $now} {
        error "eco: [$inst getName] changed"
    }
}

# list the touched nets by kind
set channel [open $results/touched_nets.txt w]
puts $channel "# net\tkind\tpins"
set counts {new 0 gained 0 lost 0}
foreach name [lsort -unique [concat [dict keys $created] [dict keys $gained] [dict keys $lost]]] {
    if {[dict exists $created $name]} {
        set kind new
    } elseif {[dict exists $lost $name]} {
        set kind lost
    } else {
        set kind gained
    }
    dict incr counts $kind
    puts $channel "$name\t$kind\t[llength [[$block findNet $name] getITerms]]"
}
close $channel
puts "eco: touched nets: [dict get $counts new] new, [dict get $counts gained] gaining pins only, [dict get $counts lost] losing pins"

write_db $results/6_patched.odb
write_def $results/6_patched.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_patched.v
write_sdc -no_timestamp $results/6_patched.sdc
puts "eco: patched, not yet routed"
