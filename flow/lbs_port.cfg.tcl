set design lbs_port

# EVERY OPENROAD STAGE
# The SDC reads this one for the derates of the slow corner.
set flow_corner_role   slow
set cfg(corners)       SS
set cfg(vts)           {R L SL}
set cfg(sdc)           constraints/lbs_port_func.sdc
set cfg(sdc_shift)     constraints/lbs_port_shift.sdc
set cfg(signal_layers) M2-M6
set cfg(clock_layers)  M4-M6
set cfg(grt_adjustment) 0.25
set cfg(dont_use)      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DLL*}

# SYNTHESIS
set synth(corner)      SS
set synth(vt)          R
set synth(period)      941
set synth(flop)        DFFHQNx1_ASAP7_75t_R
set synth(dont_use)    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DH* DLL*}
set synth(abc_driver)  BUFx2_ASAP7_75t_R
set synth(abc_load)    3.898
set synth(tie_high)    {TIEHIx1_ASAP7_75t_R H}
set synth(tie_low)     {TIELOx1_ASAP7_75t_R L}
set synth(buffer)      {BUFx2_ASAP7_75t_R A Y}

# FLOORPLAN
set floorplan(utilization)  0.54
set floorplan(aspect)       [expr {88.0 / 92.0}]
set floorplan(margin)       1.08
set floorplan(site)         asap7sc7p5t
set floorplan(macro)        fakeregfile_128x64
set floorplan(west_stack)   {u_assembler.u_voq_low.* u_assembler.u_voq_high.*}
set floorplan(west_orient)  MY
set floorplan(east_stack)   {u_reseq.u_pool_low.* u_reseq.u_pool_high.*}
set floorplan(east_orient)  R0
set floorplan(keepout)      1.08
set floorplan(keepout_pins) 2.16
set floorplan(tap_cell)     TAPCELL_ASAP7_75t_R
set floorplan(tie_cells)    {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
set floorplan(pin_layer)    M5
set floorplan(pin_size)     {0.024 0.240}
set floorplan(pin_end_gap)  2.0
set floorplan(north_pins)   {{rx_valid rx_data rx_side rx_ready} {port_clk port_rst_n} {tx_valid tx_data tx_side tx_ready}}
set floorplan(south_pins)   {{fab_tx_valid fab_tx_data fab_tx_hdr}
                             {rb_valid rb_we rb_addr rb_rdata fab_beat fab_room crd_in crd_out_valid crd_out_src
                              core_clk core_rst_n
                              want_out want_in test_mode scan_en scan_in scan_out}
                             {fab_rx_valid fab_rx_data fab_rx_hdr}}

# SCAN
set scan(flop)        DFFHQNx1_ASAP7_75t_R
set scan(scan_flop)   SDFHx1_ASAP7_75t_R
set scan(enable)      scan_en
set scan(port_clock_mux) u_port_clk_mux.u_mux
set scan(max_chain)   700
set scan(chains)      16
set scan(first_stage) *.stage1*
set scan(port_buffer) BUFx2_ASAP7_75t_R

# PLACEMENT
set place(density)      0.66
set place(setup_margin) 0
set place(port_buffer)  BUFx2_ASAP7_75t_R
set place(max_slvt_pct) 32
set place(target_wns)   -47
set place(image_width)  440
set place(image_bytes)  300000

# CLOCK TREE
# The tree is repaired with SS and FF loaded. TT is loaded only to read the clock-pin slew.
set cts(corners)          {SS FF TT}
set cts(wire_layer)       M5
set cts(root_buffer)      BUFx12f_ASAP7_75t_R
set cts(buffers)          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts(port_mux)         u_port_clk_mux.u_mux
set cts(port_mux_func)    A1
set cts(port_mux_test)    B1
set cts(port_mux_out)     Y
set cts(macro_clock)      core_clk
set cts(macro_clock_pins) {wclk rclk}
set cts(macro_buffer)     BUFx12f_ASAP7_75t_R
set cts(macro_lead)       30
set cts(tap_corner)       FF
set cts(tap_reach)        50
set cts(slew_corner)      TT
set cts(setup_margin)     0
set cts(hold_margin)      5
set cts(hold_prefix)      hold

# ROUTING
set route(corners)            {SS FF}
set route(setup_margin)       0
set route(hold_margin)        5
set route(hold_prefix)        hold
set route(antenna_iterations) 3

# ECO
# The shift-mode ECO follows the tree, and both modes follow detailed routing. The routed
# functional setup is repaired to 8 ps, since sign-off reads it about 5.5 ps worse than this timer.
set eco(corners)        {SS FF}
set eco(setup_margin)   8
set eco(hold_margin)    5
set eco(route_attempts) 3

# One fan-out net of the routed partition came out just over the slew limit at FF, so the
# functional rounds repair slew and capacitance first, with 10% margin, as at the top.
set eco(slew_margin)    10

# Registers that the tree builder hangs one level above the leaves move onto the nearest leaf
# buffer's net before the tree's timing repair (flow/clock_leaves.tcl).
set leaves(leaf_pattern) clkbuf_leaf_*
set leaves(leaf_output)  Y
set leaves(max_moves)    20

# VIEWS
# The port clock stays ideal in the partition's timing views (see flow/abstract.tcl).
set abstract(ideal_clocks) {port_clk}
# Check arcs are measured again with the derates (flow/abstract.tcl).
set abstract(derated_checks) 1
set abstract(port_mux)      u_port_clk_mux.u_mux
set abstract(port_mux_test) B1
set abstract(port_mux_out)  Y

# FINISH
# Fill has no decap, whose M1 shapes could meet the routed wires. Each Vt has its own fill, since
# the filler placer matches a gap to its neighbours' implant.
set finish(source)      8_2_eco.odb
set finish(corners)     {SS FF TT}
set finish(fill_cells)  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set finish(empty_cells) fakeregfile_128x64
set finish(block_gds)   {}
set finish(slew_corner) TT
set finish(hold_prefix) hold
