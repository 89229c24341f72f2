Cluster clock tree on the port-enable netlist
=============================================

Run cluster-clock-2: the flow of commit eae03d3 on the synthesis of commit 4bd822f, in which
registers with port-driven enables keep mux enables, through floorplan, placement, the clock stage
and global routing, on the routed
slice's views of run slice-route-4. The cluster stages ran by the Makefile's recipe commands on
four threads. Detailed routing was not started.

Clock gates at their leaves
---------------------------

In run cluster-route-3 the worst setup paths ended at clock gate enables, ``head_valid`` into
``_43070_/ENA`` among them (-58.5 ps after extraction). The builder puts each inferred gate near
the root, where its clock arrives about 400 ps at SS before the registers that launch its
enable. On this netlist, 39 gates had less than 100 ps of enable slack on the built tree, from
-154.2 ps to +90.3 ps before repair:

.. code-block:: text

   Clock: gate _53149_, enable slack -151.9 ps, 0 registers on its own net, 16 copies at its leaves
   Clock: 39 gates moved to their leaves as 302 copies

The clock stage now copies each such gate onto every leaf net below it, in the place of the
leaf's buffer (ICGx4), and puts a buffer where the gate stood. After repair the worst setup
paths at the clock stage are ``vp1_vtx_ready`` into the port registers of view port 1, and no
clock gate enable is among them. No gate output net drives more than 20 pins, and no register
behind a gate has more than 60 ps of clock slew at TT. The crossbar root gate's own output reads
62.1 ps there. The registers behind the moved gates come out 12.8
ps early against the mean at SS, 7.9 at TT and 5.3 at FF.

Port registers
--------------

1,783 registers now count as port registers, against 1,255 at the clock stage of run
cluster-route-3, since the input skid and the view-port registers have left their gates. The
late ones had been hung through chains of up to 38 BUFx4f on trunk taps, while the rest of the
tree is mostly wire and larger buffers. The stage
now takes the latest unused tap of the ungated tree that is early enough, with the register
tree's own nets among the taps. This did not close. The ungated registers range from 854.5 to
1,087.3 ps at SS, the port registers lie from -65.2 to +96.8 ps of the mean at SS, -69.3 to
+98.6 at TT and -80.3 to +100.2 at FF, and 323 clock pins of ``u_distributor.head_data`` and
``u_distributor.u_input.spare_data`` read up to 328.6 ps of slew at TT on the port chains.

Results
-------

Setup and hold from the flow's own reports (SS and FF at the clock stage, SS, TT and FF at
global routing). TT at the clock stage is read in a session of its own on the saved database
with placement parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - port registers from the mean (ps)
   * - cluster-route-3, clock stage
     - -97.2
     - -1,911
     - met at SS, -2.3 at FF
     - not measured
   * - clock stage, after repair
     - -25.1
     - -2,404
     - -127.1 SS, -138.0 TT, -138.9 FF
     - 96.8 SS, 98.6 TT, 100.2 FF
   * - global route, before repair
     - -172.9
     - -91,103
     - -158.4 SS, -169.0 TT, -185.6 FF
     -
   * - global route, after setup repair
     - -45.0
     - -2,414
     - -188.6 (worst of the three corners)
     - not measured

Global routing had no overflow (M2 29.3%, 15.0% overall). Its repair, now at three corners,
took 27 minutes of setup repair on three threads to reach -45.0 ps (worst at
``g_slice[7].u_slice/scan_in[3]``, 555 endpoints). The stage was stopped in hold repair, which
started from -188.6 ps on ``u_distributor.head_data[117]``, so the routing stage's 30 ps hold
margin and 20% slew margin were not seen to work, and no database of the stage was written.

The worst hold miss at the clock stage is the scan path into ``u_xbar.gate_enable``, the
crossbar root gate's enable flop: the builder clustered it with distant registers, and its clock
arrives 240 ps after the mean through a leaf buffer of 154.7 ps and a repeater. Repair left it,
since setup on the same flop fails. The next misses are ``u_distributor.u_input.spare_data`` into
``u_distributor.head_data``, between port registers on different chains.

Open
----

- Port registers, 96.8 to 100.2 ps from the mean against 46.9, and the slew of their clock pins.
- The crossbar gate's enable flop should be clocked from the net that clocks its gate, as the
  plan places it beside the gate on the ungated branch.
- The first attempt of this run stopped in ``check_placement`` after repair with the Tcl error
  ``can't read "h": no such variable``; the same flow on the next attempt passed it. Its cause
  is not read.
- Sign-off was not run, bist mode was not timed, and detailed routing was not started.
