Runs
====

One row per run that reached a stage. Slack is at SS (setup) and FF (hold) with 5% derates, from the
stage report under ``build/<level>/``. Overflow is the global placer's last overflow.

=========== ========== ============ ========= ========== ========== ========== ========= ===== ============ ==============================
level       stage      commit       WNS (ps)  TNS (ps)   hold (ps)  overflow   DRC       SLVT  cell area    record
=========== ========== ============ ========= ========== ========== ========== ========= ===== ============ ==============================
partition   placed     a9b4551 (16) -11.2     -204       -11.0      0.0996     not run   4.8%  4,859 um2    2026-12-23-partition-place
partition   placed     48c43be (8)  -18.3     -590       -12.0      0.0994     not run   4.3%  4,470 um2    2026-12-23-partition-place
partition   placed     daae96a (8)  0.0       0          -10.3      0.0999     not run   1.4%  4,407 um2    2026-12-23-partition-place
top         floorplan  a9b4551      --        --         --         --         not run   0.0%  3,961 um2    (power grid reached)
top         gpl        daae96a      --        --         --         0.0851     not run   0.0%  6,517 um2    2026-12-23-top-gpl (stopped)
partition   placed     b3e182d (8)  -0.7      -1         -9.1       0.0996     not run   2.2%  4,410 um2    2026-12-24-partition-first-signoff
partition   clock tree b3e182d (8)  -30.7     -6,075     -73.3      --         not run   2.9%  4,799 um2    2026-12-24-partition-first-signoff
partition   routed     b3e182d (8)  -153.9    -4,886     -84.5      --         6         7.3%  4,924 um2    2026-12-24-partition-first-signoff
partition   sign-off   b3e182d (8)  -165.5    -4,488     -52.4      --         6         7.3%  4,924 um2    2026-12-24-partition-first-signoff
partition   clock tree 251463b (8)  -44.7     -5,971     -15.8      --         not run   2.7%  5,073 um2    (SRAM clocks on their own tree)
partition   routed     5234b52 (8)  -607.5    -87,977    -73.9      --         6         2.7%  5,073 um2    2026-12-24-partition-first-signoff (rebuilt)
top         placed     6ff073d      -7.0      -17        3.0        0.0864     not run   0.3%  6,203 um2    2026-12-24-top-place (placed views)
top         placed     dd28a60      -48.8     -77        -22.1      0.0986     not run   0.3%  6,164 um2    (final partition views)
top         clock tree dd28a60      -967.4    -359,274   -145.7     --         not run   0.7%  8,133 um2    (views' insertion delay; stopped)
top         clock tree 7e2d149      -367.6    -3,316     5.1        --         not run   0.6%  7,480 um2    2026-12-24-top-route
top         routed     5234b52      -234.1    -28,747    -42.9      --         0         0.6%  7,480 um2    2026-12-24-top-route
partition   clock tree 3f23654 (8)  -13.8     -353       4.0        --         not run   2.9%  4,915 um2    2026-12-24-second-pass
partition   repair2    3f23654 (8)  0.0       0          15.0       --         not run   3.6%  5,023 um2    2026-12-24-second-pass
partition   routed     3f23654 (8)  -340.7    -28,754    -9.0       --         6         3.1%  5,023 um2    2026-12-24-second-pass
partition   sign-off   3f23654 (8)  -340.7    -27,350    8.4        --         6         3.1%  5,023 um2    2026-12-24-second-pass
top         repair2    3f23654      -81.2     -686       -7.6       --         not run   1.8%  7,715 um2    2026-12-24-second-pass
top         routed     3f23654      -178.3    -22,499    -16.4      --         0         1.7%  7,715 um2    2026-12-24-second-pass (sign-off not run)
top         sign-off   3f23654      -183.8    -22,270    -79.6      --         0         1.7%  7,715 um2    2026-12-24-third-pass
partition   grt        trial (8)    -593.3    -236,170   -133.1     0.0985     not run   3.9%  5,106 um2    2026-12-24-third-pass (density 0.40, dropped)
top         clock tree trial        -62.0     -616       6.5        --         not run   --    --           2026-12-24-third-pass (trunk, on 3f23654)
partition   eco        423c076 (8)  -233.7    -22,159    13.3       --         6         3.7%  5,037 um2    2026-12-24-third-pass
partition   eco2       trial (8)    -230.6    -18,904    13.4       --         6         3.8%  5,042 um2    2026-12-24-third-pass (second round, dropped)
partition   final      423c076 (8)  -233.7    -23,400    -5.8       --         6         3.2%  5,037 um2    2026-12-24-third-pass
top         routed     trial        -168.3    -12,256    -10.2      --         0         0.9%  7,514 um2    2026-12-24-third-pass (c28d0f4, RTL ee48819)
top         sign-off   trial        -154.4    -11,740    -10.2      --         0         0.9%  7,514 um2    2026-12-24-third-pass (partial run, no DRC)
top         eco        trial        -206.0    -5,027     2.1        --         0         1.2%  7,590 um2    2026-12-24-fourth-pass (post-route repair on the trial's routed database)
top         placed     fd6e787      -6.0      -6         -58.0      0.0942     not run   0.2%  6,212 um2    2026-12-24-fourth-pass (RTL ea95281)
top         repair2    fd6e787      0.1       0          10.0       --         not run   0.9%  7,624 um2    2026-12-24-fourth-pass
top         routed     fd6e787      -156.0    -5,671     7.1        --         0         0.9%  7,624 um2    2026-12-24-fourth-pass (-249.8 extracted)
top         eco        fd6e787      -191.6    -6,594     7.2        --         0         1.1%  7,693 um2    2026-12-24-fourth-pass
top         sign-off   fd6e787      -191.6    -6,199     -13.3      --         0         1.1%  7,693 um2    2026-12-24-fourth-pass
partition   grt        (dropped)    -697.0    -328,501   -304.8     --         not run   4.2%  5,251 um2    2026-12-25-fifth-pass (M6 pins 0.544 um every 3.6 um; 2,427 gcells over)
partition   placed     a106cb3 (8)  -59.6     -12,203    -8.8       0.190      not run   3.0%  4,624 um2    2026-12-25-fifth-pass (split read path)
partition   clock tree a106cb3 (8)  -37.1     -2,082     -44.8      --         not run   5.4%  5,047 um2    2026-12-25-fifth-pass
partition   repair2    a106cb3 (8)  0.1       0          -77.6      --         not run   --    5,589 um2    2026-12-25-fifth-pass (980 hold buffers)
partition   ECO        423c076 (8)  -235.6    -26,103    15.0       --         6         3.3%  5,045 um2    2026-12-25-fifth-pass (kit update, 99.95% unmoved)
partition   gpl        44dd98f (8)  -142.1    -122,689   -13.5      0.0990     not run   0.0%  4,518 um2    2026-12-25-sixth-pass (flow of 75d8330, scan stamp taken over)
partition   placed     44dd98f (8)  1.0       0          -13.5      --         not run   2.4%  4,526 um2    2026-12-25-sixth-pass
partition   clock tree 44dd98f (8)  -19.9     -218       2.5        --         not run   4.1%  4,945 um2    2026-12-25-sixth-pass
partition   grt        44dd98f (8)  -562.7    -78,304    -168.9     --         not run   4.1%  4,945 um2    2026-12-25-sixth-pass (first build: -268.2)
partition   repair2    44dd98f (8)  0.1       0          15.0       --         not run   5.1%  5,338 um2    2026-12-25-sixth-pass
partition   routed     44dd98f (8)  -50.4     -1,112     3.8        --         0         5.1%  5,338 um2    2026-12-25-sixth-pass (extracted)
partition   eco        44dd98f (8)  -34.0     -734       14.1       --         0         5.1%  5,345 um2    2026-12-25-sixth-pass (first build: -28.9)
partition   sign-off   814f826 (8)  -34.0     -734       14.1       --         0         5.1%  5,345 um2    2026-12-25-sixth-pass
partition   kit ECO    d868537 (8)  -36.6     -1,398     13.5       --         0         4.4%  5,346 um2    2026-12-25-sixth-pass (99.96% unmoved, sign-off run)
top         clock tree trial        -8.0      -138       7.2        --         not run   --    --           2026-12-25-sixth-pass (views of the partition's tree stage)
top         placed     814f826      -6.3      -19        3.4        --         not run   3.5%  6,479 um2    2026-12-25-sixth-pass
top         clock tree 814f826      -75.3     -7,284     7.0        --         not run   3.9%  7,320 um2    2026-12-25-sixth-pass
top         grt        814f826      -313.5    -66,240    -43.9      --         not run   3.9%  7,320 um2    2026-12-25-sixth-pass
top         repair2    814f826      0.0       0          10.0       --         not run   4.6%  7,631 um2    2026-12-25-sixth-pass (grt2 -415.0)
top         routed     trial        --        --         --         --         1,477     --    --           2026-12-25-seventh-pass (814f826 repaired database; stopped at 98 min)
top         repair2    trial        0.1       0          3.7        --         not run   --    --           2026-12-25-seventh-pass (HB delay cells for hold, 49,203 cells)
partition   gpl        8379524 (8)  -145.7    -121,105   -11.8      0.0998     not run   0.0%  4,337 um2    2026-12-25-seventh-pass (5 threads)
partition   placed     8379524 (8)  0.1       0          -12.1      --         not run   2.1%  4,344 um2    2026-12-25-seventh-pass
partition   clock tree 8379524 (8)  -16.7     -451       2.2        --         not run   3.0%  4,724 um2    2026-12-25-seventh-pass
partition   grt        8379524 (8)  -249.7    -58,009    -109.7     --         not run   3.0%  4,724 um2    2026-12-25-seventh-pass
partition   repair2    8379524 (8)  -46.4     -469       -12.5      --         not run   7.2%  5,241 um2    2026-12-25-seventh-pass
partition   routed     8379524 (8)  -155.4    -17,183    -14.3      --         0         7.2%  5,241 um2    2026-12-25-seventh-pass (extracted; eco stopped, RSZ-0074)
partition   sign-off   9217899 (8)  -155.4    -17,150    -14.3      --         0         7.2%  5,241 um2    2026-12-25-seventh-pass (no post-route repair)
top         placed     535727d      -6.0      -10        3.9        0.0848     not run   --    --           2026-12-25-seventh-pass (rebuilt partition views)
top         clock tree 535727d      -84.9     -1,118     7.4        --         not run   --    --           2026-12-25-seventh-pass
top         grt        535727d      -160.7    -25,075    -44.3      --         not run   --    --           2026-12-25-seventh-pass
top         repair2    535727d      0.2       0          -19.7      --         not run   --    --           2026-12-25-seventh-pass (RSZ-0064, 48,885 cells)
top         routed     trial        --        --         --         --         480       --    --           2026-12-26-eighth-pass (535727d repaired database; stopped after 14 iterations, 140 min)
partition   clock tree b6ecc5a (8)  -16.7     -448       3.2        --         not run   3.0%  4,727 um2    2026-12-26-eighth-pass
partition   grt        b6ecc5a (8)  -57.6     -18,064    -8.1       --         not run   3.0%  4,727 um2    2026-12-26-eighth-pass (10% layer adjustment)
partition   repair2    b6ecc5a (8)  0.0       0          15.0       --         not run   3.6%  4,797 um2    2026-12-26-eighth-pass (35,458 cells)
partition   routed     b6ecc5a (8)  -39.3     -879       -4.1       --         0         3.6%  4,797 um2    2026-12-26-eighth-pass (extracted)
partition   eco        b6ecc5a (8)  -57.4     -2,055     0.7        --         0         3.6%  4,810 um2    2026-12-26-eighth-pass (post-route repair through)
partition   sign-off   b6ecc5a (8)  -57.4     -2,055     0.7        --         0         3.6%  4,810 um2    2026-12-26-eighth-pass (OPEN: slack, clocks)
partition   clock tree 4f830bb (8)  -17.1     -491       3.2        --         not run   2.8%  4,662 um2    2026-12-26-eighth-pass (gated branches padded)
partition   grt        4f830bb (8)  -59.1     -16,043    -20.0      --         not run   2.8%  4,662 um2    2026-12-26-eighth-pass
partition   repair2    4f830bb (8)  0.1       0          15.0       --         not run   3.6%  4,724 um2    2026-12-26-eighth-pass (34,435 cells)
partition   routed     4f830bb (8)  -41.4     -3,951     -15.0      --         0         3.6%  4,724 um2    2026-12-26-eighth-pass (extracted)
partition   eco        trial        -22.5     -373       -15.1      --         0         3.8%  4,760 um2    2026-12-26-eighth-pass (4f830bb's tree, b6ecc5a's eco stage)
partition   eco        4f830bb (8)  -26.1     -421       -6.3       --         0         4.1%  5,056 um2    2026-12-26-eighth-pass (repair margins, 38,937 cells)
top         placed     a671f9b      -3.5      -8         3.9        0.0861     not run   3.6%  6,463 um2    2026-12-26-eighth-pass (density 0.45, views of the b6ecc5a partition)
top         repair2    a671f9b      0.3       0          10.0       --         not run   4.5%  7,622 um2    2026-12-26-eighth-pass (49,286 cells)
top         routed     a671f9b      -135.0    -20,327    -7.2       --         0         4.5%  7,622 um2    2026-12-26-eighth-pass (43 min; extracted outside the flow -111.2 / -8.7)
partition   kit ECO    4f830bb (8)  -37.6     -1,449     13.5       --         0         --    --           2026-12-26-eighth-pass (99.91% unmoved, no banned cell)
partition   eco        trial        -27.5     -109       8.4        --         0         4.1%  4,762 um2    2026-12-26-ninth-pass (4f830bb's routed database, stage of 18f95ce)
partition   eco2       trial        -10.7     -46        11.4       --         0         4.2%  4,766 um2    2026-12-26-ninth-pass (second round on the row above)
top         routed     18f95ce      -85.2     -3,115     -0.4       --         0         1.7%  7,554 um2    2026-12-26-ninth-pass (4f830bb partition views; 2,018 s; extracted -74.5 / -3.4)
top         eco        18f95ce      -15.2     -278       4.3        --         0         2.2%  7,621 um2    2026-12-26-ninth-pass (post-route repair along the old routes)
top         sign-off   18f95ce      -15.2     -278       4.3        --         0         2.2%  7,621 um2    2026-12-26-ninth-pass (FAIL: stale pending rows; OPEN: slack, clocks, electrical, ir, levels)
top         kit ECO    18f95ce      -51.7     -2,113     6.8        --         0         1.9%  --           2026-12-26-ninth-pass (99.98% of cells unmoved, no banned cell; sign-off not run)
partition   placed     38aacf5 (8)  0.8       0          -12.6      0.0996     not run   1.6%  4,364 um2    2026-12-26-ninth-pass (fanout bound 16)
partition   clock tree 38aacf5 (8)  -39.6     -1,885     -1.8       --         not run   2.2%  4,644 um2    2026-12-26-ninth-pass
partition   grt        38aacf5 (8)  -70.2     -9,397     -16.8      --         not run   2.2%  4,644 um2    2026-12-26-ninth-pass
partition   repair2    38aacf5 (8)  0.2       0          15.0       --         not run   3.1%  4,696 um2    2026-12-26-ninth-pass (34,720 cells)
partition   routed     38aacf5 (8)  -8.7      -145       1.5        --         0         3.1%  4,696 um2    2026-12-26-ninth-pass (extracted)
partition   eco        38aacf5 (8)  4.0       0          10.9       --         0         3.2%  4,710 um2    2026-12-26-ninth-pass (34,891 cells; second round stopped, RSZ-0074)
partition   sign-off   72992e2 (8)  4.0       0          10.9       --         0         3.2%  4,710 um2    2026-12-26-ninth-pass (SIGNOFF PASS)
partition   kit ECO    9e03d09 (8)  -7.9      -116       14.2       --         0         --    --           2026-12-26-ninth-pass (99.97% unmoved, no banned cell)
partition   kit ECO    024aabd (8)  3.6       0          13.0       --         0         --    4,712 um2    2026-12-26-ninth-pass (setup margin 10 ps, M2 estimates; 99.90% unmoved)
partition   ECO s-off  318f042 (8)  3.6       0          13.0       --         0         --    4,712 um2    2026-12-26-ninth-pass (SIGNOFF PASS pse_partition_eco, 99.97% unmoved)
top         routed     9e03d09      -33.9     -1,253     0.6        --         0         1.9%  7,574 um2    2026-12-26-ninth-pass (signed-off partition's views; extracted -57.7 / -6.6)
top         eco        9e03d09      -16.8     -112       4.2        --         0         2.1%  7,639 um2    2026-12-26-ninth-pass (50,745 cells)
top         sign-off   92e44ba      -15.1     -95        5.8        --         0         2.1%  7,639 um2    2026-12-26-ninth-pass (FAIL: stale pending rows; OPEN: slack, electrical, ir)
top         eco2       trial        -18.1     -54        8.0        --         0         2.1%  --           2026-12-26-ninth-pass (second round on the 9e03d09 top; not used)
top         placed     9e03d09      -0.4      0          3.1        0.0986     not run   0.9%  6,539 um2    2026-12-26-ninth-pass (ninth pass's partition views, fanout bound, tie cells)
top         repair2    9e03d09      0.3       0          5.7        --         not run   1.9%  7,574 um2    2026-12-26-ninth-pass (50,381 cells)
top         grt        705bd9f      -85.1     -8,776     -8.7       --         not run   1.5%  7,436 um2    2026-12-26-tenth-pass (new grid, channels closed below M7)
top         routed     705bd9f      -45.1     -1,584     1.9        --         0         1.9%  7,580 um2    2026-12-26-tenth-pass (47 min)
top         eco        705bd9f      -15.0     -29        5.4        --         0         1.9%  --           2026-12-26-tenth-pass (setup margin 30 ps)
top         vt         4f0c05d      8.4       0          5.4        --         0         2.5%  7,651 um2    2026-12-26-tenth-pass (10 Vt swaps, 38 nets routed again)
top         sign-off   af037ff      8.8       0          5.4        --         0         2.2%  7,651 um2    2026-12-26-tenth-pass (FAIL: 38 nets open after the first Vt-swap stage, slew)
top         sign-off   4f0c05d      8.8       0          5.4        --         0         2.2%  7,651 um2    2026-12-26-tenth-pass (FAIL: 9 slew pins; IR 1.45%/1.72%)
top         grt        c1f4119      -79.2     -7,805     -11.2      --         not run   1.5%  --           2026-12-26-tenth-pass (south row closed below M7; trial from the 705bd9f tree)
partition   sign-off   705bd9f (8)  2.1       0          12.6       --         0         --    4,728 um2    2026-12-26-tenth-pass (clean clone; FAIL: clock slew 65.2 ps)
partition   clock tree 0ce824c (8)  -39.7     -1,892     -1.1       --         not run   2.2%  4,647 um2    2026-12-26-eleventh-pass (repeated leaf split: 7 splits)
partition   routed     0ce824c (8)  -14.9     -1,152     2.1        --         0         3.0%  4,707 um2    2026-12-26-eleventh-pass (27 min)
partition   eco        0ce824c (8)  1.1       0          8.8        --         0         3.2%  4,721 um2    2026-12-26-eleventh-pass (35,038 cells)
partition   sign-off   0ce824c (8)  1.1       0          8.8        --         0         3.2%  4,721 um2    2026-12-26-eleventh-pass (FAIL only on the stale pending row pse_partition:clocks)
partition   sign-off   ec02fd2 (8)  1.1       0          8.8        --         0         3.2%  4,721 um2    2026-12-26-eleventh-pass (SIGNOFF PASS; clock slew 33.2 ps)
partition   kit ECO    ec02fd2 (8)  4.1       0          14.5       --         0         3.0%  4,724 um2    2026-12-26-eleventh-pass (36 swapped, 99.89% unmoved with fill, 99.96% without)
partition   ECO s-off  cf54fd8 (8)  4.1       0          14.5       --         0         --    4,724 um2    2026-12-26-eleventh-pass (SIGNOFF PASS pse_partition_eco, 99.95% unmoved)
top         routed     97070fa      -38.3     -914       6.5        --         0         1.9%  7,574 um2    2026-12-26-eleventh-pass (south row closed, from the 705bd9f tree; 40 min)
top         eco        97070fa      -134.4    -137       8.3        --         0         2.6%  7,636 um2    2026-12-26-eleventh-pass (rst_n routed again over 503 um; Vt stage stopped by FLW-0031)
top         gpl        25c831a      -301.5    -70,142    2.3        0.0931     not run   0.0%  6,019 um2    2026-12-26-eleventh-pass (BUFx12f south inputs, 200 um wire bound)
top         grt        25c831a      -124.5    -11,844    -13.0      --         not run   1.8%  7,387 um2    2026-12-26-eleventh-pass
top         routed     25c831a      -59.5     -1,847     -17.5      --         0         2.1%  7,556 um2    2026-12-26-eleventh-pass (42 min; input wires at most 233 ps)
top         eco        25c831a      -35.2     -345       4.1        --         0         2.6%  7,638 um2    2026-12-26-eleventh-pass (3 slew pins, 1,647 nets changed)
top         vt         e4739b3      -10.0     -15        0.5        --         0         2.7%  7,638 um2    2026-12-26-eleventh-pass (49 Vt swaps, no pin swaps; the first run, with 2 pin swaps, stopped)
top         sign-off   e4739b3      5.0       0          4.1        --         0         2.7%  7,638 um2    2026-12-26-eleventh-pass (--only, all but DRC; OPEN: 3 slew pins; IR 1.45%/1.72%)
partition   rebuilt    356a0e4 (8)  1.1       0          8.8        --         0         3.2%  4,721 um2    2026-12-27-twelfth-pass (make from global placement; byte-identical to 0ce824c's build)
partition   sign-off   c8ec8c1 (8)  1.1       0          8.8        --         0         3.2%  4,721 um2    2026-12-27-twelfth-pass (SIGNOFF PASS, 28 checks)
top         gpl        ff09a7d      -272.9    -42,041    2.7        0.0990     not run   0.0%  6,032 um2    2026-12-27-twelfth-pass (49 south heads; per-pin boxes stopped DPL first)
top         placed     ff09a7d      -12.7     -15        2.6        --         not run   0.9%  6,288 um2    2026-12-27-twelfth-pass
top         clock tree ff09a7d      -116.4    -8,853     1.2        --         not run   1.4%  7,199 um2    2026-12-27-twelfth-pass (154 leaf splits; 28 ps hold at the partitions' pins)
top         grt        ff09a7d      -143.2    -15,948    -13.5      --         not run   1.4%  7,199 um2    2026-12-27-twelfth-pass
top         repair2    ff09a7d      0.1       0          5.1        --         not run   1.7%  7,347 um2    2026-12-27-twelfth-pass
top         routed     ff09a7d      -40.0     -2,023     4.8        --         0         1.7%  7,347 um2    2026-12-27-twelfth-pass (37 min)
top         eco        ff09a7d      -22.4     -64        2.7        --         0         2.2%  7,431 um2    2026-12-27-twelfth-pass (1,503 nets changed)
top         vt         c839ad5      5.6       0          2.7        --         0         2.2%  7,431 um2    2026-12-27-twelfth-pass (11 swaps; the first run stopped on a resize, FLW-0031)
top         sign-off   c839ad5      5.5       0          2.7        --         0         2.2%  7,431 um2    2026-12-27-twelfth-pass (stopped in DRC; 7 slew pins)
top         drv        89c18ff      5.5       0          2.7        --         0         2.2%  7,434 um2    2026-12-27-twelfth-pass (14 buffers, 26 nets routed again)
top         sign-off   89c18ff      5.5       0          2.7        --         0         2.2%  7,434 um2    2026-12-27-twelfth-pass (SIGNOFF OPEN: 28 passed, 1 slew pin; DRC pass)
top         drv        5843e89      5.5       0          2.7        --         0         2.2%  7,434 um2    2026-12-27-twelfth-pass (4 threads; place19617 sized; --only electrical,slack pass)
top         kit ECO    89c18ff      -10.2     -37        1.2        --         0         2.0%  7,467 um2    2026-12-27-twelfth-pass (53 swapped; 99.95% unmoved)
top         ECO s-off  89c18ff      -8.5      -27        1.2        --         not run   --    7,467 um2    2026-12-27-twelfth-pass (--only, no DRC; FAIL: gatesim seed3, slack, 2 slew pins)
partition   final      2bc4801 (8)  1.1       0          8.8        --         0         2.7%  4,721 um2    2026-12-27-thirteenth-pass (rebuilt by make from an empty folder)
partition   sign-off   2bc4801 (8)  1.1       0          8.8        --         0         3.2%  4,721 um2    2026-12-27-thirteenth-pass (SIGNOFF PASS, 28 checks)
partition   ECO s-off  2bc4801 (8)  4.1       0          14.5       --         0         3.6%  4,724 um2    2026-12-27-thirteenth-pass (SIGNOFF PASS, 29 checks)
top         placed     2bc4801      -3.5      -4         2.4        0.0958     not run   0.9%  6,278 um2    2026-12-27-thirteenth-pass (register port mend, RTL 376d442)
top         routed     2bc4801      -85.6     -1,662     0.1        --         0         1.8%  7,283 um2    2026-12-27-thirteenth-pass
top         eco        2bc4801      -24.9     -127       6.4        --         0         2.7%  7,348 um2    2026-12-27-thirteenth-pass (1,539 nets changed)
top         final      2bc4801      4.1       0          6.4        --         0         2.1%  7,349 um2    2026-12-27-thirteenth-pass (21 Vt swaps, 4 drv buffers)
top         sign-off   2bc4801      5.2       0          6.4        --         0         2.8%  7,349 um2    2026-12-27-thirteenth-pass (SIGNOFF PASS, 29 checks, DRC on 563 windows)
top         kit ECO    2bc4801      -23.5     -222       8.6        --         0         --    --           2026-12-27-thirteenth-pass (kit stage; 90 swapped; the Vt-swap stage then stopped on DRT-1231)
top         ECO s-off  2bc4801      -23.5     -217       6.4        --         0         3.2%  --           2026-12-27-thirteenth-pass (kit stage filled by hand; FAIL: slack, electrical, clocks)
top         vt (ECO)   25ca93a      5.1       0          5.4        --         0         3.3%  7,378 um2    2026-12-27-fourteenth-pass (50 swaps; every net routed again, DRT-1231 gone)
top         drv (ECO)  25ca93a      -3.7      -4         8.4        --         0         3.3%  7,380 um2    2026-12-27-fourteenth-pass (own extraction; 8 buffers, 6 clock buffers sized)
top         ECO s-off  25ca93a      -3.7      -4         8.4        --         not run   --    7,380 um2    2026-12-27-fourteenth-pass (--only slack,electrical,clocks: 0 slew pins, port skew 43.5 ps)
top         vt again   878d63a      4.4       0          8.4        --         0         3.3%  7,380 um2    2026-12-27-fourteenth-pass (7 swaps on the drv stage's extraction)
top         final ECO  878d63a      4.4       0          8.4        --         --        --    7,380 um2    2026-12-27-fourteenth-pass (own extraction, filled)
partition   sign-off   7f77459 (8)  1.1       0          8.8        --         0         3.2%  4,721 um2    2026-12-27-fourteenth-pass (make signoff: SIGNOFF PASS, 28 checks)
partition   ECO s-off  7f77459 (8)  4.1       0          14.5       --         0         3.6%  4,724 um2    2026-12-27-fourteenth-pass (make signoff: SIGNOFF PASS, 29 checks)
top         sign-off   7f77459      5.2       0          6.4        --         0         2.8%  7,349 um2    2026-12-27-fourteenth-pass (make signoff: SIGNOFF PASS, 29 checks)
top         ECO s-off  7f77459      4.4       0          8.4        --         0         3.3%  7,380 um2    2026-12-27-fourteenth-pass (make signoff: SIGNOFF PASS, 30 checks)
=========== ========== ============ ========= ========== ========== ========== ========= ===== ============ ==============================

Hold figures of placed rows are before the clock tree and before hold repair. Sign-off rows give the
command's own worst slack over every mode and corner (its TNS is the sum of setup misses). DRC counts
are the router's markers. Area is standard cells only, without
the 8,427 um2 of SRAM macros. Commit (16) or (8) gives CONFLICT_DEPTH.

Bench runs
----------

Runs of the top bench that changed the RTL or the bench. Items are ``signoff run --only bench``'s.

=========== ================ ================================ ============================================
commit      bench items      result                           record
=========== ================ ================================ ============================================
a9b4551     8 runs           3 of 8 before, 8 of 8 after      2026-12-23-bench-rounding (butterfly rounding to half-to-even)
9352bf1     12 of 12         pass; 3 one-line faults fail     2026-12-28-reset-values (WALL, SOLVE_CYCLES, SOLVE_COUNT after rst_n; CI 516 s)
=========== ================ ================================ ============================================
