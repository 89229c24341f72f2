ECO stage's repair on the routed cluster
=======================================

Run cluster-eco-1 ran the cluster's ECO stage (``flow/mvr_cluster/eco.tcl``) by hand on the routed
database of run cluster-route-5, twice: first as committed at 6ac31c5 (8 threads), then with a
second setup repair behind the hold buffers (7 threads, commit e1ca801). Each run read the
routed layout, extracted it, removed every signal wire, routed it globally again and repaired on
the extracted parasitics of the nets that it left alone. The detailed routing that follows in the
stage's second session (``detail.tcl`` with ``ROUTE_STAGE=eco``) was not run: the machine's cores
went to the next cluster run. The figures below are therefore the repair's own, on extraction for
unchanged nets and global-route estimates for changed ones, not sign-off's.

.. list-table:: Worst slack and total negative slack in ps, from the stage's reports
   :header-rows: 1

   * - step
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - extracted, before repair (``eco_extracted.rpt``)
     - -84.3 (TNS -7,537)
     - -30.3
     - -28.1
     - -28.5 (TNS -3,769)
   * - after setup repair
     - +0.2
     - 
     - 
     - 
   * - after hold repair (41 buffers, 5 resized)
     - -22.7 (TNS -2,249)
     - met
     - met
     - met
   * - first run's end: nothing more
     - -22.7
     - met
     - met
     - met
   * - second run: setup repair again (13 buffers, 69 resized, 5 cloned)
     - met
     - met
     - -5.6
     - -10.8
   * - second run: 34 endpoint hold buffers, legalized
     - met
     - met
     - met
     - met

Hold repair is meant to leave setup alone, yet its buffers took setup at SS from +0.2 to
-22.7 ps on 265 endpoints. The second setup repair behind them met setup again and left hold
within 10.8 ps at FF on the view ports' ``vp0_vtx_ready`` paths into
``u_xbar.g_port[0].u_vertex_out.in_ready``, ``spare_valid`` and ``out_valid``, which the stage's
endpoint buffers then took (34 buffers at 11 ps each at FF, each endpoint with the room that its
setup slack at SS leaves). The second setup repair is now part of the stage.

Times: 1,335 s for the first run, 1,816 s for the second, each on a machine shared with the next
run's clock stage; extraction 190 s, global routing 110 to 120 s, repair 1,000 and 1,448 s.
1,192 and 1,290 cells were new or resized and legalized with at most 9.6 um of displacement,
48,300 held in place.

Open: the stage's detailed routing and sign-off of its result; the cluster's next run takes the
stage whole.
