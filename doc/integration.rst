Integration notes
=================

``stc_core`` is delivered as a routed, hardened block of 394.74 um square with the 16 ``stc_tile`` copies merged into its GDS. It takes operands on the west edge, sends results on the east edge and is controlled over AXI4-Lite on the north edge, on one supply pair and two synchronous clocks. These notes give what chip integration needs beyond the port list of the interface specification. Figures come from run stc_core-21 (runs/stc_core-21-tile-06.rst), the top built against the tile of run stc_tile-06, unless another run is named.

Views
-----

``make handoff`` writes the views of the last routed run into ``build/handoff``. Nothing there is committed. The files are rebuilt from the repository and the results of the flow.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``stc_core/stc_core.gds``
     - the routed top after its ECO, with the tiles' layout merged
   * - ``stc_core/stc_core.v``
     - routed netlist, the tiles as ``stc_tile`` instances
   * - ``stc_core/stc_core.lef``
     - abstract of the top: signal pins on M4 to M6, VDD and VSS on the M9 straps, M1 to M9 blocked over the die
   * - ``stc_core/stc_core.spef``
     - extracted parasitics of the top, tiles excluded
   * - ``stc_core/stc_core_func.sdc``, ``stc_core_shift.sdc``
     - the sign-off constraints of each mode
   * - ``stc_core/stc_core_scan_chains.csv``, ``stc_core_scan_cells.csv``
     - the 169 scan chains, and the flip-flops of each in shift order
   * - ``stc_tile/stc_tile.lef``
     - abstract of the tile, M1 to M6 blocked over the whole tile, VDD and VSS on its M6 straps
   * - ``stc_tile/stc_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views of the tile at SS, TT and FF, each written in separate sessions with only that corner loaded; checks with the tile's derates over clock and data slew, the latest and earliest clock-to-output of each output, and a slew limit of 320 ps on each input
   * - ``stc_tile/stc_tile.gds``, ``.v``, ``.spef``
     - layout, routed netlist and parasitics of the tile, for flat timing
   * - ``stc_tile/stc_tile_func.sdc``, ``stc_tile_shift.sdc``, ``stc_tile_scan_*.csv``
     - constraints and scan chains of the tile, as for the top
   * - ``manifest.txt``
     - size and SHA-256 of each file, what it was made from, the commit, the stage stamps of the flow and any uncommitted change to the inputs of the flow at collection

The layouts, netlists, parasitics and timing views are copies of the flow results. The abstract of the top, the constraints and the scan lists are written from the routed databases by the hand-off scripts. ``make handoff HANDOFF_RUNS="stc_tile-06 stc_core-21"`` also names the runs in the manifest.

The RC rules of the ASAP7 platform define a single process corner, and one extraction serves SS, TT and FF at both levels. The SPEF files are the extraction of the flow, which is the same as what the sign-off run extracted apart from its date line. The hand-off stops if the platform's rules ever hold more than one corner.

Each SDC file holds the constraints that the sign-off configuration reads for its mode (``func`` or ``shift``), read on the routed layout with the clock tree built and the parasitics loaded, and written back by OpenSTA. Its port budgets then name the register whose clock arrival is nearest the mean of its clock, so the file needs neither the sign-off command's helper nor the other constraint files. For the top these are ``u_operand_skew.act_q[580]`` for ``clk`` and ``u_axi_slave.depth[5]`` for ``aclk`` (run stc_core-21). Times are in ps and loads in fF, as in the ASAP7 Liberty files.

The timing views of the tile are written without a driving cell on the clock port, and their clock-to-output and check arcs count from the ``clk`` pin itself. They carry the insertion delay of the tile as clock-tree arcs, 199 ps at SS and 120 ps at FF for a rising edge (run stc_tile-06).

Outline and pins
----------------

The top is 394.74 um square (0.156 mm2) and routes signals on M2 to M7. M8 and M9 carry only the supply straps. The tile is 72.36 um square (run stc_tile-06) and routes on M2 to M6. Offsets below are measured from the south-west corner of the top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Offsets
   * - west
     - ``prune_in_*``, ``scan_in``, ``op_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 1,969
     - M4, M6
     - ``prune_in_*`` 2.0 to 9.0 um, ``op_*`` 44.5 to 392.7 um, the four controls at 197.4 to 197.6 um
   * - east
     - ``prune_out_*``, ``scan_out``, ``res_*``
     - 413
     - M4, M6
     - ``prune_out_*`` 2.0 to 8.1 um, ``res_*`` 27.0 to 343.4 um
   * - north
     - ``aclk``, ``aresetn``, ``s_axi_*``
     - 114
     - M5
     - 191.9 to 202.8 um

The south edge has no pins. ``scan_in`` and ``scan_out`` are spread along their edges (9.1 to 392.9 um and 8.2 to 392.7 um). Bits 0 to 127 face the edge of their tile row, and the chains of the top take the rest of each edge. ``clk`` enters at the middle of the west edge and ``aclk`` near the middle of the north edge.

Supplies
--------

VDD and VSS are the only supplies, at 0.7 V nominal. The supply pins of the top are its M9 straps, over the whole die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch on each net
   * - M9
     - north to south, the VDD and VSS pins
     - 1.6 um
     - 8 um
   * - M8
     - east to west
     - 1.6 um
     - 8 um
   * - M7
     - joined to the M6 straps of the tiles at least every 10.8 um
     - 0.544 um
     - 10.8 um

The static drop budget is 3% of the supply on each net, from the bumps down to the cells: 1% inside the tile and 2% in the top. Sign-off fed the top at bumps of 16 um, 40 um apart on each net, with VSS offset from VDD by half a pitch, each bump feeding the M9 straps under it. Denser bumps only lower the drop. Sparser bumps must be checked again against the top's 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
   * - tile
     - 1%
     - 0.19%
     - 0.22%
   * - top
     - 2%
     - 0.73%
     - 1.36%
   * - both, as added by ``make check-ir-sum``
     - 3%
     - 0.92%
     - 1.58% (11.1 mV)

The drop was computed with ideal supplies at the bump sites. Any drop above them (package, redistribution layer, bumps) belongs to the budget of the chip. The core leaves 2.08% of the supply unused on VDD and 1.42% on VSS within its 3%.

Power at the workload (the bench's ``test=workload``, mode ``func``, TT corner) is 201.2 mW, of which the 16 tiles draw 153.8 mW. Glitch power is not included, since the activity comes from a simulation without cell delays.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - west edge
     - 833.3 ps (1.2 GHz)
     - 10 ns
   * - ``aclk``
     - north edge
     - 1,666.6 ps (600 MHz)
     - 10 ns

``aclk`` must be made outside the core by dividing the source of ``clk`` by two, with its rising edges on every second rising edge of ``clk``. The two are timed as synchronous clocks, and transfers between them are single-cycle paths without a synchronizer. The chip must hold the ``clk`` and ``aclk`` pins within 20 ps of each other. The constraints add these 20 ps to the uncertainty of every path between the two clocks (45 ps for setup, 28 ps for hold, against 25 ps and 8 ps within a clock).

The port budgets count from the mean clock arrival at the registers of the top, not from the pins. The chip registers that talk to the core must therefore be clocked at the same time as those of the core, with the insertion delay below added to the pin.

.. list-table::
   :header-rows: 1

   * - Mean arrival after the pin
     - SS
     - TT
     - FF
   * - ``clk`` registers
     - 555.0 ps
     - 419.9 ps
     - 342.1 ps
   * - ``aclk`` registers
     - 571.3 ps
     - 421.1 ps
     - 331.3 ps

These are the sign-off figures, taken over the registers on port paths; the ``clk`` port registers lie within 25.8 ps of their mean at SS (the port skew). The ``aclk`` port registers come 16.3 ps after the ``clk`` ones at SS and 10.8 ps before them at FF.

Port budgets
------------

Each budget is the time that the chip may use outside the core, counted from the mean arrival above. An input may change at the pin up to its budget after the clock edge, and an output must be taken by the chip register no sooner than its budget before the next edge. The minimum delay outside is 0 ps on every port. Every input is taken to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
   * - ``op_valid``, ``op_weight``, ``op_act``, ``op_ready``
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``prune_in_*``
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``res_*``, ``prune_out_*``
     - ``clk``
     - 375 ps
     - 375 ps
   * - ``s_axi_*``
     - ``aclk``
     - 830 ps
     - 830 ps
   * - ``scan_in[167:0]``, ``scan_out[167:0]``
     - ``clk``
     - 330 ps
     - 5,000 ps
   * - ``scan_in[168]``, ``scan_out[168]``
     - ``aclk``
     - 330 ps
     - 5,000 ps
   * - ``test_mode``
     - ``clk``
     - held at 0
     - 5,000 ps
   * - ``scan_en``
     -
     - held at 0
     - held at 1

Each output of the top is driven from a register, and each input passes at most a couple of gates before one.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are active low and asynchronous at the pins, and they may be asserted and released in any cycle. Each ends on the first stage of a two-flop synchronizer, and the constraints hold the wire from the pin to that stage to 400 ps without a clock relation. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length at the pin
     - Takes effect
     - Released
   * - ``rst_n``
     - 16 ``clk`` cycles
     - within 6 ``clk`` cycles of the falling edge
     - within 6 ``clk`` cycles of the rising edge
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - within 4 ``aclk`` cycles of the falling edge
     - within 4 ``aclk`` cycles of the rising edge

What each reset clears is given in the interface specification, section Resets.

Result stream
-------------

The result stream has no ready signal. The receiver grants buffer space with ``res_credit``, one credit in each cycle in which it is high, and the core never sends a beat without a credit:

- After ``rst_n`` the core holds no credit. The receiver grants its credits once ``res_link_up`` is high, and treats any credit granted while it was low as void.
- The core reserves 16 credits when it takes the last operand beat of a block and sends the 16 result beats of that block against them.
- The core counts at most 255 free credits, so the receiver must never have more than 255 credits granted and not yet used.
- The first result beat of a block leaves at most 40 cycles after its last operand beat.

At K = 256 the operands of a block take 16 cycles. Full rate then needs a buffer that covers the latency, the 16 beats and the credit return of the receiver. A buffer of 64 entries that returns a credit within 4 cycles of receiving a beat sustains one beat per cycle. A smaller buffer, of at least 16 entries, or a slower return lowers the rate but never loses data.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - In function
     - In shift
     - In capture
   * - ``scan_en``
     - 1
     - 0
     - 1
     - 0
   * - ``test_mode``
     - 1
     - 0
     - 1
     - 1
   * - ``scan_in``
     - 169
     -
     - chain inputs
     -
   * - ``scan_out``
     - 169
     -
     - chain outputs
     -

Scan shifts at 100 MHz on both clocks. ``test_mode`` forces the clock gates of the tiles open and must be held at 1 throughout test. All 35,879 flip-flops of both levels are on chains, and chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Clock
     - Length
   * - 0 to 127
     - chain 32r + n runs through chain n of the four tiles of tile row r, west to east
     - ``clk``
     - 204 or 208 (at most 248)
   * - 128 to 167
     - the ``clk`` flip-flops of the top
     - ``clk``
     - 234 or 235 (at most 250)
   * - 168
     - the ``aclk`` flip-flops of the top
     - ``aclk``
     - 107 (at most 250)

The ASAP7 scan flip-flops have only an inverted output, and each stage inverts its data. ``stc_core_scan_chains.csv`` gives for each chain its ports, clock, length and whether ``scan_out`` shows the inverse of what entered at ``scan_in``. ``stc_core_scan_cells.csv`` lists each chain's flip-flops from ``scan_in`` on, with whether each holds the inverse of the bit that entered. Both are traced on the routed netlists as ``make check-scan-core`` traces them, and that check shifts a pattern through every chain in simulation. The chain lengths (107 to 235 in run stc_core-21) and the cell order change with every placement.

Checks of the views
-------------------

Two checks compare the hand-off views with the layouts. Each also runs once on a spoiled input, where it must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What is compared
     - Spoiled input
   * - ``make check-views-lef``
     - the floorplan check of the routed tile, then each signal pin of the abstract against the routed tile (layer, shape, direction), each pin's edge, the order along each edge, the VDD and VSS pins against the tile's M6 straps, the obstructions (M1 to M6 over the whole tile, nothing above), and each exit pin against the entry pin of the neighbouring tile across the channel in the routed top
     - ``w_out_data[0]`` moved 1 um north in a copy of the abstract
   * - ``make check-views-timing``
     - the setup and hold slack at each pin of each tile (the clock, test controls and supplies aside), in the top timed with the Liberty view of the tile and in flat timing of both netlists and their parasitics, at SS and FF, with the same written ``func`` constraints
     - the clock-to-output of ``d_out_data[7]`` made 100 ps later in a copy of the view

The timing check allows 5 ps between the two, because the routed ECO repairs hold against the Liberty views with 5 ps of margin. A view that errs by more can hide a hold miss from the sign-off of the top. Both views are timed without reconvergence credit: OpenSTA's slack at a pin inside a path, which the flat view reads, can carry the credit of another path (291.4 ps of hold at the load of ``w_in_last`` in tile (0,0), whose worst path has 236.9 ps), and the credit of a path across a tile pin comes from the top's tree alone, so it is the same in both. The flat session reads both levels' parasitics with each coupling capacitance grounded at its own net (``scripts/ground_spef.py``), since OpenSTA counts only part of the coupling of a SPEF read with ``-path``; ``make check-flat-timing`` reads them the same way.

On run stc_core-21 the abstract passes: its signal pins, power pins and obstructions match the routed tile of run stc_tile-06, and all 6,036 exit pins of the 24 neighbouring pairs face their entry pins across the 9.72 um channels.

On run stc_core-21, whose top was built against the views of run stc_tile-06, the timing check passes at both corners over 28,450 pin slacks: the largest difference is 2.8 ps at SS (setup at ``a_in_data[86]`` of tile (0,0)) and 1.9 ps at FF (setup at ``d_out_data[49]`` of tile (2,3)), and the worst slack of each group differs by at most 1.2 ps. With the views that ``write_timing_model`` gave alone, the same check read 69.6 ps at SS and 38.1 ps at FF on the release-1.1 layouts (``a_in_data[94]`` of tile (0,3), setup, and ``w_out_data[108]`` of tile (3,1), hold). The causes, each found on a named pin, and what the flow does about them:

- ``write_timing_model`` ignores ``set_timing_derate``, so its checks lost the 5% derates on the tile's own clock tree and paths, about 18 ps at SS and 10 ps at FF, optimistic for setup and hold. The checks are now timed on the tile with its derates.
- Its checks were single figures at 0 ps of data slew and an ideal clock edge. They are now tables over the clock pin's slew (5 to 120 ps) and the data pin's slew (5 to 400 ps). At ``a_in_data[94]`` the hold check at SS falls from 129.8 ps at 5 ps of slew to 88.8 ps at 200 ps.
- Each output had one clock-to-output arc, the latest, which the top also used for hold. Each output now has two, under the values ``latest`` and ``earliest`` of a mode ``clock_to_output`` that the view defines, since Liberty readers keep only the first of two arcs with the same pins, type and condition. Keep every mode enabled (the default), so that the timer takes the latest for setup and the earliest for hold.
- Its output slews left out the tile's wire from the output buffer to the pin, and the pin carried that wire's capacitance, which a timer adds to the load outside (12.8 fF at ``w_out_data[84]``). The arcs' delay and slew now come from the tile timed with each load at the pin, and each output pin's capacitance is 0.

The views are written from the routed tile by ``make stc_tile-final-views``: ``flow/stc_tile/views.tcl`` (``write_timing_model``, which still gives the pins, their capacitance and the clock-tree arcs), ``flow/stc_tile/view_tables.tcl`` (a session for the inputs and one for each load) and ``flow/stc_tile/view_tables.py``.

The check compares the ``func`` mode only. Timing across the tile boundary is also judged flat by ``make check-flat-timing``. The paths of the chip to and from the core end at band registers, except those of ``scan_in[127:0]`` and ``scan_out[127:0]``, which reach the tiles directly but have 5 ns budgets in shift.

Netlist simulation
------------------

The sign-off command's gate-level simulation runs every run of the bench on each level's routed netlist, from three random starts and from all ones, with cells taken from Liberty and no delays. At the top it simulates the routed top netlist with the tiles as their RTL, and at the tile the routed tile netlist in all 16 places inside the top's RTL. The sustained workload (``test=workload``) gave ``FIGURE dense_macs_per_cycle 1024`` in all four starts at both levels, in the sign-off runs of stc_tile-04 and of stc_core-04 after its ECO, and again in both sign-off runs of the release run (runs/release-1.0.rst: gatesim/final/run.test=workload.*.log of each level, 1024 in all eight). That is the stated 1,024 dense MACs per cycle, and 1.23 dense TMAC/s once the clock meets 1.2 GHz. No run has simulated both routed netlists together.

Open items and what was not checked
-----------------------------------

Run stc_core-21 (runs/stc_core-21-tile-06.rst) built the top against the tile of run stc_tile-06 at commit d2e7b5e, in a working build and not from a clean clone. Both levels pass the sign-off command, and every own check and both view checks pass on its layouts. The top's first sign-off run failed only the record of its wire length (3.0% shorter than the figure recorded from the earlier layout); the run that wrote the new record passed every check. No clean-checkout build of this commit has been made; the last one is the release-1.3 run (commit 508048c, runs/release-1.3.rst), built with the earlier tile, whose top failed the sign-off command on one data slew pin, two register clock pins and the record of its cell area. No item is on the pending list of the sign-off configuration.

The flow goes on after an ECO round whose detailed route ends with violations. In run stc_core-21 the third round's route ended with 132 after a retry, and the fourth round's route cleared them; only the sign-off command's routing and DRC checks stand between such a layout and a release.

Parts of the layout were not checked, each for the reason given:

- DRC ran only on the windows that the sign-off command draws, 36 of 64 in the tile and 320 of 1,600 in the top. The command checks a sample, and no run with another seed has been made. The rest of each layout was not checked by DRC. Markers in rules that the cells of the kit also break (29,407 in the tile, 354,177 in the top in run stc_core-21) are not judged.
- ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the cell pins and extracted no device, and the run of the top traced the tiles to their pins without looking inside.
- ASAP7 has no antenna rules, and antennas were not checked.
- Equivalence compared the netlists with ``scan_en`` and ``test_mode`` at 0 only, and not the ``scan_out`` ports. Scan is covered by the shift simulation of ``make check-scan-core`` instead.
- The static drop was computed with ideal supplies at the bump sites, and no dynamic drop was computed.
- The sign-off of the top times the tiles through their Liberty views. The views agree with flat timing to 2.8 ps at SS and 1.9 ps at FF at the tile pins on the layouts of run stc_core-21, in the ``func`` mode; ``shift`` was not compared.
