Integration notes
=================

Eridanus-UCI is delivered as one hard block, ``eridanus``, placed four times on the chip
(one per monitored carrier). These notes say what the chip level must provide and what it
gets. Ports and their behaviour are in :doc:`interface`. Sizes quoted here are those of the
release build recorded in ``runs/``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file after ``make views``
     - notes
   * - layout
     - ``build/eridanus/views/eridanus.gds``
     - standard cells merged; the SRAMs are empty cells of their own names, filled by the
       memories' layout at chip assembly
   * - abstract
     - ``build/eridanus/views/eridanus.lef``
     - pins on M4 to M7, supply pins on M9, obstructions on M1 to M9
   * - netlist
     - ``build/eridanus/views/6_final.v``
     - routed netlist with scan chains, no supply pins
   * - parasitics
     - ``build/eridanus/views/6_final.spef``
     - extracted from the routed layout
   * - constraints
     - ``build/eridanus/views/eridanus_{func,shift}.sdc``
     - one file per mode, written by the timer from ``constraints/func.sdc`` and
       ``constraints/shift.sdc`` on the final layout, with the on-chip variation derates
       added. The port budgets count from the register nearest the mean clock arrival,
       which the files name, so they need no other file.
   * - timing models
     - ``build/eridanus/views/eridanus_{ss,tt,ff}.lib``
     - one Liberty per corner, each written in a session with only that corner loaded,
       from an SDC without the driving-cell lines

Clocks and resets
-----------------

* ``clk`` runs at 1474.56 MHz in operation and 100 MHz in scan shift. It enters at the
  middle of the north edge. The block's tree is balanced to its own registers, and the port
  budgets count from the mean arrival at the port registers, so the chip level balances
  to that mean arrival as read from the timing model.
* ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``, and enters at the middle of the
  south edge.
* ``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside the block. Both
  must be held low together for at least 8 cycles of each clock at power-up.

Power
-----

* The block's supply pins are the VDD and VSS straps on M9. The chip level joins them from
  above, and the block has no ring of its own.
* The block's static drop was judged with feed points at most 40 um apart on each rail.
  The bumps or the chip's upper mesh must feed each rail at that pitch or finer, or the
  drop grows beyond the share left to the block.
* The drop limit of 3% of the supply covers the block alone. The chip level's own drop in
  its upper mesh and bumps comes on top and must be budgeted there.

Test
----

* 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the ``clk`` flops,
  chain 15 the ``ring_clk`` flops. ASAP7's scan flop has only an inverted output, so a
  chain inverts once per flop. Chain lengths and inversion parities are written by the
  flow into ``build/eridanus/reports/scan_chains.txt``.
* ``scan_en`` is high only in scan shift, where every clock gate is held open.

Placement on the chip
---------------------

* The RE input and LLR input pins are on the west edge; the forward and report pins on the
  east edge, with each forward pin at the height of its RE input pin. Abutting a front end on
  the west and a demodulator on the east keeps the port wires short.
* The register ring pins are on the south edge and are daisy-chained between the four
  instances; each instance answers frames with hop count 0 and forwards the rest.
