Area of the polar decoder and the correlator lanes
==================================================

The block synthesizes to about 96,600 cells at 24 lanes, the smallest lane count in range,
against a plan of 86,000 placed cells. The two units furthest above their budgets are the
polar decoder (about 22,600 cells against 16,000) and the correlator lanes (about 1,040 cells
each against 800). We broke both down to decide whether an RTL change could close the gap.

The figures come from the synthesized netlist of commit 8a97aae and from syntheses of single
units and variants in a scratch folder (same libraries and options, a scratch SDC, 4 threads).
None of the variants was simulated or laid out. In the flat netlist only the flops keep their
hierarchical names, so logic cells were given to the registers they feed, split equally where
they feed several groups. Run-to-run noise of a whole-decoder synthesis is about 170 cells.

Polar decoder
-------------

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - flops
     - main consumers
   * - eight list paths
     - 12,830
     - 173 each
     - write data (crossbar, four word lanes, write mux) 737 a path, leaf level 276
   * - code construction
     - 3,614
     - 205
     - sequence table 1,286, rank table 1,149
   * - decoder top level
     - 3,038
     - 1,231
     - memory word registers 875 (512 flops), result payload mux 886, channel word 521
   * - sequencer
     - 1,878
     - 320
     - state machine and operation outputs
   * - list sorter
     - 985
     - 217
     - entry keys 639

Flops and the inverters that the kit's QN-only flops need make up about 36% of the unit.
Most of the rest is structure the plan asks for: a register beside every SRAM port, the 8:1
crossbar of 64-bit words that lazy path copying needs in each path (2,547 cells in all), and
the two reliability tables, for which no SRAM word is free at N = 1024.

Changes that keep the function and the timing:

.. list-table::
   :header-rows: 1

   * - change
     - cells saved
     - cost
   * - result payload through path 0's crossbar instead of its own 8:1 mux
     - 170 to 210
     - up to one cycle a codeword
   * - leaf LLR made by word lane 2, the separate leaf lane removed
     - about 400
     - stall logic in the sequencer, 1 to 2% of decode time
   * - two word lanes a path instead of four
     - about 1,100
     - 25 to 30% more decode time at N = 1024, an architecture change

Correlator lanes
----------------

Each lane holds its accumulators (533 cells, four 22-bit add-subtract loops), its output drain
registers (180) and its input registers (128). The rotator, repeaters and phase generator add
about 190 cells a lane. Removing the lane's input registers would save about 140 cells a lane,
and sharing pre-swapped input registers across a row about 70, but both change the plan's
two-stage broadcast and the scripted bit-sliced placement.

Decision
--------

The changes that keep the architecture save about 600 cells, 0.6% of the block, for new
sequencer hazards in a frozen unit. We left the RTL as it is. Closing the gap to the plan
would need the architecture changes above, each with a review, so the size stays listed as
an open item with these figures.
