.. ==========================================================================
.. runs.rst : Layout runs and their figures
.. ==========================================================================

===========
Layout runs
===========

Every layout run that decided something is listed below, with the furthest
stage it reached. Setup WNS and TNS are at SS, and hold WNS is the worse of
SS and FF, all from the flow's own timer at that stage (placement or global
route estimates before routing, extracted parasitics at the final stage).
Overflow is counted against the router's real track capacity, and the
tracks over the adjusted capacity after repair are given in brackets. DRC is the router's
count after detailed routing. Area is the cell and macro area of the level.
A record of each run's cause and fix is named in the last column.

======  ==========  ==============  =========  ========  =========  ============  =====  ==========  ==========================
Run     Level       Stage           Setup WNS  TNS       Hold WNS   Overflow      DRC    Area (um2)  Record
======  ==========  ==============  =========  ========  =========  ============  =====  ==========  ==========================
pd01a   asf_lane    6_cts           2.4        0.0       6.7        --            --     8,338       pd01_clock_tree
pd01a   asf_verify  6_cts           -6.2       -45.0     -60.4      --            --     5,224       pd01_clock_tree
pd01b   asf_lane    6_cts           84.0       0.0       9.8        --            --     --          pd01_clock_tree
pd01b   asf_verify  6_cts           5.3        0.0       12.0       --            --     --          pd01_clock_tree
pd01c   asf_lane    6_cts           33.9       0.0       12.0       --            --     8,131       pd01_clock_tree
pd01c   asf_verify  6_cts           26.5       0.0       12.0       --            --     6,515       pd01_clock_tree
pd02a   asf_top     1_floorplan     --         --        --         --            --     --          pd02_slice_outline
pd02b   asf_top     GDS             45.3       0.0       9.4        0 (298)       0      75,970      pd02_slice_outline
pd03a   asf_lane    GDS             62.0       0.0       6.4        0 (1)         0      8,196       pd03_scan_enable_slew
pd03a   asf_verify  GDS             73.5       0.0       10.3       0 (3)         0      6,562       pd03_scan_enable_slew
pd03b   asf_lane    GDS             35.5       0.0       5.6        0 (0)         0      8,198       pd03_scan_enable_slew
pd03b   asf_verify  GDS             55.9       0.0       8.7        0 (1)         0      6,562       pd03_scan_enable_slew
pd03b   asf_top     GDS             36.8       0.0       -1.2       0 (219)       0      75,942      pd04_hold_margin
pd04    asf_lane    GDS             37.1       0.0       8.6        0 (0)         0      8,302       pd04_hold_margin
pd04    asf_verify  GDS             56.6       0.0       11.1       0 (1)         0      6,632       pd04_hold_margin
pd04    asf_top     GDS             43.3       0.0       9.5        0 (198)       0      75,944      pd04_hold_margin
pd05    asf_lane    GDS             37.1       0.0       8.6        0 (0)         0      8,302       pd05_typical_views
pd05    asf_verify  GDS             56.6       0.0       11.1       0 (1)         0      6,632       pd05_typical_views
pd05    asf_top     GDS             21.6       0.0       9.6        0 (177)       0      76,029      pd05_typical_views
pd06    asf_lane    GDS             46.1       0.0       11.8       0 (0)         0      8,181       pd06_candidate_channel
pd06    asf_verify  GDS             15.9       0.0       11.9       0 (6)         0      7,080       pd06_candidate_channel
pd06    asf_top     GDS             22.8       0.0       9.2        0 (1925)      0      76,284      pd06_candidate_channel
pd07    asf_lane    GDS             33.8       0.0       11.5       0 (0)         0      8,121       pd07_budgets_and_grid
pd07    asf_verify  GDS             46.8       0.0       11.1       0 (1)         0      6,979       pd07_budgets_and_grid
pd07    asf_top     GDS             50.3       0.0       9.6        0 (287)       0      76,081      pd07_budgets_and_grid
pd08    asf_lane    GDS             43.6       0.0       12.2       0 (0)         0      8,118       pd07_budgets_and_grid
pd08    asf_verify  GDS             46.8       0.0       11.1       0 (1)         0      6,979       pd07_budgets_and_grid
pd08    asf_top     GDS             50.3       0.0       9.6        0 (287)       0      76,081      pd07_budgets_and_grid
pd09    asf_top     GDS             41.3       0.0       8.7        0 (267)       0      76,076      pd07_budgets_and_grid
pd10a   asf_top     GDS             48.1       0.0       10.7       0 (333)       0      76,322      pd10_bus_pins
pd10b   asf_verify  9_final         22.0       0.0       12.0       0 (25)        0      7,093       pd10_bus_pins
pd10b   asf_top     7_route_global  49.2       0.0       15.0       0 (0)         --     --          pd10_bus_pins
pd10c   asf_top     GDS             30.4       0.0       8.7        0 (1)         0      76,296      pd10_bus_pins
pd10d   asf_lane    GDS             74.7       0.0       9.7        0 (0)         0      8,115       pd10_bus_pins
pd10d   asf_verify  GDS             29.9       0.0       11.5       0 (6)         0      7,094       pd10_bus_pins
pd10d   asf_top     GDS             26.6       0.0       7.5        0 (2)         0      76,299      pd10_bus_pins
pd11a   asf_top     GDS             48.1       0.0       10.7       0 (333)       0      76,322      pd11_clock_trunk
pd11b   asf_top     GDS             36.1       0.0       3.1        0 (797)       0      76,421      pd11_clock_trunk
pd11c   asf_top     GDS             38.0       0.0       8.0        0 (937)       0      76,372      pd11_clock_trunk
pd12    asf_lane    GDS             43.6       0.0       12.2       --            0      8,187       pd12_eco_stage
pd12    asf_verify  GDS             46.8       0.0       11.1       --            0      7,073       pd12_eco_stage
pd12    asf_top     GDS             48.1       0.0       10.7       --            0      76,322      pd12_eco_stage
pd12a   asf_lane    GDS             54.2       0.0       1.2        --            0      7,907       pd12_eco_stage
pd13    asf_lane    GDS             44.2       0.0       12.3       0 (0)         0      7,954       pd13_cell_growth
pd13    asf_verify  GDS             36.2       0.0       9.1        0 (1)         0      6,927       pd13_cell_growth
pd13    asf_top     GDS             64.5       0.0       6.4        0 (483)       0      75,749      pd13_cell_growth
pd14    asf_lane    GDS             93.7       0.0       8.1        0 (0)         0      7,818       pd14_clean_rebuild
pd14    asf_verify  GDS             76.1       0.0       8.2        0 (5)         0      6,827       pd14_clean_rebuild
pd14    asf_top     GDS             100.9      0.0       8.4        0 (69)        0      75,537      pd14_clean_rebuild
pd15    asf_verify  GDS             82.9       0.0       6.9        --            0      --          bench02_queue_and_merge
pd15    asf_top     8_route_detail  -159.7     -2865.8   -27.1      15 (379)      --     --          bench02_queue_and_merge
pd16a   asf_top     7_route_global  -5.2       -5.2      11.1       1 (--)        --     --          bench02_queue_and_merge
pd16    asf_verify  GDS             32.5       0.0       2.2        --            0      --          bench02_queue_and_merge
pd16    asf_top     GDS             26.5       0.0       9.6        1 (4322)      0      --          bench02_queue_and_merge
pd17c   asf_top     7_route_global  53.8       0.0       5.7        1 (7071)      --     --          pd17_margin_recovery
pd17e   asf_top     GDS             42.3       0.0       9.5        1 (1)         0      --          pd17_margin_recovery
pd17n   asf_lane    GDS             62.6       0.0       7.6        1 (0)         0      --          pd17_margin_recovery
pd17n   asf_verify  GDS             61.3       0.0       10.8       3 (3)         0      --          pd17_margin_recovery
pd17n   asf_top     GDS             72.0       0.0       10.5       1 (0)         0      --          pd17_margin_recovery
pd19    asf_lane    GDS             68.9       0.0       8.3        5 (0)         0      7,903       pd19_spare_cells
pd19    asf_verify  GDS             51.3       0.0       11.1       3 (3)         0      6,844       pd19_spare_cells
pd19    asf_top     GDS             88.4       0.0       9.7        1 (1)         0      76,170      pd19_spare_cells
pd22    asf_lane    GDS             68.9       0.0       8.3        5 (0)         0      7,903       pd21_cell_count
pd22    asf_verify  GDS             51.3       0.0       11.1       3 (3)         0      6,844       pd21_cell_count
pd22    asf_top     GDS             96.5       0.0       9.3        1 (0)         0      76,192      pd21_cell_count
pd23d   asf_top     GDS             75.6       0.0       8.7        2 (0)         0      76,182      pd23_pins_and_latency
pd24a   asf_lane    GDS             53.2       0.0       3.6        1 (0)         0      7,914       pd24_grade_1200
pd24a   asf_verify  GDS             65.5       0.0       8.0        4 (4)         0      6,852       pd24_grade_1200
pd24a   asf_top     GDS             27.2       0.0       12.1       1 (0)         0      76,107      pd24_grade_1200
pd24b   asf_lane    GDS             53.9       0.0       4.9        1 (0)         0      7,914       pd24_grade_1200
pd24b   asf_verify  GDS             62.7       0.0       8.9        4 (4)         0      6,852       pd24_grade_1200
pd24b   asf_top     GDS             37.8       0.0       11.1       1 (0)         0      --          pd24_grade_1200
pd24c   asf_top     GDS             37.8       0.0       14.7       1 (0)         0      76,111      pd24_grade_1200
pd24d   asf_top     GDS             37.4       0.0       14.7       1 (0)         0      76,118      pd24_grade_1200
pd25a   asf_lane    GDS             38.2       0.0       10.1       2 (0)         0      7,962       pd25_memory_clock_gates
pd25a   asf_top     8_eco           -5.1       -5.1      10.0       --            --     76,168      pd25_memory_clock_gates
pd25c   asf_top     GDS             7.1        0.0       10.6       --            0      --          pd25_memory_clock_gates
pd25e   asf_lane    GDS             51.6       0.0       9.5        3 (0)         0      7,909       pd25_memory_clock_gates
pd25e   asf_verify  GDS             58.9       0.0       10.3       7 (7)         0      6,846       pd25_memory_clock_gates
pd25e   asf_top     GDS             38.6       0.0       12.0       2 (0)         0      76,103      pd25_memory_clock_gates
eco02   asf_lane    ECO GDS         42.6       0.0       9.7        --            0      7,909       eco02_metal_release
eco02   asf_top     ECO GDS         36.2       0.0       12.0       --            0      76,103      eco02_metal_release
pd26a   asf_top     8_eco           -19.0      -34.0     12.9       --            --     --          pd26_release_17_layout
pd26c   asf_lane    GDS             42.9       0.0       5.3        --            0      --          pd26_release_17_layout
pd26c   asf_verify  GDS             55.3       0.0       9.3        --            0      --          pd26_release_17_layout
pd26c   asf_top     GDS             40.3       0.0       10.0       --            0      --          pd26_release_17_layout
pd26g   asf_lane    GDS             53.6       0.0       11.4       --            0      --          pd26_release_17_layout
pd26g   asf_verify  GDS             60.4       0.0       9.3        --            0      --          pd26_release_17_layout
pd26g   asf_top     GDS             30.4       0.0       11.6       --            0      --          pd26_release_17_layout
======  ==========  ==============  =========  ========  =========  ============  =====  ==========  ==========================

Layout run pd16 is the layout of release 1.0, pd17n that of release
1.1, pd22 that of release 1.2, and pd23d (with pd22's partitions, their
pins now fixed) that of release 1.3. The pd24 runs are built at the 1.2
GHz grade, and their slack is at 833 ps; pd24d (with pd24b's partitions)
is the layout of release 1.4, and pd25e that of release 1.5, also built
at the 1.2 GHz grade. Release 1.6 is pd25e with the metal-only ECO of run
eco02, whose slack is from the ECO stage's own timing at 833 ps. The pd26
runs are built at the 1.2 GHz grade from release 1.7's RTL; pd26a and pd26c
give the ECO stage's own timing after its repair, pd26g the final stage's,
and their overflow and area were not taken. pd26g is the layout of release
1.7. From pd17 on, overflow is the last overflow line of the first global
route and the bracket the total of the router's final congestion report. The release run so8 rebuilt
it from a clean checkout of commit 96efdd8 with an empty build folder, with
the sign-off figures of run so7 (release record). The area of pd15 and
pd16 was not taken in the form of the rows above.

The clock figures of run pd06 are listed below. Insertion is the
registers' range from the flow's timer at SS with extracted parasitics,
early derate on the low end and late on the high end, so the range holds
10% of derate besides the skew. At the top it runs from the slice's clk
pin and counts the tree inside each partition.

==========  ===============  ===============  ==================
Level       Mean SS (ps)     Mean FF (ps)     Insertion SS (ps)
==========  ===============  ===============  ==================
asf_lane    234.6            138.5            205.3 to 265.8
asf_verify  240.0            141.8            205.2 to 272.3
asf_top     389.0            225.2            335.9 to 432.9
==========  ===============  ===============  ==================

The top's mean counts its own registers only. The insertion at the top runs
from the slice pin to every register of both levels.
