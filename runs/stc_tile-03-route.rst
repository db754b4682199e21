stc_tile-03: routed tile, final views and sign-off
===================================================

The tree of run 02 taken through global routing, detailed routing on M2 to M6, filler cells and the final stage with GDS: ``make stc_tile-final stc_tile-final-views`` at commit 2e3dd9c, 8 threads, then ``signoff run signoff/stc_tile.toml``. The verdict is SIGNOFF PASS.

.. image:: pictures/stc_tile-03-route.png

The registers sit where they did after placement (run 01). Hold buffers and the clock tree fill in the grey background.

Cause and fix
-------------

Global routing had no overflow in any layer, so detailed routing started from it. Repair on the global-route parasitics first saw 838 setup misses down to -71 ps, almost all from ``scan_en`` to the SE pins. The flow SDC leaves ``scan_en`` free to give the shift paths hold repair, and its 300 ps tree then becomes a setup path. Sizing closed them at +5.6 ps with 8 more hold buffers:

.. code-block:: text

   M2              136685         59227           43.33%             0 /  0 /  0
   M3              166928         70310           42.12%             0 /  0 /  0
   Total           633443        172424           27.22%             0 /  0 /  0
   [INFO FLW-0971] global route slow: setup WNS 5.6 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps

The router cleared its markers in five passes (6,328, 974, 652, 23, 0). With extracted parasitics the flow SDC showed -0.9 ps, again only on ``scan_en`` paths. Both sign-off modes hold ``scan_en`` by case analysis, so the final stage now times the func and shift SDCs instead. There the worst path is the drain input, as at placement:

.. code-block:: text

   [INFO FLW-0971] routed func slow: setup WNS 13.9 ps, TNS 0.0 ps; hold WNS 8.3 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 103.1 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps
   slack setup/func/SS | 0.01365 ns, d_in_valid to drain_lane.d_out_data[2]$_DFF_P_/D
   slack hold/func/FF  | 0.007159 ns, drain_lane.shadow[90]$_DFF_P_/QN to g_accumulator[1].accumulator.sum[49]$_DFF_P_/SI

The drain register is clocked about 10 ps ahead of the mean, which the port path can afford. The extracted tree is about 20 ps shorter at SS than both estimates before routing. The cause was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed
   * - setup WNS at SS (ps)
     - +5.3
     - +5.6
     - +13.9 (func)
   * - hold WNS at SS, FF (ps)
     - +10.1, +10.0
     - +10.2, +10.0
     - +8.3, +7.2
   * - mean insertion at SS, FF (ps)
     - 227.5, 124.4
     - 236.7, 129.5
     - 207.9, 116.0
   * - port registers from the mean at SS (ps)
     - -8.8 to +17.5
     - -9.4 to +17.4
     - -8.2 to +21.0
   * - hold buffers
     - 614
     - 622
     - 622
   * - cell area with taps (um2)
     - 2,651.8
     - 2,654.0
     - 2,654.0

Sign-off
--------

All 26 checks that apply pass. The main figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS
     - +13.65 ps
   * - hold slack, func at FF
     - +7.16 ps
   * - mean clock arrival at SS, TT, FF
     - 207.9, 149.2, 116.0 ps
   * - clock skew
     - 29.7 ps
   * - port registers from the mean at SS, TT, FF
     - 21.0, 15.8, 12.7 ps (limit 41.7)
   * - clock slew at TT
     - 22.4 ps (limit 60)
   * - power, workload at TT
     - 9.59 mW
   * - static drop, fed over the whole M6 straps
     - 0.99 mV on VDD (0.14%)
   * - static drop, fed every 20 um along the M6 straps
     - 1.59 mV on VDD, 1.02 mV on VSS
   * - router markers, DRC
     - 0, 0 judged
   * - cell area without taps, utilization
     - 2,630.9 um2, 52.2%

For the drop with discrete feeds, a copy of the configuration was given 52 VDD and 56 VSS points on M6, at x = 6.72, 26.72, 46.72 and 66.72 um on every strap (VDD straps at y = 2.233 + 5.4k, VSS at 1.593 + 5.4k). The top's M7 straps land on each tile strap every 10.8 um, so this is the worse case.

Stage times on 8 threads: clock tree 33 s, global route 76 s, detailed route 9 min 52 s, filler and final stage with two timing sessions 91 s, final views 23 s.

Not checked here
----------------

- The DRC deck reads 36 of the 64 windows of 10 um in each run. Two more runs with other seeds also passed, so a few windows may still be unread.
- Hold at FF has 7.2 ps. Flat timing at the top read block hold 4 to 6 ps worse than alone, which would leave 1 to 3 ps.
- The final views are checked only by how they were written (one corner in each session, no driving cell). The top has not read them yet.
- The ``scan_en`` paths miss by 0.9 ps under the flow SDC. No sign-off mode times them.
