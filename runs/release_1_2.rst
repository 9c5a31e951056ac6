Release 1.2
===========

Release 1.2 is the layout of release 1.1 with hand-off parasitics and timing models that
agree with sign-off, a bench case that turns detection off and on within one symbol, and unit
benches built by the simulator. The RTL, the constraints, the flow up to the final database and
the layout are those of release 1.1. The release run is ``make signoff SIGNOFF_FLAGS=--release
FLOW_THREADS=8`` in a fresh clone with an empty build folder, as for the earlier releases.

* ``signoff-release-6``, commit 9b44ffc: ``SIGNOFF PASS eridanus: 29 passed`` (not
  applicable: frozen, antenna, rebuilt, levels, faults). The own checks after it passed: scan
  shift through every chain, the four-state check (4 runs) on the synthesized and on the routed
  netlist, and the layout, word and independent-RTL equivalence proofs, each ``EQUIVALENT
  (exit 0)``. The make target took 3,688 s (61 minutes) and at most 12.0 GB. The record check
  passed against ``runs/signoff.csv`` as it stood (18 of 18 items).
* Its final DEF has the same SHA-256 as that of ``signoff-release-5`` (release 1.1), and every
  figure of the sign-off report that the README's targets table quotes is equal: setup +11.9
  ps (func, SS), hold +11.3 ps (FF) and +27.2 ps (SS), 131,519 placed cells, 151.8 mW, static
  drop 2.45% (17.2 mV) on VDD. ``make image`` gave the same two pictures byte for byte.
* The mutation draw caught 26 of 30 faults over all modules and 19 of 20 in control logic
  (18 of 20 in ``signoff-release-5``). Control mutant 106 is now caught by the run
  ``test=shared_data,then=mid_symbol``. The survivors are 4, 13, 25, 28 and 91
  (Verification, section "Mutation check").
* CI (``.ci/run`` with an empty HOME in a fresh clone) passed on commit 32a76b9 in 917 s,
  and on commit 73fffcc (with the bench case ``nr_f2_nine``) in 1,001 s, each with all three
  proofs exit 0.

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - what it gained
   * - unit benches built by the simulator's two-state build through ``tools/unit_sim.py``
       instead of Verilator called directly
     - 56cd25a, db3dbbf
     - the team's simulator serves this step; same per-case results, 27 s for the four tests
   * - hand-off SPEF from an extraction of the final DEF (``flow/extract.tcl``), and the
       Liberty views written from it
     - 9cd8542, c36b03f, 87b9341
     - hand-off parasitics equal to sign-off's SS extraction but for the date line, where the
       router's own file was 10.4% heavier (153.1 against 138.7 pF over 138,574 nets)
   * - bench case ``mid_symbol``, run after ``shared_data``: detection turned off and on again
       inside a symbol, ahead of the region PRB of a one-PRB region
     - b809f01, 9b44ffc
     - an interface outcome that had only a unit case; control mutant 106 caught by the bench

Hand-off models
---------------

The timing models of ``signoff-release-6`` (SPEF equal to sign-off's) against those of
``signoff-release-5`` (the router's SPEF), both from the same layout and SDC. For each arc
kind we took the difference of the largest table value (setup, clock to output, period)
or the smallest (hold) between the two files, arc by arc, in ps:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS, smallest to largest change
     - SS, mean
     - FF, smallest to largest change
     - FF, mean
   * - setup at 184 inputs
     - -15.1 to +9.7
     - -3.3
     - -13.4 to +3.4
     - -2.9
   * - hold at 182 inputs
     - -8.1 to +15.4
     - +3.5
     - -2.5 to +11.1
     - +3.1
   * - clock to output at 183 outputs
     - -5.2 to +4.2
     - +0.5
     - -0.7 to +7.5
     - +2.3
   * - minimum period, both clocks
     - -7.9 and -5.4
     -
     - -3.6 and -2.9
     -

The lighter wires make most internal paths faster, but the new file also carries the via
resistances of the platform's RC settings, and the clock trees' latency moves with both. The
old models were therefore up to 15.4 ps optimistic on hold at an input at SS. Chip timing with
the release 1.1 models should be repeated with these. The comparison was made by a scratch
script on the two builds' Liberty files and is not part of the make targets.

Further DRC draws
-----------------

The further DRC draws on the release 1.1 layout (record Release 1.1, Further DRC draws) hold
for this release, whose final DEF is the same: 420 of the 450 windows checked, all without a
violation. The release run's own default draw passed too.
