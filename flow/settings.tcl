# synthesis
# Wires are estimated by fan-out and the clock is ideal, so synthesis keeps
# a margin over the uncertainty for placement, the tree and scan (0.18 ns).
# At 1.0 ns placement met the 10 ns clock with 0.45 ns beyond its own
# margin, and the faster adders cost 21,000 um2 of cells over a 12.5 ns
# build, which took the routed utilization to 48.7% (build A10). 0.5 ns
# gave back 9,300 um2 of them (U2).
set synth_setup_margin 0.5

# floorplan
# no timing repair here, so no setup margin of its own
set target_utilization 0.45
set strip_aspect 3.0
# scan, the clock tree, repair and taps grow the synthesized cell area by
# about a quarter before routing (scan 12%, the rest 10 points of 45)
set cell_area_growth 1.25
set core_margin 10.0
# The outline is fixed at RTL freeze, for 45% of the routed cell area then
# measured (419,753 um2, 45.4% of the estimated outline of 3,157.4 x 1,052.6
# um) in the 3:1 strip. It replaces the estimate from the synthesized area.
set frozen_core {3165.26 1052.64}
set macro_halo 10.0
set macro_channel 60.0
set macro_columns 4
# The logic column stands in the middle of the strip, east of this many
# macro columns, where the data flow's two ends meet: the point buffer and
# the index west of it, the banks east. The end columns sit flush with the
# core's west and east edges, with no halo toward the edge, and the logic
# column takes what the macros and two channels leave.
set logic_column_after 2
# Orientation by column and row. Port 0's pins lie on a macro's bottom and
# left edges in R0. The bottom edges face the band in every column. The point
# buffer's column is mirrored (MY north, R180 south), so that its left-edge
# pins face the channel and not the core's west edge.
set macro_orientations {
    0 {north MY south R180}
    1 {north R0 south MX}
    2 {north R0 south MX}
    3 {north R0 south MX}
}
# Units by region, found by the prefix of their cells' names: the logic
# column takes the solver, accumulator, gate, control, register block, bridge
# and bus slave, with the core reset synchronizer and the clock gates of the
# solver and accumulator; the west band (under the point buffer and index
# columns) the intake and the transform, with the point buffer's and the
# index's own cells and the intake's clock gate; the east band the search
# lanes and the nearest merge, between the four banks, with the search's
# clock gate. The placer keeps every region closed to cells of no region,
# which must then find rows outside all of them, and the regions cover the
# core's open rows, so every cell that placement starts with belongs to one:
# a cell of the top (inverters and ties between units) joins the region
# whose units its nets reach most. A region holds its members (the
# legalizer and repair keep them inside), and the cells that later stages
# add may stand in any region.
set unit_regions {
    logic {u_solver u_accumulator u_gate u_control u_regs u_bridge u_ahb_slave u_core_reset u_cg_solver
           u_cg_accumulator}
    west {u_intake u_transform u_point_buffer u_voxel_index u_cg_intake}
    east {u_search u_nearest u_cg_search}
}
# The logic region reaches this far into the band west and east of the
# column, for logic that the column's rows cannot hold. With none, the
# global route stopped on the column's west half at band height (build A
# of Logic column layouts); reaching west put the logic where the west
# band's nets cross (B); reaching east, where the banks' traffic is light,
# took the first global route's overflow from 3,112 (250 um, C) to 2,749
# tracks (700 um, E).
set logic_band_reach {west 0.0 east 700.0}
# The regions stop this far from the core edges where ports enter (the
# logic column's north and south ends, the band's west end), because the
# placer closes a region to cells of no region, and the buffers that it puts
# on port nets belong to none.
set region_port_margin 20.0
# Share of each judged unit's cells that must lie inside its region, at
# placement and on the routed design. The legalizer moves some of a full
# column's cells past its edges once the regions are released (2.4% of the
# solver's, build L1), and cells that repair adds are named by the tool and
# counted with no unit.
set region_share_min 0.95
# the units that the plan places, whose shares the floorplan check judges;
# the others' shares are reported
set region_judged_units {u_solver u_accumulator u_gate u_control u_regs u_bridge u_intake u_transform
                         u_search u_nearest}
set macro_patterns {
    {{u_point_buffer\W+u_ram_xy\W+u_macro$} north 0}
    {{u_point_buffer\W+u_ram_z\W+u_macro$} south 0}
    {{u_voxel_index\W+u_ram_0\W+u_macro$} north 1}
    {{u_voxel_index\W+u_ram_1\W+u_macro$} south 1}
    {{u_search\W+g_lane\W*0\W+u_bank\W+u_macro$} north 2}
    {{u_search\W+g_lane\W*1\W+u_bank\W+u_macro$} north 3}
    {{u_search\W+g_lane\W*2\W+u_bank\W+u_macro$} south 2}
    {{u_search\W+g_lane\W*3\W+u_bank\W+u_macro$} south 3}
}
set pin_sides {
    north {core_clk fabric_clk core_rst_n fabric_rst_n ahb_* irq_pose_done}
    south {depth_*}
    west {scan_*}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set signal_layers met1-met4
set clock_layers met3-met4

# power grid
set rail_width 0.48
set met4_strap_width 1.6
# Each strap's via stack down to the rails closes met2 and met3 tracks at
# every rail, and at a 60 um pitch those columns held most of the global
# route's overflow in the central band. At 120 um the static drop stays
# under 0.5%.
set met4_strap_pitch 120.0
# in the central band only every fourth strap of a net reaches the rails
set band_strap_stride 4
# at least 50 um of met5 per net across the strip height, fed only at the
# west and east ends
set met5_strap_width 8.0
set met5_strap_pitch 80.0
set supply_pin_length 4.0
set tap_distance 14

# scan
set scan_chains 8
set scan_column_width 60.0
# synchronizer stages by name, parent and stage number
set sync_stage_pattern {^(.*)\Wstage_q\\?\[([0-9]+)\\?\]}

# global placement
# No clock tree yet. Once it is built, port budgets count from the
# registers' mean arrival, and a register off the mean loses its distance
# from it, up to 0.9 ns from scan_in to the first flip-flops of the intake
# chains. Repair keeps 1.0 ns spare to cover it, where synthesis keeps 0.5 ns.
set place_setup_margin 1.0
# The placer holds every region to this density. The logic column's units
# fill three quarters of its rows, so the logic region reaches into the east
# band (logic_band_reach) and spreads over it at the density that release
# 2.0 placed at; denser (0.65 with 450 um of reach, builds D and H of Logic
# column layouts) gave 2,100 um2 back but detoured the pose paths at the
# column's west mouth (-0.6 ns at 10.5 ns).
set place_density 0.55
set sram_capture_pins {^dout0\[}
set capture_reach 6.0

# spare cells
# A cluster holds an 8-bit register with its write enables, word decode and
# read terms, a ninth flip-flop for its read select or a status bit, and
# gates for a changed reset value or enable
# (area in um2).
set spare_mix {
    {sky130_fd_sc_hd__sdfrtp_1 9 281.52}
    {sky130_fd_sc_hd__mux2_1   8  90.09}
    {sky130_fd_sc_hd__inv_2    2   7.51}
    {sky130_fd_sc_hd__nand2_1  2   7.51}
    {sky130_fd_sc_hd__nor2_1   2   7.51}
    {sky130_fd_sc_hd__and4_1   1   8.76}
    {sky130_fd_sc_hd__nor4_1   1   6.26}
    {sky130_fd_sc_hd__a21o_1   8  60.06}
    {sky130_fd_sc_hd__or2_1    1   6.26}
    {sky130_fd_sc_hd__conb_1   1   3.75}
}
set spare_clock core_clk
# Clusters sit at these fractions of the core height in the middle of the
# logic column, and one at the centroid of the flip-flops in the band under
# each macro column. Three up the column keep every point of it within the
# reach, and a band cluster under each column keeps every band segment and
# the units there within it.
set spare_logic_rows {0.1667 0.5 0.8333}
set spare_reach 300.0

# detailed placement
set sram_driven_pins {^(addr0|wmask0)\[|^(csb0|web0)$}
# Write data gets drivers of its own too, smaller ones since its pins have
# no tight slew limit: a write-data bit runs to six macros from one bridge
# register, and repair leaves nets into the macros unbuffered.
set sram_data_pins {^din0\[}
# The unused port 1 inputs are tied. A macro gets a tie cell of its own
# where a free site lies within the reach of their mean position.
set sram_tied_pins {^(addr1\[|csb1$|clk1$)}
set sram_tie_reach 50.0
# still no clock tree, so the margin of global placement stays
set detail_setup_margin 1.0

# clock tree
# Routed wires and extraction are still to come, and placement estimates
# see neither the tree's routed wires nor the router's vias. At the 10.5 ns
# aim (build R13A) endpoints under 1 ns of slack lost at most 0.285 ns from
# here to extraction, and at 10 ns (A10) 0.421 ns. Repair also resizes cells that meet timing,
# for area, down to the margin, and with 0.4 ns here and 0.35 ns at the
# global route (R12B) the routed slack fell by 0.19 ns and the global
# route's overflow tripled, so repair keeps 0.5 ns. Release 2.0's layout
# draws the solver into the crowded band, where its paths at 10 ns came out
# of the ECO stage at +0.11 ns (build C3), which the stage's repair on the
# routed wires could not raise (+0.12 ns with 0.5 ns in both rounds, A1),
# so release 2.0 kept 0.8 ns here and at the global route (+0.308 ns at
# sign-off, A3), for 0.6 points more utilization. Release 2.1's column
# takes the solver out of the band, and its worst paths are the pose into
# the transform across the column's west mouth, which lose up to 0.789 ns
# from here to extraction (build G of Logic column layouts, with 0.5 ns
# here, where make stage-margins failed on 14 endpoints), so this stage
# keeps 0.8 ns. Hold gets 0.1 ns over the derates.
set clock_max_skew 0.15
set clock_setup_margin 0.8
set clock_hold_margin 0.1
set clock_gate_cells {dlclkp}
# clocks, the asynchronous reset and the test controls that every mode holds
# constant are no port paths
set port_register_ignore {core_clk fabric_clk core_rst_n scan_en scan_mode}
set port_register_window 0.375

# reset tree
# The tree starts at the scan bypass behind the core reset synchronizer's
# last stage, so core_rst_n drives the same tree in test mode.
set reset_synchronizer {^u_core_reset\W+stage_q\W+1\W}
# the cells' asynchronous reset and set pins
set reset_pins {RESET_B SET_B}
# A leaf of 28 pins spans about 170 um (half-perimeter) in the band, which
# a buf_12 drives within the slew aim. Leaves of 20 and 24 gave the same
# tree delay, and repair then ended with 2,154 cells more (20) or 0.42 ns
# less setup slack on extraction (24).
set reset_leaf_fanout 28
# eight leaves keep a branch within about 600 um
set reset_branch_fanout 8
# A trunk of three branches spans under 1 mm. One buf_16 across the whole
# strip reached 1.4 ns of slew at ss on extraction, near the 1.5 ns limit.
set reset_trunk_fanout 3
# Plain buffers serve, since only the release is timed and balanced edges
# gain nothing.
set reset_buffer_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
                        sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
# Repair leaves the tree alone, so each buffer is sized to keep its slew at
# ss near half of the 0.75 ns that global-route repair holds other nets to,
# for the routed wires still to come.
set reset_slew 0.4

# global route
# The adjustments are the router's own demand inside single gcells, which
# the global route cannot see: the 90th percentile over the gcells of a
# routed build, as make route-demand reports it.
set route_adjustments {met1 0.20 met2 0.25 met3 0.15 met4 0.15}
# Long nets get a layer range before the global route, the upper one
# (met3, met4) first for paths under 2 ns of slack at the clock tree and
# then for the longest nets, the lower one (met1, met2) for the rest, each
# within its share of the tracks across every 10 um cut. A pin span of
# 125 um takes in 98.7% of the nets that route over 200 um. met3 keeps 0.85
# of its tracks after the adjustment, of which clock and short nets took up
# to 0.2 across the central band. met1 keeps 0.75 between the rails and 0.8
# of that after the adjustment, of which short nets took up to 0.15.
set layer_plan_length 125.0
set layer_plan_step 10.0
set layer_plan_upper met3-met4
set layer_plan_lower met1-met2
set layer_plan_upper_share 0.65
set layer_plan_lower_share 0.45
set layer_plan_slack 2.0
set antenna_ratio_margin 30
# detailed routes run longer than their guides, and the antenna diodes add
# load, so slew and load keep half and a fifth of their limits spare
set route_slew_margin 50
set route_cap_margin 20
# The estimate foretells extraction from the rules, but not the detailed
# router's track changes along a net. At the 10.5 ns aim (build R13A)
# endpoints under 1 ns of slack lost at most 0.157 ns from here to
# extraction, at 10 ns (A10) 0.164 ns, and at 12.5 ns (R12A) those within
# 1.5 ns of critical 0.329 ns. As at the clock tree, the margin also bounds the resizing for area
# (R12B), so repair kept 0.5 ns until release 2.0, which kept 0.8 ns here
# and at the clock tree (A3; with 0.8 ns here alone, A2, +0.298 ns) for its
# solver paths in the overflowing band. Release 2.1's paths lose at most
# 0.207 ns from here to extraction (build G), so this stage keeps 0.5 ns
# again: with 0.8 ns here and at the tree sign-off read +0.403 ns at 10 ns
# (F), with 0.5 ns in both +0.465 ns (G), 946 um2 less.
set route_setup_margin 0.5
set route_hold_margin 0.05

# detailed route
# no repair here, so no setup margin of its own: the routed wires of the
# global route's netlist are extracted as they are
