Slice rebuilt with the clock edge in its views
==============================================

Run slice-route-6 built the slice from synthesis with ``make slice-views`` on commit de4ead6 (8
threads), and sign-off run slice-signoff-10 read it whole. The flow differs from run
slice-route-5 in two places: the ECO stage gives an endpoint its hold buffer where setup has 50 ps
of room, not 60, and the timing views take each input's hold at the clock pin's 60 ps slew limit.

Clock edge in the views
-----------------------

Flat timing had lost 9.4 ps of hold at FF against the slice's view, on ``bc_wake[6]`` into slice
copy 6's ``u_ctrl.wake_sampled`` (run flat-timing-2). The view's hold values were derived with an
ideal edge on ``clk_geo``, while the top drives each slice pin through a buffer. The slice's
clock stage database was timed at FF with the view's constraints (no driving cell, data inputs at
0 delay on ``clk_geo``) and a slower edge at the clock pin:

.. list-table:: Hold slack from bc_wake at FF against the clock pin's edge (ps, cts.odb)
   :header-rows: 1

   * - clock edge
     - 0
     - 20
     - 40
     - 60
   * - hold slack
     - -181.7
     - -187.3
     - -190.9
     - -193.4

The capture registers' latency grows with the edge, so hold needs 9.3 ps more at a 40 ps edge.
The views now take setup at an ideal clock edge and hold at 60 ps, the clock slew that the top may
deliver. On the routed slice, the FF view's hold values rose by 8.2 to 11.8 ps over those that the
earlier script writes from the same database (``bc_wake`` from 183.6 to 195.5 ps). Setup values
did not change. The clock-to-output arcs are tables over the output load only, so they still
assume an ideal clock edge, which reads the slice's outputs early at the top.

One corner a session was also compared against three in one session, since sign-off times one
corner at a time. On the clock stage's database the input ports' hold differed by 0.1 to 0.6 ps
between the two, so the flow's sessions with several corners stay.

Layout and timing
-----------------

Routing ended at 0 markers after seven passes (8,731 after the first) in 47 minutes. Extraction
of the routed slice read setup -30.6 ps at SS (TNS -972) and hold -0.6 ps at FF. The ECO stage
found 418 endpoints inside its 16 ps margin and put 347 buffers at endpoints (303 in
slice-route-5); 71 were left without one, most of them SRAM write data pins with 43 to 45 ps of
setup room. Its reroute also ended at 0 markers, after 49 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-9 (slice-route-5)
     - slice-signoff-10 (slice-route-6)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS
     - +19.1 ps
     - +12.0 ps (``u_compact.read_half`` into the triangle FIFO)
   * - hold at SS, TT, FF
     - +1.9, +0.4, +3.6 ps
     - +5.3, +1.2, +4.9 ps (``bc_wake`` into ``u_ctrl.wake_sampled``)
   * - port registers from their mean at SS, TT, FF
     - 39.9 ps
     - 39.9, 33.0, 34.4 ps
   * - clock pin slew at TT
     - 33.5 ps
     - 32.1 ps
   * - worst data slew at SS
     - under 320 ps
     - 305.5 ps
   * - static IR drop at peak
     - 0.35% on each rail
     - 0.35% (VDD) and 0.35% (VSS), at the triangle store's macro
   * - power at TT over the workload
     - 37.7 mW
     - 37.67 mW
   * - cell area
     - 4,265 um2
     - 4,269 um2

``bc_wake`` is still the slice's thinnest hold path. Extraction of the routed slice read it at
+19.1 ps at TT, above the ECO's 16 ps margin, so it got no buffer, and after the ECO its AND2
(``_37507_``) took 44.8 ps in place of 62.6 ps once the stage's setup repair and reroute had
changed its load. Sign-off then read +1.2 ps. The capture register sits behind the ungated tree's
delay chain, 59 ps after the input's reference register. The next slice run should keep more
margin at the input ports than the ECO's repair can take away.

Not run on this slice: flat timing, the cluster's sign-off, scan and BIST simulation on its
netlist, ``make layout-targets`` and the IR maps.
