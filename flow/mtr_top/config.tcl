# Top settings

# Synthesis
set partition_modules {mtr_lookup mtr_meter}
set kept_instances {
  {mtr_top/t:ICGx1_ASAP7_75t_R}
  {mtr_top/c:*divider* mtr_top/t:BUF* %i}
}

# Partition views
set partition_views [dict create mtr_lookup $::env(TOP_LOOKUP_VIEWS) mtr_meter $::env(TOP_METER_VIEWS)]

# Floorplan: two meter rows and the spine (67.5 + 17.28 + 67.5 = 152.28 um, 282 row
# pairs), 7,400 sites wide
set die_width 399.6
set die_height 152.28
set macro_orientations {R0 MX MY R180}
# Two rows of halo round each partition, on the pin edges too: its pins are on
# M3 and M4 and reached from above the top's cells
set halo 0.54
set row_min_width 2.0
# West strip of 112 sites
set strip_width 6.048
set west_channel 11.9
set axi_span 7.5
set axi_overhang 3.5
set scan_span 4.0
set strip_modules {u_west.*}

# Power grid: M5 straps in the top's rows as in the partitions, 1.6 um M8
# straps with one VDD and one VSS every 10.8 um, and 1.96 um M9 straps every
# 6 um; the M8 offset puts both nets over the spine
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.5
# The stacks from the M5 straps and pins land under the M8 straps. M8 keeps its
# width and pitch, because a wider or added strap grows or adds stacks, and
# with them M6 and M7 shapes over the partitions.
set m8_width 1.6
set m8_spacing 3.8
set m8_pitch 10.8
set m8_offset 1.9
# M9 straps just under the 2 um width limit need 1 um spacing
set m9_width 1.96
set m9_spacing 1.04
set m9_pitch 6.0
set m9_offset 1.9

# Scan: the divider and its reset pipeline are never scanned
set scan_excluded {u_clock_divider.*}

# Placement and repair
set signal_layers M2-M7
# A target below the spine's fill spreads the dispatch FIFO and the reorder buffer
# along the whole spine; at 0.72 they packed its west two thirds and overflowed
# its horizontal tracks there, leaving the east end empty
set place_density 0.60
set setup_margin_ps 10
set legalize_displacement {60 60}

# Routing: clock nets above the leaves on M6 and M7, as the H-tree
set clock_layers M6-M7
set route_iterations 20
# With a quarter of every layer held back, the spine's horizontal tracks
# overflowed by about 1,400 after 20 extra iterations, whatever the clock layers
# (M2 to M7, M4 to M7, M6 and M7 gave the same). With 0.15 the clock nets of the
# reorder buffer's and dispatch FIFO's gates overflowed M6 and M7 where they cross
# the grid's via columns (307 after the first route); with 0.10 the first route
# has none (run record shift-scan-enable)
set route_adjustment 0.10
set hold_margin_ps 10

# Finish: filler cells
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Clock tree
# H-tree buffers in the first flavor, as in the partitions' trees, so that the
# branches and the partitions scale alike from SS to FF
set htree_buffer BUFx16f_ASAP7_75t_L
set htree_trim_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set htree_stage_cell BUFx2_ASAP7_75t_L
set htree_layers {M6 M7}
set htree_layer_span_um 20
set htree_tolerance_ps 3
set htree_tap_mismatch_ps 30
# Insertion of the top's and the strip's trees from their taps, until they are built
set htree_local_insertion_ps {ss 220 ff 130}
set htree_axi_insertion_ps {ss 160 ff 100}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
