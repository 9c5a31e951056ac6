First whole sign-off run
========================

Run ``signoff-r24a``: ``signoff run signoff/eridanus.toml -D build=build/r24a -j 4`` on the
24-lane layout ``r24a`` (RTL of the commit that set ``LANES`` to 24, flow as committed then).
It took 47 minutes on 4 cores. 25 checks passed, among them bench, coverage, mutants, gatesim,
equiv, rtl, lvs, routing, slack, clocks, electrical, sdc, constrained and exceptions in both
modes at SS, TT and FF. Four failed::

    FAIL  crossings    5 of 6 items passed, 852 s
            fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
    ERROR ir           0 of 2 items passed, 1118 s
            error drop/VDD: power.sources: ['M9', 311.08, 17.145] lies on no wire of VDD
    FAIL  drc          3 of 4 items passed, 2776 s
            fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' ... stock blocks have none
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eridanus

Causes and fixes
----------------

* crossings: the configuration had a second reset entry for mode ``shift``, but that mode only
  shifts scan chains and is not searched, so the entry matched nothing. It was removed.
* ir: the feed points were written for the 323.46 x 162.81 um die of an earlier 48-lane
  layout. They were written again from the 297.00 x 149.58 um die (``make power-sources``):
  rows 36.9 um apart, columns 24 and 32 um apart on each rail.
* drc: the SRAMs were streamed from their LEF abstracts, whose signal pins stand 24 nm from
  the supply bar on the same M4 track (record ``sram_pin_spacing``). They are now streamed as
  empty cells.
* record: the final run is made with ``--record``.

Port paths at SS (review finding R12)
-------------------------------------

Worst setup slack of each port group in mode ``func`` at SS, from the run's timing tables
(budgets count from the mean clock arrival):

.. list-table::
   :header-rows: 1

   * - ports
     - outside budget (ps)
     - worst setup slack (ps)
     - worst hold slack at FF (ps)
   * - ``s_re_*`` in
     - 270
     - +147.4
     - +15.4
   * - ``s_llr_*`` in
     - 340
     - +43.5
     - +20.9
   * - ``m_rpt_tready`` in
     - 300
     - +56.6
     - +24.6
   * - ``m_fwd_*`` out
     - 340
     - +132.7
     - +58.6
   * - ``m_rpt_*`` out
     - 300
     - +100.8
     - +58.8
   * - ``s_re_tready`` out
     - 270
     - +194.7
     - +75.1
   * - ``s_llr_tready`` out
     - 340
     - +102.8
     - +97.0

Every port path meets its budget at SS, so the restated output budgets of R12 hold.
