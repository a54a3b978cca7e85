# pin plan, each edge in the order of travel
# notch_west runs north from the inner corner, notch_south east from it,
# west runs north to south and south west to east
set pin_plan {
    notch_west {
        command {tl_cmd_flit[94:157] tl_cmd_valid tl_cmd_flit[0:93] tl_cmd_flit[158:167] tl_cmd_credit}
        data {tl_dat_valid tl_dat_flit tl_dat_credit}
    }
    notch_south {
        response {tl_rsp_valid tl_rsp_flit tl_rsp_credit}
        read_data {tl_rdat_credit tl_rdat_valid tl_rdat_flit}
    }
    west {
        axi_write {axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen
                   axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
                   axi_bvalid axi_bready axi_bid axi_bresp}
        axil {axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb
              axil_bvalid axil_bready axil_bresp
              axil_arvalid axil_arready axil_araddr axil_rvalid axil_rready axil_rdata axil_rresp}
        axi_read {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen
                  axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast}
    }
    south {
        ahb {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
             ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq}
        clocks {hrst_n hclk clk rst_n}
        scan {scan_en test_mode scan_in scan_out}
    }
}

# clock and reset pins stand apart to keep neighbours off the clock
set clock_pin_pitch 2.16

# bus names expand to every bit in ascending order, name[a:b] to bits a to b
proc pin_names {block pattern} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
        return $names
    }
    if {[$block findBTerm $pattern] ne "NULL"} { return [list $pattern] }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^$pattern\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} { error "pin plan names $pattern, which is no port" }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

# {edge group name} for every planned pin, in order
proc planned_pins {block} {
    global pin_plan
    set found {}
    dict for {edge groups} $pin_plan {
        dict for {group patterns} $groups {
            foreach pattern $patterns {
                foreach name [pin_names $block $pattern] { lappend found [list $edge $group $name] }
            }
        }
    }
    return $found
}
