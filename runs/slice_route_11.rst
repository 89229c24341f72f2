Slice rebuilt from an empty build at 319ea69, with one hold miss at FF
======================================================================

Run slice-route-11 built the slice from an empty build with ``make signoff`` at commit 319ea69, on
the machine of this record, on 8 threads. That run was stopped in the cluster's clock stage, which run cluster-clock-15 then
made in a build of its own, and sign-off run slice-signoff-16 (``signoff run signoff/mvr_slice.toml -j 6`` into a folder of
its own, not recorded in ``runs/signoff.csv``) read the slice whole.

The layout is not that of run slice-route-10, made at 85528e6 with the same flow inputs on another
machine. The routing stage's global route gave 266,516 um of wire with no overflow, and its setup
repair on global-route parasitics found 48 endpoints at -43.5 ps (slice-route-10: 49 at -43.8 ps)
and ended at +4.4 ps with 29 threshold swaps and 2 buffers; hold repair added 382 buffers.
Detailed routing ended with no violation.

The ECO stage's repair put in 325 buffers in 226 nets for slew and fanout, took setup on
global-route parasitics from -182.3 ps (991 endpoints) to +15.1 ps with 955 cells resized (826
threshold swaps) and 13 buffers, and its hold repair put in 49 buffers. Of the 718 endpoints that
it listed (499 inside the hold margin on extraction, 219 more of input ports inside 30 ps), 580 got
a buffer at their pin and 138 did not, since their pin showed less than 50 ps of setup. Its
detailed routing ended with no violation.

Sign-off run slice-signoff-16
-----------------------------

SIGNOFF FAIL: 28 checks passed, and ``slack`` failed on one hold endpoint at FF, the same in func,
shift and bist:

.. code-block:: text

   hold/func/FF  -0.00063 ns (at least 0), attr_write_beat[0]$_DFFE_PP_/QN to
                 u_attr_store.u_shared1.u_macro/wd_in[0]; 1 of 12318 endpoints miss

Setup at SS +3.6 ps (``bc_data[131]`` into ``beat_data[131]``); hold +12.1 ps at SS and +14.7 ps
at TT; port registers 37.1 ps from the mean at FF (limit 46.9); clock pin slew 38.3 ps at TT; drop
0.35% on VDD; 38.08 mW; 4,595.5 um2 of cells; 222,660 um of wire. The mutants check passed (29 of
30 caught); mutant 28 survives, ``ce`` stuck at 1 in ``bist_active ? bist_ce : ce`` in
``rtl/mvr_sram_256x128.sv``.

Cause
-----

The ECO stage had listed ``u_attr_store.u_shared1.u_macro/wd_in[0]`` and left it without a buffer
with 39.9 ps of setup at the pin. That slack is the path from ``test_mode``, which the flow's
constraints time with a nominal input delay and every sign-off mode holds constant; sign-off read
195 ps or more of setup at the pin in every mode. The hold path from ``attr_write_beat[0]`` (a BUFx2,
an AND2 and an AO21) shares only the last OAI21 with the ``test_mode`` path. On the ECO stage's
routed database, extracted, its pins read 239 ps (the OAI21's A2), 322 and 473 ps of setup. Commit
b571e6d puts each listed endpoint's buffer on the latest data pin of its hold path, the endpoint's
own pin first, whose setup slack exceeds 50 ps, as the cluster's ECO does for its endpoint chains.

Stage times on 8 threads: synthesis 24 s, floorplan 28 s, placement 54 s, clock tree 70 s, routing
3,489 s, ECO 4,353 s, finish 64 and 88 s, views 69, 68 and 66 s.
