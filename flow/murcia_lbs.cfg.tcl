set design murcia_lbs

# PARTITION VIEWS
# The partition is a hardened block, read from its abstract LEF and one Liberty view per corner.
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/lbs_port_views"}]
set cfg(block_lefs) [list $view_dir/lbs_port.lef]
set cfg(block_libs) [dict create SS $view_dir/lbs_port_SS.lib TT $view_dir/lbs_port_TT.lib FF $view_dir/lbs_port_FF.lib]

# Reads the views that load_libraries leaves out. Run it after load_libraries and before the
# design is read.
proc load_block_views {corners} {
    foreach lef $::cfg(block_lefs) {
        set name [file rootname [file tail $lef]]
        if {[[ord::get_db] findMaster $name] eq "NULL"} {
            read_lef $lef
        }
    }
    foreach corner $corners {
        foreach lib [dict get $::cfg(block_libs) $corner] {
            if {![llength [get_libs -quiet [file rootname [file tail $lib]]]]} {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# EVERY OPENROAD STAGE
# The SDC reads this one for the derates of the slow corner.
set flow_corner_role    slow
set cfg(corners)        SS
set cfg(vts)            {R L SL}
set cfg(sdc)            constraints/murcia_lbs_func.sdc
set cfg(sdc_shift)      constraints/murcia_lbs_shift.sdc
set cfg(signal_layers)  M2-M7
set cfg(clock_layers)   M4-M7
set cfg(grt_adjustment) 0.25
set cfg(dont_use)       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DLL*}

# SYNTHESIS
set synth(corner)        SS
set synth(vt)            R
set synth(period)        941
set synth(flop)          DFFHQNx1_ASAP7_75t_R
set synth(dont_use)      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DH* DLL*}
set synth(abc_driver)    BUFx2_ASAP7_75t_R
set synth(abc_load)      3.898
set synth(tie_high)      {TIEHIx1_ASAP7_75t_R H}
set synth(tie_low)       {TIELOx1_ASAP7_75t_R L}
set synth(buffer)        {BUFx2_ASAP7_75t_R A Y}
set synth(blackboxes)    {lbs_port}
set synth(blackbox_libs) [list [dict get $cfg(block_libs) SS]]

# FLOORPLAN
# The die is built around the partition's abstract: a row of four partitions with plain channels,
# the bank strip below them and a band of rows for the port buffers above.
set floorplan(site)          asap7sc7p5t
set floorplan(margin)        1.08
set floorplan(side_margin)   1.08
set floorplan(channel)       6.0
set floorplan(max_channel)   12.0
set floorplan(strip_height)  80.0
set floorplan(band_height)   6.48
set floorplan(partitions)    {u_port0 u_port1 u_port2 u_port3}
set floorplan(macro)         fakeregfile_128x64
set floorplan(bank_west)     {u_bank%d.u_ram_low.u_macro R0}
set floorplan(bank_east)     {u_bank%d.u_ram_high.u_macro MY}
set floorplan(keepout)       1.08
set floorplan(keepout_pins)  2.16
set floorplan(tap_cell)      TAPCELL_ASAP7_75t_R
set floorplan(tie_cells)     {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
set floorplan(pin_layer)     M5
set floorplan(pin_size)      {0.024 0.240}
set floorplan(north_pins)    {port_clk port_clk%d port_rst_n port_rst_n%d
                              rx_valid p%d_rx_valid rx_data p%d_rx_data rx_side p%d_rx_side rx_ready p%d_rx_ready
                              tx_valid p%d_tx_valid tx_data p%d_tx_data tx_side p%d_tx_side tx_ready p%d_tx_ready}
set floorplan(south_pins)    {core_clk core_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
                              scan_clk test_mode scan_en scan_in scan_out}
set floorplan(south_pitch)   0.288
set floorplan(blocked_layer) M7
set floorplan(blocked_every) 3

# BUS ROUTE
# M2 and M3 are left to the cells' own wiring, so the buses are routed alone from M4 up.
set busroute(buses)        {{u_xbar_in.g_input.in_data_q 128 bank_wr_data 128 128}
                            {u_xbar_in.g_input.in_hdr_q 16 bank_wr_hdr 18 16}
                            {bank_rd_data 128 fab_rx_data 128 128}
                            {bank_rd_hdr 16 fab_rx_hdr 16 16}}
set busroute(layers)       M4-M7
set busroute(cut_banks)    {1 2}
set busroute(max_usage)    70.0
set busroute(iterations)   5
# A few gcell edges overflow where the four lanes' pins stand on one modelled register. A strip too
# narrow for the buses overflows by hundreds of edges (432 at 70 um).
set busroute(max_overflow) 20

# POWER GRID
set pdn(rail_width)     0.018
set pdn(m5_width)       0.12
set pdn(m5_pitch)       5.4
set pdn(macro_m5_width) 0.216
set pdn(macro_m5_pitch) 1.08
set pdn(macro_m6_width) 0.288
set pdn(macro_m6_pitch) 2.7
set pdn(m6_width)       0.288
set pdn(m6_pitch)       10.8
set pdn(m7_pitch)       1.35
set pdn(block_m7_every) 1
set pdn(m8_width)       1.44
set pdn(m8_spacing)     1.0
set pdn(m8_pitch)       4.9
set pdn(m9_width)       1.92
set pdn(m9_pitch)       50.0
set pdn(cut_m6_m7)      {0.078 0.078}
set pdn(cut_m8_m9)      {0.114 0.114}
set pdn(m8_resistance)  8.4e-3
set pdn(m9_resistance)  8.9e-3

# SCAN
set scan(flop)        DFFHQNx1_ASAP7_75t_R
set scan(scan_flop)   SDFHx1_ASAP7_75t_R
set scan(enable)      scan_en
set scan(max_chain)   700
set scan(first_stage) *.stage1*
set scan(port_buffer) BUFx2_ASAP7_75t_R

# PLACEMENT
# The top's cells fill about a tenth of its rows. At 0.60 the placer packed the whole fabric at
# the middle of the strip, the outer banks' logic 100 um from their macros. Twice the utilization
# keeps each unit nearer its own macros and partitions.
set place(density)        0.20
set place(setup_margin)   0
set place(port_buffer)    BUFx2_ASAP7_75t_R
set place(max_slvt_pct)   32
set place(target_wns)     -47
set place(image_width)    900
# Cells of the top are below a pixel at this width, so the picture shows the placement density.
set place(image_density)  1
set place(image_bytes)    300000

# CLOCK TREE
# The tree is built for the top's own registers. The partitions' clock pins are then hung on it
# early by the partitions' own insertion delay, as their timing views give it.
set cts(corners)             {SS FF TT}
set cts(wire_layer)          M5
set cts(root_buffer)         BUFx12f_ASAP7_75t_R
set cts(buffers)             {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts(root_mux)            u_clk_mux.u_mux
set cts(root_mux_func)       A1
set cts(root_mux_out)        Y
set cts(root_driver)         BUFx12f_ASAP7_75t_R
set cts(tree_net)            clk
set cts(partition)           lbs_port
set cts(block_clock_pins)    core_clk
set cts(trunk_buffer)        BUFx12f_ASAP7_75t_SL
set cts(block_buffer_offset) 2.0
set cts(trunk_spacing)       60
set cts(trunk_branch_drop)   20
set cts(block_clock_report)  $view_dir/lbs_port_clock.rpt
set cts(chain_buffer)        BUFx12f_ASAP7_75t_R
set cts(chain_tolerance)     0
set cts(max_chain)           24
set cts(macro_clock_pins)    {wclk rclk}
set cts(macro_buffer)        BUFx12f_ASAP7_75t_R
set cts(macro_lead)          30
set cts(tap_corner)          FF
set cts(macro_corner)        FF
set cts(balance_corner)      TT
set cts(test_mode)           test_mode
set cts(max_wire_length)     100
set cts(tap_reach)           50
set cts(tap_tolerance)       inf
set cts(setup_margin)        0
set cts(hold_margin)         5
set cts(hold_prefix)         hold

# ROUTING
set route(corners)            {SS FF}
set route(setup_margin)       0
set route(hold_margin)        5
set route(hold_prefix)        hold
set route(antenna_iterations) 3

# ECO
# Shift mode is repaired at FF alone, where its hold binds.
set eco(corners)        {SS FF}
set eco(shift_corners)  {FF}
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} {
    set eco(corners) $eco(shift_corners)
}
set eco(setup_margin)   0
set eco(hold_margin)    5

set eco(route_attempts) 3

# A few long strip nets came out of routing just over the slew limit, so each functional round
# repairs slew and capacitance first, with 10% margin.
set eco(slew_margin)    10

# PORT INPUT BUDGET
# Hold buffers that take a MAC input's path from the top's port to the partition pin over the
# partition's 40 ps at SS are taken out on the routed database (flow/eco_port_budget.tcl).
set budget(source)       8_2_eco.odb
set budget(target)       8_3_eco.odb
set budget(ports)        {p*_rx_valid p*_rx_data[*] p*_rx_side[*] p*_tx_ready}
set budget(limit_ps)     40
set budget(hold_pattern) hold*
set budget(max_removed)  80

# FINISH
# The partition's GDS is merged in, with its own empty macro cells.
set finish(source)      8_3_eco.odb
set finish(corners)     {SS FF TT}
set finish(fill_cells)  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set finish(empty_cells) fakeregfile_128x64
set finish(block_gds)   [list [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : "build/lbs_port/6_final.gds"}]]
set finish(slew_corner) TT
set finish(hold_prefix) hold

# POWER FEED
set power(nets)    {VDD VSS}
set power(layer)   M9
set power(spacing) 50.0

# VIEWS
# The top's own timing views keep the port clocks ideal, as the partition's do.
set abstract(ideal_clocks) {port_clk0 port_clk1 port_clk2 port_clk3}
