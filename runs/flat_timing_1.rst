Flat timing against the slice's view
====================================

Run flat-timing-1: ``make flat-timing`` on the final netlists and SPEFs of runs slice-route-4 and
cluster-route-3, before and after the flat script of commit add6e91, and the top alone in sta with
the slice's SS view as written before and after the view change of commit b933d2d (views
rewritten from slice-route-4's final database).

Flat timing failed paths that neither level's own timing had seen. Each was read in full, flat
against the top alone with the slice's view and the slice alone with its own constraints.

Setup into slice 7's scan input
-------------------------------

The worst flat path starts at the cluster's ``scan_in[29]`` and ends on the scan input of
``beat_data[213]`` in slice 7. ``scan_in`` is timed in the functional modes with a nominal
94 ps outside the cluster, and the SI pin's unconditioned setup arc keeps it timed with
``scan_en`` at 0, in the slice's own run as well. The top drives it over about 350 um of spine
wire (8.7 kohm) with no repeater::

  wire9279/Y (BUFx24_ASAP7_75t_SL)          slew   28.2   1125.6
  g_slice[7].u_slice/hold6304/A              slew 1028.2   1466.1
  g_slice[7].u_slice/hold6304/Y (BUFx2)      delay 169.6   1635.7
  g_slice[7].u_slice/beat_data[213]/SI                     1813.8   slack -129.6

The top alone reads the same wire and the same 1.04 ns edge at the slice pin, but the view's
setup value (-168.3 ps) is a nominal figure from an ideal edge, and the pin has no transition
limit, so it reads +51.5 ps and no slew fault. The slice alone drives the pin from a BUFx4 and
reads +78.6 ps. Timed alone with the slice's derates, the path loses 155 ps to a 1 ns edge at
the pin and 27 ps to the OCV that the view leaves out, which together make the 181 ps gap.

Setup into the west slices' broadcast
-------------------------------------

The 76 other slice endpoints that fail setup are broadcast inputs, ``bc_data`` from the spine's
retiming registers into ``beat_data`` of slices 0, 1, 6 and 7. On ``bc_data[120]`` into slice 1
the view's value was -138.9 ps, the slice's derated value at an ideal edge -109.1 ps, and at the
140 ps edge that the spine delivers -69.2 ps. The top alone read -12.9 ps, flat -66.4 ps.

The broadcast registers stand at the spine centre (x = 334 to 350 um) and every slice takes the
broadcast at its own west end (x = 1.7, 174.5, 347.3 and 520.1 um), so slices 0 and 1 are fed
about 310 um back west. Worst flat setup through each slice's ``bc_*`` pins, func SS:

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

Hold through the same pins keeps at least 119 ps. On slice 1 the top's part, from the mean clock
arrival to the slice pin, is 597 ps against its 535 ps budget.

Hold into the crossbar
----------------------

Of the 625 hold failures at SS, 590 are ``rv_data`` and 28 ``rt_data`` from the slices' return
registers into the crossbar's return buffers. The view's clock-to-output of ``rv_data[52]`` is
524.0 ps, the latest nominal arrival, while the slice's earliest derated one is 454.4 ps, so the
top's early analysis (0.95 times 524.0) is 43 ps late. The top alone reads +4.4 ps on
``u_xbar.g_slice[5].u_vertex.place[3][52]``, flat -29.0 ps.

Shift and BIST
--------------

OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is held at 1, so
with ``test_mode`` at 1 the flat sessions of shift and bist left every register behind the root
gates untimed. Sign-off reads the gates without that condition. The flat script now reads a copy
of the sequential Liberty whose gate outputs have no ``when`` condition, and derates the slice's
SRAMs by 10% as the slice's own constraints do.

Fix
---

The slice's views are now written with every data input at a 150 ps edge, the model's setup and
hold values are replaced by the slice's derated ones (setup at that edge, hold at an ideal edge),
and each input pin carries a 150 ps transition limit. The clock-to-output arcs are unchanged.

.. list-table::
   :header-rows: 1

   * - path or figure
     - top alone, old view
     - top alone, new view
     - flat
   * - ``scan_in[29]`` into slice 7, setup
     - +51.5
     - -17.4, and 1,037 ps slew against 150
     - -129.6
   * - ``bc_data[120]`` into slice 1, setup
     - -12.9
     - -86.0
     - -66.4
   * - ``bc_data[106]`` into slice 0, setup
     - -19.8
     - -92.8
     - -56.6
   * - setup WNS, func SS
     - -58.5
     - -92.9
     - -129.6
   * - slice pins over the transition limit
     - none (no limit)
     - 153, 136 of them ``bc_data`` of slices 0 and 1
     - not checked
   * - ``rv_data[52]`` into the crossbar, hold SS
     - +4.4
     - +4.4
     - -29.0

Figures are ps, func mode at SS. The flat column is the same before and after this commit,
since neither level's netlist changed.

The flat sessions before and after commit add6e91 (WNS in ps, failing endpoints in
parentheses):

.. list-table::
   :header-rows: 1

   * - session
     - setup before
     - setup after
     - hold before
     - hold after
   * - func SS
     - -129.6 (133)
     - -129.6 (133)
     - -29.0 (625)
     - -29.0 (625)
   * - func FF
     - +136.3
     - +136.3
     - -25.5 (941)
     - -25.5 (941)
   * - shift SS
     - +565.5
     - +565.5
     - +2.6
     - -29.0 (625)
   * - shift FF
     - +678.9
     - +678.9
     - +13.3
     - -25.5 (941)
   * - bist SS
     - -57.8 (99)
     - -129.1 (129)
     - -24.9 (1)
     - -29.0 (625)
   * - bist FF
     - +261.2
     - +135.5
     - -25.5 (7)
     - -25.5 (941)

The shift and bist rows before the change timed no register behind a held-open root gate. The
SRAM derate moved no worst figure. The check still fails on its bad case (``make
flat-timing-bad``). Three drivers without parasitics remain, as before.

Not done here: neither level was rebuilt, so the cluster's repair has not yet seen the new
views, and no sign-off run reads them. The new views were written for SS and FF only. Hold at
the slices' return outputs is still modelled by the latest clock-to-output.
