# FLOORPLAN
# The outline fixed at RTL freeze. The partitions' row and the strips must fit inside it.
set die_size {461.7 245.7}
set core_margin 2.16
set utilization_band {0.02 0.60}     ;# no utilization target for the top's own logic
set utilization_placed_max 0.70
set macro_halo 2.0
set min_row_width 14.0

# PARTITIONS
# A south strip of 30 um overflowed in global routing where the buses fan out to the
# partitions' pins, and one of 50 um did not.
set bank_block tps_bank
set seq_block tps_seq
set channel_max 12.0
set logic_strip 50.0                 ;# port registers, crossbars and the buses into the partitions
set north_strip 20.0                 ;# AHB-Lite slave and descriptor registers above the partitions

# PINS
set pin_layers(south) {M5 M7}
set pin_order(south) flow/pins/tps_top_south.txt
set pin_layers(west) {M4 M6}
set pin_order(west) flow/pins/tps_top_west.txt
set pin_layers(north) {M5 M7}
set pin_order(north) flow/pins/tps_top_north.txt

# POWER
set pdn_top 1
set pdn_pin_layers M9                ;# the bumps land on the M9 straps
set m5_pitch 10.8
set m6_pitch 10.8
# With M7 at 21.6 um and M8 at 40 um, the south strip's cells reached the M8
# straps by M7 runs up to 20 um long and read 2.1% of drop on VSS from their own
# current. M8 carries no signals, and M7 carried 8,800 um of them in all.
set m7_pitch 10.8
set m8_width 2.0                     ;# the layer's widest strap
set m8_pitch 5.4
set partition_m6_pitch 2.7
set partition_m7_pitch 5.4
set m9_pitch 40.0                    ;# one VDD and one VSS strap under each rail's pads
set pdn_pin_keepout 1.5              ;# M6 and M7 straps clear of partition pin rows, um

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# Clock nets go on M4 to M7, nearer the M5 that the tree is timed on (cts.tcl).
# The global router applies the range to the nets above the leaves only (646 of
# 1,736: trunk, branches, gate inputs), whose guides on M2 and M3 fell from 12.0
# to 2.6 mm, and the leaves stay on the signal layers. Hold repair at global
# route then mended 291 endpoints with 348 buffers instead of 944 with 1,442
# (runs/hold_buffers.rst).
set clock_min_routing_layer M4

# SCAN
set scan_chains {clk 2 hclk 1}
set scan_reorder 1                   ;# chains put in order again by clock leaf after the tree (cts.tcl)

# PLACEMENT
set place_density 0.55

# CLOCK TREE
# Clock pins may see 60 ps of slew at the typical corner, so leaves stay small.
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_cluster_size 12
set cts_cluster_diameter 20
set cts_sink_max_distance 40         ;# a register further from its leaf driver moves, um
set cts_trunk_max_wire 60           ;# root net to the partition branch buffers, um
# Hold is repaired to 5 ps here and to 8 ps again before detailed routing
# (TOUCH-UP BEFORE DETAILED ROUTING below), against 15 ps before (runs/hold_buffers.rst).
set hold_margin 5
# The partitions' clock pins get branches of their own after the tree, with a
# delay chain ahead of the top's tree for their insertion delay (cts.tcl).
set cts_partition_branches 1

# TIMING REPAIR
# Slew limit on the partitions' input pins, whose views carry none.
set block_input_max_slew 320

# ROUTING
set routing_adjustment 0.25
# Later iterations run on one busy worker for up to 30 minutes each
# (runs/top_route.rst), so a run that has not converged stops at the cap.
set droute_end_iter 16

# SLEW ECO
# The routed top had 64 data pins over the slew limit at SS and hold misses at
# FF on partition outputs, both seen only once extracted (flow/slew_eco.tcl).
# Both ECOs after routing route every net again at the top (2 to 3 hours
# each), so their repairs run on the global route instead (TOUCH-UP BEFORE
# DETAILED ROUTING below) and the top is routed in detail once.
set slew_eco 0
set eco_hold_margin 8
set slew_eco_full_route 1           ;# the incremental route fails on DRT-1231 here (slew_eco.tcl)

# TOUCH-UP ECO
# On the slew ECO's extracted route: 7 data pins still over the slew limit at
# the slew ECO's own buffers, one clock leaf at 78.1 ps at TT, and port
# registers up to 65 ps earlier than the mean register arrival at SS against
# 50 ps (flow/touch_eco.tcl).
set touch_eco 0
set touch_eco_full_route 1          ;# its incremental route failed on DRT-1231 as well (touch_eco.tcl)

# TOUCH-UP BEFORE DETAILED ROUTING
# The touch-up repairs run on the global route instead (touch_eco.tcl,
# STAGE=estimate), with tighter targets on the estimate, so that the top is
# routed in detail once.
set touch_grt 1
set touch_grt_port_skew_target 30.0  ;# ps at SS and FF, against the limit of 50
set touch_grt_clock_slew_target 45.0 ;# ps at TT, against the limit of 60
set touch_grt_slew_margin 25         ;# percent, against the data slew limit at SS
set touch_grt_port_hold_margin 8     ;# ps on port paths beyond eco_hold_margin, for the estimate's gap
