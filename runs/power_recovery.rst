Power recovery: breakdown of release 1.2 and prediction
=======================================================

Release 1.2 (commit 9b44ffc, run ``signoff-release-6``) draws 151.8 mW on the workload at
the typical corner. We ran sign-off's power and IR checks again on its layout
(``signoff run signoff/eridanus.toml --only power,ir --out build/so_power12``, rebuilt from
9b44ffc's scripts with the same final DEF) and split the power by unit and kind with
``scripts/power_breakdown.py build/so_power12``, which reads the run's
``power/instances.tsv``, the workload's pin activity and the macros' Liberty. The run gave
``power_mw=151.78``, and IR 2.45%, equal to release 1.2.

Breakdown
---------

The SRAM clock pins are each macro's clock-pin energy from its view (1.345 pJ on every
transition of ``clk``, whether or not ``ce_in`` is high) times the transitions that the
workload gave the pin. The SRAM other pins are the rest of the macros' own power, leakage
included. The fixed part is the specification's 3.0 mW for each 256x64 and 1.5 mW for each
128x64, which sign-off adds to each macro. Cells that layout added carry no unit.

==========================  ===============  ======  ======
kind                        unit             cells   mW
==========================  ===============  ======  ======
SRAM clock pins             all                      43.70
SRAM other pins             all                      2.53
SRAM fixed (specification)  all                      45.00
flops                       u_correlator     7777    18.60
flops                       u_detector       5184    8.07
flops                       u_re_delay       1244    2.05
flops                       u_soft_path      3693    1.94
flops                       u_register_ring  770     1.27
flops                       u_re_ingress     348     0.60
flops                       u_reports        3137    0.25
flops                       u_polar          3357    0.03
flops                       resets           4       0.01
flops                       all              25514   32.82
clock gates                 all              112     0.07
tree                        layout           1429    11.65
logic                       u_correlator     19225   10.41
logic                       u_detector       20366   1.91
logic                       u_soft_path      12582   0.42
logic                       u_re_delay       3016    0.28
logic                       other units      18839   0.09
logic                       all              84028   13.10
hold buffers                layout           9553    0.61
repair buffers              layout           9444    2.29
port buffers                layout           272     0.01
scan-enable tree            layout           1142    0.00
total                                                151.78
==========================  ===============  ======  ======

Leakage is 2.83 mW in all: 2.449 mW in the SRAM views, 0.339 mW SLVT, 0.030 mW LVT and
0.013 mW RVT cells.

Every SRAM took the clock in every cycle. The 11 macros on ``clk`` drew 3.97 mW each on
their clock pins, and the eight polar macros 0.01 mW each, because they sit behind the
decoder's own clock gate, which the workload opened in 0.18% of the cycles. The access duty
of each SRAM is the share of the workload's 116,979 cycles (79,333.3 ns at 678.2 ps) with
its ``ce_in`` high.

================================  ======  ====================  ====================
SRAMs                             macros  access duty           clock pins (mW)
================================  ======  ====================  ====================
``u_re_delay.u_bank0`` to 2       3       29.86% each           11.90
``u_reports.u_cand_*``            4       0.22, 0, 0.67, 0.23%  15.87
``u_soft_path.u_memory.u_soft*``  4       0 (never accessed)    15.87
``u_polar.u_path0`` to 7          8       0 (never accessed)    0.06
================================  ======  ====================  ====================

The workload carries no LLR input and no decoding, so the soft-bit and polar memories are
idle throughout, and the candidate tables are touched only when a detection is written or
reported.

Other registers that take the clock without need
------------------------------------------------

We listed the flops whose clock pin saw every clock edge while their D input changed in
fewer than 2% of the cycles: 2,761 flops drawing 5.0 mW. The largest groups:

* the 16 configuration words in ``u_register_ring.u_config`` (512 flops, 0.99 mW), which
  load through a feedback multiplexer and change only on a ring write;
* the soft memory's read data registers ``out_data`` (256 flops, 0.47 mW), which load
  every cycle because ``rd_out`` holds between reads;
* the RE-delay table and request registers (0.6 mW over six groups), and the three forward
  pipeline stages (0.45 mW), whose data change only on valid beats.

Among the 112 clock gates, those of the correlator rows (84.6% open), the energy units
(86.5%) and the detector (96.4%) follow the passes that the workload needs. The LLR input
register's gate (``u_soft_path.u_ingress.u_held_gate``) is open in 99.999% of the cycles
although no LLR arrives, because it loads whenever ``s_llr_tready`` is high so that no input
drives an enable. Its 65 flops draw 0.12 mW.

Prediction
----------

We predicted each fix from the breakdown before the RTL was changed.

* **SRAM clock gates.** A gated macro sees a clock edge only in the cycles with its
  enable high, so each saves its clock-pin power times one less its duty: 8.35 mW on the
  RE-delay banks, 15.83 mW on the candidate tables, 15.87 mW on the soft memory and
  0.06 mW on the polar macros, 40.10 mW in all. The 19 buffers that drove the macros' clock
  pins (0.25 mW) are replaced by the gates, which switch their output only when open. We
  counted them as even.
* **Configuration word gates.** A gate on each of the 16 words, open for its write and in
  reset, saves the words' 0.99 mW, less about 0.01 mW for the 16 closed gates.
* **Not changed.** The soft memory's read registers, the RE-delay and forward-pipeline
  registers and the LLR input register were left as they are. Gating them would put a valid
  or read strobe on a gate enable at a port or a memory output, for 0.1 to 0.5 mW each, and
  these paths hold the port budgets and the scripted register sites.

The predicted total is 151.78 - 40.10 - 0.98 = **110.7 mW**, against the goal of 130 mW.
Hold and repair buffers may move by a few hundred cells with the new clock arrival at the
macros, which we expected to change the total by well under 1 mW.

Runs
----

Each run below is a build of the working tree at 8 threads into a folder of its own, from
synthesis to the views, judged at each stage as the flow went. Runs ``gate-2`` and
``gate-4`` were then judged by ``signoff run signoff/eridanus.toml -D build=... --only
power,ir,timing`` with their own ``--out``. The release 1.2 build (``rel-1.2``) is the
working-tree build of commit 72d2040, whose final DEF is that of ``signoff-release-6``.

* ``gate-1``, SRAM clock gates only, with the wrapper's ``ICGx1_ASAP7_75t_R`` swapped to its
  SLVT flavour and hung where each macro's buffer had been. Failed at the tree: the 1x gate
  drove the macro's 25 fF clock pin with a slew of 203 ps, and the macros were clocked at
  424.7 ps mean at SS against 336.2 ps for all sinks (skew 117.4 ps). Hold repair then added
  13,034 buffers against 9,556, the flow's setup slack fell to +0.3 ps, and global routing
  had 709 and 635 gcell edges over capacity, against 536 and 540. The cause was the gate's
  drive, so the next run took an 8x gate.
* ``gate-2``, with ``ICGx8DC_ASAP7_75t_SL`` for the SRAM gates and the configuration word
  gates. 113,077 synthesized cells (113,243 before). After the tree the macros arrived at
  313.1 ps mean at SS (300.0 to 338.3 ps) against 312.0 ps for all sinks, with a slew of at
  most 29.8 ps. 9,708 hold buffers, 641 and 549 gcell edges over capacity. Sign-off on its
  layout: ``power_mw=110.89``, setup +14.1 ps (SS), hold +8.1 ps (FF), IR 2.89% on VDD
  (20.2 mV at a clock buffer, ``clkbuf_6_10_0_clk`` at (25.3, 128.8)) and 1.98% on VSS, and
  every timing, electrical and parasitics item passed.
* ``gate-3``, as ``gate-2`` with the ECO and final stages timed on OpenROAD's extraction
  (``extract_for_timing``). The ECO's timer read setup +14.1 ps and hold +7.6 ps where
  ``gate-2``'s read +11.1 and +7.4 ps, and its repair resized 216 cells and added 2,484 hold
  buffers against 280 and 2,447. 131,332 placed cells, and the three equivalence proofs
  exited 0.
* ``gate-4``, as ``gate-3`` with the SRAM gates also opened by core reset (the plan's rule
  for every clock gate, design review G12 to G16). The small netlist change moved the
  placement: the first ECO round read setup +2.5 ps on a soft-bit multiply path
  (``u_soft_path.u_demapper.u_mrc.digits[0]`` to ``m1_real[18]``). The ECO now repairs setup
  below 5 ps, so that the flow's reading, with both corners in one session, keeps a few ps
  from sign-off's, and it repairs hold only where hold is below its margin. Before that
  second change, a setup round also ran hold repair at a hold slack of 12.0 ps and added
  1,750 buffers. The final flow reading was setup +5.2 ps and hold +12.0 ps, with 132,201
  placed cells, 10,324 hold buffers, 566 and 527 gcell edges over capacity, and the macros'
  clocks at 338.3 ps mean at SS (323.4 to 353.9 ps) against 334.0 ps for all sinks.
  Sign-off on its layout, with ``--record``: ``power_mw=110.54``, setup +6.2 ps, hold
  +12.0 ps, and every timing, size and routing item passed, but IR failed on VDD:
  ``fail drop/VDD: 3.3419 % (at most 3), 23.4 mV at clkbuf_0_u_re_delay__1443_ (25.434,
  69.39)``. The worst tile was the same 10 um tile as in release 1.2 (17.2 mV at a read
  register at (25.7, 67.2)) and as in ``gate-2`` (20.2 mV at a tree buffer beside the
  third bank). It is the west end of the rows that start at the east edge of the RE-delay
  banks, which their rails feed from the east only, and the new tree put a root buffer
  there. The window's own cell power was the same 0.25 mW in both layouts, so the buffer's
  place, not the block's power, made the drop.
* ``gate-5``, as ``gate-4`` with the tree buffers that land within 3 um of an SRAM's side
  moved out of that strip before legalisation (86 buffers). The flow read setup +5.2 ps and
  hold +12.2 ps, with 604 and 569 gcell edges over capacity. Sign-off on its layout, with
  ``--record`` (``--only power,ir,timing,size,routing``): ``power_mw=110.44``, setup
  +5.5 ps, hold +12.2 ps, IR 17.0 mV (2.43%) on VDD at a flop of the format 2 search and
  14.9 mV (2.12%) on VSS, and every item passed. This layout went to the release run.

Repairs against the router's extraction
---------------------------------------

The router's own extraction, which timed the ECO and final stages until this change, was
about 10% heavier than sign-off's. On the routed database of release 1.2 we timed the ECO's
first round both ways and ran its repair (a scratch script, not part of the flow):

=================================  ===================  ==================================
                                   router's extraction  OpenROAD's, equal to sign-off's
=================================  ===================  ==================================
setup slack before repair          +6.0 ps              +11.3 ps
hold slack before repair           +6.5 ps              +3.3 ps
cells resized by the repair        219                  168
hold buffers added by the repair   2,477                2,505
=================================  ===================  ==================================

The setup repair changed no cell either way, since setup passed. Every cell that the ECO
changed was hold repair, and the heavier extraction read hold 3 ps better than sign-off's,
so it did not make the ECO add cells for paths that pass with sign-off's parasitics: it
resized 51 more cells and added 28 fewer buffers. The earlier stages repair on placement and
global-route estimates, which no extraction enters. The flow now times the routed stages on
OpenROAD's extraction, so that its ECO sees sign-off's slack.

Setup slack after the gates
---------------------------

Sign-off read setup +5.5 ps at SS on ``gate-5`` against +11.9 ps on release 1.2. The worst
endpoints of the flow's final report (``6_final.setup.txt``, same layout) are the soft-bit
combiner's products ``u_soft_path.u_demapper.u_mrc.m1_real`` and ``m1_imag`` (+5.2 to
+11.4 ps) and the soft memory's read registers ``u_soft_path.u_memory.macro_data`` (+6.2 to
+11.7 ps). On the worst, ``digits[34]`` to ``m1_imag[19]``, the launch clock arrives at
337.0 ps and the capture clock at 279.6 ps (both with the SDC's derates), and the 572 ps of
logic is a chain of full adders and majority gates. In ``gate-2``, before the netlist change
of ``gate-4`` moved the placement, sign-off read +14.1 ps.

We tried to take the margin back in the ECO stage, from the routed database of ``gate-5``,
each run timed on OpenROAD's extraction as the flow does:

* ``eco-1``: the ECO's setup margin raised from 5 to 14 ps. Its repair resized 28 and then
  139 cells and added one hold buffer; the flow's setup reading went from +2.9 ps before the
  ECO to +6.3 ps after its third round, where ``gate-5``'s ECO ended at +5.2 ps.
* ``eco-2``: as ``eco-1``, with the setup repair allowed to spend up to 20% of area for 1%
  of period, against 1.2% by default (an option of the place-and-route tool's own). Its first
  round ended at +5.1 ps, as without it, with no further gain. We stopped the run after that
  round.

Neither reached the +11.9 ps of release 1.2, because sizing does not shorten the adder
chain nor move the capture clock, so neither change was kept. The setup figure of release
1.3 is therefore below that of release 1.2; it is listed among the README's open items.
