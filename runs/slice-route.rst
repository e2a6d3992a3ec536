Slice through routing
=====================

Run R1 took ``dcc_slice`` from placement through the clock tree, repair after
the tree, global and detailed routing, fill and GDS to its final views, with
``make slice-final-views`` (8 threads, 1 minute 38 seconds from nothing), and
ran ``signoff run --only slack,electrical,clocks,routing,placement,macros,grid``
on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Instances
     - Utilization
   * - placed (ideal clock)
     - +39.1 ps
     - -19.6 ps
     - 42,905
     - 57.3%
   * - clock tree and repair
     - +17.7 ps
     - +10.0 ps
     - 50,876
     - 61.1%
   * - global route and repair
     - +14.4 ps
     - +10.0 ps
     - 52,319
     - 61.6%
   * - final, stock report
     - +18.1 ps
     - +4.9 ps
     - 107,549 with fill and decap
     - 61.5%

Sign-off's lines::

   PASS  placement 4/4, grid 7/7, electrical 13/13, slack 36/36, macros 7/7, routing 6/6, clocks 10/10
   setup_slack_ns=0.022492 hold_slack_ns=0.005271
   hold/func/FF | 0.005271 ns, rd_in_data[453] to u_lane_stations.rd_data_out[197]$_DFF_P_/D
   port_skew/func/SS/clk | 0.014365 ns (at most 0.03545); 0 of 3322 port registers over
   rules | 0 violations; opens | 0 of 53673; shorts | 0

Global routing first overflowed on M6 (3,074 tracks over on 3,045 edges)
with the platform's 25% adjustment on that layer; the lane pins use M4 and
M6, and an adjustment of 0.05 on M6 removed the overflow. Hold repair first
stopped at its buffer cap and left -16.8 ps, because about 2,800 lane inputs
have a minimum input delay of 0 against the mean clock arrival and each
needs about 45 ps of delay at SS. Freeing the kit's delay cells after
placement cut the hold cells to about 6,700 and closed hold. A hold margin of
10 ps in the flow leaves 5.3 ps at the fast corner in sign-off.

Not run: DRC, LVS, IR drop, power, equivalence, crossings, gate simulation
and the rest of sign-off. No hold repair follows detailed routing, and flat
timing at the top may take the 5 ps of hold margin.
