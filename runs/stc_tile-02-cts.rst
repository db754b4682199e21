stc_tile-02: clock tree and repair on the built tree
=====================================================

The first clock tree of ``stc_tile``, built from the placement of run 01 (which the same flow reproduced at +3.1 ps) with ``make stc_tile-cts`` at commit 16fe8d8, 8 threads. The tree builder was given BUFx4, BUFx8 and BUFx12 in LVT and a clock wire RC of M5 (19 ohm/um, against the platform's 51). Timing repair was held back until the SDC had been read again with the tree built, so that the port budgets count from the registers' mean arrival at each corner. Repair then ran at SS and FF with 5 ps of setup and 10 ps of hold margin.

Cause and fix
-------------

The tree has a register branch and a branch through the five clock gates (four accumulators and the drain shadows). The builder balanced them to within 27 ps at SS, so that the 510 registers on port paths stay inside the 30 ps window around the mean:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 1387
   [INFO CTS-0100]  Leaf buffers 159
   [INFO CTS-0102]  Path depth 3 - 4
   corner  registers   mean    min    max  port_regs  port_min  port_max
   slow         1650  227.5  218.6  245.3        510      -8.8     +17.5
   fast         1650  124.4  119.0  135.6        510      -5.1     +10.9

Hold repair inserted 614 buffers (1.7% of the cell area). Most sit on the inputs, whose 25 ps minimum delay counts from the mean arrival, so the hold delay stays inside the tile as the top expects.

Two other trees were tried on the same placement and dropped:

- Sink clusters of 24 within 20 um gave fewer, larger leaves and 6.5 ps more insertion delay, with the same slack.
- A BUFx12 at the clock pin, inserted before the tree, left the 1,242 ungated registers without a tree, because the builder stops at a net whose only sink is a buffer. Setup fell to -789 ps and the run was stopped. Such a buffer would have to go in after the tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS (ps)
     - Port registers from the mean (ps)
     - WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - stock clustering (kept)
     - 227.5
     - -8.8 to +17.5
     - +5.3
     - +10.0
     - 614
   * - clusters of 24 within 20 um
     - 234.0
     - -14.4 to +6.6
     - +6.3
     - +9.9
     - 610
   * - BUFx12 at the pin before the tree
     - no tree below the buffer
     - -
     - -789
     - -
     - -

Not checked here
----------------

These figures come from placement parasitics. The insertion delay of about 230 ps is five buffer stages of 35 to 40 ps each at SS, plus the BUFx2 that the SDC puts on the clock port. A shorter tree was not pursued.
