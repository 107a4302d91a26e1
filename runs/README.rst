Runs
====

One row for each run that decided something. Slack is the worst over the modes at the slow
corner for setup and over the slow and fast corners for hold, in ns; overflow is the global
router's count of tracks short after its last pass; DRC counts the router's violations after
detailed routing; area is the standard-cell area of the routed core without fill: 0.568 mm2 in the
whole sign-off run of b3398f4, 0.562 mm2 in the groups run of 5f50153, 0.600 mm2 in release 1.0,
0.609 mm2 in release 1.1 and 0.562 mm2 in release 1.2 and 1.3, of which the spare cells take
0.009 mm2.

====================  ===========  =========  =======  ======  ==========  =========  =====  ===  ==============
Run                   RTL          Stage      WNS      TNS     Hold        Cells      Over.  DRC  Record
====================  ===========  =========  =======  ======  ==========  =========  =====  ===  ==============
first placement       e5accff      placed     -0.023   -0.023  -0.70 [1]   n/r        n/r    n/r  (none)
first route           8799b6a      routed     +0.315   0       -0.057 [2]  n/r        8472   0    first_signoff
power, gating rounds  8799b6a      synth      n/a      n/a     n/a         n/r        n/a    n/a  power_gating
clock tree trials     5c01768      cts/route  +0.459   0       +0.047      n/r        n/r    0    clock_tree
finishing             fe71c02      GDS        +0.313   0       +0.042      n/r        n/r    0    finishing
whole sign-off        b3398f4      GDS        +0.315   0       +0.020      n/r        n/r    0    final_signoff
groups sign-off       5f50153      GDS        +0.315   0       +0.016      n/r        n/r    0    final_signoff
power, two corners    5f50153      GDS        n/a      n/a     n/a         n/r        n/a    n/a  power
memory BIST, timed    5f50153      GDS        +0.574   0       +0.029      n/r        n/r    n/r  bist
supply feed, ECO      191ac76 [3]  GDS        +0.321   0       +0.085      n/r        n/r    0    closure
density               191ac76 [3]  GDS        +0.321   0       +0.085      n/r        n/r    0    density
release 1.0           2dd3638      GDS        +0.321   0       +0.085      5,681      10284  0    release_1_0
power split, trials   5f50153 [4]  cts        n/r      n/r     n/r         n/r        n/a    n/a  power_recovery
one hub buffer        5f50153 [4]  GDS        +0.316   0       +0.048      n/r        11295  0    power_recovery
release 1.1           3599e80      GDS        +0.321   0       +0.099      5,903      10980  0    release_1_1
spare cells           7e513f4 [3]  GDS        +0.321   0       +0.097      n/r        11139  0    spare_cells
hold h1               3599e80 [6]  GDS        +0.278   0       +0.099      2,311      10925  0    layout_quality
hold h2               3599e80 [6]  cts        n/r      n/r     n/r         1,404 [5]  n/r    n/r  layout_quality
hold h3               3599e80 [6]  cts        n/r      n/r     n/r         1,330 [5]  n/r    n/r  layout_quality
hold h4               3599e80 [6]  GDS        +0.321   0       +0.113      1,115      10910  0    layout_quality
hold h5               3599e80 [6]  GDS        n/r      n/r     n/r         1,403      11383  0    layout_quality
hold h6               3599e80 [6]  cts        n/r      n/r     n/r         1,303 [5]  n/r    n/r  layout_quality
hold h7               3599e80 [6]  GDS        +0.321   0       +0.116      832        11062  0    layout_quality
fp t0_release         3599e80 [7]  grt        +0.119   n/r     +0.200 [8]  5,866 [9]  9274   n/r  layout_quality
fp t1_pinhalo         3599e80 [7]  cts        n/r      n/r     n/r         n/r        stop   n/r  layout_quality
fp t1d_pinhalo_diag   3599e80 [7]  grt        +0.118   n/r     +0.200 [8]  6,413 [9]  8460   n/r  layout_quality
fp t2_halo0           3599e80 [7]  grt        +0.071   n/r     +0.200 [8]  6,500 [9]  4376   n/r  layout_quality
fp t3_gap60           3599e80 [7]  grt        +0.070   n/r     +0.200 [8]  6,562 [9]  5013   n/r  layout_quality
fp t4_chan150         3599e80 [7]  grt        +0.121   n/r     +0.200 [8]  6,306 [9]  2115   n/r  layout_quality
fp t5_chan150_gap40   3599e80 [7]  grt        +0.167   n/r     +0.200 [8]  6,410 [9]  3987   n/r  layout_quality
fp t6_gapM2           3599e80 [7]  grt        +0.121   n/r     +0.200 [8]  6,306 [9]  2115   n/r  layout_quality
fp t7_gap40clean      3599e80 [7]  grt        +0.061   n/r     +0.200 [8]  6,373 [9]  4172   n/r  layout_quality
fp t8_gapadj          3599e80 [7]  grt        +0.120   n/r     +0.200 [8]  6,329 [9]  2572   n/r  layout_quality
fp t9_widegaps        3599e80 [7]  grt        +0.063   n/r     +0.200 [8]  6,470 [9]  1169   n/r  layout_quality
fp t10_chan180        3599e80 [7]  grt        +0.109   n/r     +0.200 [8]  6,353 [9]  31     n/r  layout_quality
fp t11_chan200        3599e80 [7]  grt        +0.165   n/r     +0.200 [8]  6,358 [9]  79     n/r  layout_quality
fp t12_cgap100        3599e80 [7]  grt        +0.118   n/r     +0.200 [8]  6,336 [9]  45     n/r  layout_quality
fp t13_g100c200       3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,396 [9]  15     n/r  layout_quality
fp t14_g90c190        3599e80 [7]  grt        +0.067   n/r     +0.200 [8]  6,366 [9]  8      n/r  layout_quality
fp t15_chan45         3599e80 [7]  grt        -0.778   n/r     +0.200 [8]  7,621 [9]  35658  n/r  layout_quality
fp t16_g90c190_rc75   3599e80 [7]  grt        +0.111   n/r     +0.200 [8]  6,349 [9]  25     n/r  layout_quality
fp t17_g100c200_rc75  3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,338 [9]  15     n/r  layout_quality
fp tA_g110c210b80     3599e80 [7]  grt        +0.168   n/r     +0.200 [8]  6,405 [9]  12     n/r  layout_quality
fp tB_g100c220b80     3599e80 [7]  grt        +0.113   n/r     +0.200 [8]  6,400 [9]  33     n/r  layout_quality
fp tA_d55             3599e80 [7]  grt        +0.113   n/r     +0.200 [8]  6,463 [9]  15     n/r  layout_quality
fp tA_d50             3599e80 [7]  grt        -0.041   n/r     +0.200 [8]  6,621 [9]  6      n/r  layout_quality
fp tA_rc60            3599e80 [7]  grt        +0.116   n/r     +0.200 [8]  6,476 [9]  7      n/r  layout_quality
fp tA_d50_rc75        3599e80 [7]  GDS        +0.112   n/r     +0.200 [8]  6,514 [9]  1      0    layout_quality
fp tC_s2              3599e80 [7]  grt        +0.113   n/r     +0.200 [8]  6,469 [9]  6      n/r  layout_quality
fp tC_s3              3599e80 [7]  grt        +0.112   n/r     +0.200 [8]  6,461 [9]  2      n/r  layout_quality
fp tD_c230_s1         3599e80 [7]  grt        +0.112   n/r     +0.200 [8]  6,373 [9]  2      n/r  layout_quality
fp tD_c230_s2         3599e80 [7]  grt        +0.116   n/r     +0.200 [8]  6,385 [9]  4      n/r  layout_quality
fp tE1_d45            3599e80 [7]  grt        +0.118   n/r     +0.200 [8]  6,915 [9]  1      n/r  layout_quality
fp tE2_pin30          3599e80 [7]  grt        +0.104   n/r     +0.200 [8]  6,762 [9]  0      n/r  layout_quality
fp tS1_stagger        3599e80 [7]  grt        +0.118   n/r     +0.200 [8]  6,472 [9]  261    n/r  layout_quality
fp tF1_stag           3599e80 [7]  grt        +0.110   n/r     +0.200 [8]  6,525 [9]  18     n/r  layout_quality
fp tF2_stag_d45       3599e80 [7]  grt        +0.110   n/r     +0.200 [8]  6,575 [9]  6      n/r  layout_quality
fp tG_c260b120        3599e80 [7]  grt        +0.187   n/r     +0.200 [8]  6,499 [9]  0      n/r  layout_quality
fp tG_d45             3599e80 [7]  grt        +0.118   n/r     +0.200 [8]  6,558 [9]  2      n/r  layout_quality
fp tG_d40             3599e80 [7]  grt        +0.119   n/r     +0.200 [8]  6,496 [9]  0      n/r  layout_quality
fp tH_west150         3599e80 [7]  grt        +0.110   n/r     +0.200 [8]  6,531 [9]  3      n/r  layout_quality
fp tH_west250         3599e80 [7]  grt        +0.111   n/r     +0.200 [8]  6,435 [9]  3      n/r  layout_quality
fp tI1_pad1           3599e80 [7]  grt        +0.120   n/r     +0.200 [8]  6,701 [9]  0      n/r  layout_quality
fp tI2_pad11          3599e80 [7]  cts        n/r      n/r     n/r         n/r        stop   n/r  layout_quality
fp tJ_stripes         3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,542 [9]  0      n/r  layout_quality
fp K1_c210            3599e80 [7]  grt        +0.195   n/r     +0.200 [8]  6,607 [9]  2      n/r  layout_quality
fp K2_c230            3599e80 [7]  grt        +0.116   n/r     +0.200 [8]  6,468 [9]  1      n/r  layout_quality
fp K3_c260b120_d60    3599e80 [7]  grt        +0.115   n/r     +0.200 [8]  6,601 [9]  3      n/r  layout_quality
fp K4_tJ_seed2        3599e80 [7]  grt        +0.098   n/r     +0.200 [8]  6,536 [9]  1      n/r  layout_quality
fp L1_nhalo40_s1      3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,595 [9]  1      n/r  layout_quality
fp L1_nhalo40_s2      3599e80 [7]  grt        +0.092   n/r     +0.200 [8]  6,710 [9]  0      n/r  layout_quality
fp M1_funnel_s1       3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,616 [9]  2      n/r  layout_quality
fp M1_funnel_s2       3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,769 [9]  1      n/r  layout_quality
fp N1_nh60_funnel_s1  3599e80 [7]  GDS        +0.116   n/r     +0.200 [8]  6,575 [9]  0      0    layout_quality
fp N1_nh60_funnel_s2  3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,720 [9]  0      n/r  layout_quality
fp N1_nh60_funnel_s3  3599e80 [7]  grt        +0.111   n/r     +0.200 [8]  6,635 [9]  0      n/r  layout_quality
fp N1_nh60_funnel_s4  3599e80 [7]  grt        +0.116   n/r     +0.200 [8]  6,744 [9]  0      n/r  layout_quality
fp A1_nodens_s1       3599e80 [7]  grt        +0.120   n/r     +0.200 [8]  6,731 [9]  0      n/r  layout_quality
fp A1_nodens_s2       3599e80 [7]  grt        +0.112   n/r     +0.200 [8]  6,684 [9]  1      n/r  layout_quality
fp A2_nofun_s1        3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,746 [9]  1      n/r  layout_quality
fp A2_nofun_s2        3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,760 [9]  0      n/r  layout_quality
fp A3_nostr_s1        3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,761 [9]  0      n/r  layout_quality
fp A3_nostr_s2        3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,854 [9]  1      n/r  layout_quality
fp A4_c240_s1         3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,706 [9]  0      n/r  layout_quality
fp A4_c240_s2         3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,655 [9]  0      n/r  layout_quality
fp A4_c240_s3         3599e80 [7]  grt        +0.117   n/r     +0.200 [8]  6,730 [9]  0      n/r  layout_quality
fp A4_c240_s4         3599e80 [7]  grt        +0.115   n/r     +0.200 [8]  6,788 [9]  0      n/r  layout_quality
fp W1_worktree        3599e80 [7]  grt        +0.116   n/r     +0.200 [8]  6,575 [9]  0      n/r  layout_quality
fp final              3599e80 [7]  GDS        +0.116   n/r     +0.200 [8]  6,575 [9]  0      0    layout_quality
hold i1               3599e80 [6]  GDS        +0.284   0       +0.107      1,597      0      0    layout_quality
hold i2               3599e80 [6]  GDS        +0.315   0       +0.100      1,769      0      0    layout_quality
release 1.2           3a867a7      GDS        +0.315   0       +0.100      1,769      0      0    release_1_2
1.2 rebuilt for 1.3   3a867a7      GDS        +0.315   0       +0.100      1,769      0      0    release_1_3
release 1.3 (ECO)     3a64ea2[10]  ECO GDS    +0.315   0       +0.100      1,769      n/a    0    eco_swap_cancel
1.2, 1.3 for 1.4      7f31623      ECO GDS    +0.315   0       +0.100      1,769      n/a    0    release_1_4
1.4 first GDS         d4da2af[11]  ECO GDS    +0.315   0       +0.101      1,769      n/a    0    release_1_4
release 1.4 (ECO)     b8ccf72[11]  ECO GDS    +0.315   0       +0.101      1,769      n/a    0    eco_frame_pulse
clock, reset, regs    d055050[12]  sim        n/a      n/a     n/a         n/a        n/a    n/a  clock_reset
1.5 layout trials     a77455f[13]  ECO GDS    -0.473   n/r     -0.451      1,769      n/a    0    eco_request_reset
release 1.5 (ECO)     a3a4d78[14]  ECO GDS    +0.315   0       +0.087      1,769      n/a    0    release_1_5
====================  ===========  =========  =======  ======  ==========  =========  =====  ===  ==============

[1] before hold repair, at the SRAM input pins. [2] at sign-off, mosi into the SPI shift
register, fast corner. [3] frozen RTL, with the flow and fill of the working tree at the time.
[4] frozen RTL, with the clock-tree settings of each trial. [5] clock-tree step only. [6] frozen
RTL, with the hold settings of each trial. [7] frozen RTL, with the floorplan and placement
settings of each trial and the release 1.1 hold settings. [8] at global route, from the step's
log. [9] clock-tree and global-route steps. [10] release 1.2's RTL with ``eco/rtl.patch``, made
as a metal-only change of the rebuilt release 1.2 layout with four spare cells and 14 nets routed
again (incremental global route, so no overflow figure). [11] release 1.3's RTL with
``eco2/rtl.patch``, made as a metal-only change of the rebuilt release 1.3 layout with 79 spare
cells and 198 nets routed again; the first GDS failed the mask comparison on base-layer fill, and
the second keeps release 1.3's. [12] simulation only, on the release 1.2, 1.3 and 1.4 RTL and
layout netlists of the release 1.4 run's build folder; the register probe at 8956f7f. [13] six
layouts of release 1.5 plans from a77455f to 4f13e61, each judged by sign-off's slack item alone;
the row gives the first, and runs/eco_request_reset.rst all six. [14] release 1.4's RTL with
``eco3/rtl.patch``, made as a metal-only change of the release 1.4 layout with 26 spare cells and
115 nets routed again, 6 spares given back. n/r: not recorded for that run. Cells:
the hold cells of every repair step.

From release 1.0 on, the overflow is the global router's last count of tracks short (``GRT-9038``
in ``5_1_grt.log``). Where an extra iteration clears the last track, the router prints no further
count and its final congestion report totals zero, so the overflow is given as 0 (``i1``, ``i2``,
the chosen floorplan trial and release 1.2).

Release 1.0, release 1.1 and the hold trials on their floorplan were routed with overflow left.
Their tightest area was at about (1800, 780) um, at 135% to 136% of what detailed routing can fill,
with 0.5% to 0.6% of the die over 100%, and detailed routing ended with no violation every time.
From ``i1`` on, the floorplan of runs/layout_quality.rst leaves none.

The figures of the release run are in ``signoff.csv``, which the sign-off command writes with
``--record`` and compares on later recorded runs. Excerpts of the reports are in the records.
