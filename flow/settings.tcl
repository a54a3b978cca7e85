# floorplan
# fixed at RTL freeze from 8,573 um2 of cells and 4,167 um2 of macros at 52% of the L;
# empty sides derive the box from the netlist instead
set die_side 181.44
set notch_side 90.72
set target_utilization 0.52
set notch_share 0.25
set utilization_ceiling 0.62
set die_margin 1.08
set macro_channel 12.96
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# macros by instance name
set macro_groups {
    line_buffer *line_buffer*
    tag_table *tag_table*
    command_queue *cmd_queue*
    response_buffer *rsp_buffer*
}
set byte_valid_pattern *valid*

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set corner_clearance 3.0

# placement
set place_density 0.62
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
# Registers of the merge decision seed global placement in an exclusive box
# under the inner corner (flow/regions.tcl). Both placers keep every other
# cell out of a region of any type in this release, so the box is sized for
# its members alone; it is released before the second global placement.
set corner_region_type EXCLUSIVE
set corner_region_density 0.70
set corner_region_members {
    u_ingress.cmd_* u_ingress.g_cmd_slot* u_ingress.in_*
    u_merge.g_line* u_merge.line_* u_merge.s1_* u_merge.u_s1_gate*
    u_merge.drain_count* u_merge.beats_owed* u_merge.force_close* u_merge.free_*
    u_merge.close_* u_merge.stage_index* u_merge.stage_valid*
    tag_available* tag_next* u_tag_table.free* tl_cmd_credit* u_credit.cmd_*
}
set seed_overflow 0.05
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# scan
set clock_chains 15
set chain_band 5.4
set synchroniser_first_stage {*_sync.meta*}

# timing repair
# placement repairs with a margin, since the merge decision lost about 100 ps
# to wires and skew between placement and global routing
set setup_margin 0
set place_setup_margin 40
set max_utilization 80
# repair_timing clones gates onto the driver's net without rebuffering it, which left a
# 79 fF net with a 538 ps slew and 179 ps of wire delay on the worst global-route path
set design_slew_margin 10
set design_cap_margin 10

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_terms {rclk wclk}
set leaf_fanout 16
set leaf_diameter 30
# the register files ask 50 ps of hold on their write inputs, so their write clock
# is planned ahead of the registers at the fast corner. The lead costs about 1.45
# times as much setup at the slow corner, and the write data had 90 ps to spare.
set macro_write_clock_lead 40
# a register file clock pin loads its tap like 40 flops (25 fF), and the BUFx12 at
# the pin takes about 25 ps at the fast corner
set macro_tap_delay 25
# shift paths within one arrival step of the leaves may still need a delay cell
set scan_order_step 6

# hold repair, with the kit's delay cells only
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_leftover_cell HB4xp67_ASAP7_75t_L
set hold_leftover_rounds 3
# an HB4 drove 40 fF where one took every failing load of a net
set hold_group_loads 4

# global routing
# m2 and m3 carry the pin access, so they keep more spare capacity for the detailed router
set route_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 50

# fill, thinnest last
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# layout checks on the final database
set slvt_ceiling 0.25
set clock_spread_limit {clk 120 hclk 120}
set insertion_limit {clk 500 hclk 500}
