Slice with endpoint hold buffers on the hold path
=================================================

Run slice-route-12 is the slice of ``make signoff`` at commit b571e6d, made on the machine and in
the build of run slice-route-11, from a clean checkout of that commit, on 8 threads. The commit
changes only the ECO stage's endpoint buffers, so make kept synthesis, floorplan, placement, clock
tree and routing of run slice-route-11 and ran the ECO, finish and views stages again. Sign-off run
slice-signoff-17 (``signoff run signoff/mvr_slice.toml -j 4`` into a folder of its own, not recorded
in ``runs/signoff.csv``) read the slice whole while the cluster's stages of the same ``make
signoff`` went on; that run gives its own sign-off of the slice once the cluster is built.

ECO stage
---------

The repair is that of run slice-route-11, figure for figure (325 buffers for slew and fanout; setup
from -182.3 ps on 991 endpoints to +15.1 ps with 955 cells resized and 13 buffers; 49 hold
buffers). Of the 718 endpoints that the stage listed, 632 got a buffer (580 at their own pin and 52
on an earlier pin of their hold path) and 86 none, since no pin of their hold path had more than
50 ps of setup; among the 52, ``u_attr_store.u_shared1.u_macro/wd_in[0]`` (39.9 ps at the pin) got
its buffer at the last OAI21's A2. Detailed routing ended with no violation. The stage took
3,753 s; finish 55 and 74 s; views 65, 56 and 57 s.

Sign-off run slice-signoff-17
-----------------------------

SIGNOFF PASS, 28 checks. The lock check was not applicable: run from the clean checkout's folder,
it found no locked limits to compare the project with.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-16 (slice-route-11)
     - slice-signoff-17 (slice-route-12)
   * - setup at SS
     - +3.6 ps, ``bc_data[131]`` into ``beat_data[131]``
     - +3.0 ps, the same path
   * - hold at SS, TT, FF
     - +12.1, +14.7, -0.6 ps (``wd_in[0]`` of ``u_shared1``)
     - +12.7, +15.2, +10.0 ps (at FF ``attr_write_beat[0]`` into ``wd_in[0]`` of ``u_shared1``)
   * - port registers from the mean, at FF (limit 46.9 ps)
     - 37.1 ps
     - 37.1 ps
   * - clock pin slew at TT (limit 60 ps)
     - 38.3 ps
     - 39.2 ps
   * - static drop at peak, worse rail
     - 0.35%
     - 0.35%
   * - power at TT
     - 38.08 mW
     - 38.08 mW
   * - cell area
     - 4,595.5 um2
     - 4,599.3 um2
   * - wire
     - 222,660 um
     - 222,690 um

The mutants check passed (29 of 30 caught); mutant 28 survives, ``ce`` stuck at 1 in
``bist_active ? bist_ce : ce`` in ``rtl/mvr_sram_256x128.sv``.
