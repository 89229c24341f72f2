Clock stage on placement views: far taps, destroyed taps and split leaves
=========================================================================

Run cluster-clock-13 ran the cluster's clock stage (``flow/mvr_cluster/cts.tcl``, 8 threads) four
times on a cluster placed on the slice's placement views (``make SLICE_VIEW_STAGE=place``), to find
why the stage stopped in run cluster-clock-12. The first attempt used the flow and RTL of commit
bfe943f; the others used the RTL of commit 03cf83d (the slice freeing and reset timing changes),
with the slice views of commit bfe943f, whose slice RTL is the same as far as the top is concerned.

.. list-table::
   :header-rows: 1

   * - attempt
     - clock stage
     - result
   * - 1
     - as at bfe943f
     - stopped with 5 port registers beyond 46.9 ps: ``u_distributor.bc_credit[5]`` +64.9 ps at SS
       and four skid registers of port 2 +50 to +62 ps; every port group within its window
   * - 2
     - late port registers moved to an earlier leaf, before the chains' balance
     - stopped by hand: the 130 registers of port group west_1, late on its chain, all went to one
       net of west_3
   * - 3
     - the same move after the balance, at most eight to a net, only for registers late against
       their group
     - stopped with 133 port registers beyond 46.9 ps, west_1 up to +512 ps at SS
   * - 4
     - and port groups hang on no builder's delay chain (commit 53e3e4f)
     - passed: port registers -22.4 to +30.0 ps of the mean at SS and -25.6 to +18.4 ps at FF;
       slice pins 1,087.6 to 1,092.4 ps against a target of 1,091.5 ps; 4,217 hold buffers

Far taps
--------

Each port group's root hangs through a chain of delay stages on the latest free tap of its branch
that leaves three stages in hand. In the first attempt that put west_0 on a builder's delay net
about 450 um east of the group, and the stages along that way served as repeaters of a long wire.
Its arrival did not grow with its stages:

.. code-block:: text

   Clock: port_group_west_0_chain from delaynet_108_clk_geo, 6 stages, arrival 894.9 ps, -77.0 from target
   Clock: port_group_west_0_chain from delaynet_108_clk_geo, 7 stages, arrival 1023.6 ps, +51.7 from target
   Clock: port_group_west_0_chain from delaynet_108_clk_geo, 8 stages, arrival 931.8 ps, -40.1 from target

The clump spread moved three of its stages, which is how the group could stand 90 ps late on its
shortest chain in run cluster-clock-12. A port group now looks for its tap within 120 um of its
root first. In the fourth attempt west_0's chain went up 22.6 ps a stage (920.7, 943.3 and 965.9 ps on
five, six and seven stages).

Destroyed taps
--------------

In the third attempt west_1 had hung on ``delaynet_165_clk_geo``, a net of one of the builder's delay
chains at the west edge. The trim of the builder's chains after the spread removed that stage and
moved its loads to the chain's previous net, so the group's chain hung on a net driven 500 um east,
and the slew step split that way into seven stages. The group stood +74 ps at SS. The balance then
rebuilt its chain on the destroyed net, and it stood +470 to +512 ps. Port groups now take no tap
on a builder's delay chain.

Split leaves
------------

The registers late in the first attempt hung two slew splits below their leaf, 50 to 100 um from
the leaf buffers of their group:

.. code-block:: text

   u_xbar.g_port\[2\].u_vertex_out.out_valid$_SDFFE_PN0P_ at (631.2,183.5) clk 1184.7 ps
      clknet_4_4__leaf_port_group_east_crossbar_1_split_0_split_1_buf  (620.5,184.3) out 1184.0 ps
      clknet_4_4__leaf_port_group_east_crossbar_1_split_0_buf          (661.9,198.3) out 1141.5 ps
      clkbuf_4_4__f_port_group_east_crossbar_1                         (700.3,212.9) out 1097.4 ps

Once the chains are balanced, each port register more than 30 ps from the mean and from its group's
mean now moves to the clock net within 40 um, behind the same gate enable or none, whose registers
stand nearest the mean, or else from below a split to the split's input. On the first attempt's
tree this brought the four skid registers of port 2 to -7.1 to +34.1 ps and ``bc_credit[5]`` to
+33.5 ps. In the fourth attempt it moved 12 registers in the first round (the reset generator's and
the BIST controller's flops among them, +40 to +42 ps at SS) and found no earlier leaf for two
others at +30.4 ps, and no port register stood beyond 46.9 ps after any round.

After the repair
----------------

On placement estimates after the stage's repair, setup at SS stood at -122.0 ps (TNS -37.25 ns).
The worst paths are the reset's forcing of the view ports' valids, now timed from ``rst_n``
(-122.0 ps: 640 ps from the west pin to ``vp2_vtx_valid`` on the east edge against a bound of
518 ps, of which about 350 ps is the 705 um between them), and ``in_valid`` into the input skid's
257 spare registers (-116.8 ps). Hold stood met on estimates. Utilization was 70.6% of the core's
free area. The stage took 2,827 s. Nothing after the clock stage was run on this placement.
