source flow/lib.tcl
read_physical
read_timing
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "SCAN FAIL $message"
    incr failures
}

proc first_names {names} {
    set shown [join [lrange $names 0 9] ", "]
    if {[llength $names] > 10} { append shown ", ..." }
    return $shown
}

# chain lengths from the stitching log
set chain_count 16
set lengths {}
set handle [open $::env(SCAN_LOG)]
foreach line [split [read $handle] \n] {
    if {[regexp {^scan: chain (\d+), (\d+) flip-flops$} $line -> chain length]} { dict set lengths $chain $length }
}
close $handle
if {[dict size $lengths] != $chain_count} { fail "$::env(SCAN_LOG) lists [dict size $lengths] chains, not $chain_count" }

# flip-flops by their Liberty views, scan flops by their SE and SI pins
set flop_count 0
set exempt {}
set plain {}
set chain_of {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    # the timer counts the register-file macros as registers
    if {[$master isBlock]} continue
    incr flop_count
    if {[$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL"} {
        dict set chain_of $inst ""
    } elseif {[string match u_reset_sync.* [$inst getName]] || [string match u_hreset_sync.* [$inst getName]]} {
        lappend exempt [$inst getName]
    } else {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} { fail "[llength $plain] flip-flops are not scan flops: [first_names $plain]" }

proc repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# SI pins and scan outputs that a net reaches through buffers, inverters and delay cells
proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list pin $inst]
        } elseif {[repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# each chain walked from its scan_in port, one SI at a time
set member_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last "scan_in\[$chain\]"
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain: $last reaches [llength $loads] SI pins or scan outputs after $length flops"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$chain\]"} { fail "chain $chain ends on $load" }
            break
        }
        if {![dict exists $chain_of $load]} {
            fail "chain $chain: $last feeds the SI pin of [$load getName], which is no scan flop"
            break
        }
        if {[dict get $chain_of $load] ne ""} {
            fail "chain $chain: [$load getName] is reached a second time, first on chain [dict get $chain_of $load]"
            break
        }
        dict set chain_of $load $chain
        incr length
        set last [$load getName]
        set net [[$load findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: QN of $last is open"
            break
        }
    }
    incr member_count $length
    if {[dict exists $lengths $chain] && [dict get $lengths $chain] != $length} {
        fail "chain $chain holds $length flops, the stitching log [dict get $lengths $chain]"
    }
}

# every scan flop on exactly one chain
set scan_count [dict size $chain_of]
set logged [tcl::mathop::+ {*}[dict values $lengths]]
if {$logged != $scan_count} { fail "the stitching log's chains hold $logged flops, the database has $scan_count scan flops" }
set outside [lmap inst [dict keys [dict filter $chain_of value ""]] { $inst getName }]
if {[llength $outside]} { fail "[llength $outside] scan flops are on no chain: [first_names $outside]" }

puts "SCAN $flop_count flip-flops, $scan_count scan flops, $member_count chain members,\
    [llength $exempt] reset synchronizer flops without scan"
if {!$failures} { puts "SCAN CHAINS PASS" }
exit
