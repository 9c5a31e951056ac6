M4 spacing at the SRAM pin edges
================================

The whole sign-off run on the routed 24-lane layout ``r24a`` failed drc on one rule that stock
blocks do not break, the end-to-end spacing of M4::

    FAIL  drc          3 of 4 items passed, 2776 s
            fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (250.94, 119.77) in eridanus,
            (250.97, 119.77) in eridanus, (250.97, 58.81) in eridanus and 213 more; stock blocks have none

The 216 entries are 116 distinct markers (a marker near a window edge is found in both
windows). Every one lies on the pin edge of an SRAM, in all four groups: RE delay, candidates,
soft bits and both columns of path memories.

Cause
-----

Each marker is a 24 nm gap between two shapes of the SRAM abstract itself. The signal pins are
24 nm squares at the pin edge of the macro (x from 0 to 0.024 um in the LEF), and the VDD and
VSS bars of the same LEF start at x = 0.048 um and run across the macro. Where a signal pin and
a supply bar share a track, their ends face each other 24 nm apart, against the 40 nm of the
rule. We read the shapes at every marker from the GDS and the DEF:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - macro
     - signal pin
     - supply bar
   * - 23.746 to 23.770, 70.128
     - ``u_re_delay.u_bank1`` (256x64, FN)
     - ``rd_out[60]``
     - VDD, 7.122 to 23.746
   * - 153.620 to 153.644, 49.728
     - ``u_reports.u_cand_0_0`` (256x64, N)
     - ``rd_out[60]``
     - VDD, 153.644 to 170.268
   * - 250.944 to 250.968, 119.760
     - ``u_polar.u_path3`` (128x64, FN)
     - ``addr_in[6]``
     - VDD, 234.320 to 250.944
   * - 269.484 to 269.508, 30.000
     - ``u_polar.u_path4`` (128x64, N)
     - ``rd_out[13]``
     - VDD, 269.508 to 286.132

* The router's wire on each pin is an ordinary signal wire that ends at the pin's centre, so
  with its extension it stops exactly at the pin's inner edge. It adds no edge of its own.
* The power grid puts only via arrays (``VIA45_1_3``) on the supply bars where the M7 straps
  cross them, well inside the macro. The DEF has no M4 special wire at all.
* The flow's GDS draws each SRAM from its LEF, because the kit has no layout for it. Sign-off
  therefore takes the pin shapes as the macro's layout and holds them to the deck.

The LEF alone, streamed by itself and run through the same deck, gives 35 M4.S.2 markers per
256x64 and 34 per 128x64, so the whole die has 657, of which the sampled windows saw
116. Moving power shapes or router wires can't remove them. Stock flows stream the SRAMs as
empty cells. Sign-off then takes each as a black box drawn from its LEF pins, and leaves a
marker that lies inside the extent of the pins to the abstract.

Fix
---

The SRAM cells are written as empty cells, named as their masters, so that the memories' own
layout replaces them at chip assembly. The lines below go into ``flow/stream.py`` after the
DEF is read. They are not in that script yet. The GDS of run ``r24a-sram-cells`` was written
from the same DEF by a copy of the script with these lines added::

    for macro in ("fakeram_256x64", "fakeram7_128x64"):
        if layout.has_cell(macro):
            layout.cell(macro).clear()

No floorplan, grid or routing script changed. The layout was rebuilt from the synthesized
netlist of ``r24a`` with the flow as committed, and its final DEF came out byte for byte the
same as that of ``r24a``. Then only drc and lvs ran::

    PASS  lvs          7 of 7 items passed, 194 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
    PASS  drc          3 of 3 items passed, 919 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 59382 markers lie in 13 rules that stock blocks break too, and are not judged

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``r24a``, SRAMs drawn from the LEF
     - same layout, SRAMs as empty cells
   * - drc
     - fail
     - pass
   * - M4.S.2 markers
     - 216
     - 0
   * - other rules beyond stock
     - 0
     - 0
   * - markers in stock rules
     - 59,757
     - 59,382
   * - M4.S.3 and M4.S.4 (stock)
     - 403 and 23
     - 30 and 21
   * - lvs
     - pass
     - pass
   * - setup WNS, TNS in the flow's final report (ps)
     - +3.3, 0
     - +3.3, 0
   * - hold WNS in the flow's final report (ps)
     - +6.6
     - +6.6
   * - router markers, overflow
     - 0, 0
     - 0, 0

The counts of every other stock rule are unchanged, because the draw of windows follows the
wires and the wires did not move.

Not checked
-----------

* Only drc and lvs ran on this GDS. The other checks were not run again, since the layout is
  the same as that of ``r24a``. Its failures in crossings, ir and record still stand.
* The deck ran on 90 of the 450 windows. The cause sits in every SRAM, and the others were not
  run.
* Markers inside an SRAM's pin extent are no longer judged on any rule. Each of the 375 stock
  markers that went touched an SRAM pin or supply bar. 112 of them also touched the router's
  wire where it ends on a pin, and those rules (M4.S.3, M4.S.4) are stock.
* The spacing of the block's wires against the real memory layout can only be checked once
  that layout is merged.
