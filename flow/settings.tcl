# Flow settings by stage

# Every stage
set thread_count $::env(THREADS)
set site CoreSite
set signal_layers Metal1-Metal5
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_antennanp}

# Floorplan outline, sized by the cell area of the netlist with its scan
# flops
set utilization 0.52
set aspect_ratio 1.6
set core_margin_x 10.08
set core_margin_y 11.34

# PLL keep-out at the northeast corner of the die, with its guard on the
# west and south sides
set keepout_width 400.0
set keepout_height 350.0
set keepout_guard 20.0

# Spare cells for metal-only revisions, added before the outline is sized
# Cluster mixes: kind, cell and count. The inputs share tie cells of the
# cluster's own, low for data and high for the flops' RESET_B, at most
# spare_tie_loads pins each because Liberty's fanout limit is 8. One free tie
# cell of each value stays open for the revision.
# The arithmetic mix is sized by a one-lag comparison of two band-selected
# 8-bit lags, which maps onto 13 XNOR2, 9 XOR2 and 7 MUX2 among 72 cells,
# and by 16 new state flops, which need a MUX2 each to hold their value
# because the spare flops run on ungated clocks. Four such clusters hold 32
# XOR-type cells and 24 MUX2.
set spare_mixes {
    logic {
        inv1  sg13g2_inv_1     2
        inv4  sg13g2_inv_4     1
        buf1  sg13g2_buf_1     1
        buf4  sg13g2_buf_4     1
        nand2 sg13g2_nand2_1   2
        nor2  sg13g2_nor2_1    2
        aoi21 sg13g2_a21oi_1   1
        oai21 sg13g2_o21ai_1   1
        xor2  sg13g2_xor2_1    1
        xnor2 sg13g2_xnor2_1   1
        mux2  sg13g2_mux2_1    1
        flop  sg13g2_sdfrbp_1  2
    }
    arith {
        inv1  sg13g2_inv_1     2
        buf4  sg13g2_buf_4     1
        nand2 sg13g2_nand2_1   2
        nor2  sg13g2_nor2_1    2
        aoi21 sg13g2_a21oi_1   2
        oai21 sg13g2_o21ai_1   2
        xor2  sg13g2_xor2_1    4
        xnor2 sg13g2_xnor2_1   4
        mux2  sg13g2_mux2_1    6
        flop  sg13g2_sdfrbp_1  2
    }
}
set spare_tie_loads 8

# The spare flops are scan flops on their unit's clock, because the
# sign-off fails a register that no clock reaches. They join the trees and
# the chains like every other flop.
set spare_clock_roots {
    clk_core  clk_core
    clk_reg   u_reg_clock.u_gate.u_cell
    clk_band0 u_band0.u_clkctl.u_root_gate.u_cell
    clk_band1 u_band1.u_clkctl.u_root_gate.u_cell
}

# Clusters per unit: name, instance path, clock, mix, count and the cells
# that the clusters are spread over. "control" takes the unit's flops with a
# reset, which hold its state, outcomes and estimates, "all" every cell of
# the unit, and a list takes the named registers under the path.
# The correlator, gain loop, register file and each band's sequencer,
# detector and cancel path take most, since a revision is most likely
# there. Most of the correlator's clusters sit over its control registers
# and its arithmetic clusters over its tracking decision, while two cover
# its lag sums and sample registers. Each supervisor has a second cluster
# over its mute and capture state output registers. The lanes are regular datapaths and get
# one cluster each, which keeps spare flops of their clock near them, and
# the capture read paths one each. Two clusters sit among the revision
# field's tie cells.
set spare_units {
    correlator        u_correlator        clk_core   logic  6  control
    correlator_data   u_correlator        clk_core   logic  2  all
    correlator_arith  u_correlator        clk_core   arith  4  {state tracking misses peak_lag est_delay est_seen last_valid result_valid window_open}
    gain_loop         u_gain_loop         clk_core   logic  3  control
    supervisor0       u_supervisor0       clk_core   logic  1  control
    supervisor0_mute  u_supervisor0       clk_core   logic  1  {band_mute cap_state}
    supervisor1       u_supervisor1       clk_core   logic  1  control
    supervisor1_mute  u_supervisor1       clk_core   logic  1  {band_mute cap_state}
    capture0          u_capture0          clk_core   logic  1  all
    capture1          u_capture1          clk_core   logic  1  all
    reg_file          u_reg_file          clk_reg    logic  3  control
    revision          u_reg_file.g_rev    clk_reg    logic  2  all
    axi_slave         u_axi_slave         clk_reg    logic  1  control
    band0_seq         u_band0.u_seq       clk_band0  logic  2  all
    band0_detector    u_band0.u_detector  clk_band0  logic  3  control
    band0_cancel      u_band0.u_cancel    clk_band0  logic  3  all
    band0_capture     u_band0.u_capture   clk_band0  logic  1  control
    band0_lane0       u_band0.g_lane[0]   clk_band0  logic  1  all
    band0_lane1       u_band0.g_lane[1]   clk_band0  logic  1  all
    band1_seq         u_band1.u_seq       clk_band1  logic  2  all
    band1_detector    u_band1.u_detector  clk_band1  logic  3  control
    band1_cancel      u_band1.u_cancel    clk_band1  logic  3  all
    band1_capture     u_band1.u_capture   clk_band1  logic  1  control
    band1_lane0       u_band1.g_lane[0]   clk_band1  logic  1  all
    band1_lane1       u_band1.g_lane[1]   clk_band1  logic  1  all
}

# Macro columns
set lane_channel 200.0
set coefficient_gap 7.56
set capture_gap 20.16
set macro_halo 5.0
set narrowest_row 25.0

# Routing tracks on the cells' own grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set converter_span 300.0
set pin_clearance 20.0

# Power grid
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 40.0
set topmetal1_width 2.2
set topmetal1_pitch 75.6

# Scan chains by domain. The averaging correlator put 3,579 flops in the
# core and register domains against 1,993 in each band, so the core takes
# four of the eight chains and each band two, about 900 to 1,000 flops each.
set scan_flop sg13g2_sdfrbp_1
set scan_strip_width 30.24
set scan_groups {
    core {clock clk_core chains 4}
    band0 {clock clk_band0 chains 2}
    band1 {clock clk_band1 chains 2}
}

# Placement
set placement_density 0.60
set tie_loads 8
set tie_reach 25.0
set tie_strip 15.12

# Clock trees
# Liberty's fanout limit of 8 holds on clock nets too, so no leaf drives
# more than 8 pins. The trunks run on Metal4 and Metal5, which cross the
# macros' Metal1 to Metal4 blockage.
set clock_leaf_fanout 8
set clock_trunk_layers Metal4-Metal5

# Group each leaf's loads by place, within clock_leaf_span of half
# perimeter, so that no leaf strings along a memory column or reaches across
# a macro. A macro's two clock pins then share a leaf of their own.
set clock_leaf_span 200.0

# Sizes the timer may give each tree buffer when it evens out arrivals,
# smallest first. Each buffer aims its clock pins at the arrival that a
# share of the tree's pins reach by, and takes the smallest size within the
# tolerance of the best.
set clock_balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_balance_share 0.9
set clock_balance_tolerance 0.05

# Largest clock slew that the sizing allows at the slow corner. The typical
# corner's slew is about 0.63 of it on these trees (0.242 ns against 0.153 ns
# at one leaf), so 0.20 ns keeps the clock pins near 0.13 ns there, inside
# the sign-off's 0.15 ns.
set clock_balance_max_slew 0.20

# Timing repair after the tree
set hold_margin 0.1

# Global routing
# Take capacity off the lower layers, which the cells' pins crowd, so that
# the global routes leave the detailed router room on Metal2 and Metal3.
# Metal1 carries the rails and is kept for ways into pins. Metal2 keeps half
# its tracks, because the vertical wires between the lane channels crowd
# along the west edge of band 1's column, where a cut of 0.65 left a gcell
# over capacity.
set route_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Antennas and detailed routing
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_iterations 64

# Fill, without decap cells, whose Metal1 breaks the kit's rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The kit's extraction rules are nominal. Its other rule sets spread the
# capacitance by 12% either way, which the slow and fast SPEF take on.
set capacitance_scale {slow 1.12 fast 0.88}

# ECO on the routed design
set eco_hold_margin 0.08

# Metal-only revision
# The revision routes its nets on Metal1 to Metal4, so that Metal5 and the
# top metals keep their masks.
set revision_layers Metal1-Metal4
