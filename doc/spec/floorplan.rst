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
   * - M7
     - vertical straps under the M9 straps
     - 0.288 um
     - 8 um
   * - M8
     - horizontal straps, VDD and VSS 4 um apart
     - 2.0 um
     - 8 um
   * - M9
     - vertical straps, VDD and VSS 4 um apart, the block's supply pins
     - 2.0 um
     - 8 um

* The M2 rails reach every M7 strap they cross through a stack of vias two cuts wide, which
  leaves M3 to M6 open for signals. The stacks stop at M7 because a stack to M9 would cross
  the M8 strap of the other net.
* M7 joins M8, and M8 joins M9, at every crossing of the same net. Cuts keep a pitch of
  0.114 um, which the DRC deck needs between M6 and M7 and between M8 and M9.
* The SRAM supply pins run east to west on M4 and join the M7 straps above them.
* Where a rail runs on past its last strap beside a macro, a short strap feeds its end.
* M8 and M9 straps are 2.0 um wide, the widest the layers allow. M7 straps take 7% of the
  M7 tracks.

The static drop limit is 3% of the 0.70 V typical supply, 21 mV on each rail. The sign-off
IR check feeds each rail at points on its M9 straps: rows at most 40 um apart and centred in
the core, and columns aimed at most 32 um apart, each moved to the nearest strap of its net
(at most 4 um away), so no two neighbouring points are more than 40 um apart. This is the pitch of at most
40 um per rail that the integration notes state for the bumps above the block. The points are
listed under ``[power]`` in ``signoff/eridanus.toml``, written from the final layout by
``scripts/power_sources.py`` (``make power-sources``), and must be written again whenever the
outline changes.

The router's own grid analysis (``make ir``), at a uniform activity of 0.1 and 562 mW, about
twice the plan's estimate, gives an average drop of 6.3 mV on VDD and 6.5 mV on VSS. 1.5% of
the cell pins see more than 21 mV, in a few dense clusters of flops and arithmetic near the
south edge, where the worst drop is 144 mV. These figures are estimates on a typical-only
macro model and a uniform activity. The sign-off IR run, with the workload's activity,
decides, and lower straps go over those clusters if it shows them too.

Clocking
~~~~~~~~

``clk`` enters at the middle of the north edge and ``ring_clk`` at the middle of the south
edge. The tree builder uses SLVT buffers (``BUFx12``, ``BUFx8``, ``BUFx4``) with a skew bound
of 25 ps and a slew bound of 50 ps at the slow corner, so that the clock pins stay under
60 ps at the typical corner. Clock wires are estimated on M5 and routed on M4 to M7.

The tree builder would put the 19 SRAMs on a macro tree of their own and clock them long
before the flops. Their clock pins are therefore taken off the clock net before the tree is
built. Afterwards each SRAM gets a buffer of its own, a copy of the leaf buffer of its own
clock nearest to it, driven from the same net. The SRAM then arrives with the flops and loads
no leaf net. Joined straight to a leaf net, three SRAMs raised the slew at their neighbours'
clock pins to 93 ps at the typical corner.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``). The
flow reads the SDC again once the tree is built and the wires have values, then repairs
setup and hold. The registers on port paths must lie within 30 ps of the mean arrival.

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
assumed and the scan paths get hold repair. The functional and shift SDC files hold it at 0
and 1.

Scripted register sites
~~~~~~~~~~~~~~~~~~~~~~~

Before the first placement a script fixes these registers on free sites and lists each site
in ``register_sites.csv`` in the flow's reports:

* The lane registers of every correlator row. Each row has a band of a quarter of the core
  height. The correlator spans 11.35% to 40.4% of the core width, and each lane takes a
  twelfth of it, lane 11 in the west and lane 0 in the east. In a lane, the input,
  accumulator and output registers stand in three columns from west to east, one bit per
  row, with ``ant0_i``, ``ant0_q``, ``ant1_i`` and ``ant1_q`` stacked upwards.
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
