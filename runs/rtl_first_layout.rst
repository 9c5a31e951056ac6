First layout on the RTL
=======================

The units' RTL replaced the stand-ins as soon as it synthesized. The polar decoder did not
yet (``best_found`` had two drivers in ``polar_control``), so its stand-in stayed for this run
and for ``real2`` and ``real3``. Synthesis gave 175,859 cells at 48 lanes, twice the planned
86,000, and the flow ran from the floorplan to the final database and GDS.

Timing without wires
--------------------

The ECO stage read 49 ps of hold violation on the scan inputs, and the final report read it
again after the ECO claimed to have mended it::

    scan_in[6] (in) ... dmrs_power[7]$_DFFE_PP_/SI   clock network delay 173.5 / 218.1   slack -48.9

The router's ``extract_parasitics`` hands its result to the timer only with ``-for_timing``,
so the ECO and final stages had timed every net without wires. The mean clock arrival that
the port delays count from then came out at 190 ps instead of about 260 ps. The stages now
extract with ``-for_timing``, read the SDC only after the wires have values, and the final
stage writes the SPEF and reads it back.

.. list-table::
   :header-rows: 1

   * - final stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - wires not seen by the timer
     - -9.7
     - -48.9
   * - extracted wires, one ECO round
     - -11.7
     - +5.9

Other fixes in this run
-----------------------

* Fill failed with ``DPL-0050 No fillers found for LVTN``: each threshold needs its own
  filler, so fill now uses the R, L and SL fillers.
* ``write_spef -corner`` does not exist in the router. The kit has one set of extraction
  rules, so one SPEF serves both corners.

Results
-------

* Routed with no router marker, no overflow on real tracks, no signal wire on M8 or M9.
* The 12,318 scripted registers stayed on their sites (0.000 um).
* The early sign-off run on the placed DEF passed lock, placement (taps), sdc, constrained and
  exceptions in both modes. It notes that ``rst_n`` and ``ring_rst_n`` are held by
  ``set_max_delay`` alone, as intended.
* The worst setup paths were in the RTL: ``u_reports.port_data`` and the soft path's MRC.

Not run: the hand-off views and the own checks (both came with ``real2``), and any sign-off
check beyond the early ones.
