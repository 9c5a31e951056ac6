Integration notes
=================

Eridanus-UCI is one flat hard block, ``eridanus``, with a die of 297.00 x 149.58 um. The
chip places it four times, once for each monitored carrier. These notes give what the chip
level gets from the block and what it must provide. Ports and their behaviour are in
:doc:`interface`.

The tables below are written by ``scripts/integration_tables.py`` from one build folder and
the sign-off command's output on the same layout, into ``integration_tables.rst``. Every
caption names the run. The figures here come from run ``signoff-release-7``, ``make signoff``
with the release bars from a clean clone of commit 2d13d87 (release 1.3, with the SRAM and
configuration word clock gates), with ``make ir`` run in the same build afterwards (``make scan-shift`` is part
of ``make signoff``). The paragraph on traced port paths was measured on an earlier build of
commit f2f9bea and was not repeated on this layout.
After a sign-off run the tables are written again with::

    python3 scripts/integration_tables.py build/eridanus --signoff build/signoff/eridanus \
        --run "RUN, COMMIT" > doc/integration_tables.rst

The first line of the file gives the command that wrote it.

Views
-----

``make views`` builds every view from the final database into ``build/eridanus/views``.
They are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - holds
     - leaves out
     - made by
   * - layout
     - ``eridanus.gds``
     - every cell and wire of the block, with the kit's cell layouts merged in
     - the SRAMs, which stay empty cells of their own names (``fakeram_256x64``,
       ``fakeram7_128x64``) for the memories' layout at chip assembly
     - ``flow/stream.py`` from the final DEF
   * - abstract
     - ``eridanus.lef``
     - outline, signal pins, VDD and VSS straps on M9, obstructions on M1 to M9
     - antenna figures
     - the router from the final database (``flow/abstract.tcl``)
   * - netlist
     - ``eridanus.v``
     - the routed netlist with scan flops, chains, clock tree and repair buffers
     - supply pins, tap, filler and decap cells
     - the router (``flow/finish.tcl``)
   * - parasitics
     - ``eridanus.spef``
     - an extraction of every signal net of the final layout, equal to sign-off's
     - corner variants, which the kit does not have (below)
     - OpenROAD from the final DEF with the kit's rules (``flow/extract.tcl``)
   * - constraints
     - ``eridanus_func.sdc``, ``eridanus_shift.sdc``
     - one file per mode: clocks, port delays with their reference register named, case
       analysis of ``scan_en`` in mode func, exceptions, derates, drive and load
     - the mean-arrival procedure that the source files call, replaced by the register it chose
     - the timer on the final layout at SS, from ``constraints/func.sdc`` and
       ``constraints/shift.sdc`` (``flow/handoff_sdc.tcl``)
   * - timing models
     - ``eridanus_ss.lib``, ``eridanus_tt.lib``, ``eridanus_ff.lib``
     - setup and hold at every input, clock to output at every output, minimum and maximum
       clock tree path of both clocks, minimum period and pulse width, supply pins
     - scan shift mode (``scan_en`` is held at 0 and has no arc), power
     - one session a corner with only that corner's Liberty loaded, from
       ``constraints/eridanus.sdc`` without its driving cells, on the hand-off SPEF
       (``flow/views.tcl``)

The SRAMs have typical Liberty only, derated by 10% at every corner. Every timing arc
through an SRAM rests on that view and is an estimate. No port arc of the models passes an
SRAM. We traced every input forward and every output back through the routed netlist of the
integ build in mode func, and none of the 259 endpoints and 183 startpoints found lies on an
SRAM. The models' minimum period covers every inner path, those through the SRAMs too, so
it is an estimate, as are all power and drop figures below.

One SPEF serves every corner. The kit has one set of extraction rules
(``rcx_patterns.rules``) with one corner model, so the RC of the wires does not change with
the corner in the flow or in sign-off. The sign-off command writes a SPEF for each corner,
and on the release 1.1 layout its SS, TT and FF files are the same byte for byte. The
router's own extraction, which the flow times with, is about 10% heavier: on the release 1.1
layout (the ``grid-4`` build, whose final DEF is that of ``signoff-release-5``) it summed to
153.1 pF over 138,574 nets, against 138.7 pF in sign-off's SS file. The hand-off SPEF is
therefore extracted apart from the flow (``flow/extract.tcl``). On that layout it was equal to
sign-off's SS file but for the date line, and the timing models are written from it; the
same held in ``signoff-release-6`` and ``signoff-release-7``. Until commit 9dbb090 (release 1.1 included) the hand-off
SPEF was the router's file, and the models were written from it. Against those models the
release 1.2 models ask up to 15.4 ps more hold time at an input at SS (11.1 ps at FF) and up
to 15.1 ps less setup time, and their minimum period is 5 to 8 ps shorter at SS (record
Release 1.2, Hand-off models).

.. include:: integration_tables.rst
   :start-after: .. begin views
   :end-before: .. end views

Pins
----

The abstract's pins sit at the die edge, each on a track of its layer. West and east pins
alternate between M4 and M6, north and south pins between M5 and M7.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

.. include:: integration_tables.rst
   :start-after: .. begin clock-pins
   :end-before: .. end clock-pins

Each ``m_fwd_*`` pin sits on the east edge at exactly the height and on the layer of the
``s_re_*`` pin of the same name, so the forward bus leaves in input bit order. The script
checks it on the abstract:

.. include:: integration_tables.rst
   :start-after: .. begin forward-pins
   :end-before: .. end forward-pins

A front end abutted on the west and a demodulator on the east keep the port wires short.
The register ring pins on the south edge and the clock, reset and scan pins on the north
edge lie in the middle of their edge.

Power
-----

The block's supply pins are its M9 straps, which run north to south over the whole core:
VSS centred at x = 1.5 + 8k um and VDD at 5.5 + 8k um from the die's west edge. Release 1.0
had them 1.58 um further east. The block has no ring of its own. The chip joins the straps
from above.

.. include:: integration_tables.rst
   :start-after: .. begin supply-pins
   :end-before: .. end supply-pins

Sign-off fed each rail at points on its M9 straps in rows and columns no more than 40 um
apart, which the sign-off configuration lists under ``[power]``:

.. include:: integration_tables.rst
   :start-after: .. begin feed-points
   :end-before: .. end feed-points

The chip's bumps or upper grid must feed each rail at that pitch or finer. The block's drop
holds only so. At 50 um the design review computed 15 to 25 mV for the block alone
(Design review, R14).

IR budget
~~~~~~~~~

The specification allows a static drop of 3% of the supply at SS (0.63 V, 100 C), 18.9 mV, on
each rail.
The chip's drop from its bumps to the block's M9 straps adds to the block's own, so the
chip must keep its part within what the block leaves, rail by rail:

.. include:: integration_tables.rst
   :start-after: .. begin ir-drop
   :end-before: .. end ir-drop

These drops come from the workload's activity at SS, with the SRAMs at their typical view
and the specification's fixed figure per macro, so they are estimates. The router's own
analysis (``make ir``) spreads an activity of 0.1 over every net, about three and a half
times the workload's power, and serves only to find crowded spots in the layout:

.. include:: integration_tables.rst
   :start-after: .. begin ir-estimate
   :end-before: .. end ir-estimate

Power of the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs the bench's sustained workload (one full-carrier symbol, one RE
pair every 16 cycles) on the final netlist with extracted wires at the functional period.
The SRAM share and therefore the total are estimates. Each of the four instances draws this
at the same workload. From release 1.3 on, each SRAM's clock is gated by its access enable,
so an idle macro draws no clock-pin power. The kit's view charges 1.345 pJ on every clock
edge, so a macro that the chip keeps busy in every cycle draws 3.97 mW more on its clock pin
than this workload gives it. The workload reaches the RE-delay banks in 30% of its cycles and
the other 16 macros in under 1%.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

Keep-outs and routing over the block
------------------------------------

* The abstract blocks M1 to M9 over the whole die. The chip routes no signal over the block
  and places nothing inside its outline.
* Over the core the block's own M8 segments (1.89 um wide, on four tracks in every 11.88 um)
  run east to west between its M9 straps, and the M9 straps (2.0 um, VDD and VSS 4 um apart)
  run north to south. The first VSS strap reaches 0.58 um into the margin west of the core.
  Only the layers above M9 are left to the chip, for the supply connections to the M9 straps.
* Signals reach the block only at its pins on the die edge, in the pin's own layer. The core
  is 1.08 um inside the die on every side, and that margin holds no cell.

.. include:: integration_tables.rst
   :start-after: .. begin obstructions
   :end-before: .. end obstructions

Clocks
------

``clk`` runs at 1474.56 MHz in operation and at 100 MHz in scan shift. ``ring_clk`` runs at
100 MHz, asynchronous to ``clk``. Each enters at the middle of its edge and drives its own
tree. ``make clock-report`` walks each tree from its pin to every clock pin, one corner a
session, on the extracted layout in mode func:

.. include:: integration_tables.rst
   :start-after: .. begin clock-trees
   :end-before: .. end clock-trees

The port budgets count from the mean arrival at the block's registers. Sign-off measures
that mean midway between early and late arrival:

.. include:: integration_tables.rst
   :start-after: .. begin mean-arrival
   :end-before: .. end mean-arrival

The registers on the port paths lie close to that mean at every corner:

.. include:: integration_tables.rst
   :start-after: .. begin port-registers
   :end-before: .. end port-registers

Each SRAM takes its clock through a clock gate of its own, placed at the macro's clock pin
and balanced by the tree builder with the flops' branches, so the macros are clocked with the
flops. ``scan_en`` opens every gate, so all macros take the clock in scan shift.

Every hold check inside the block has at least 6 ps beyond the 8 ps hold uncertainty at SS and
FF. The specification keeps that reserve for the chip's flat timing of the four instances
(Floorplan, power, clocking and scan, section Hold). The chip's run keeps it if it applies the
block's 8 ps hold uncertainty and 5% OCV inside the block, removes the common-path pessimism and
reads the block's SPEF once for each corner. It does not cover an uneven drop of the chip's grid
over the block, port paths between instances such as the ring, or chip constraints with more
uncertainty or derate than the block's.

The models carry each clock's insertion delay as minimum and maximum clock tree paths. The
chip's tree must bring the clock to the block's ``clk`` pin earlier than to the chip's own
registers that exchange data with the block, by that insertion delay, so that both sides
see the edge together.

Port budgets
------------

Each budget is the part of the period that lies outside the block, counted from the mean
clock arrival at the block's registers. The hand-off SDC names the register nearest that
mean at SS as the ``-reference_pin`` of every port delay, and the models include it in
their arcs. An input launched by a chip register that sees the edge at the block's mean
arrival must reach the pin within the outside figure. An output leaves the outside figure
for the chip's wire and the setup of the capturing register. The least figure of 0 ps means
that inputs may change from the mean arrival on and that outputs hold until then, so the
chip adds only what its own registers' hold needs.

.. include:: integration_tables.rst
   :start-after: .. begin budgets-func
   :end-before: .. end budgets-func

.. include:: integration_tables.rst
   :start-after: .. begin budgets-shift
   :end-before: .. end budgets-shift

The resets carry no clock budget. The wire from each reset pin to the first stage of its
synchronizer is bounded to 678.2 ps in mode func and 5 ns in mode shift, with no hold check.

Resets
------

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the ring node (``ring_clk``). Both
are asynchronous at the pins and pass two flops of their own clock inside. A domain is in
reset from the third rising edge of its clock after its pin falls, and runs normally from
the third rising edge after its pin rises.

* At power-up both resets must be low together, with both clocks running, for at least
  eight cycles of each clock. They may be released in either order.
* The four instances may share their resets or have their own. The table gives what a reset
  of one domain alone does. Interface, section "Ports in reset", has the full rules.

.. list-table::
   :header-rows: 1

   * - reset alone
     - core (``rst_n``)
     - ring (``ring_rst_n``)
   * - RE input and forward
     - ``s_re_tready`` low and no beat taken. Beats already taken still leave on ``m_fwd``.
     - no effect
   * - LLR input and reports
     - ``s_llr_tready`` and ``m_rpt_tvalid`` low in reset and the cycle after
     - no effect
   * - register ring
     - frames pass on as usual, and a request for this node is answered with status ``01``
     - ``ring_out_valid`` low, nothing taken or passed on, the open access dropped
   * - configuration
     - back to its defaults, detection off
     - no effect

A ring reset of one instance breaks the ring for all four. That node passes nothing on
while it is in reset, and frames passing it are cut. The ring master must resend what was
lost. A ring reset in the middle of an access needs ``clk`` at 200 MHz or more
(Specification, register ring unit, section "Handshake and crossing").

Register ring
-------------

The four instances share one 8-bit ring on ``ring_clk``. The ring master drives
``ring_in`` of the first instance, each ``ring_out`` drives ``ring_in`` of the next
instance, and ``ring_out`` of the last returns to the master. A request with hop count h is
taken by the (h+1)-th instance after the master. Every instance passes each byte on one
cycle after it came in, and one access takes 20 ``ring_clk`` cycles (200 ns) wherever the
node sits on the ring.

Between neighbours the ring is a path from one instance's output register to the next one's
input register, with 5 ns outside each block. The chip must keep the skew of ``ring_clk``
between neighbouring instances within that path's own hold margin, since the budgets' least
figure is 0 ps. The ring pins lie in the middle 24 um of each instance's south edge.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold
every ``clk`` flop and chain 15 every ``ring_clk`` flop, so no chain crosses clock domains.
The scan flop has an inverted output only, so a chain of an odd number of flops delivers its
data inverted. The polarity below is from the scan shift check's trace of the routed
netlist of the same build, which passed on every chain.

.. include:: integration_tables.rst
   :start-after: .. begin scan-chains
   :end-before: .. end scan-chains

For scan shift the chip must set up the block as follows:

* ``scan_en`` high for the whole shift. It opens every clock gate and selects each flop's
  scan input. In operation it must be low, as the functional SDC holds it. It may rise and
  fall only while ``clk`` runs at the shift rate: mode shift times its paths to every scan
  enable and test enable at 10 ns, and mode func does not time them.
* ``clk`` at 100 MHz shifts chains 0 to 14, and ``ring_clk`` at 100 MHz shifts chain 15.
  Mode shift times both at 10 ns with 5 ns outside the block at every port.
* The scan shift check held both resets low, shifted chains 0 to 14 with ``clk`` alone and
  then chain 15 with ``ring_clk`` alone. Shifting both at once was not simulated.
* Capture runs in mode func, with ``scan_en`` low, which the models cover. No test
  patterns come with the block.

Not covered
-----------

* The models do not time mode shift. The chip times scan shift from ``eridanus_shift.sdc``
  with the netlist and SPEF.
* The abstract carries no antenna figures for the block's pins.
* The reference register of the hand-off SDC is the one nearest the mean arrival at SS.
  Sign-off chooses it again at each corner, so at TT and FF the hand-off files count from a
  register that may lie a little off that corner's mean.
