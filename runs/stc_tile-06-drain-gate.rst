stc_tile-06: drain register behind a clock gate, hop budgets that add up
=========================================================================

The whole tile flow from synthesis to the final views, ``make stc_tile-final-views`` (8 threads) in a working build that started empty, then ``signoff run signoff/stc_tile.toml -j 3``. Three changes are in it:

- the drain register ``d_out_data`` (51 flip-flops) sits behind a sixth ``stc_clock_gate``, enabled by ``d_in_valid`` or a pending own word (commit 6bd9b62);
- the hop ports get 310 ps of output delay against 550 ps of input delay, 5,100 ps at each end in ``shift``, and a minimum output delay of -40 ps (commit 6bd9b62);
- the tile core is a fixed 260 rows (70.20 um) instead of a side derived from the synthesized area (commit d2e7b5e).

.. image:: pictures/stc_tile-06-drain-gate.png

The picture shows the routed tile: the accumulators (yellow), the drain lane with its shadows (green), the outgoing activation registers along the north edge (cyan), the outgoing weight registers along the west edge (blue) and the hold buffers (violet). Grey is the rest of the logic and the clock tree. The picture script's groups for the select and multiply logic and the reduction trees match no cell name of the flattened netlist, so that logic is grey too.

The present layout
------------------

Before the change we built the tile of commit 0312c5d again in a clone of its own (``make stc_tile-final-views``). It came out with run stc_tile-04's 20,919 cells and flow timing (setup +4.4 ps at SS, hold +7.8 ps at FF). Two checks were run on it.

The cell check of the new commit (``scripts/check_cells.tcl`` on ``6_final.odb``) fails on the ungated drain register:

.. code-block:: text

   accumulators: 204 flip-flops, 204 behind a clock gate
   shadows: 204 flip-flops, 204 behind a clock gate
   ungated: drain_lane.d_out_data\[0\]$_DFF_P_ is clocked from net clk
   drain: 51 flip-flops, 0 behind a clock gate
   FIGURE ungated_flops_stc_tile 51
   CHECK FAIL ungated_flops_stc_tile: 51 flip-flops of the accumulators, shadows and drain register have no clock gate

The sign-off's timing groups with the new port constraints (``signoff run signoff/stc_tile.toml --only timing``, with the new ``ports.sdc`` and port table copied into that clone) fail on output hold at FF in both modes:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 90 s
           fail output_hold/func/FF: -0.003796 ns (at least 0), product_q[283]$_DFF_P_/QN to scan_out[22]; 5 of 503 endpoints miss, by 0.006926 ns in all
           fail output_hold/shift/FF: -0.003796 ns (at least 0), product_q[283]$_DFF_P_/QN to scan_out[22]; 5 of 503 endpoints miss, by 0.006926 ns in all

The same layout against the old constraints (``--only slack``) passes. The figures that change, from the two runs' reports:

.. list-table::
   :header-rows: 1

   * - Item
     - old budgets
     - new budgets
   * - output setup, func, SS (``w_out_data[18]``)
     - +162.3 ps
     - +102.3 ps
   * - output hold, func, SS (``scan_out[22]``)
     - +79.2 ps
     - +39.2 ps
   * - output hold, func, FF (``scan_out[22]``)
     - +36.2 ps
     - -3.8 ps, 5 of 503 endpoints
   * - setup, shift, SS
     - +7,868 ps (``scan_in[1]``)
     - +4,621 ps (``d_in_valid``)
   * - output setup, shift, SS
     - +7,803 ps (``scan_out[26]``)
     - +4,479 ps (``w_out_data[18]``)

Setup, hold and the other items at every corner are unchanged, since the layout and the input budgets of ``func`` are the same.

The builds
----------

Commit 6bd9b62 as committed sized the tile from its synthesized cell area. The synthesis with the gate came out at 2,429.1 um2 and 20,147 cells against 2,376.7 um2 and 19,480, spread over every kind of cell (AO21 +152, NAND2 +91, OR2 +86 and so on), since the mapping of the whole flat tile moves with any change. The side grew from 72.09 to 72.90 um, and the sign-off failed the specification's die goal:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 5314.4 (at most 5250)

By the same arithmetic the top would have grown by 3.2 um to about 397.7 um, over its own goal of 157,000 um2. That build also stopped in its views: ``scan_out[22]`` and one other output are now driven by an R-flavour hold buffer at the pin, for which ``write_timing_model`` wrote a second table template with the same axis, and ``flow/stc_tile/view_tables.py`` found no arc of the first template there (``output scan_out[22] has 0 clock-to-output arcs in the view, not one``). The script now merges every template equal to the first and stops on one that differs. Seen to fail on a copy of the view whose second template had another first index (``the view's template_2 differs from template_1``).

The side is therefore fixed. With the earlier 259 rows (72.09 um) the routed tile stood at 55.4% against the floorplan check's 53 to 55%:

.. code-block:: text

   utilization 55.4%
   miss: routed utilization 55.4% outside 53 to 55%

With 260 rows (72.36 um, 5,235.97 um2) it stands at 54.9%, the check passes, and the sign-off gives SIGNOFF PASS with 27 checks passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It ran with ``--record``, since the change moved the recorded figures (setup slack by 12.8 ps, the synthesized cells by 3.4%), and runs/signoff.csv now holds this run's figures for the tile. The power sources that ``scripts/tile_power_sources.tcl`` writes from this layout equal those of the configuration, 52 on each net. The cell check passes (``FIGURE ungated_flops_stc_tile 0``), and its spoiled run fails on the three flip-flops that it moves onto the ungated clock.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_tile-04 (present layout)
     - stc_tile-06
   * - synthesized cells, cell area
     - 19,480, 2,376.7 um2
     - 20,147, 2,429.1 um2
   * - die
     - 72.09 um square (5,197.0 um2)
     - 72.36 um square (5,236.0 um2)
   * - routed cells, cell area, utilization
     - 20,919, 2,630.9 um2, 54.3%
     - 21,532, 2,680.3 um2, 54.9%
   * - clock gates
     - 5
     - 6
   * - gated-register flip-flops without a gate (own check)
     - 51
     - 0
   * - hold buffers (share of cell area)
     - 653 (1.81%)
     - 634 (1.72%)
   * - setup, SS (sign-off)
     - +4.5 ps (``d_in_valid`` to the drain register)
     - +17.3 ps (``w_out_data[108]`` to ``product_q[242]``)
   * - hold, SS / FF (sign-off)
     - +12.2 / +7.8 ps
     - +11.1 / +7.7 ps (FF: output ``scan_out[23]``)
   * - output hold at FF, new budgets
     - -3.8 ps
     - +7.7 ps
   * - clock latency at SS, min to max over the registers
     - 195.9 to 216.1 ps
     - 196.0 to 232.7 ps
   * - port register skew at SS (sign-off)
     - 11.9 ps
     - 24.8 ps
   * - clock slew at TT (sign-off)
     - 29.1 ps
     - 31.5 ps
   * - power (workload, TT)
     - 9.60 mW
     - 9.61 mW
   * - static drop VDD / VSS
     - 0.22% (VSS)
     - 0.19% / 0.22%

The latest clock arrival moved from a shadow register to ``g_accumulator[1].accumulator.sum[47]`` and is 16.6 ps later, which widens the register spread and the port register skew. Both stay within their bounds (41.7 ps of port skew, 100 ps across the hierarchy), and the tile's timing views carry the new insertion delay (max clock tree path 198.8 ps at SS and 119.9 ps at FF for a rising edge, against 183.4 and 109.4 ps). Why the accumulator's branch came out later was read afterwards, in OpenSTA on both routed tiles (the present layout's from the rebuilt clone), with sign-off's SS parasitics and the ``func`` constraints, derates included, and the clock propagated. The late clock arrivals at SS (1.05 derate), in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - present layout
     - stc_tile-06
   * - accumulators (4 gates)
     - 212.0 to 227.5
     - 239.0 to 249.7
   * - shadows (1 gate)
     - 226.7 to 232.3
     - 233.5 to 241.3
   * - drain register (1 gate)
     - free-running clock
     - 235.4 to 239.8
   * - free-running registers
     - 210.2 to 219.5
     - 209.8 to 220.3

The free-running registers did not move; every gated branch did. On the clock path to ``g_accumulator[1].accumulator.sum[49]`` (early arrivals, 0.95 derate) the stretch from the root buffer ``clkbuf_0_clk`` to the clock gate holds three buffers, two of them the tree builder's delay buffers ``delaybuf_2_clk`` and ``delaybuf_3_clk``, 71.6 ps in all. In the present layout the same stretch holds ``clkbuf_1_0__f_clk`` and one delay buffer, 53.8 ps. The gate and its own subtree (two BUFx8 levels and the wire) take 84.5 ps in the new tile and 84.7 ps in the present one. The 17.8 ps lie in the delay buffers that the tree builder put ahead of the gates' common branch when it balanced the gated subtrees against the free registers. The tile's own timing closes with them. Nothing was changed for it.

The figures of the present layout come from the rebuilt clone and its sign-off runs named above, with setup, hold and power from run stc_tile-04's record. The views check against flat timing and flat timing across both levels need the routed top; they ran in run stc_core-21 (runs/stc_core-21-tile-06.rst), the top built with this tile, and pass.
