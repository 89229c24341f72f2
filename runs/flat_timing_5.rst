Flat timing against the top's reference register
================================================

Run flat-timing-5 traced the gap between flat-timing-4 and the top's sign-off on the port paths.
Inputs: the final netlists and SPEFs of runs slice-route-6 and cluster-route-7. Sessions: flat-timing-4
as recorded in project-checks-2; the top alone as sign-off run cluster-signoff-10 reads it, timed
again in openroad from that run's layout, parasitics and slice views by a session outside the
repository's scripts; and flat timing of commit 41574e3, one sta session at one thread for each
mode and corner, with its verdict, run by hand (not through ``make flat-timing``).

Cause
-----

The port budgets count from the register that sign-off's procedure ``at_mean_arrival`` picks as nearest the mean clock
arrival (``at_mean_arrival clk_geo`` in the cluster's constraints). The procedure leaves hardened
blocks out, so in the top's sign-off it sees the top's 8,412 ``clk_geo`` registers. In the flat
session it sees every register, by the netlists' count 41,936 in the eight slice copies (5,242
each) and their 40 SRAMs besides the top's 8,412. It then picks a slice register, whose clock arrives earlier.

.. list-table:: Reference register of the port budgets, func mode (ps)
   :header-rows: 1

   * - session
     - corner
     - register
     - early
     - late
     - mean of the registers seen
   * - top alone (cluster-signoff-10)
     - SS
     - ``u_xbar.g_port[0].u_triangle_out.spare_valid``
     - 957.7
     - 1,102.2
     - 1,029.9 (top)
   * - flat (flat-timing-4; its mean from flat-timing-5)
     - SS
     - ``g_slice[0].u_slice/u_compact.remap[347]``
     - 926.7
     - 1,080.0
     - 1,003.3 (all)
   * - top alone (cluster-signoff-10)
     - FF
     - ``u_xbar.g_slice[4].u_vertex.place[1][64]``
     - 557.7
     - 643.3
     - 600.5 (top)
   * - flat (flat-timing-4; its mean from flat-timing-5)
     - FF
     - ``g_slice[0].u_slice/u_assemble.u_vertex_fifo.entries[212]``
     - 540.6
     - 627.6
     - 584.1 (all)

In the flat netlist the top's own registers have the same mean (1,029.9 and 600.5 ps) and its
reference register the same arrivals as in the top alone (flat-timing-5). Setup counts from the
reference's late arrival and hold from its early one, so every input path moved by the difference.
The hold path at ``vp3_tri_data[3]`` has the same 195.1 ps of data path and the same required time
(1,152.2 ps) in both sessions, and only its start differs::

  flat-timing-4:     926.7 ^ g_slice[0].u_slice/u_compact.remap[347]$_DFFE_PP_/CLK
                     926.7 v input external delay                    slack -30.3
  cluster-signoff-10: 957.7 ^ u_xbar.g_port[0].u_triangle_out.spare_valid$_SDFF_PN0_/CLK
                     957.7 v input external delay                    slack +0.7

The setup path from ``vp1_vtx_ready`` starts 22.2 ps earlier in flat (1,080.0 against 1,102.2),
which is the whole step from -51.4 to -29.1 ps within rounding. At FF the hold path from
``in_data[253]`` into ``u_distributor.head_data[253]`` loses 17.1 ps in the same way (-1.0 alone, -18.1 flat). The gap
between flat timing and the top's sign-off on port paths is therefore the reference alone. No
boundary model enters it.

Which reference
---------------

The specification (section "Clocking") counts the port budgets from the mean clock arrival of the
top's registers, and ``at_mean_arrival`` does the same at the top, where the slices are blocks. The
hand-off constraints name the register that ``at_mean_arrival`` picks on the top's layout, and the
integration notes ask the GPU top to clock its neighbouring registers at the cluster's insertion
delay to the port registers. The top's register is therefore the budget that the cluster is signed
off and handed on with. Flat timing with the slice register judged a budget 16 to 31 ps away from
it, which made hold at the inputs and setup at the outputs worse and the other two better.

Fix
---

Flat timing now shows ``at_mean_arrival`` only the top's registers while the constraints are read, so that
it takes the same register as sign-off and the hand-off SDC. A session stops with an error if the
budgets count from a slice register. With that filter left out, the func SS session stopped as it
should::

  Error: ... the port budgets count from g_slice[0].u_slice/u_compact.remap[347]$_DFFE_PP_/CLK,
  which is not one of the top's registers

Each session also records both reference registers with their early and late arrival and mean,
and the worst port paths (inputs and outputs, setup and hold) against both. Against the flat mean's
register they are shifted by the difference in arrival. A session with the flat register timed
directly (filter and error left out) read the same four figures at func SS: inputs -29.1 and
-30.3 ps, outputs +19.4 and +201.1 ps. The verdict judges the top's reference and prints the flat
mean's figures on FLAT_MEAN lines, which judge nothing. Every endpoint is still judged.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - figure
     - top alone, on the inputs of cluster-signoff-10
     - flat-timing-4
     - flat-timing-5 (commit 41574e3)
   * - setup, func SS
     - -51.4
     - -29.1
     - -51.4
   * - hold, func SS
     - -2.9
     - -30.3
     - -0.7
   * - hold at the inputs, func SS
     - +0.7
     - -30.3
     - +0.7 (flat mean: -30.3)
   * - setup, func FF
     - +143.9
     - +159.5
     - +143.9
   * - hold, func FF
     - -9.9
     - -18.1
     - -6.6
   * - hold at the inputs, func FF
     - -1.0
     - -18.1
     - -1.0 (flat mean: -18.1)

Shift and bist read as func at each corner, apart from setup in shift, which passes (+529.7 ps
at SS). The verdict of all six sessions is OPEN on the rows of the pending list, whose figures now
come from this run::

  OPEN hold_func_SS: WNS -0.7 ps, TNS -0.7 ps, 1 endpoints failing, worst
  u_xbar.g_port[1].u_vertex_out.spare_data[120]$_DFFE_PP_/SI in top; ... ports in 0.7 ps, out
  170.1 ps from u_xbar.g_port[0].u_triangle_out.spare_valid$_SDFF_PN0_/CLK (957.7 / 1102.2 ps),
  nearest the mean of the top's registers (1029.9 ps)
  FLAT_MEAN func SS hold: ports in -30.3 ps, out 201.1 ps from
  g_slice[0].u_slice/u_compact.remap[347]$_DFFE_PP_/CLK (926.7 / 1080.0 ps), nearest the mean of
  every register (1003.3 ps)

What is left in flat timing is register to register and was already in flat-timing-4: hold -0.7 ps
at SS on the scan input of ``u_xbar.g_port[1].u_vertex_out.spare_data[120]`` and -6.6 ps at FF on
``u_distributor.bc_data[191]``. Setup at SS now fails with the top alone on the same path and by
the same 51.4 ps.

Not checked
-----------

The flat mean takes in the 40 SRAMs' clock pins, since the procedure finds no blocks in an sta
session. Their share of the 26.6 ps between the two means was not separated. The verdict's "top
alone" figures come from the flow's final report (setup -50.7 ps at SS), not from sign-off (-51.4).
``make flat-timing-bad`` on commit 41574e3 stopped at its own expectation: the late slice failed
hold at FF by 409.4 ps, but the row ``flat_timing.hold_func_FF`` of the pending list turned that
into OPEN where the case looks for FAIL. The row stood on the list before the change as well. The
bad cases of the project's measuring scripts now judge against an empty pending list
(``PENDING_FILE``).
