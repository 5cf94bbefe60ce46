Scan stitching on the r03 database
==================================

``make scan`` stitched the placed database of run r03 (commit b520c18) into
12 chains, and ``make check-scan`` traced them in the written netlist and
shifted a different 16-bit LFSR sequence through each chain in Icarus at
200 MHz on both clocks (scan_mode and scan_en high). Every chain's sequence
came out, inverted once per flop, after exactly its flop count, and the check
passed. A copy of the netlist with one chain's SI pin cut failed it: that
chain broke after 643 cells, 600 flops sat on no chain, and its pattern
never came out.

``build/flow/reports/scan_chains.txt``:

.. code-block:: text

   chain clocks            flops   wire um   link um
   0     clk_fab,clk_core   1243      3216     162.2
   1     clk_core           1243      3388     145.1
   ...
   10    clk_core           1243      3275     156.3
   11    clk_core           1242      3505     167.5

   lockup latch scan_lockup (DLLx1_ASAP7_75t_R) on chain 0
   scan_en buffer tree, from the flops up: 788, 63, 5 buffers

The 235 clk_fab flops lead chain 0, then the lockup latch, then clk_core
flops. Balance is within 0.1%. No chain ends on a synchronizer's first stage.
Shift-mode timing of the stitched database before the clock tree: worst setup
+2,232 ps, one hold miss of -4 ps from scan_in[10], whose minimum input delay
is zero.

What was not checked: the stage is not yet part of ``make place`` or CI, the
shift simulation has no timing (zero-delay models with a 50 ps delay on flop
outputs), the lockup latch is checked for function with the two clocks in
phase, and the flow's hold repair does not yet see shift paths, because the
functional SDC holds scan_en at 0.
