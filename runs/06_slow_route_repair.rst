Run 06: clean global route, slow repair
=======================================

RTL of commit ``7997498``, flow of ``2a6365f``: timing-driven global
placement with the reset nets held, the 0.75 ns transition guide and hard
blockages in the centroid channels. 06a (stock placement) and 06b
(timing-driven) ran side by side, 6 threads each. 06a was stopped once 06b's
figures after the tree were in.

Global route of 06b had no overflow before its repair::

   Metal2          230313        135503           58.83%             0 /  0 /  0
   Metal3          539017        297510           55.19%             0 /  0 /  0
   Total          2024943        745064           36.79%             0 /  0 /  0

The tie cells now sit outside the channels, and the channel mouths are clear.

After the tree (OpenSTA, functional SDC, placement parasitics) WNS was
-3.26 ns and TNS -537 ns. The worst paths per unit were:

====================  ==========  ==============================================
unit                  slack (ns)  path
====================  ==========  ==============================================
``u_dfe_loop``        -3.26       ``along_copy`` -> ``t1`` (slicer, select)
``u_centroid_store``  -2.24       ``square_ring`` -> ``ring_sum``
``u_dfe_terms``       -1.86       ``near_rows`` -> ``t2_q``
``u_centroid_store``  -1.72       ``middle_weighted`` -> ``thr0``
``u_ffe``             -1.03       ``digits_q`` -> ``high_carry_q``
====================  ==========  ==============================================

The timing repair after global route started at -6.16 ns on ``thr0[20]`` and
worked over all 10,028 failing endpoints, at about four moves a minute: WNS
-3.73 ns after 17 minutes. It was stopped, and the repair at that stage now
takes the worst 5% of endpoints for at most 100 iterations. A second start
with 5% only was no faster and was stopped too.

The loop and the centroid store were changed (review rows 5 and 6) and run 07
took over. Not run: detailed routing and everything after it.
