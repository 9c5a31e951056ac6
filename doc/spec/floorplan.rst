Floorplan, power, clocking and scan
-----------------------------------

The block is one rectangle, twice as wide east to west as it is tall. The data flow runs
from west to east: RE and LLR inputs on the west edge, the RE delay memories, the rotator
bank and the four correlator rows, the detector column, the correlation buffer, the soft
bits, the polar path memories around the polar core, and the forward and report outputs on
the east edge. The register ring sits on the south edge, and the clock, reset and scan pins
on the north edge. Signals use M1 to M7, and the supply mesh uses M8 and M9.

Outline
~~~~~~~

The outline follows from the synthesized netlist at a starting utilization of 62%. Flops
are counted at the area of their scan twin (``SDFHx1`` to ``SDFHx3``), because the scan swap
comes right after the floorplan. Tap cells are counted at both ends of every row and every
25 um along it. The core height is rounded to whole rows (0.27 um) and the width to whole
sites (0.054 um). The die adds a margin of four rows (1.08 um) on every side for the pins.

.. list-table:: Outline from the netlist of ``LANES = 48``
   :header-rows: 1

   * - item
     - value
   * - standard cells, flops as scan flops
     - 21,090 um2
   * - macros, 11 x 702.24 + 8 x 361.15
     - 10,614 um2
   * - tap cells
     - 258 um2
   * - core area at 62%
     - 51,551 um2
   * - core, width x height
     - 321.30 x 160.65 um (595 rows)
   * - die
     - 323.46 x 162.81 um

The netlist at ``LANES = 48`` had about 123,000 cells, well above the 86,000 of the plan, so
the outline shrank once the lane count was set. It was fixed at RTL freeze from the netlist
of ``LANES = 24`` at 62.14%: core 294.84 x 147.42 um, die 297.00 x 149.58 um. The flow keeps
that outline for every later netlist (``flow/floorplan.tcl``) and writes the utilization to
``floorplan_outline.txt`` in its reports. A grown netlist raises the utilization (68.3% at the
floorplan with the exact detector energies).

Regions and macros
~~~~~~~~~~~~~~~~~~

Every macro group is centred in the core's height. Its macros are found by unit and master
name, so the script follows the RTL's instance names. The fakeram pins all lie on one edge
on M4: orientation R0 (``N`` in DEF) faces west, and MY (``FN``) faces east. MX would put the
pins off the M4 tracks and is never used.

.. list-table::
   :header-rows: 1

   * - region
     - macros
     - place across the core
     - arrangement
   * - A, RE delay
     - 3 x 256x64 of ``u_re_delay``
     - west side 6 um from the west core edge
     - stacked, pins east (MY) towards the rotator bank
   * - B, correlation buffer
     - 4 x 256x64 of ``u_reports``
     - centre at 57.4% of the core width
     - two columns back to back, west column R0, east column MY
   * - C, soft bits
     - 4 x 256x64 of ``u_soft_path``
     - 71.6%
     - two columns back to back, west column R0, east column MY
   * - D, path memories
     - 8 x 128x64 of ``u_polar``
     - 87.9%
     - two columns of four facing an 18.5 um polar core, west column MY, east column R0

The shares are those of the region centres in the plan's 282 um row of regions. The 6 um
strip west of region A holds the RE and LLR input registers at their pins. Its rows are
short on purpose and get a tap cell at each end.

* Macro origins lie on a 2.16 um grid, the common multiple of the row height (0.27 um) and
  the M4 track pitch (0.048 um), so the macro pins sit on M4 tracks and the macro edges on
  row edges. Every origin is on the 1 nm manufacturing grid.
* Stacked macros keep one grid step (2.16 um) apart. Abutted, the M4 wires to the top pin
  of one macro and the bottom pin of the next broke the M4 spacing rule (12 router
  violations in the first routed layout).
* A halo of 1.08 um (four rows) is kept free of rows around every macro. Inside a group the
  halos meet, so no short rows are left between macros, and back-to-back columns abut.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - order
   * - west, north half
     - ``s_re_tdata``, ``s_re_tuser``, ``s_re_tlast``, ``s_re_tvalid``, ``s_re_tready``
     - M4, M6
     - bit 0 of ``tdata`` at the top, evenly down to the middle
   * - east, north half
     - ``m_fwd_tdata``, ``m_fwd_tuser``, ``m_fwd_tlast``, ``m_fwd_tvalid``
     - M4, M6
     - each at the height and on the layer of its ``s_re`` pin
   * - west, south half
     - ``s_llr_*``
     - M4, M6
     - bit 0 at the middle, evenly down to the bottom
   * - east, south half
     - ``m_rpt_*``
     - M4, M6
     - bit 0 at the middle, evenly down to the bottom
   * - south, middle 24 um
     - ``ring_in``, ``ring_in_valid``, ``ring_rst_n``, ``ring_clk``, ``ring_out``, ``ring_out_valid``
     - M5, M7
     - west to east, ``ring_clk`` at the middle
   * - north, middle 40 um
     - ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``scan_out``
     - M5, M7
     - west to east, ``clk`` at the middle

Neighbouring pins alternate between the two layers. Every pin is centred on a track of its
layer.

Power grid
~~~~~~~~~~

The supply uses M8 and M9 only. M9 carries the block's supply pins as north-south straps,
M8 spreads the current east to west between them, and every M1/M2 rail and every SRAM
supply pin reaches M8 or M9 through via stacks. The only supply metal on M3 to M7 is the
landing metal of these stacks.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch per net
   * - M1, M2
     - rails on every row edge
     - 0.018 um
     - 0.54 um
   * - M8
     - east-west segments, each from one M9 strap of its net to the next
     - 1.89 um
     - four tracks in every 11.88 um (44 rows), two per net
   * - M9
     - north-south straps over the whole core height, the block's supply pins; VSS at
       x = 1.5 + 8k um, VDD at 5.5 + 8k um
     - 2.0 um
     - 8 um

Rules of the kit that decide the layout:

* M8 runs east-west like the rails and the SRAM pins, so a rail never crosses an M8 shape.
  It lies under one or between two.
* The DRC deck asks for 1 um between any two M8 shapes where one has an edge of 1 um or
  more (M8.S.8, measured edge to edge in projection), 0.5 um for edges of 0.5 to 1 um and
  0.12 um for edges of 0.12 to 0.5 um. A long M8 line therefore keeps a band of 1 um on
  each side free of all other M8, and a narrow line over every rail, 0.27 um from the
  next one, is illegal.
* The stacks keep the cuts of the release 1.0 stacks, which passed the deck: two V2, V3 and
  V4 cuts (three V4 on an SRAM pin), one V5, one V6 of 0.288 x 0.032 um. New are the M7
  landing, 0.288 x 0.054 um (M7 must be at least 44 nm tall and exactly as wide as the V6
  cut), three V7 cuts, the M8 landing, 0.282 x 0.080 um, and two V8 cuts of 0.040 um at a
  pitch of 0.114 um.

M8 segments
^^^^^^^^^^^

Each M8 segment starts 0.2 um past the centre of one M9 strap of its net and ends 0.2 um
before the centre of the next, so it crosses exactly one strap of the other net on the way.
Its ends land on the two straps of its net through V8 arrays over the 0.8 um of overlap (7 x
16 cuts), and the middle 0.4 um of every strap stays free of its own net's M8 for the
landings of single rails. The segments of a net take its two tracks in turn, so a segment
and its neighbour meet on the same strap 5.94 um apart in height, and M9 carries the current
between them.

The tracks sit on rails of their own net, rows 4, 15, 26 and 37 of every 44 counted from the
south core edge (VSS, VDD, VSS, VDD). Centred on a rail, a segment covers exactly seven rails,
three of its own net and four of the other. Neighbouring tracks are 2.97 um apart, which
leaves the 1.08 um that M8.S.8 asks for between segments. At any point east to west each
net has one segment in every 11.88 um, 0.159 um of M8 per um of height, against 0.25 in
release 1.0. Two segments of a net in the same span would block every rail near either of
them at the strap between, so the alternation costs the mesh half of its tracks.

M9 straps
^^^^^^^^^

The straps moved 1.58 um west from release 1.0 (VSS from 3.08 + 8k to 1.5 + 8k), so that every
channel of rows beside the macros holds a strap of each net:

.. list-table::
   :header-rows: 1

   * - rows
     - width
     - VSS strap over the rows
     - VDD strap over the rows
   * - west strip
     - 4.91 um
     - 1.08 to 2.5
     - 4.5 to 5.99
   * - between the correlation buffer and the soft bits
     - 6.21 um
     - 192.5 to 194.35
     - 188.5 to 190.5
   * - between the soft bits and the path memories
     - 3.19 um
     - 232.5 to 233.17
     - 229.99 to 230.5
   * - east strip
     - 8.64 um
     - 288.5 to 290.5
     - 292.5 to 294.5

The first VSS strap lies 0.58 um into the die's margin west of the core and keeps its full
width there.

Stacks
^^^^^^

A flow script (``flow/pdn_stacks.tcl``) draws the straps, the segments and every stack after
the grid generator has drawn the rails. It finds the rails, the SRAM pins and the straps by
query. A rail or pin reaches the grid in two ways:

* Under a segment of its own net (all of its M8 landing inside the segment), it stacks into
  the segment: a rail 0.4 um inside both ends of the segment, an SRAM pin every 2 um along it.
* At each strap of its net that it crosses, it stacks to M9 through M8 landings of its own,
  at the centre of the strap and 0.6 um either side, wherever the landing stays 1 um from
  every facing M8 edge of 1 um or more and 0.5 um from the other stacks of the same rail or
  pin. The segment of the other net that crosses a strap moves to the other track at the
  next strap of the same net, so a rail or pin that it blocks at one strap is free at the
  next, 8 um on.

A rail or pin that is blocked at every strap it crosses (the short rails of the channels and
some SRAM pins that straddle a segment edge) gets a landing at its first strap, and the
segments in the way are cut 1.2 um either side of it, or shortened where their end faces it.
Every piece keeps a V8 array on a strap of its net, and a piece that no longer reaches one is
left out. Each cut removes the only segment of that net in its span for one track period, so
cuts are made only for rails and pins that would otherwise have no stack.

The script counts the stacks of each kind and stops the floorplan on a rail or SRAM pin
without a stack, and on an M8 piece with no V8 to M9 (``1_floorplan_grid.txt`` in the flow's
reports). ``scripts/check_floorplan.py`` fails on any supply wire on M3 to M7 that is not a
via.

Drop
^^^^

The limit is 3% of the supply at SS (0.63 V, 100 C), 18.9 mV on each rail, and the sign-off
IR check computes the drop at SS from the workload's power at that corner. It feeds
each rail at points on its M9 straps: rows at most 40 um apart and centred in the core, and
columns aimed at most 32 um apart, each moved to the nearest strap of its net (at most 4 um
away), so no two neighbouring points are more than 40 um apart. This is the pitch of at most
40 um per rail that the integration notes state for the bumps above the block. The points are
listed under ``[power]`` in ``signoff/eridanus.toml``, written from the final layout by
``scripts/power_sources.py`` (``make power-sources``), and must be written again whenever the
outline or the straps change.

The estimate below uses the sign-off check's sheet and via resistances (M1 1.268, M2 0.832,
M4 0.487, M8 and M9 0.401 ohm per square; 17.2 ohm per V2 or V3 cut, 11.8 per V4 or V5, 8.2 per
V6 or V7, 6.3 per V8) and the 152 mW of the workload at TT in ``signoff-release-4`` (61 mW in
cells, 91 mW in the SRAMs), which is 5.0 uA/um2 over the core on average. That is 217 mA, more
than the about 160 mA that the workload draws at SS from 0.63 V in later releases, so the
estimate holds at SS as well.

.. list-table::
   :header-rows: 1

   * - part
     - working
     - drop
   * - mesh around a feed point
     - 5.9 mA a point (32 x 37 um); M9 1.6 ohm per square north-south, M8 2.5 east-west
       plus the climbs through M9 between tracks, about 3.2;
       I / 2 pi x sqrt(1.6 x 3.2) x ln(17 um / 1 um)
     - 6.0 mV (4.3 in release 1.0)
   * - rail between stacks
     - 1.1 uA per um of rail, 27.8 ohm/um for M1 and M2 together, stacks 16 um apart where a
       segment blocks every second strap: I R L2 / 8
     - 1.0 mV, 2.9 mV at three times the average density
   * - rail end at a halo, blocked at its last strap
     - up to 15.7 um of rail past its last stack: I R L2 / 2
     - 3.8 mV, 11 mV at three times the average density
   * - SRAM pin
     - 0.18 mA a pin drawn at its centre, up to 6.8 um of M4 (5.07 ohm/um) to the strap
       where it is free, then the stack
     - up to 12 mV
   * - worst cell or pin
     - mesh plus the worst local part
     - 17 to 21 mV

The estimate leaves no margin, and the sign-off IR run decides. The router's own analysis
(``make ir``), at a uniform activity of 0.1, serves to find crowded spots only.

No clock cell stands between an SRAM's side and the first via stack of its rails. A row that
starts at an SRAM's side is fed from one side only, so all the current of the cells in that
stretch flows along the end of its rails, and a clock cell, which switches every cycle, draws
the most for its area. The tree stage moves its buffers 3 um out, and the ECO moves every tree
buffer and RTL clock gate that still stands in such a stretch past the first M2 to M3 via of
its rails (232 cells in the release layout), once the routes exist. In run ``tree-5`` a root
buffer and a leaf buffer in the stretch east of the RE-delay banks drew 21.2 mV (3.03%) at the
rail end, and moving the RTL gates 3 um out had not changed it.

Release 1.0 grid
^^^^^^^^^^^^^^^^

Release 1.0 (commit c3637d7) joined the rails and the SRAM pins to 0.288 um M7 straps under
each M9 strap, and M7 to 2 um M8 straps every 8 um per net. That departed from requirement 5
(`Power grid without M7 straps <../../runs/grid_without_m7.rst>`_). The runs that led to the
grid above are in the record `Power grid on M8 and M9 <../../runs/grid_m8_m9.rst>`_.

Clocking
~~~~~~~~

``clk`` enters at the middle of the north edge and ``ring_clk`` at the middle of the south
edge. The tree builder uses SLVT buffers (``BUFx12``, ``BUFx8``, ``BUFx4``) with a skew bound
of 25 ps and a slew bound of 50 ps at the slow corner, so that the clock pins stay under
60 ps at the typical corner. Clock wires are estimated on M5 and routed on M4 to M7, with the
builder's double spacing on the upper half of the levels.

``clk`` reaches 25,420 clock pins: 23,064 flops behind the RTL's 128 clock gates, 2,337 free
flops and the 19 SRAMs, each behind a gate of its own. The skew of ``clk`` comes from the
gates rather than from the wires, so the layout places the gates before the tree is built:

* Each RTL gate becomes ``ICGx2_ASAP7_75t_SL``, the flavour of the tree buffers, so that its
  delay follows theirs from corner to corner. The 1x RVT gate of the RTL drove subtrees whose
  arrival at FF and SS moved apart from the free flops'.
* Each RTL gate moves to the centre of its flops, so that its subtree starts from the middle
  of its branch. Placed by the timing of its enable, a gate could stand tens of um from its
  flops, and its branch came out with fewer levels and earlier than the rest.
  Once the routes exist, the ECO moves a gate that lands between an SRAM's side and the first
  via stack of its rails past that stack (see Drop).
* The SRAM gates stay on the clock net while the tree is built (see below).

Built on the release 1.3 placement and timed on placement estimates, these steps took the skew
of ``clk`` from 69.6 to 18.8 ps at FF and from 55.4 to 18.1 ps at SS, and the mean insertion
at SS from 373 to 325 ps (runs/clock_hold_breakdown.rst). Every sink is 8 to 10 levels from the
port. A lower skew bound gives the same tree, because the builder sets about 38 ps aside for
routing and balances as far as it can at either bound. Smaller leaf clusters cut the levels to
5 to 8 but doubled the skew, and the 4x gate saved 9 ps of insertion for 5 ps more skew.

Hold
^^^^

The requirements set a hold uncertainty of 8 ps. The layout keeps a further reserve of 6 ps
for flat timing at the chip's top, where the four instances are timed together, each from its
own netlist and SPEF. A hold check inside one instance differs there from the block's own
sign-off only in what the chip's run brings from outside the block:

* The chip's tree drives ``clk`` in place of the SDC's ``BUFx4_R``. Every path of the block
  shares the root buffer, so a different edge there moves launch and capture alike, and the
  reconvergence credit takes back the derates on it.
* The block's abstract covers M1 to M8 over the whole core, so the chip can route over the
  block only on M9 between the straps, two layers above the clock nets and behind the M8
  segments.
* The chip's constraints and its reading of the parasitics take the place of the block's.
  The notes on closing of the sign-off command (section "asap7, at 20,000 cells and more")
  report hold inside a block of this kit 4 to 6 ps worse in flat timing at a top than alone,
  and fast-corner hold 6 ps off where one SPEF was read for both corners.

The reserve stands for that measured difference, and we keep 6 ps, the top of its range. It
assumes that the chip's run keeps the block's 8 ps hold uncertainty and 5% OCV inside the
block, removes the common-path pessimism, and reads the SPEF once for each corner. It holds for
each instance alike, since no path inside one instance reaches another. It does not cover the
supply drop, which static timing leaves out for the block alone too: the ends that set the
reserve share about 80 ps of their 175 to 185 ps of insertion at FF and have about 100 ps on
separate branches, whose delays part where the chip's grid drops unevenly. Nor does it cover
the ring's paths between neighbours, which are port paths whose budgets leave the skew of
``ring_clk`` between instances to the chip (see the integration notes).

Hold is repaired on the routed stages only, where the clock wires have their real values.
Global routing repairs every hold check to 10 ps, the reserve and 4 ps that the release 1.3
layout lost between global and detailed routing, and the ECO repairs the ends that fall below
the reserve on the extracted wires. Both repair only the ends that miss, 1 ps past the margin.
On the layout of run ``tree-1`` one SRAM address pin lost 11.5 ps between the two, and the ECO
took it and 22 other ends back to the reserve with 23 buffers in one round. On release 1.3 the
tree stage had repaired hold on placement estimates with a 10 ps margin and each stage also
padded ends that met it, which took 10,448 buffers, 71% of them on scan links. Within one
branch of the tree a link's need comes from the uncertainty on a short ``QN`` to ``SI`` wire.
On ``tree-1`` the links that set the worst hold join flops of different branches (241 of the
253 links under 10 ps), but all of them meet the reserve, so the chains keep their order by
place.

The SRAMs' setup and hold times take the same 10% derate as their delays, because their views
are typical only: 55 ps at every input pin.

Scan
~~~~

Every flop is a scan flop. Synthesis uses only flops that have a scan twin (``DFFHQNx1`` to
``DFFHQNx3``), and right after the floorplan each one is replaced by ``SDFHx1`` to ``SDFHx3``
of the same threshold, under its own name and on the same nets. The clock gates' test
enable is ``scan_en`` in the RTL.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - order
   * - 0 to 14
     - every ``clk`` flop, equal shares (within one flop)
     - shares by x from west to east; within a share, bands of 16 rows from south to north,
       alternating direction
   * - 15
     - every ``ring_clk`` flop
     - the same band order

Each chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``, so the last flop of each
chain lies near the north edge. The scan output keeps the buffer that synthesis put on the
port. No chain ends on the first stage of a synchronizer: such a flop changes places with
the nearest other flop of its chain. ``SDFH`` has only an inverted output, so the data are
inverted at every stage of a chain.

``scan_en`` reaches every flop through a tree of its own: sinks are split by place into
groups of at most 24, each group gets a buffer at its centre, and so on up to the port's
buffer. The layout SDC gives ``scan_en`` no input delay, so that neither mode's value is
assumed and the scan paths get hold repair. The functional SDC holds it at 0. The shift SDC
leaves it free and times its paths at the 10 ns shift clock, under which it changes.

Scripted register sites
~~~~~~~~~~~~~~~~~~~~~~~

Before the first placement a script fixes these registers on free sites and lists each site
in ``register_sites.csv`` in the flow's reports:

* The lane registers of every correlator row. Each row has a band of the core height divided
  by ``ROWS``, half of it at 24 lanes. The correlator spans 11.35% to 40.4% of the core
  width, and each lane takes a twelfth of it, lane 11 in the west and lane 0 in the east.
  In a lane, the input, accumulator and output registers stand in three columns from west
  to east, one bit per row, with ``ant0_i``, ``ant0_q``, ``ant1_i`` and ``ant1_q`` stacked
  upwards.
* The forward pipeline: ``fwd_stage1_*`` at the west core edge, ``fwd_stage2_*`` at 46.8% of
  the core width and ``fwd_stage3_*`` at the east core edge, each register in the row of its
  pin's height.

The other cells are placed around them. These registers keep their size in every repair,
and ``scripts/check_sites.py`` holds each of them to within 1 um of its listed site after
detailed placement.

Checks of the floorplan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - script
     - holds
   * - ``scripts/check_utilization.py``
     - floorplan utilization within 1% of 62%, core twice as wide as tall
   * - ``scripts/check_floorplan.py``
     - die shape, settings, no signal above M7, macro orientation, no cell in a macro halo,
       pins by edge, half and layer, forward pins level with their inputs, 16 chains that
       hold every scan flop, chains 0 to 14 balanced, no chain ending on a first stage
   * - ``scripts/check_sites.py``
     - scripted registers within 1 um of their sites
   * - ``scripts/check_slvt.py``
     - SLVT at most 25% of cells
