==========================================
munising_miu placement without routability
==========================================

After the floorplan stage began to store each level's routing layers (M2 to
M7 at the top), the top's placed slack fell from -7.1 ps to -578.5 ps
(530 endpoints) with no change to its RTL or floorplan. The layout picture
showed the index unit and the lanes spread from the strip into the SRAM
column above and below the SRAM pairs, and the worst path crossed them::

    Startpoint: u_kf_index.u_fma_sub.addend_q[35]$_DFF_P_
    Endpoint: u_kf_index.u_fma_sub.leading_q[6]$_DFF_P_
         1   11.5   42.2  261.2 1619.0 v place15566/Y (BUFx12f_ASAP7_75t_SL)
                             -578.5   slack (VIOLATED)

Diagnosis
=========

Routability-driven global placement estimates congestion from each net's
bounding box. Nets that join tiles on opposite sides of the strip spread
their demand over the tiles, where the top may use M7 alone, so the
estimate showed most of the die overflowed and the placer inflated the hub's
cells out of the strip. The congestion is an artifact of the estimate, not
of the strip.

Fix
===

The top is placed timing-driven only (``munising_miu_ROUTABILITY = 0`` in
``flow/munising_miu/config.mk``). The tile keeps routability-driven
placement. The top's real congestion is judged at global routing, which is
the next stage of the flow (review row DR-08).

The figures at SS with ideal clocks are listed below.

=========================  ===================  ===================
Figure                     routability-driven   timing-driven only
=========================  ===================  ===================
commit                     e488a86              06a97dd
WNS after global place     n/m                  -2,810.8 ps
WNS after repair           n/m                  -15.4 ps
WNS placed                 -578.5 ps            -32.6 ps
TNS placed                 -73,773.7 ps         -336.5 ps
failing endpoints          530                  23
utilization                22.6%                22.1%
=========================  ===================  ===================

All 23 failing endpoints are in the collector's result select
(``u_collect.grant_3_q`` to ``u_collect.out_data_q``), whose twelve link
registers sit beside their tiles across the die. Per-quadrant one-hot
select flops or one more register stage in the collector would close it;
that RTL change is left for the first full pass. Global routing of the top
was not run.
