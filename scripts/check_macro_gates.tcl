# Macro clock gates in a layout

set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} { error "macro gates: $def_file is missing" }

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $def_file
set block [ord::get_db_block]

# Each macro clock pin, the enable pin of its port, and the clock port
# that feeds it
set port_of_clock {clk {ce_in core_clk} rclk {ren_in core_clk} wclk {wen_in {core_clk mask_clk}}}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a net back through buffers and inverters to the register or port
# that drives it; an odd count of inverters on the way is named. Repair can
# build a chain of a dozen inverters and buffers on the scan enable, as in
# the compact derivative's layout, so the walk goes up to 40 cells deep.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        set suffix [expr {$inversions % 2 ? " inverted" : ""}]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]$suffix" : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "cell [$inst getName]$suffix" }
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set failures 0
set checked 0
proc fail {message} {
    global failures pin_failures
    puts "FAIL  $message"
    incr failures
    incr pin_failures
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {clock_pin expected} $port_of_clock {
        lassign $expected enable_pin clock_ports
        set clock_iterm [$inst findITerm $clock_pin]
        if {$clock_iterm eq "NULL"} continue
        incr checked
        set pin_failures 0
        set where "[$inst getName]/$clock_pin"
        set net [$clock_iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]] || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
            fail "$where is not driven by a clock gate's output"
            continue
        }
        set gate [$driver getInst]

        # the gate drives the macro pin alone
        set other_loads [expr {[llength [$net getITerms]] - 2}]
        if {$other_loads != 0} { fail "$where shares [$net getName] with $other_loads other pins" }

        # the gate opens for the port's own request register
        set enable_source [source_of [[$gate findITerm ENA] getNet]]
        set request_source [source_of [[$inst findITerm $enable_pin] getNet]]
        if {$enable_source eq "" || $enable_source ne $request_source} {
            fail "$where: gate [$gate getName] opens on '$enable_source', the port's $enable_pin comes from '$request_source'"
        }

        # the test enable opens it in shift
        set test_source [source_of [[$gate findITerm SE] getNet]]
        if {$test_source ne "port scan_en"} { fail "$where: gate [$gate getName] test enable comes from '$test_source'" }

        # its clock comes from the tree of a clock port
        set clock_source [source_of [[$gate findITerm CLK] getNet]]
        set clock_ok 0
        foreach port $clock_ports { if {$clock_source eq "port $port"} { set clock_ok 1 } }
        if {!$clock_ok} { fail "$where: gate [$gate getName] clock comes from '$clock_source'" }

        if {$pin_failures} continue
        puts "pass  $where by [$gate getName] ([[$gate getMaster] getName]), enable from [lindex $request_source 1]"
    }
}

if {$checked == 0} { error "macro gates: no macro clock pin found in $def_file" }
puts "macro gates: $checked macro clock pins, $failures failures"
if {$failures} { exit 1 }
