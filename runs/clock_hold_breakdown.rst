Hold buffers and clock tree of release 1.3
==========================================

Eridanus-UCI is a flat ASAP7 block whose core clock ``clk`` runs at 1474.56 MHz (678.2 ps), with the
register ring on ``ring_clk``. The final layout of release 1.3 holds 10,448 hold buffers, 1,419 tree
buffers, 128 RTL clock gates (``ICGx1_ASAP7_75t_R``) and 19 SRAM clock gates (``ICGx8DC_ASAP7_75t_SL``).
These notes break the hold buffers, the tree and the worst paths down from that layout.

Every figure comes from the release databases in ``results/`` of the release build, read only. The
timing sessions read ``6_final.odb`` and ``6_final.spef`` with one corner's Liberty (SS, TT or FF) and
one mode's SDC (``func.sdc`` or ``shift.sdc``), with propagated clocks, as the clock report does. We ran
``flow/clock_breakdown.tcl`` in the router once per database for the stage listing and five times for
timing (func at SS, TT and FF, shift at SS and FF), and ``scripts/clock_breakdown.py`` on what those
sessions wrote. Times are in ps.

Hold buffers
------------

By stage
~~~~~~~~

We listed the instances named ``hold<N>`` in ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_eco.odb`` and ``6_final.odb`` and compared the sets by name. A name new in a database counts for
that stage, and the last three columns give the masters that those buffers have in the final layout.
The counts agree with the logs: 14 buffers came from the placement stage's repair, 5,544
from the tree stage (243 and 3 inside the setup repair, then 5,298), 2,444 at global route and 2,448 in the ECO round. Two tree-stage buffers were removed at
global route, and 767 and 242 earlier buffers changed master in the route and ECO stages. A name that
a later stage removed and then gave to a new buffer would be counted once, at the first stage. We did
not check connectivity to rule that out.

.. list-table:: Hold buffers by the stage that added them
   :header-rows: 1

   * - Stage
     - In database
     - New names
     - Names gone
     - Master changed
     - New and in final
     - BUFx2_R
     - BUFx4_R
     - BUFx2_SL
   * - placement
     - 14
     - 14
     - 0
     - 0
     - 14
     - 0
     - 14
     - 0
   * - clock tree
     - 5558
     - 5544
     - 0
     - 0
     - 5542
     - 3395
     - 2093
     - 54
   * - global route
     - 8000
     - 2444
     - 2
     - 767
     - 2444
     - 2290
     - 154
     - 0
   * - ECO
     - 10448
     - 2448
     - 0
     - 242
     - 2448
     - 2381
     - 67
     - 0
   * - final
     - 10448
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0


By path class
~~~~~~~~~~~~~

A chain is a hold buffer that another cell or a port drives, together with every hold buffer that it
feeds through other hold buffers (7,369 chains). For each chain we asked the timer, in each session,
for the worst early path through the input of its first buffer to every endpoint behind it
(``report_checks -path_delay min -through``, one path per endpoint). Each path is classed as follows:

* scan link: from a flop's ``Q`` or ``QN`` to a scan flop's ``SI``, through hold buffers only
* SRAM input: the endpoint is a pin of a ``fakeram`` macro
* port path: from an input port or to an output port
* register, same unit, or register, between units: otherwise, by the first level of the start and end
  instance names

A chain whose endpoints fall in several classes (322 chains) is counted once, in the class of the
endpoint that needs it most at FF (the least slack minus chain delay). Of these, 263 chains reach both
SRAM pins and flops of the same unit, and 57 reach scan links and other flops. Endpoints are counted by their own class, once
each. The skew is the capture clock arrival minus the launch clock arrival of the worst path through
the chain at FF, taken as the check takes it (launch early, capture late, without the reconvergence
credit). The columns without derates subtract that credit and the derates' cost on the uncommon clock
segments (see the worst paths below), which leaves the skew of the tree itself. Port paths take the
clock arrival of the register that the SDC names as the port delays' reference.

.. list-table:: Hold buffers by path class (skew at FF: capture minus launch clock arrival, ps)
   :header-rows: 1

   * - Class
     - Chains
     - Of several classes
     - Endpoints
     - Buffers
     - Placement
     - Tree stage
     - Global route
     - ECO
     - Skew mean
     - Skew max
     - Skew min
     - No derates min
     - No derates mean
     - No derates max
   * - scan link
     - 5695
     - 52
     - 5700
     - 7395
     - 0
     - 3117
     - 2104
     - 2174
     - 26.2
     - 53.0
     - 5.2
     - -16.7
     - 4.9
     - 32.6
   * - SRAM input
     - 1018
     - 266
     - 1268
     - 1962
     - 14
     - 1749
     - 72
     - 127
     - 29.3
     - 52.0
     - 7.8
     - -12.0
     - 7.3
     - 31.1
   * - port path
     - 120
     - 0
     - 121
     - 469
     - 0
     - 432
     - 36
     - 1
     - 28.0
     - 32.3
     - 22.1
     - 6.4
     - 16.5
     - 24.2
   * - register, same unit
     - 283
     - 2
     - 798
     - 315
     - 0
     - 112
     - 122
     - 81
     - 24.4
     - 46.0
     - -6.0
     - -29.4
     - 1.2
     - 25.2
   * - register, between units
     - 253
     - 2
     - 380
     - 307
     - 0
     - 132
     - 110
     - 65
     - 29.5
     - 54.0
     - -64.1
     - -80.4
     - 9.9
     - 31.8


Scan links hold 7,395 of the 10,448 buffers (71%). Their skew without derates is 4.9 ps on average,
so their need comes from the short ``QN`` to ``SI`` links and the 8 ps hold uncertainty rather than
from skew. The SRAM inputs hold 1,962 buffers, 1,749 of them from the tree stage.

By mode and corner
~~~~~~~~~~~~~~~~~~

Scan links are taken as shift-mode paths and the rest as functional ones. For every endpoint behind a
chain we took the hold slack of the worst path through the chain on the final layout at FF and at SS,
and the early delay of the chain on that path (from the first buffer's input to the last buffer's
output, wires between the buffers included). A chain counts as asked for by a corner when, for any of
its endpoints, the slack minus the chain delay goes below the threshold at that corner. Thresholds are
0 ps and the flow's repair margin of 10 ps.

.. list-table:: Hold chains by the mode and corner whose check asks for them
   :header-rows: 1

   * - Mode
     - Asked for by
     - Chains (below 0 ps)
     - Buffers (below 0 ps)
     - Chains (below 10 ps)
     - Buffers (below 10 ps)
   * - shift
     - FF
     - 639
     - 1541
     - 3132
     - 4518
   * - shift
     - SS
     - 2
     - 4
     - 1
     - 2
   * - shift
     - FF and SS
     - 57
     - 151
     - 214
     - 497
   * - shift
     - neither
     - 4997
     - 5699
     - 2348
     - 2378
   * - func
     - FF
     - 597
     - 1413
     - 986
     - 1946
   * - func
     - SS
     - 0
     - 0
     - 0
     - 0
   * - func
     - FF and SS
     - 93
     - 442
     - 101
     - 470
   * - func
     - neither
     - 984
     - 1198
     - 587
     - 637


FF asks for nearly every buffer. SS alone asks for 2 chains (4 buffers). At 0 ps, 1,388 chains with
3,551 buffers are needed on the final layout, and 5,981 chains with 6,897 buffers are not. At the
10 ps margin, 4,434 chains with 7,433 buffers are needed, and 2,935 chains with 3,015 buffers are not.

Note that the two modes give the same hold timing on this layout. The reports of every hold path in
func and shift were identical at each corner. The scan flops of the kit check hold on ``D`` and on
``SI`` whatever the value of ``SE``, and the SDC files differ only in period and port maximum delays,
which do not enter hold. The split by mode above therefore follows the classes, not the timer.

The figures are an estimate. Slack minus chain delay leaves out the change of load and slew on the
driver once a chain is gone, and a chain is judged by the worst path through it alone.

Clock tree
----------

One session per corner read the final layout in functional mode (the approach of the clock report).
Starting at each clock port, the walk passes through buffers and clock gates to every clock pin. The
level of a sink is the number of buffers and gates between the port and the pin. Insertion is the late
arrival with the SDC's derates, as in the clock report, and skew is the largest minus the smallest
arrival of the branch. The branches are:

* free: flops with no clock gate above them
* gated: flops below an RTL gate, by the unit of the flop and for all units
* SRAM gates: the 19 macro clock pins
* port registers: the first registers behind the data inputs and the last ahead of the data outputs,
  found through combinational cells (these overlap the branches above)

For the gated rows, the gate columns give the spread over the RTL gates of that unit: the insertion at
the gate's output (``GCLK``) and the skew of the sinks whose nearest RTL gate it is. Gates may nest,
and a flop counts under its nearest gate. For the SRAM row the gate columns give the insertion at the
outputs of the 19 SRAM gates. The totals of ``clk`` equal those of the clock report (skew 46.7, 46.5
and 50.2 ps, mean insertion 336.3 ps at SS).

.. list-table:: Clock branches at SS (late arrivals, ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Gates
     - Levels
     - Min
     - Mean
     - Max
     - Skew
     - Gate output min/mean/max
     - Skew under each gate min/mean/max
   * - all of clk
     - 25420
     - 
     - 7-11
     - 317.3
     - 336.3
     - 364.0
     - 46.7
     - //
     - //
   * - free
     - 2337
     - 
     - 7-9
     - 322.3
     - 334.7
     - 360.4
     - 38.1
     - //
     - //
   * - gated, all units
     - 23064
     - 128
     - 7-11
     - 317.3
     - 336.5
     - 364.0
     - 46.7
     - 135.7/272.3/313.5
     - 0.3/3.4/36.0
   * - gated: u_correlator
     - 7703
     - 8
     - 9-9
     - 330.4
     - 339.0
     - 343.7
     - 13.3
     - 235.1/241.5/265.4
     - 2.6/5.0/8.1
   * - gated: u_detector
     - 5183
     - 9
     - 9-9
     - 327.9
     - 333.9
     - 341.3
     - 13.4
     - 135.7/223.6/240.3
     - 3.3/5.6/9.4
   * - gated: u_polar
     - 3357
     - 1
     - 8-8
     - 328.0
     - 337.1
     - 364.0
     - 36.0
     - 171.6/171.6/171.6
     - 36.0/36.0/36.0
   * - gated: u_re_delay
     - 508
     - 4
     - 8-9
     - 323.8
     - 332.2
     - 337.3
     - 13.5
     - 243.9/268.6/277.8
     - 0.8/2.8/8.0
   * - gated: u_register_ring
     - 512
     - 16
     - 9-10
     - 333.1
     - 339.1
     - 343.9
     - 10.8
     - 274.6/279.7/306.7
     - 0.7/2.4/7.8
   * - gated: u_reports
     - 3017
     - 45
     - 9-11
     - 328.9
     - 337.8
     - 345.0
     - 16.1
     - 148.5/268.5/313.5
     - 0.4/4.0/10.9
   * - gated: u_soft_path
     - 2784
     - 45
     - 7-10
     - 317.3
     - 332.9
     - 349.1
     - 31.7
     - 197.0/291.1/313.1
     - 0.3/1.7/8.2
   * - SRAM gates
     - 19
     - 19
     - 8-9
     - 324.8
     - 341.9
     - 356.0
     - 31.2
     - 323.2/340.1/353.1
     - //
   * - port registers, clk
     - 325
     - 
     - 7-9
     - 322.3
     - 333.0
     - 344.2
     - 22.0
     - //
     - //
   * - ring_clk
     - 113
     - 
     - 3-3
     - 80.7
     - 81.1
     - 81.5
     - 0.8
     - //
     - //
   * - port registers, ring_clk
     - 73
     - 
     - 3-3
     - 80.7
     - 81.1
     - 81.5
     - 0.8
     - //
     - //


.. list-table:: Clock branches at TT (late arrivals, ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Gates
     - Levels
     - Min
     - Mean
     - Max
     - Skew
     - Gate output min/mean/max
     - Skew under each gate min/mean/max
   * - all of clk
     - 25420
     - 
     - 7-11
     - 234.7
     - 250.7
     - 281.2
     - 46.5
     - //
     - //
   * - free
     - 2337
     - 
     - 7-9
     - 243.4
     - 253.2
     - 281.2
     - 37.8
     - //
     - //
   * - gated, all units
     - 23064
     - 128
     - 7-11
     - 234.7
     - 250.5
     - 272.7
     - 38.0
     - 98.4/201.8/235.3
     - 0.3/2.8/27.6
   * - gated: u_correlator
     - 7703
     - 8
     - 9-9
     - 246.1
     - 252.6
     - 256.4
     - 10.4
     - 173.7/178.6/196.8
     - 2.2/4.2/6.3
   * - gated: u_detector
     - 5183
     - 9
     - 9-9
     - 244.2
     - 247.4
     - 252.1
     - 7.9
     - 98.4/163.0/175.2
     - 2.7/4.9/7.5
   * - gated: u_polar
     - 3357
     - 1
     - 8-8
     - 245.1
     - 252.3
     - 272.7
     - 27.6
     - 127.0/127.0/127.0
     - 27.6/27.6/27.6
   * - gated: u_re_delay
     - 508
     - 4
     - 8-9
     - 239.8
     - 247.1
     - 252.5
     - 12.7
     - 180.5/200.2/207.8
     - 0.8/2.1/5.6
   * - gated: u_register_ring
     - 512
     - 16
     - 9-10
     - 246.8
     - 252.2
     - 257.8
     - 11.0
     - 202.4/207.6/227.4
     - 0.6/1.9/5.9
   * - gated: u_reports
     - 3017
     - 45
     - 9-11
     - 241.3
     - 250.0
     - 260.6
     - 19.3
     - 107.6/197.4/235.3
     - 0.5/3.3/8.2
   * - gated: u_soft_path
     - 2784
     - 45
     - 7-10
     - 234.7
     - 249.2
     - 261.6
     - 26.9
     - 144.9/218.0/235.0
     - 0.3/1.5/7.6
   * - SRAM gates
     - 19
     - 19
     - 8-9
     - 242.6
     - 257.6
     - 272.4
     - 29.8
     - 241.0/255.8/270.8
     - //
   * - port registers, clk
     - 325
     - 
     - 7-9
     - 243.4
     - 251.3
     - 258.0
     - 14.7
     - //
     - //
   * - ring_clk
     - 113
     - 
     - 3-3
     - 60.9
     - 61.3
     - 61.7
     - 0.7
     - //
     - //
   * - port registers, ring_clk
     - 73
     - 
     - 3-3
     - 60.9
     - 61.3
     - 61.7
     - 0.7
     - //
     - //


.. list-table:: Clock branches at FF (late arrivals, ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Gates
     - Levels
     - Min
     - Mean
     - Max
     - Skew
     - Gate output min/mean/max
     - Skew under each gate min/mean/max
   * - all of clk
     - 25420
     - 
     - 7-11
     - 189.4
     - 203.9
     - 239.6
     - 50.2
     - //
     - //
   * - free
     - 2337
     - 
     - 7-9
     - 200.4
     - 209.2
     - 239.6
     - 39.2
     - //
     - //
   * - gated, all units
     - 23064
     - 128
     - 7-11
     - 189.4
     - 203.3
     - 223.1
     - 33.7
     - 78.3/163.2/192.3
     - 0.3/2.6/23.4
   * - gated: u_correlator
     - 7703
     - 8
     - 9-9
     - 199.6
     - 205.1
     - 208.6
     - 9.0
     - 139.7/144.2/159.5
     - 2.0/4.1/5.7
   * - gated: u_detector
     - 5183
     - 9
     - 9-9
     - 196.0
     - 200.0
     - 203.3
     - 7.3
     - 78.3/130.0/139.6
     - 3.6/4.8/6.1
   * - gated: u_polar
     - 3357
     - 1
     - 8-8
     - 199.7
     - 206.1
     - 223.1
     - 23.4
     - 102.6/102.6/102.6
     - 23.4/23.4/23.4
   * - gated: u_re_delay
     - 508
     - 4
     - 8-9
     - 194.3
     - 200.6
     - 205.9
     - 11.6
     - 146.3/162.9/169.4
     - 0.7/1.7/4.2
   * - gated: u_register_ring
     - 512
     - 16
     - 9-10
     - 199.3
     - 204.5
     - 211.4
     - 12.0
     - 162.9/168.2/184.5
     - 0.5/1.7/4.8
   * - gated: u_reports
     - 3017
     - 45
     - 9-11
     - 192.6
     - 201.6
     - 214.6
     - 22.0
     - 85.1/158.2/192.1
     - 0.5/3.0/7.3
   * - gated: u_soft_path
     - 2784
     - 45
     - 7-10
     - 189.4
     - 203.4
     - 213.6
     - 24.2
     - 116.4/177.9/192.3
     - 0.3/1.5/8.6
   * - SRAM gates
     - 19
     - 19
     - 8-9
     - 196.6
     - 212.2
     - 231.5
     - 35.0
     - 195.0/210.4/229.9
     - //
   * - port registers, clk
     - 325
     - 
     - 7-9
     - 200.1
     - 206.7
     - 213.0
     - 12.9
     - //
     - //
   * - ring_clk
     - 113
     - 
     - 3-3
     - 50.3
     - 50.6
     - 51.1
     - 0.7
     - //
     - //
   * - port registers, ring_clk
     - 73
     - 
     - 3-3
     - 50.3
     - 50.7
     - 51.1
     - 0.7
     - //
     - //


Eight of the 19 SRAM gates (``u_polar.u_path0`` to ``u_path7``, the path LLR banks) hang below the RTL
gate ``u_polar.u_gate.u_icg``. The tree stage hung each SRAM gate on the nearest leaf of the net that
had clocked it before the tree, and for these eight that net was already gated. The per-gate clock
files ``clock_gates_<corner>.csv`` give the insertion and skew of each of the 128 RTL gates.

The largest skew under one gate is ``u_polar.u_gate.u_icg`` (36.0 ps at SS, 23.4 ps at FF). It
drives 3,357 flops, the whole polar decoder, from one ``ICGx1`` through a subtree of four buffer
levels.

Latest and earliest sinks
~~~~~~~~~~~~~~~~~~~~~~~~~

The tables list the 10 latest and the 10 earliest clock pins of ``clk`` at FF and at SS. The last
column gives the level count against the median of all sinks (9), and the two stages of the sink's
path that stand furthest from the usual figure: a cell against the median delay of its master, or a
wire against the median wire delay at the same depth of the tree.

.. list-table:: Latest and earliest sinks of clk at FF
   :header-rows: 1

   * - End
     - Sink
     - Branch
     - Nearest gate
     - Levels
     - Late arrival
     - What sets it apart
   * - latest
     - u_soft_path.u_memory.out_data[251]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.6
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[249]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.6
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[87]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.6
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[247]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.5
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[250]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.5
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[219]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.5
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[255]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.5
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[245]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.5
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[253]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.4
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - latest
     - u_soft_path.u_memory.out_data[244]$_DFF_P_/CLK
     - free
     - 
     - 8
     - 239.3
     - -1 levels against 9; wire into clkbuf_leaf_83_clk 37.0 ps (+34.1); wire into clkbuf_6_6__f_clk 12.1 ps (+11.8)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[22]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.4
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[392]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.4
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[483]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.4
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[108]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[99]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[251]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[336]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[288]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.6
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[58]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.6
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[115]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 189.6
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 16.7 ps (-2.4); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.4)


.. list-table:: Latest and earliest sinks of clk at SS
   :header-rows: 1

   * - End
     - Sink
     - Branch
     - Nearest gate
     - Levels
     - Late arrival
     - What sets it apart
   * - latest
     - u_polar.memory_word[433]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 364.0
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[457]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 364.0
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[456]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.9
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[445]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.9
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.gen_path[5].u_path.select[5]$_DFFE_PP_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.9
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[410]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.9
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[392]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.9
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[394]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.8
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[360]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.8
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - latest
     - u_polar.memory_word[330]$_DFF_P_/CLK
     - gated: u_polar
     - u_polar.u_gate.u_icg
     - 8
     - 363.8
     - -1 levels against 9; clkbuf_4_9__f_u_polar__03870_ (BUFx8, fanout 10) 49.4 ps (+17.3); clkbuf_leaf_66_u_polar__03870_ (BUFx12, fanout 48) 43.6 ps (+9.8)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.pair_valid$_SDFF_PP0_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.3
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[108]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.3
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[99]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.4
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[251]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.4
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line_flags[3]$_SDFF_PP0_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line_flags[4]$_SDFF_PP0_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[252]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[483]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.5
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[398]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.6
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)
   * - earliest
     - u_soft_path.u_demapper.u_mrc.line[164]$_DFF_P_/CLK
     - gated: u_soft_path
     - u_soft_path.u_demapper.u_mrc.u_gate.u_icg
     - 7
     - 317.6
     - -2 levels against 9; clkbuf_0_u_soft_path__03959_ (BUFx12, fanout 2) 29.8 ps (-4.0); wire into clkbuf_0_u_soft_path__03959_ 0.1 ps (-2.3)


What makes the outliers:

* At FF the latest sinks are free flops of ``u_soft_path.u_memory`` (``out_data``, 239.6 ps) under
  ``clkbuf_leaf_83_clk``. Their branch runs east to ``clkbuf_6_6__f_clk`` near the east edge
  (294.9, 100.4 um) and back west to the leaf buffer at (231.6, 66.4 um). The 97 um wire into the leaf
  takes 37.0 ps at FF, against 3 ps for a usual wire at that depth. The same sinks come to 359.3 ps at
  SS, but there the cells weigh more than the wire, so the polar branch is later.
* At SS the latest sinks are under ``u_polar.u_gate.u_icg`` (364.0 ps). The path has one level fewer
  than usual but two heavily loaded stages, ``clkbuf_4_9__f_u_polar__03870_`` (BUFx8 into 10 buffers,
  49.4 ps) and ``clkbuf_leaf_66_u_polar__03870_`` (BUFx12 into 48 flops, 43.6 ps), below the single
  gate of the polar decoder. It is the weak, wide branch rather than a long wire.
* At both corners the earliest sinks are the flops under ``u_soft_path.u_demapper.u_mrc.u_gate.u_icg``
  (189.4 ps at FF, 317.3 ps at SS). They are 7 levels deep, two fewer than usual, and their gate
  comes after three buffers.

Worst paths
-----------

We took the 100 worst setup paths of group ``clk`` in functional mode at SS
(``report_checks -path_delay max -path_group clk -group_path_count 100 -endpoint_path_count 1``), and
the 100 worst hold paths from all groups in func and shift at FF and SS, one path per endpoint,
merged and sorted by slack. A path that the two modes report with the same slack counts once. For each
path the CSV files give:

* skew: capture minus launch clock arrival, as the check takes them (setup: launch late, capture early;
  hold: launch early, capture late), before the reconvergence credit
* common point: the last pin that the launch and capture clock paths share, and its level from the port
* CRPR: the credit that the check gets back at the common point
* OCV cost: what the 5% derates on the uncommon launch and capture segments cost the check. Each
  segment runs from the common point to the clock pin, and its nominal delay is its derated delay over
  1.05 or 0.95. For setup the cost is ``L x 0.05/1.05 + C x 0.05/0.95`` with ``L`` the late launch
  segment and ``C`` the early capture segment, and for hold the other way round.
* skew without derates: the skew plus the credit and the cost for setup, minus both for hold

.. list-table:: The 100 worst setup paths
   :header-rows: 1

   * - Figure
     - Value
   * - slack min/mean/max
     - 5.2/14.7/18.3
   * - skew min, quartiles, max
     - -72.3, -59.0, -51.2, -44.5, -36.2
   * - paths with negative skew
     - 100
   * - CRPR credit min/mean/max
     - 7.0/21.9/45.2
   * - OCV cost on the uncommon segments min/mean/max
     - 0.0/14.8/25.6
   * - skew without derates min/mean/max
     - -34.7/-15.3/0.7
   * - common point level (count)
     - 1: 37, 2: 12, 5: 10, 6: 5, 7: 7, 8: 18, 9: 8, 10: 3
   * - launch and capture under the same gate or both free
     - 64
   * - branches that recur (launch and capture ends)
     - free (31), u_polar.u_gate.u_icg (28), u_soft_path.u_demapper.u_mrc.u_estimate_gate.u_icg (19), u_soft_path.u_demapper.u_mrc.u_gate.u_icg (19), u_correlator.u_rotator.u_gate.u_icg (18), u_detector.u_gate.u_icg (17), u_soft_path.u_rm.u_gate.u_icg (12), u_detector.g_row[0].u_energy.u_gate.u_icg (10)
   * - common points that recur
     - clkbuf_0_clk/Y (37), clkbuf_leaf_0_clk/Y (12), clkbuf_0_u_polar__03870_/Y (10), clkbuf_0_u_correlator__07780_/Y (6), clkbuf_2_1_0_u_polar__03870_/Y (4), clkbuf_leaf_15_u_soft_path__03985_/Y (3)
   * - classes
     - register, same unit (88), register, between units (12)
   * - mode, corner and group
     - func SS clk (100)


.. list-table:: The 100 worst hold paths
   :header-rows: 1

   * - Figure
     - Value
   * - slack min/mean/max
     - 12.2/12.9/13.5
   * - skew min, quartiles, max
     - 22.8, 25.1, 25.9, 26.3, 30.6
   * - paths with negative skew
     - 0
   * - CRPR credit min/mean/max
     - 20.3/24.8/30.2
   * - OCV cost on the uncommon segments min/mean/max
     - 0.0/0.6/3.2
   * - skew without derates min/mean/max
     - -0.7/0.5/2.6
   * - common point level (count)
     - 7: 7, 8: 36, 9: 53, 10: 4
   * - launch and capture under the same gate or both free
     - 100
   * - branches that recur (launch and capture ends)
     - u_polar.u_gate.u_icg (36), u_correlator.u_rotator.u_gate.u_icg (28), free (24), u_detector.u_gate.u_icg (20), u_detector.g_row[1].u_energy.u_gate.u_icg (12), u_detector.g_row[0].u_energy.u_gate.u_icg (12), u_soft_path.u_demapper.u_mrc.u_estimate_gate.u_icg (10), u_soft_path.u_demapper.u_mrc.u_gate.u_icg (8)
   * - common points that recur
     - clkbuf_leaf_27_u_detector__05188_/Y (5), clkbuf_leaf_8_u_correlator__07780_/Y (5), clkbuf_leaf_9_u_soft_path__03959_/Y (3), clkbuf_5_7__f_u_detector__05185_/Y (3), clkbuf_2_3__f_u_correlator__07780_/Y (3), clkbuf_leaf_15_u_correlator__07780_/Y (3)
   * - classes
     - scan link (100)
   * - mode, corner and group
     - func and shift FF clk (100)


Setup. All 100 paths have the capture clock earlier than the launch clock, by 36 to 72 ps as the
check takes it and by up to 35 ps without derates. For 37 paths the common point is the root buffer
``clkbuf_0_clk/Y``, and these pay 25.1 ps of OCV on average, against 8.8 ps for the other 63. The
worst 19 paths run from ``u_soft_path.u_demapper.u_mrc.u_estimate_gate.u_icg`` to
``u_soft_path.u_demapper.u_mrc.u_gate.u_icg``. The two gates of one unit hang on different branches
from the root, so the launch is late (337 ps) and the capture early (280 ps), and the path with 5.2 ps
slack pays 24.7 ps of OCV. Other recurring branches are the polar gate (28 ends, common point inside
its own subtree at levels 5 and 6), the free flops of ``u_soft_path.u_memory`` (13 paths, common
point at the root), ``u_correlator.u_rotator.u_gate.u_icg`` (18 ends) and ``u_detector.u_gate.u_icg``
(17 ends).

Hold. All 100 worst hold paths are scan links at FF in group ``clk``, with slack from 12.2 to 13.5 ps,
and each is reported alike in func and shift. The worst hold slack at SS is 28.9 ps, so SS has none
of them. Launch and capture share a leaf or the buffer above it (common point at levels 8 to 10 for
93 paths), so the credit takes back nearly all the derated skew and the OCV cost is 0.6 ps on
average. The tree skew without derates is within 2.6 ps. These paths are short ``QN`` to ``SI``
links whose margin is the hold uncertainty, and the branches are those of the largest gated domains
(the polar gate, ``u_correlator.u_rotator`` and ``u_detector``).

Fixes and predicted effects
---------------------------

The figures below were written from the tables above and from trial trees built on the release
1.3 placement (``3_place.odb``), before any of the changes ran through routing. The trial trees
were timed on placement estimates with the flow's clock wire values (M5), one corner a session, in
the way of the clock report. On those estimates the release 1.3 tree itself reads a skew of 69.6 ps
at FF and 55.4 ps at SS, against 50.2 and 46.7 ps once routed and extracted.

.. list-table:: Trial trees on the release 1.3 placement (placement estimates, ps)
   :header-rows: 1

   * - trial
     - skew FF
     - skew SS
     - mean insertion SS
     - levels
     - port registers from the mean, SS
   * - release 1.3 tree (SRAM gates hung after the tree, RTL gates ``ICGx1_R``)
     - 69.6
     - 55.4
     - 373.1
     - 7-11
     - 14.6
   * - SRAM gates left on the clock net for the tree builder
     - 24.9
     - 19.1
     - 365.9
     - 8-9
     - 5.2
   * - the same, RTL gates as ``ICGx2_SL``
     - 22.4
     - 20.9
     - 353.3
     - 8-11
     - 9.3
   * - the same, each RTL gate at the centre of its flops
     - 18.8
     - 18.1
     - 325.2
     - 8-10
     - 6.1
   * - the same, ``ICGx4_SL``
     - 27.8
     - 22.9
     - 316.3
     - 6-8
     - 9.6
   * - the same as the third row, leaf clusters of at most 32 sinks and 25 um
     - 28.5
     - 31.6
     - 295.5
     - 5-8
     - 11.1

A tighter skew bound for the tree builder (12 ps in place of 25) gave the same tree as the fourth
row: with 38 ps set aside for routing, the builder balances as far as it can at either bound.

The fixes that go into the flow, with what we expect of each on the routed layout:

* **SRAM gates on the tree.** The 19 gates stay on the clock net while the tree is built, as
  ``ICGx8DC_SL`` at their macros' clock pins. This removes the branch that gave the latest sinks at
  FF (the 97 um wire into ``clkbuf_leaf_83_clk``, which the gate of ``u_soft2`` loaded) and the
  extra load that each hung gate put on its leaf's parent net. Expected: skew of ``clk`` about
  25 ps at FF and SS once routed (the trial's 19 ps, plus about half of the 20 ps that the builder
  sets aside for routing), against 50.2 and 46.7 ps.
* **RTL gates in SLVT, at the centre of their flops.** The gates then follow the tree buffers from
  corner to corner, and the subtree below each gate starts from the middle of its flops. Expected:
  mean insertion at SS down by about 45 ps (373 to 325 ps on estimates), which takes about 4 ps of
  OCV off each path whose launch and capture part at the root (25.1 ps on average among the 100
  worst setup paths, for 330 ps of uncommon clock path).
* **Hold repair on the routed stages only, without padding.** The tree stage no longer repairs
  hold on placement estimates. Global route repairs to the reserve plus an allowance of 4 ps (the
  release 1.3 layout lost 3.5 ps of hold between global and detailed routing), and the ECO repairs
  to the reserve of 6 ps that the specification derives. Both repair only the ends that miss, where
  the release 1.3 ECO put 2,448 buffers on 17 failing ends and global route 2,400 on 224. On the
  release 1.3 layout, slack minus chain delay asks for about 3,200 buffers at 6 ps and 5,300 at
  10 ps. Expected: 3,500 to 5,500 hold buffers, most of them still on scan links, whose need comes
  from the 8 ps hold uncertainty and the short ``QN`` to ``SI`` wires rather than from skew.
* **Setup.** The worst paths capture 36 to 72 ps before they launch, and 37 of the 100 worst share
  only the root buffer. With the skew halved, expected setup slack at SS of +15 to +25 ps before
  the ECO, which now repairs below 14 ps, so that sign-off reads at least +11.9 ps.
* **Cells and power.** About 5,000 fewer hold buffers and an unchanged tree (about 1,400 buffers)
  give about 127,500 placed cells against 132,425. A ``BUFx2_R`` draws little, so we expect power
  within 1 mW of 110.4 mW; the 128 SLVT gates add leakage of well under 0.1 mW.
* **Global routing.** Fewer cells in the same core, expected at or under 540 gcell edges over
  capacity.

Left as they are, with the reason:

* **Scan chain order.** The links' skew without derates is 4.9 ps on average, and the worst hold
  paths are links under one leaf. Reordering by branch would not remove the need, which is set by
  the uncertainty on a short link. Expected effect under 10% of the link buffers.
* **Clock-net layers and spacing.** The tree is routed on M4 to M7 with the builder's double
  spacing on the upper half of its levels. The trial trees show the skew coming from the gates'
  placement and the hung SRAM gates, not from the wires, so we keep them.
* **The combiner's adder chain.** Its worst path lost its slack to a capture clock 57 ps early;
  the tree changes above address that first. An RTL change waits for a timing report that still
  shows the path short after them.

Files
-----

``scripts/clock_breakdown.py`` writes each table above as a CSV file beside the record's tables,
from what the router sessions of ``flow/clock_breakdown.tcl`` wrote: each chain with its driver,
buffer count, stages, class and corner verdicts, each endpoint behind a chain with its slack and
chain delay at FF and SS, the clock branches, gates and outliers of each corner, and the worst
paths. These files are not committed. ``make clock-breakdown`` writes them for the layout of a
build, into ``reports/breakdown``.

What was not done
-----------------

* Hold buffer removal was not tried on the layout. The counts of chains that a corner asks for are
  slack minus chain delay, not a timing run without the chains.
* The setup paths are those of SS alone. FF setup was not looked at.
* The reused-name case in the stage comparison was not checked by connectivity.
* The paths are those of the graph-based timer, one per endpoint. Path-based analysis is not
  available in the router.
