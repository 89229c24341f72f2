Slice with survival flops, rebuilt from an empty build
======================================================

Run slice-route-8 built the slice from synthesis with ``make slice-views`` on 8 threads, on a new
machine with an empty build folder, at commit 772b7fe. Its slice RTL adds the compaction's survival
flops (commit 0c944f8): each triangle's survival for each view is kept from the load, 64 rows of 8
flops, and the triangle reader no longer re-reads the cull bits and the index range from the
triangle store. The slice flow is that of run slice-route-7 (commit 238e581). Sign-off run
slice-signoff-13 read the result whole.

The new flops
-------------

At synthesis the slice grew from 22,429 to 23,716 cells and from 3,139.9 to 3,368.6 um2 of cells
(+7.3%): 512 survival flops and 3 pipeline flops in, 20 bits of the read register out, and 64
clock gates, one for each row, since each row is cleared through its load enable. Placed and
routed, the cells took 4,563.9 um2 against 4,272.0 um2 in run slice-route-7, and utilization rose
from 52.4% to 53.9% of the core's free area, above the 52% of the RTL freeze.

.. list-table:: Sign-off of the slice
   :header-rows: 1

   * - figure
     - slice-signoff-12 (slice-route-7)
     - slice-signoff-13 (slice-route-8)
   * - setup at SS
     - +14.9 ps
     - +15.9 ps
   * - hold at SS / TT / FF
     - +29.2 / +21.3 / +5.4 ps
     - +12.9 / +15.3 / +3.7 ps
   * - port registers from the mean
     - 40.1 ps
     - 35.1 ps
   * - clock pin slew at TT
     - 32.8 ps
     - 38.9 ps
   * - static drop at peak
     - 0.35%
     - 0.35%
   * - power over the workload
     - 37.67 mW
     - 37.95 mW
   * - cell area, utilization
     - 4,272.0 um2, 52.4%
     - 4,563.9 um2, 53.9%
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks

Hold at FF is 3.7 ps, below the 4 to 6 ps by which flat timing has read a block's hold worse than
the block alone, so the slice's hold inside the cluster must be read again by flat timing. The ECO
stage put in 415 endpoint buffers (392 in run slice-route-7) and left 103 endpoints without one for
want of setup room. Its detailed routing ended with no violation.

Stage times on 8 threads: synthesis 26 s, floorplan 40 s, placement 79 s, clock tree 89 s, routing
3,364 s, ECO 3,563 s, finish 64 and 84 s, views 87, 76 and 84 s. Not run on this slice yet: flat
timing, scan and BIST simulation on its netlist, ``make layout-targets`` and the IR maps, which
need the cluster built on it.
