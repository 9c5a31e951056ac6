Clock trees of the final layout
===============================

``make clock-report`` walks each clock from its port through buffers, inverters and clock
gates to every clock pin, and reports insertion delay, skew, buffer levels and the worst slew
for each kind of sink. It runs one corner a session on the extracted final layout in mode
func, with the SDC's late derates. The figures below come from the layout of run
``signoff-clean-3`` (commit 8a04c15, built from a clean clone).
Port registers are the first registers behind each data input and the last ones ahead of each
data output, found through combinational cells, so the set is wider than the registers that
the port budgets count.

``clk`` at TT (ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
     - skew
     - levels
     - worst slew
   * - all
     - 22,539
     - 205.1
     - 215.4
     - 231.8
     - 26.7
     - 6 to 9
     - 38.0
   * - free flops
     - 2,843
     - 205.1
     - 213.6
     - 224.7
     - 19.6
     - 6 to 7
     - 34.8
   * - flops behind clock gates
     - 19,677
     - 205.1
     - 215.6
     - 223.6
     - 18.5
     - 6 to 9
     - 37.3
   * - SRAMs
     - 19
     - 211.5
     - 217.6
     - 231.8
     - 20.3
     - 6 to 7
     - 38.0
   * - port registers
     - 323
     - 211.4
     - 218.1
     - 224.7
     - 13.3
     - 6 to 9
     - 34.3

- The gated and free branches meet within 2 ps of mean arrival, so the gate levels are
  balanced against the free flops.
- The SRAMs sit at the late end. Their clock pins are hung on the nearest leaf of the register
  tree after the tree is built, each through one more buffer, which puts them about 2 ps
  later on average and up to 7 ps after the latest flop. Sign-off timing includes these
  arrivals.
- The port registers lie at most 9.3 ps from the mean arrival of all sinks at TT, 11.4 ps at
  SS and 11.2 ps at FF, inside the specification's 30 ps. The sign-off command measures its
  own figure on the registers of the port paths (12.8 ps in the same run).
- The worst clock-pin slew is 38.0 ps at TT against the limit of 60 ps.
- ``ring_clk`` drives 113 flops through three levels, with 1.2 ps of skew and 74.7 ps of mean
  insertion delay at TT.
