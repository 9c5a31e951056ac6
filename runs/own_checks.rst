Own checks seen to fail
=======================

Each of the project's own layout checks was run on a good layout, where it passed, and on a
copy damaged on purpose, where it had to fail. The damaged copies lived only in the build
folder. The good layout was ``real1`` (RTL with the polar stand-in); the checks passed again
on ``real2`` and ``snap1``.

.. list-table::
   :header-rows: 1

   * - script
     - damage
     - what it printed
   * - ``check_slvt.py``
     - every RVT cell of the synthesized netlist renamed to its SLVT twin
     - ``FAIL: SLVT share 87.9% is over 25.0%`` (good netlist: 11.2%)
   * - ``check_utilization.py``
     - the placed DEF given in place of the floorplan, after buffers and repair
     - ``FAIL: utilization 64.94% is not within 1.0% of 62.0%`` (floorplan: 61.94% on
       ``real2``)
   * - ``check_sites.py``
     - one accumulator register of row 1, lane 3 moved 2.16 um east
     - ``FAIL: ...g_lane\[3\].u_lane.acc_ant0_i\[5\]$_DFF_P_ is 2.160 um from its site``
   * - ``check_floorplan.py``
     - one RE delay macro turned to face west, ``s_re_tdata[5]`` moved to the east edge, and
       chain 3 cut to 2,600 flops in the chain report
     - ``faces N, not FN``; ``pin s_re_tdata[5] is on M6 at (360.72, 174.93)``; ``chains are
       not balanced``; ``41236 scan flops in the layout, 41094 in the chains``
   * - ``check_slack.py``
     - ``snap1``'s reports (setup -17.27 ps) against an empty pending list
     - ``FAIL: setup slack -17.27 ps is not in /dev/null`` (with ``signoff/pending``: PASS)

The first utilization figure, before taps were counted in the outline and while the core
height was rounded to 2.16 um, was 63.07%, and the check failed on it. The outline now counts
taps and rounds to single rows.
