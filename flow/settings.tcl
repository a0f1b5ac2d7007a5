# Flow settings

# Floorplan
set utilization 0.54
set aspect 1.5
set channel_width 14.04
set macro_halo 2.16

# Macro orientations, in slot and FIFO order
set bank_orientations {MY R0 MY R0 MY}
set fifo_orientations {MY R0 MY R0}

# Pin edges, by interface
set pin_edges {
    s_acc_*     west
    s_key_*     north
    m_lwe_*     east
    apb_*       south
    scan_*      south
    core_clk    south
    core_rst_n  south
    pclk        south
    presetn     south
}
set pin_corner_keepout 5.0

# Scan
set scan_chains 8
set scan_lockup DLLx1_ASAP7_75t_L

# Signal routing layers
set min_signal_layer M2
set max_signal_layer M7
