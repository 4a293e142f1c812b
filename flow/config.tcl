# ============================================================================
# config.tcl : flow settings for rxeq, by stage
# ============================================================================

# Kit
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags        {L R SL}
set cell_lefs      [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names    {fakeregfile_128x64 fakeram7_256x32}
set macro_lefs     [lmap name $macro_names {string cat $platform_dir/lef/$name.lef}]
set macro_libs     [lmap name $macro_names {string cat $platform_dir/lib/NLDM/$name.lib}]
set site           asap7sc7p5t

# Liberty groups by corner; the run-time copies are unzipped under the build folder
set lib_groups     {AO INVBUF OA SIMPLE SEQ}
set lib_dates      {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corners        {SS FF TT}

# Synthesis
# Flops and clock buffers are LVT; RVT and SLVT enter only through the Vt
# steps of placement, so the mapper sees one flavour.
set synth_vt       L
set synth_period_ps 888.9
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and take SDFH later
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG*}
set tie_lo         {TIELOx1_ASAP7_75t_L L}
set tie_hi         {TIEHIx1_ASAP7_75t_L H}
set top_module     rxeq_top
# Modules kept apart until the last step, so that equal registers of different
# lanes and engines are never merged and each unit's cells can be counted
set synth_units    {rxeq_lane_fe rxeq_ebuf rxeq_deskew rxeq_cap_rd rxeq_engine rxeq_sweep \
                    rxeq_train_ctl rxeq_regs}

# Floorplan
# The outline was fixed at RTL freeze: the core that 53% utilisation gave the
# frozen design, with its margin. Utilisation is now the limit it is held to.
set die_size       {158.49 190.08}
set utilisation    0.53
set aspect_max     1.3
set core_margin    2.16
set west_strip     25.0
set lane_channel   11.0
set lanes          8
set macro_halo     {2.0 2.0}
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25
set pin_layers_h   {M4 M6}
set pin_layers_v   {M5}

# Power grid
set rail_width     0.018
set rail_pitch     0.54
set strap_m5       {width 0.12  spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6       {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Scan
set scan_chains    16
set scan_flop_map  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Ports
# Input ports drive one BUFx2, output ports are driven by one BUFx4 against the
# 10 fF load of the constraints. scan_clk is a clock of the shift mode only.
set port_buffer_in  BUFx2_ASAP7_75t_L
set port_buffer_out BUFx4_ASAP7_75t_L
set clock_ports     {core_clk reg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 scan_clk}

# Placement
set threads        4
set place_density  0.62
set signal_layers  {M2 M7}
set clock_layers   {M4 M7}
# Setup margin kept at placement for the clock tree and routing, in ps
set setup_margin   40
set slvt_share_max 0.35
# Slack above which a cell may leave LVT for RVT, in ps
set rvt_slack      120

# Clock tree
# LVT buffers, as the specification fixes for the clock trees
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_wire_layer   M5
# Sizes tried for the leaf buffer of a macro clock group, smallest first
set macro_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                        BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                        BUFx24_ASAP7_75t_L}
# Slew limit at the macro clock pins, in ps at SS: a clock edge is held well
# below the SDC's 200 ps transition limit for data
set clock_slew_max     80
set timing_corners     {SS FF}
# Hold margin over the SDC's 8 ps of hold uncertainty, in ps
set hold_margin        5
set setup_margin_cts   10

# Core trunk: root and repeater cell, tap cell, longest trunk wire between buffers in um
set clock_trunk_buffer      BUFx24_ASAP7_75t_L
set clock_tap_buffer        BUFx16f_ASAP7_75t_L
# 110 um: on make-signoff-10's placement the 207 um leg to quadrant 1's small-gate tap took two
# repeaters at 100 um and one at 110, and core_clk's insertion at the tree stage fell from 397.9 to
# 382.3 ps at SS (tree-stage runs x2 and x3); 125 um built the same core trunk (run x4)
set clock_trunk_hop_um      110
# A clock gate with at most this many flops drives them through one leaf buffer
set clock_gate_direct_max   24
# A small gate that stands further than this from its flops' centroid, in um,
# has its leaf buffer beside it, or halfway, where the slew limit allows:
# the gate then drives a short net and the leaf the long one (run cts-5C)
set clock_gate_far_um       30
# Most small-gate clock pins on one cluster buffer below a gate tap. With 24, the
# slowest branch's cluster buffer drove 22 gates (64.5 fF, 65 ps of slew at SS) and
# its ICGx5 took 66.7 ps; with 12 that branch's mean arrival fell from 355.7 to
# 349.8 ps (tree-stage runs e1 and e3 on make-signoff-5's placement)
set clock_gate_cluster_max  12
# Most cluster buffers on one small-gate tap; a tap with more drives sub-taps
set clock_gate_tap_fanout_max 6
# Sizes tried for gate leaf buffers and for small gates, smallest first
set clock_gate_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                             BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_sizes        {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                             ICGx5_ASAP7_75t_L}
# Slew limit at small-gate leaf inputs, ps at SS: keeps TT under the 60 ps clock limit
set clock_gate_slew_max     50
# Slew limit at the sinks of small-gate leaves, ps at SS with the tree stage's
# estimated wires. The router's wires to 16 spread flops are slower than the
# estimate: in run make-signoff-3 the routed slew at SS was up to 1.59 times the
# estimate (75.5 ps against 47.5 on 16 deskew flops, 70.8 ps at TT, over the
# 60 ps clock-pin limit), and wire-dominated nets differ little between SS and TT.
# 36 x 1.59 = 57 ps.
set clock_gate_sink_slew_max 36
# A leaf that misses the sink limit splits its sinks in halves down to this many a leaf
set clock_gate_leaf_min_sinks 2
# Macro leaf slew limit at SS, ps, for the 60 ps clock-pin limit at TT: 64.2 at SS gave 58.9 at TT, 79.8 gave 66.9
set clock_leaf_slew_max     65
# Pad cell, and mean-arrival gap in ps below which a tap or large gate gets no pad
set clock_pad_buffer        BUFx4_ASAP7_75t_L
set clock_balance_tolerance 12

# Routing
# Threads of the detailed router, in the route and ECO stages alike, so that
# both repeat exactly; the other stages use the threads set above
set route_threads      8
# Capacity held back on each signal layer at global route and in the placement
# stage's estimate. At 0.15 global route showed no overflow where the detailed
# router then kept 65,000 violations (route-4 to route-6); at 0.25 it showed
# 143 overflows in the same deskew area (route-1). 0.3 is the least that
# predicted the detailed router there.
set layer_adjustment   0.3
# Worst slack at global route below which detailed routing does not start, in ps
set route_setup_floor  -20
set route_hold_floor   -10
set fill_cells         {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R \
                        DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R \
                        FILLERxp5_ASAP7_75t_R}
# The kit's macros have abstracts only; their GDS cells stay empty
set gds_allow_empty    {fake.*}
