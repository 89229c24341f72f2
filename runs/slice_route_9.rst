Slice rebuilt from an empty build on another machine
====================================================

Run slice-route-9 rebuilt the slice with ``make slice-eco`` and then ``make slice-views`` from an empty
build on a machine other than that of run slice-route-8, on 8 threads. Synthesis, floorplan, placement,
clock tree and routing ran at commit 65a4f8a, whose slice inputs (the RTL that the design file lists,
the constraints, ``flow/lib`` and ``flow/mvr_slice``) are those of commit 772b7fe, at which run
slice-route-8 was built. The ECO stage first ran at 65a4f8a and stopped; it then ran with the setup
repair of commit 85528e6 (no buffer removal), and the finish and views stages followed. Sign-off run
slice-signoff-14 read the result whole (``signoff run signoff/mvr_slice.toml -j 6 --record``).

ECO stage at 65a4f8a
--------------------

Synthesis gave the netlist of run slice-route-8 (23,716 cells, 3,368.6 um2). The routed slice,
before the ECO, read on global-route parasitics a setup slack of -54.1 ps at SS, and on its own
extraction -40.9 ps at SS and a hold slack of -5.7, -6.5 and -9.5 ps at SS, TT and FF. The ECO
stage's ``repair_design`` found 223 fanout and 3 slew violations and inserted 325 buffers in 226
nets. The setup repair that followed began with the move sequence ``UnbufferMove VTSwapSpeed ...``
and after 242 s stopped the session:

.. code-block:: text

   [ERROR GRT-0013] Net ... is not present in FastRouteCore structures when trying to merge with net ...
   Error: eco.tcl, 140 GRT-0013

A buffer removal merges two nets in the global router too while the router holds routes, and a
net that ``repair_design`` had just made was not among them. The same stage at the same inputs had
ended on the machine of run slice-route-8, so the layout before the ECO already differed between
the two machines.

ECO stage with no buffer removal
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-8, slice-signoff-13
     - slice-route-9, slice-signoff-14
   * - setup repair on global-route parasitics
     - see its record
     - 966 endpoints; 813 cells resized (681 threshold swaps, 132 up), 16 buffers, 1 pin swap
   * - endpoints inside the hold margin on extraction, and input-port endpoints within 30 ps
     - see its record
     - 533 and 242
   * - endpoint hold buffers, endpoints left without one for want of setup room
     - 415, 103
     - 622, 153
   * - detailed routing after the ECO
     - no violation
     - no violation
   * - setup at SS
     - +15.9 ps
     - +4.5 ps, ``bc_data[122]`` into ``beat_data[122]``
   * - hold at SS, TT and FF
     - +12.9, +15.3, +3.7 ps
     - +14.1, +16.2, +1.1 ps; at FF ``attr_write_beat[0]`` into
       ``u_attr_store.u_shared1.u_macro/wd_in[0]``
   * - port registers from the mean, clock pin slew
     - 35.1 ps, 38.9 ps
     - 35.7 ps, 38.6 ps
   * - static drop at peak
     - 0.35%
     - 0.35%
   * - power over the workload
     - 37.95 mW
     - 38.06 mW
   * - cell area (sign-off)
     - 4,563.9 um2
     - 4,598.4 um2
   * - wire
     - 219,229 um
     - 222,442 um
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks

The hold endpoint at FF, ``wd_in[0]`` of the second shared-attribute macro, was left without an
endpoint buffer at 44.3 ps of setup room by the ECO stage's rule. At +1.1 ps it lies below the 4 to
6 ps by which flat timing has read a block's hold worse than the block alone (run slice-route-8), so
the slice's hold inside the cluster must be read by flat timing.

Stage times on 8 threads: synthesis 35 s, floorplan 44 s, placement 98 s, clock tree 109 s, routing
4,604 s, ECO 242 s to the stop and 4,498 s with the change, finish 52 and 93 s, views 79, 85 and
78 s. The cluster was not built on this slice to its end: its clock stage stopped (run
cluster-clock-14), and commit 85528e6 changed the slice's routing stage as well, which run
slice-route-10 rebuilt.
