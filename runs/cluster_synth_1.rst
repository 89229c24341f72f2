Broadcast copy for each half of the spine
=========================================

Run cluster-synth-1: ``yosys -c flow/lib/synth.tcl`` for ``mvr_cluster`` at commit 3ddb953,
against the same script on commit cc11863, with the slice's views of run slice-route-4.

Flat timing of run flat-timing-1 failed setup on 76 slice endpoints that the broadcast feeds,
in slices 0, 1, 6 and 7. The spine's single bank of ``bc_data`` stood at the centre and each
slice takes the broadcast at its west end, so slice 1 was fed from about 330 um and its top
part took 597 ps against the 535 ps budget. Worst setup at SS through each slice's ``bc_*``
pins:

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - slack (ps)
     - -56.6
     - -66.4
     - +125.2
     - +82.1
     - +120.8
     - +94.6
     - -21.2
     - -37.3

The spine now has one copy for each half, and a copy loads only when the distributor sends to
one of its own slices. Yosys merges registers with the same input and enable, so the check
here is that both copies come through synthesis::

  256 bc_east_data    1 bc_east_last
  256 bc_west_data    1 bc_west_last
    8 bc_valid        8 bc_wake

.. list-table::
   :header-rows: 1

   * - figure
     - single copy (cc11863)
     - copy for each half (3ddb953)
   * - flops
     - 8,235
     - 8,492
   * - flops of the spine
     - 289
     - 546
   * - cells
     - 31,496
     - 31,664
   * - clock gates
     - 91
     - 92
   * - cell area (um2)
     - 4,603.4
     - 4,663.7

The copies' flops are ``bc_west_data[*]``, ``bc_west_last``, ``bc_east_data[*]`` and
``bc_east_last`` in the netlist. The credit and done flops of the spine carry the distributor's
names (``u_distributor.bc_credit[*]``, ``u_distributor.st_done[*]``).

The cluster's bench, coverage and mutants pass on the new RTL (``signoff run
signoff/mvr_cluster.toml --only lock,design,bench,coverage,mutants``), and the slice's too. Every
bench figure is the same as in the last full run, to the cycle (``meshlet_cycles`` 512, input
484 to 487 cycles a meshlet, first meshlet 2,709 cycles). One of the 53 cluster mutants hit the
spine (``u_spine.bc_west_data[157]`` stuck at 0) and was caught. The three survivors lie in
slice logic that this change does not touch. The layout was not run. The floorplan still holds every
``bc_*`` register in the middle of the spine, so the slack above is unchanged until each copy
is placed between the west ends of its own slices (about x = 120 and 465 um) and flat timing
is run on the routed cluster.
