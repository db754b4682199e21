Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below came with a failing case. The plan was changed as the fix column says, and no requirement was eased. A second review of the plan added D1 to D3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A[5][3] is NaN and every row's group-1 indices are {0, 2}. No product sees the NaN, so column 3 came out finite, while the dense product W[i][5] x A[5][3] = 0 x NaN is NaN.
     - medium
     - Each tile detects NaN on all 16 activations of each column at its entry registers and flags both outputs of that column. The interface states the rule for weights and activations.
     - bench run ``test=extremes`` (this case, and the case ``nan``: each weight entry and each activation position of a tile as the one NaN of its row or column, beside a row and a column with none), run ``test=depth`` (a NaN in the last beat of a K = 4,096 block)
   * - R2
     - At K = 256 a counter on ``aclk`` sees 8 of 16 accept strobes, a one-cycle done pulse is lost, and a START held for one ``aclk`` cycle is seen on two ``clk`` edges and acts twice.
     - medium
     - Counters and sticky status live in the ``clk`` domain and are read as levels. Commands cross as a toggle that ``clk`` edge-detects.
     - bench run ``test=registers`` (every counter against beats sent, each START and CLEAR_COUNTERS acting once)
   * - R3
     - The receiver holds 48 of 64 beats, ``rst_n`` alone reloads the credit count to 64, and the core sends 64 more beats into 16 free entries.
     - medium
     - The credit count is zero after ``rst_n``. ``res_link_up`` is low in reset, the receiver voids its granted credits while it is low and grants one per free entry after it rises.
     - bench run ``test=reset_core`` (``rst_n`` in every cycle of a drain, with a receiver that fails on overflow or a lost beat)
   * - R4
     - ``rst_n`` alone: an AXI write that starts a job completes OKAY while the sequencer is in reset, and the start is lost. ``aresetn`` alone at beat 100 of a K = 4,096 block: K returns to 256 and the last tag comes at beat 271.
     - medium
     - AXI readies and ``op_ready`` are low while either reset is in effect. The sequencer copies K and the block count at job start.
     - bench runs ``test=reset_core`` and ``test=reset_axi`` (each reset alone in each cycle of a CONTROL write and in mid-block, then an access in the first cycle after it ends)
   * - R5
     - With ``scan_en`` at 1 the clock gates' test enable is held at 1, OpenSTA passes no edge through them, and about 460 gated flip-flops per tile go untimed in the flow.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only the sign-off modes hold them by case analysis.
     - shift-mode hold at the tile's first global route, and the sign-off ``shift`` mode
   * - R6
     - At 3.9 W/mm2 over the array the top drops about 3.2% with bumps 50 um apart. Via stacks 50 um apart on a 0.288 um M6 strap drop about 2% between stacks, which neither level's check sees when the tile is fed along whole straps.
     - medium
     - Via stacks at most 20 um apart on every M6 strap of a tile, used as the tile's power sources in its own sign-off. Bumps at most 40 um apart per rail. The split is checked against the workload's power.
     - sign-off ``ir`` at both levels with those sources, and the sum of both levels' drops
   * - R7
     - 3,400 um2 of cells over 0.54 gives an 80 um tile, but the tree, repair and taps add 8 to 24%, so the routed utilization would be 58 to 67%.
     - medium
     - The tile side came from the synthesized area times the growth to routing (1.15 at first, 1.107 as measured in run stc_tile-03) over 0.54. It is now a fixed core of 260 rows, and the 54% is measured on the final layout.
     - the floorplan script, the floorplan check in CI, and utilization measured on the routed tile
   * - R8
     - The plan's own flip-flops come to about 7,500 and the pruning unit to about 18,000 cells. A stage cut of 90 sums x 21 bits plus 128 carried bits is 2,018 bits against about 910 M4 and M6 tracks in a 25 um band.
     - medium
     - Top estimate about 30,000 cells, set by the first synthesis. The pruning unit is a folded tournament whose cuts carry at most about 600 bits, or the south band grows to 45 um.
     - first synthesis count of the top, and the pruning unit's global-route congestion map
   * - R9
     - At FF a tile-to-tile hop has about 10 ps of hold margin at zero skew. With 60 ps between neighbouring tile clock pins, 6,240 boundary bits need about 3 buffers each, several times the top's 8% hold-buffer budget.
     - medium
     - Neighbouring tile clock pins agree within 15 ps at FF. Entry registers sit at the entry edge, so each hop carries a tile's width of wire, and any hold delay still needed is added inside the tile on its inputs.
     - flat timing at FF across both levels, and the hold-buffer share at each level
   * - D1
     - The ``shift`` sign-off mode held ``scan_en`` and ``test_mode`` at 1, so every clock gate's test enable was 1 and OpenSTA passed no clock to the accumulators, shadows and drain registers, about 7,300 flip-flops in 16 tiles. ``func`` holds ``scan_en`` at 0, which disables their scan inputs, so no mode timed shift into or out of them.
     - high
     - The clock gates' test enable is driven by ``test_mode`` alone. The ``shift`` mode holds only ``scan_en`` at 1 and leaves ``test_mode`` free, so every gated flip-flop keeps its clock.
     - sign-off ``shift`` mode at both levels (every gated flip-flop clocked)
   * - D2
     - After one START both the ``aclk`` toggle and its ``clk`` history are 1. ``rst_n`` alone returned the history to 0 and the edge detector started a job with the old K when reset ended. ``aresetn`` alone returned the toggle to 0 and the running ``clk`` domain took that as a start.
     - high
     - While either internal reset is in effect the history follows the toggle and the command pulse is suppressed, until both domains are out of reset.
     - bench runs ``test=reset_core`` and ``test=reset_axi`` (each reset alone after odd and even command counts)
   * - D3
     - The plan gave no skew allowance between the ``clk`` and ``aclk`` pins. With ``aclk`` 40 ps late, a ``clk``-launched status bit signed off at zero hold slack fails by 32 ps at the ``aclk`` register.
     - medium
     - The interface allows at most 20 ps between the two pins, and the constraints add 20 ps to setup and hold uncertainty between the clocks in both directions, in the flow and at sign-off.
     - the constraints of both modes, and sign-off ``timing`` at the top

Results
-------

What the runs so far show for the findings that needed a layout:

- R5: the tile's sign-off ``shift`` mode times every gated flip-flop, with hold at +11.1 ps (SS) and +7.7 ps (FF) (run stc_tile-06). The top's sign-off ``shift`` mode times every flip-flop too, with setup +352.3 ps at SS and hold +10.9 ps at SS and +5.0 ps at FF (run stc_core-21).
- R6: the tile drops 0.22% (VSS, 1.56 mV) fed at 52 points on each net, every 20 um along its M6 straps (run stc_tile-06). The top, fed at 16 um bumps 40 um apart on each net, drops 1.36% (VSS, 9.5 mV), and ``make check-ir-sum`` adds both levels to 0.92% on VDD and 1.58% on VSS, under the 3% per rail (run stc_core-21).
- R7: the first routed tile reached only 52.2%, because it grew 10.7% from synthesis and not 15%. With the measured growth the routed tile stood at 54.3% (run stc_tile-04). With its drain gate the tile synthesized 2.2% larger, and on the fixed core of 260 rows it stands at 54.9% (run stc_tile-06), checked by ``make check-floorplan-tile-routed``.
- R8: global routing of the top has no overflow in any layer (10.81% of the resources used, run stc_core-21), and the south band kept its 25.9 um. Detailed routing converged once the core grid kept 1 um from the tiles' edges.
- R9: hold buffers are 1.72% of the routed tile's cell area (run stc_tile-06) and 7.66% of the top's after its fourth ECO round (run stc_core-21), both under 8%. Each tile pin has a final clock driver of its own in the H-tree (since run stc_core-08); flat timing at FF puts neighbouring tile pins at most 2.9 ps apart against 15 ps, tile-to-tile hold at +36.8 ps and the skew across both levels at 50.8 ps (56.0 ps at SS) against 100 ps (run stc_core-21). In run stc_core-04, before that tree, tile (1,2)'s pin came 55.0 ps after tile (1,1)'s.

Mutants that no test can kill
-----------------------------

Four control mutants are equivalent at the ports within the interface's reset rules. Three of them survive the bench and leave one tile without reset:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Tile
   * - ``u_clk_reset.rst_n_copies[1]`` stuck at 1
     - (0,1)
   * - ``u_clk_reset.rst_n_copies[7]`` stuck at 1
     - (1,3)
   * - ``g_row[2].g_col[0].u_tile.rst_n_q`` stuck at 1
     - (2,0)

A tile's reset clears only its control registers, and each of them is loaded in every cycle from the one before it:

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded from
   * - ``w_valid_q``, ``w_first_q``, ``w_last_q``
     - the west neighbour, or the weight skew registers in column 0
   * - ``product_valid_q``
     - ``w_valid_q``
   * - ``tree_valid_q``
     - ``product_valid_q``
   * - ``load_q``
     - ``tree_valid_q`` and ``tree_last_q``
   * - drain lane ``pending`` and ``pointer``
     - ``load_q``, then one own word per cycle until the fourth
   * - drain lane ``d_out_valid``
     - ``d_in_valid`` and ``pending``

Once its neighbours are in reset, a tile whose own reset is stuck empties within 11 cycles, inside the 16-cycle minimum of ``rst_n``. What it sends meanwhile goes east, into a tile or the result stage that is still in reset. The accumulators and shadows have no reset at all. An accumulator is cleared by the next block's first beat, and a shadow is sent only after a load that a valid last beat caused. The reset runs ``test=reset_random`` and ``test=reset_alone`` start with every flip-flop random and apply the resets at exactly their minimum lengths, and these three mutants survive them too.

The fourth, at the tile level, is the drain lane's reset of its word pointer. The pending and valid registers are still reset and every load clears the pointer, so a stale pointer only changes ``d_out_data`` while ``d_out_valid`` is low. In the function runs at commit 6bd9b62 the sign-off command set this mutant aside by rule, as one that changes only unused reads, and drew another in its place.
