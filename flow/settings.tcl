# SESSION
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set flow_sdc constraints/eridanus.sdc

# LIBRARIES
set vt_flavors {R L SL}
set corner_names {ss ff}
set corner_files(ss) SS
set corner_files(ff) FF
set macro_masters {fakeram_256x64 fakeram7_128x64}

# FLOORPLAN
set utilization 0.62
set frozen_core {294.84 147.42}        ;# um, fixed at RTL freeze from that netlist at 62%
set aspect_ratio 2.0                   ;# width over height
set core_margin 1.08                   ;# die edge to core, four rows
set site_width 0.054
set row_height 0.27
set macro_grid_y 2.16                  ;# rows and M4 tracks line up every 2.16 um
set west_strip 6.0                     ;# input registers between the pins and region A
set macro_halo 1.08
set tap_distance 25

# Region centres as shares of the core width, from the data flow of the plan. Region A
# stands at the west strip instead.
set region_share(candidates) 0.574
set region_share(soft_bits) 0.716
set region_share(polar) 0.879
set polar_core_width 18.5

# PINS
set pin_layers_side {M4 M6}
set pin_layers_top {M5 M7}

# POWER GRID
set rail_width 0.018
set strap_width 2.0                    ;# M9, the widest allowed
set strap_pitch 8.0                    ;# one VDD and one VSS strap in every pitch
set strap_offset 1.5                   ;# first VSS strap centre from the die's west edge, VDD 4 um east
set segment_width 1.89                 ;# M8, centred on a rail, covers seven rails
set segment_period 44                  ;# rows between repeats of the M8 tracks
set segment_tracks {4 VSS 15 VDD 26 VSS 37 VDD}
set segment_end 0.2                    ;# from the strap centre, so the middle of each strap is free
set segment_clearance 1.0              ;# M8 edges of 1 um or more keep 1 um to all other M8
set segment_cut 1.2                    ;# either side of a landing that a segment would block
set landing_offsets {0 -0.6 0.6}       ;# from the strap centre, each taken where the M8 rules allow

# SCAN
set scan_chains 15                     ;# clk chains; ring_clk has the sixteenth
set scan_en_fanout 24
set scan_bin_height 4.32               ;# chains snake through bands of 16 rows
set synchronizer_first_stages {*.stage1 *.stage1$*}

# PLACEMENT
set place_density 0.66

# Lane registers by name (brackets unescaped): row, lane, kind, field and bit. The kinds stand
# west to east in the order given, the fields bottom to top. Lane 0 is at the east end of its row.
set lane_register_pattern {^u_correlator\.g_row\[(\d+)\]\.u_row\.g_lane\[(\d+)\]\.u_lane\.(in|acc|out)_([a-z0-9_]+?)(?:\[(\d+)\])?\$}
set lane_kinds {in acc out}
set lane_fields {ant0_i ant0_q ant1_i ant1_q swap negate_i negate_q first}
set first_lane_east 1
set correlator_share {0.1135 0.404}    ;# west and east ends of the correlator as shares of the core width

# Forward pipeline registers by name: stage, field and bit, and the x of each stage as a share of the core width.
set forward_register_pattern {^u_re_ingress\.fwd_stage([123])_(data|user|last|valid)(?:\[(\d+)\])?}
set forward_share(1) 0.0
set forward_share(2) 0.468
set forward_share(3) 1.0

# CLOCK TREE
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_max_skew 25                    ;# ps, where the tree builder takes bounds
set cts_max_slew 50
set memory_gate_master ICGx8DC_ASAP7_75t_SL
set branch_gate_master ICGx2_ASAP7_75t_SL

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set hold_reserve 6                     ;# ps, kept for flat timing at the chip's top
set hold_route_allowance 4             ;# ps, lost between global and detailed routing
