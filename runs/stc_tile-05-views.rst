stc_tile-05: timing views from the tile's own timing
=====================================================

The tile's layout is that of run stc_tile-04 and did not change. Its three timing views were written again by ``make stc_tile-final-views`` at commit 71c8935 (8 threads): ``write_timing_model`` as before, then one session of ``flow/stc_tile/view_tables.tcl`` for the inputs and one for each of seven loads at each corner, and ``flow/stc_tile/view_tables.py``, which puts the tables into the model. The views check (``scripts/handoff_views_timing.py``) and flat timing (``make check-flat-timing``) then ran at commit 2f7317b on the layouts of run stc_core-17, with its hand-off folder and the new views copied in, and the top's timing checks of the sign-off command ran on the same layout with the new views. ``make check-views-timing`` itself was not run, because its ``handoff`` prerequisite would rebuild the top, whose stages read the views.

The layout is unchanged, so its picture is that of run stc_tile-04 (runs/pictures/stc_tile-04-route.png).

Why
---

The views check failed by 69.6 ps at SS and 38.1 ps at FF against 5 ps, so the top's sign-off, which times the tiles through these views, could not stand for timing across the tile boundary. The causes below were found on copies of the files, pin by pin, each against a path report of both views.

In the views, as ``write_timing_model`` wrote them:

- The checks had no derates. A model written with the derates and one written without are the same file. The tile's 5% derates on its own clock tree (about 180 ps at SS) and on the path from the pin are worth about 15 ps, and the views read most pins about 18 ps better than flat timing at SS and 10 ps at FF, for setup and hold alike.
- Each check was a single figure, taken at 0 ps of slew at the data pin and an ideal clock edge at the clock pin. At SS the hold check of ``a_in_data[94]`` falls from 129.8 ps at 5 ps of data slew to 88.8 ps at 200 ps, and the setup check rises by 33 ps. The H-tree delivers about 18 ps of slew at the tiles' clock pins, which delays the tile's tree by about 6 ps.
- Each output had one clock-to-output arc, the latest, which the top also used for hold. With the Liberty pin capacitance that OpenSTA takes for early analysis, the earliest arrival at ``d_out_data[24]`` is 306 ps at SS, against 317 ps for the latest, on the one path from its register.
- The output slews left out the tile's own wire from the output buffer to the pin, and the pin carried that wire's capacitance, which a timer adds to the load of the net outside. ``w_out_data[84]`` has 12.8 fF of wire inside the tile. Its model read a slew of 15 ps at 1.44 fF and SS, where the tile alone gives 106 ps at the pin, and the top timed its arc into 14.4 fF instead of 1.6 fF.

In the check's flat reference:

- OpenSTA's slack at a pin inside a path carried the reconvergence credit of another path. ``input505/A`` in tile (0,0), the load of ``w_in_last``, read 291.4 ps of hold slack, while the worst path through it had 236.9 ps. Without the credit both read 229.8 ps.
- OpenSTA counted only part of the coupling capacitance of a SPEF read with ``-path``. The net from ``w_out_data[84]`` of tile (3,1) to tile (3,2) had 6.8 fF of wire in flat timing, against 12.8 fF inside tile (3,1) (5.1 fF grounded, 7.6 fF coupled), 0.8 fF at the top and 0.3 fF inside tile (3,2). Each level's sign-off reads its SPEF without ``-path`` and counts all of it.

What changed
------------

- The views (commit 71c8935). Each input's setup and hold checks are tables over the clock pin's slew (5 to 120 ps) and the pin's slew (5 to 400 ps), computed with the tile's derates and without uncertainty, which the top applies. Each output has two clock-to-output arcs, latest and earliest, each with delay and slew tables over the clock pin's slew and the load (1.44 to 92.16 fF), computed without derates, which the top applies to the arcs. Its pin capacitance is 0, since the arcs hold the wire to the pin. OpenSTA keeps only the first of two arcs with the same pins, type and condition, so the two arcs carry the values ``latest`` and ``earliest`` of a mode ``clock_to_output`` that the view defines. With every mode enabled, as by default, a timer takes the latest for setup and the earliest for hold:

  .. code-block:: text

     clk -> d_out_data[24] Reg Clk to Q
       Mode: clock_to_output earliest
       ^ -> ^ 298.05:298.05
       ^ -> v 301.74:301.75
     clk -> d_out_data[24] Reg Clk to Q
       Mode: clock_to_output latest
       ^ -> ^ 309.49:309.49
       ^ -> v 313.40:313.40

  A second ``set_load`` in one session did not reach every output whose net has parasitics (``w_out_data[84]`` kept the slack and slew of its first load), so each load has a session of its own. With the three write_timing_model sessions, the stage took 213 s the first time and 282 s the second (8 threads, beside other runs).
- The check (commit 2f7317b) times both views without reconvergence credit. The credit of a path across a tile pin comes from the top's tree alone, since its two registers sit on the two sides of the pin, so it is the same in both views. Flat timing and the check's flat session read both levels' parasitics from copies in which each coupling capacitance is grounded at its own net's node (``scripts/ground_spef.py``), as OpenSTA does for a SPEF read without ``-path``. With that, the net of ``w_out_data[84]`` has 13.9 fF of wire in flat timing.

Figures
-------

The views check on run stc_core-17's layout. The first column is the record of run stc_core-17; the others use the check of commit 2f7317b. A positive difference means that the view is optimistic.

.. list-table::
   :header-rows: 1

   * - Figure
     - old views, old check
     - old views
     - new views
   * - largest difference at SS
     - +69.6 ps (``a_in_data[94]``, tile (0,3), setup)
     - +69.6 ps (same pin)
     - +4.5 ps (``d_out_valid``, tile (0,1), hold)
   * - largest difference at FF
     - +38.1 ps (``w_out_data[108]``, tile (3,1), hold)
     - +38.1 ps (same pin)
     - +3.3 ps (``d_out_valid``, tile (2,1), hold)
   * - worst tile-to-tile hold at FF, views against flat
     - +33.3 against +24.3 ps
     - +16.6 against +7.6 ps
     - +8.0 against +7.6 ps
   * - worst band-to-tile hold at FF, views against flat
     - +5.4 against +0.1 ps
     - +2.1 against -3.2 ps
     - -3.0 against -3.2 ps
   * - check
     - FAIL
     - FAIL
     - PASS at both corners

Without reconvergence credit the worst band-to-tile hold at FF reads -3.2 ps flat. With the credit, as in the sign-off and in flat timing, it is +0.1 ps. The check's own lines on the new views:

.. code-block:: text

   slow: 28450 pin slacks compared; Liberty view minus flat, the largest of each group:
     band to tile hold     +2.3 ps at g_row[0].g_col[0].u_tile/a_in_data[79] (164.9 against 162.7 ps)
     band to tile setup    +2.9 ps at g_row[0].g_col[3].u_tile/a_in_data[199] (320.5 against 317.7 ps)
     tile to band hold     +2.0 ps at g_row[0].g_col[3].u_tile/d_out_data[49] (96.7 against 94.7 ps)
     tile to band setup    -2.6 ps at g_row[0].g_col[3].u_tile/d_out_data[49] (291.2 against 293.8 ps)
     tile to tile hold     +4.5 ps at g_row[0].g_col[1].u_tile/d_out_valid (175.2 against 170.7 ps)
     tile to tile setup    -3.5 ps at g_row[0].g_col[1].u_tile/d_out_valid (330.4 against 333.9 ps)
   FIGURE views_timing_difference_ps_slow 4.5
   CHECK PASS views_timing_slow
   fast: 28450 pin slacks compared; Liberty view minus flat, the largest of each group:
     band to tile hold     -1.0 ps at g_row[0].g_col[3].u_tile/a_in_data[91] (92.7 against 93.7 ps)
     band to tile setup    +1.5 ps at g_row[0].g_col[3].u_tile/a_in_data[104] (599.1 against 597.5 ps)
     tile to band hold     +2.1 ps at g_row[0].g_col[3].u_tile/d_out_data[49] (36.6 against 34.5 ps)
     tile to band setup    -2.5 ps at g_row[0].g_col[3].u_tile/d_out_data[49] (534.4 against 536.8 ps)
     tile to tile hold     +3.3 ps at g_row[2].g_col[1].u_tile/d_out_valid (87.7 against 84.5 ps)
     tile to tile setup    -2.9 ps at g_row[0].g_col[1].u_tile/d_out_valid (527.8 against 530.7 ps)
   FIGURE views_timing_difference_ps_fast 3.3
   CHECK PASS views_timing_fast

On the spoiled copy, with the clock-to-output of ``d_out_data[7]`` 100 ps later, the check fails as it must:

.. code-block:: text

   CHECK FAIL views_timing_slow: the Liberty view differs from flat timing by -106.1 ps at g_row[0].g_col[3].u_tile/d_out_data[7], over the 5 ps bound, in 4 of 6 groups
   CHECK FAIL views_timing_fast: the Liberty view differs from flat timing by -105.6 ps at g_row[0].g_col[3].u_tile/d_out_data[7], over the 5 ps bound, in 4 of 6 groups

Flat timing with the grounded coupling (``make -k check-flat-timing`` on run stc_core-17's sign-off outputs) passes every check at both corners, each spoiled run failing as required, with the same worst figures as in run stc_core-17: setup +11.0 ps and hold +6.8 ps at SS, setup +179.7 ps and hold +0.1 ps at FF, tile-to-tile hold +67.2 ps at SS and +24.3 ps at FF, skew across both levels 34.9 ps at SS and 41.5 ps at FF, neighbouring tile clock pins 2.4 ps. Nets with much coupling inside the tiles do not lie on those paths: at single pins the grounded coupling moved the flat slack by up to 35 ps at SS (``w_in_data[84]`` setup), and 2,606 pin figures moved by more than 1 ps.

The sign-off command's timing checks on run stc_core-17's layouts with the new views (``signoff run signoff/stc_core.toml --only timing -j 2``, output in build/signoff/stc_core-views) pass: parasitics, electrical, slack, corners, clocks and sdc, 8 checks, SIGNOFF PARTIAL since the rest was left out. Setup is +11.0 ps at SS, as before. Hold is +6.8 ps at SS and +9.0 ps at TT, as before, and +0.3 ps at FF, against +4.7 ps through the old views: the worst path is now the one that flat timing reads at +0.1 ps, from ``u_operand_skew.g_row[0].data_stage[14]`` into ``w_in_data[14]`` of tile (0,0):

.. code-block:: text

   figures: period_ns=0.8333 setup_slack_ns=0.010967 hold_slack_ns=0.00034 timed_endpoints=54550 exceptions=6 excepted_endpoints=8 max_delays_ns=0.4
   SIGNOFF PARTIAL stc_core (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The top of run stc_core-17 was closed against the old views, which read the worst band-to-tile hold at FF 5.3 ps better than flat timing (+2.1 against -3.2 ps in the views check, without credit). A top built against the new views repairs hold there with the flow's margin.

Hold at the tiles' inputs
-------------------------

The third ECO round gave the checks at the tiles' clock pins 4 ps of hold uncertainty more than the SDC's 8 ps, for the old views' error. On run stc_core-17's final layout, in the flow's own session with both corners loaded (OpenROAD, ``find_timing_paths`` under 5 ps, the repair's margin, at FF):

.. list-table::
   :header-rows: 1

   * - Views, hold uncertainty at the tile pins
     - Endpoints under 5 ps
     - At tile pins
     - Hold to add
     - Worst
   * - old, 12 ps
     - 16
     - 10
     - 18.1 ps
     - +1.4 ps
   * - new, 12 ps
     - 316
     - 310
     - 879.5 ps
     - -3.7 ps
   * - new, 8 ps
     - 90
     - 84
     - 107.2 ps
     - +0.3 ps

With the new views the extra 4 ps would have the round add about eight times as much hold, while the top's hold buffers already take 7.48% of its cell area against 8%, and the views' remaining error (3.3 ps at FF) lies within the 5 ps margin. The round now keeps the SDC's uncertainty at the tiles (flow/stc_core/eco_last.tcl, commit c85266c). No top has been built with that change.

Not run
-------

- The top was not rebuilt against the new views. Its stages read the views, so the next ``make`` rebuilds the top from its first stage, and its closure, the ECO rounds and the sign-off then work against the new figures. That run has not been made.
- The placed views, which CI's early run of the top reads, are written the same way but were not examined.
- The views check compares at the tile pins with the written ``func`` constraints only. The ``shift`` mode was not compared.
