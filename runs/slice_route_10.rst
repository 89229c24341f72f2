Slice at the routing and ECO stages with no buffer removal
==========================================================

Run slice-route-10 built the slice with ``make slice-views`` at commit 85528e6, on the machine and
in the build of run slice-route-9, on 8 threads. The commit keeps buffer removal out of the setup
repair of the routing stage as well as of the ECO stage, so make ran the routing, ECO, finish and
views stages again; synthesis, floorplan, placement and clock tree, whose inputs had not changed,
were those of run slice-route-9. Sign-off run slice-signoff-15 read the result whole (``signoff run
signoff/mvr_slice.toml -j 6 --record``).

The routing stage's setup repair on global-route parasitics worked on 49 endpoints (-43.8 ps at SS)
and ended at +4.1 ps with 29 threshold swaps and 2 buffers; it had removed no buffer in run
slice-route-9 either. Global routing ended with no overflow and detailed routing with no violation.
Every later figure repeats run slice-route-9: the ECO stage's logs match line for line but for
their times (325 fanout buffers, 813 cells resized, 622 endpoint hold buffers, 153 endpoints left
without one), its reports and the finish stage's reports are byte for byte the same, the layout
picture is the same file, and the views are the same content, so make rebuilt none of the
cluster's stages before its clock stage. Sign-off run slice-signoff-15 ends SIGNOFF PASS with 28
checks and gives every figure of run slice-signoff-14 (setup +4.5 ps at SS; hold +14.1, +16.2 and
+1.1 ps at SS, TT and FF; port registers 35.7 ps from the mean; clock pin slew 38.6 ps; drop
0.35%; 38.06 mW; 4,598.4 um2 of cells; 222,442 um of wire).

Stage times on 8 threads: routing 3,930 s, ECO 4,219 s, finish 70 and 105 s, views 89, 95 and 73 s.
