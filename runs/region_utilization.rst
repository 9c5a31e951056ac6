Utilization by region after placement
=====================================

Review finding R3 asked for the regions' fill after the first placement. Run: the placed
24-lane design (``build/eridanus/results/3_place.def`` of the final build, the same as ``r24a``),
read by ``scripts/region_utilization.py``. Bands run the full core height; the SRAM area is
taken out of the free area.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - cell area (um2)
     - free area (um2)
     - utilization
   * - west strip (input registers)
     - 1.1 to 7.1
     - 41
     - 884
     - 4.7%
   * - RE delay column
     - 7.1 to 23.8
     - 1
     - 358
     - 0.2%
   * - rotator bank, correlator rows, detector
     - 23.8 to 153.6
     - 11,219
     - 19,135
     - 58.6%
   * - correlation buffer column
     - 153.6 to 187.0
     - 748
     - 2,121
     - 35.3%
   * - between buffer and soft bits
     - 187.0 to 195.4
     - 601
     - 1,240
     - 48.5%
   * - soft bits column
     - 195.4 to 228.9
     - 1,123
     - 2,121
     - 52.9%
   * - between soft bits and path memories
     - 228.9 to 234.3
     - 351
     - 794
     - 44.2%
   * - path memories and polar core
     - 234.3 to 286.2
     - 2,264
     - 4,763
     - 47.5%
   * - east strip (output registers)
     - 286.2 to 295.9
     - 382
     - 1,436
     - 26.6%

No band is over 60%. Global routing left 516 gcell edges above their adjusted capacity (by
545 tracks in all), every one within its free tracks, and detailed routing left no violation
(final build, ``logs/5_route.log``). The dense band is the correlator and detector, as planned; the polar core
between the two columns of path memories holds 2,264 um2 at 47.5%, against the 0.56 um of
width that the first floorplan left it.
