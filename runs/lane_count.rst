Lane count from the first synthesis
===================================

The plan sets ``LANES`` to the multiple of 12 within its range whose placed size comes nearest
86,000 cells. The first syntheses of the whole RTL came far above the plan's unit budgets: the
soft path at 40,300 cells, the candidates and reports at 24,700 and the detector at 32,000
(first version) made 178,000 cells at 48 lanes with a stand-in polar decoder. Those three
units were reworked for area, keeping their function, throughput and bit-exact models
(commits of the soft path, the candidate table and the detector).

Synthesis of the whole block afterwards, slow corner, medium effort, 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - ``LANES``
     - cells
     - registers
     - correlator cells
   * - ``syn24``
     - 24
     - 96,385
     - 22,561
     - 25,047
   * - ``syn48``
     - 48
     - 119,019
     - 29,809
     - 44,407

Twelve lanes cost about 11,300 cells (correlator and detector rows together). Layout adds about 15% (run ``r24a``: 110,383 placed
cells from 96,366 synthesized), so 24 lanes place at about 110,000 and 36 lanes at about
123,000. We set ``LANES = 24``: it is the count nearest the plan and the only one that keeps
the block within the size that the sign-off machine fits. It tests an RE pair against all
360 hypotheses in 15 cycles (``FIGURE re_pair_cycles 15.00`` in ``test=workload``), within
the 16 cycles of a 273-PRB carrier at 30 kHz.

Units by cells at 24 lanes (``syn24``): correlator 25,047; polar decoder 22,483; soft path
16,869; detector 12,454; candidates and reports 11,413; RE delay 4,360; register ring 3,014;
RE ingress 698.

Not done: the polar decoder (22,500 against a budget of 16,000) and the correlator lanes
(about 1,000 cells a lane against 800) were not reworked.
