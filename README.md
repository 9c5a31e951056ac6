# Eridanus-UCI

Eridanus-UCI is the blind PUCCH extractor of an uplink test receiver. It watches the
resource-element stream of one NR or LTE carrier, forwards it unchanged to the
shared-channel demodulator, tests every PRB of every symbol against all 360 sequence
hypotheses, decodes the format 0, 1 and 2 users it finds and the format 3 and 4 LLRs that
the demodulator returns (RM and CRC-aided polar list decoding), and reports every user on
an AXI4-Stream. It is one flat ASAP7 block at 1474.56 MHz with 19 SRAM macros, placed four
times on the chip.

![Placement density of the routed block, with the SRAMs and pins](runs/eridanus.png)

![Signal wiring of the streamed layout: M3 green, M4 red, M5 yellow, M6 magenta, M7 cyan (the regular cyan lines are the M7 supply straps)](runs/eridanus_routing.png)

Both pictures are of the layout of run `signoff-clean-4`, drawn by `make image`.

**Status.** Signed off: `make signoff` from a clean clone of commit 1d73f74 gives
`SIGNOFF PASS` (run `signoff-clean-4`, record [Sign-off from a clean clone](runs/clean_signoff.rst)),
and the project's own scan-shift, four-state and layout checks and the two equivalence proofs
of that time pass on it. Since then `make equiv` also runs the proof from an independent
reading of the RTL, which ends without an answer while the RTL holds register bits that
nothing reads, so `make ci` and `make signoff` fail on it for now. Open items are listed
below.

## Targets and results

Figures come from run `signoff-clean-4` unless the last column says otherwise (records in
[runs](runs/)). `LANES` = 24.

| target | limit | measured | run |
|---|---|---|---|
| clock | 678.2 ps (1474.56 MHz) | met in mode func at SS, TT and FF | signoff-clean-4 |
| setup slack, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | +13.2 ps (func), +4,277 ps (shift) | signoff-clean-4 |
| hold slack, SS and FF, 8 ps uncertainty | >= 0 | +6.1 ps (FF), +17.0 ps (SS) | signoff-clean-4 |
| port budgets from the mean clock arrival | RE in 270, LLR in 340, forward out 340, reports out 300, ring 5,000 ps | met (sign-off slack check) | signoff-clean-4 |
| registers on port paths to mean clock arrival | 30 ps (the sign-off command applies 33.9 ps, 5% of the period) | 12.8 ps (FF), 11.6 ps (TT), 11.3 ps (SS) | signoff-clean-4 |
| clock-pin slew at TT | 60 ps | 36.4 ps | signoff-clean-4 |
| SLVT share of cells | <= 25% | 14.3% (15,661 of 109,556) | signoff-clean-4, `make checks` |
| static IR drop per rail, feed points 40 um apart at most | <= 3% | 1.71% (12.0 mV), estimate: SRAMs typical only | signoff-clean-4 |
| RE forward latency | <= 5 cycles, equal on every beat | 3 cycles, asserted on every beat | bench, every run |
| correlator cycles per RE pair, full-carrier symbol | <= 15 (carrier: 16) | 15.00 | bench `test=workload` |
| scripted registers from their sites after detailed placement | <= 1 um | 0.000 um (6,294 registers) | signoff-clean-4, `make checks` |
| starting utilization, outline | 62%, 2:1, fixed at RTL freeze | 62.14%, 294.84 x 147.42 um core | signoff-clean-4, `make checks` |
| placed cells | about 86,000 planned | 109,556 (96,626 synthesized) | signoff-clean-4 |
| router and DRC violations (non-stock rules) | 0 | 0 and 0 (DRC on 90 of 450 windows; 0 on twelve more draws, about 315 windows in all) | signoff-clean-4 |
| LVS (metal and vias traced to every pin) | pass | pass | signoff-clean-4 |
| coverage, lines and branches | >= 90% | 98.0%, 96.0% | signoff-clean-4 |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-clean-4 |
| equivalence, routed netlist to RTL (`make equiv`) | all three proofs exit 0 | layout and word exit 0; RTL proof exit 2, 401 register bits unpaired | signoff-clean-4; unread-bits-1 |
| power, workload at TT | | 139.1 mW, of it 91.3 mW SRAMs (estimate) | signoff-clean-4 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, and
the team's synthesis, place-and-route, simulation and equivalence tools named in
[Team tools](tools/README.rst). Python packages are in `model/requirements.txt`.

    make ci             # the test command, run by .ci/run
    make unit           # model tests and unit benches, about 50 s
    make                # synthesis to GDS, picture and the own layout checks (build/eridanus)
    make views          # GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF
    make signoff        # all of the above, the sign-off command, the own gate-level checks and make equiv
    make clock-report   # insertion delay and skew of each clock tree, per corner
    make equiv          # equivalence of the routed netlist with the RTL (three proofs)
    make cases          # regenerate tests/cases from the reference model

`make ci` runs the unit tests, the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow at full size through detailed routing with the own floorplan,
scan, site and slack checks and the early sign-off of the placed design, and the
equivalence proof.

`build/` is a working folder and is not committed.

## Sizing

The sizing parameter `LANES` sets the correlator's rows of 12 lanes. Synthesis of the whole
block gives 96,385 cells at 24 lanes and 119,019 at 48 ([Lane count](runs/lane_count.rst)), so 24 is the lane count nearest the
planned 86,000 placed cells. It tests one RE pair against all 360 hypotheses every 15
cycles, within the 16 cycles a 273-PRB carrier at 30 kHz allows.

## RTL freeze

The RTL is frozen at commit bcb04cf ("Set LANES to 24 and fix two soft-path faults found by
the bench"); `LANES` = 24 gives `re_pair_cycles` = 15.00. The outline follows from that
netlist at 62% starting utilization: core 294.84 x 147.42 um, die 297.00 x 149.58 um. The
floorplan keeps it for every later netlist. Changes since the freeze, with their reasons:

- `re_delay` reads its three banks with a bounded index (commit 1978d30), because the
  equivalence proof stopped at a read past the end of the array.
- The detector keeps eight first-symbol format 2 runs instead of four (merge 8a97aae), for
  the second design review's case 6; a bench run with eight two-symbol users covers it.
- The detector computes exact energies from the full 24-bit accumulators, with the noise
  floor calibrated by a start symbol, and no longer uses a block exponent (commits 6d87269,
  44b1fc7 and 5f7b34c), because requirement 3 asks for truncated 32-bit energies from the
  24-bit accumulators.

## Flat timing

The block is one flat level, so flat timing across a hierarchy does not apply: sign-off
times the whole layout at once.

## Open items

- Size: 109,556 placed cells at the smallest lane count against 86,000 planned. Changes
  within the architecture would save about 600 cells; the rest needs architecture changes
  ([Area of the polar decoder and the correlator lanes](runs/area.rst)).
- Equivalence: the proof from an independent reading of the RTL, the third of `make equiv`,
  ends without an answer, because 401 register bits that nothing reads have no partner in
  the netlist: the upper two bits of every correlator lane accumulator and output, which the
  detector is to read once its energies take all 24 bits, and bits of the detector's noise
  floor and of the LLR rate recovery. The bits that nothing read elsewhere are gone
  ([Equivalence of the netlists with the RTL](runs/equivalence.rst)).
- From the second review of the plan: LTE format 1 is decided from the first slot only; the
  absolute cyclic-shift hop of NR format 0 is left to the host; soft-bit slots are not
  allocated by codeword length ([Design review](doc/design_review.rst)).
- Soft-bit slots: the model does not time LLR input codewords against format 2 jobs, and
  frees a format 2 slot at its last replay rather than after decoding. The cases that make
  held and kept slots bind (`nr_f2_eight`, `nr_f2_rm`) state the held slots themselves and
  rest on margins measured at 24 lanes only. Kept slots are not made to bind on LTE format 2,
  and the peak count of slots in use (a field of the soft path's fourth status word) is not
  compared.
- An LLR input codeword that pauses part way holds the single rate-recovery engine as well
  as its slot, so format 2 codewords wait behind it. The block has no time-out, so a
  demodulator that never ends a codeword stops every format 2 decode.
- Size after the exact detector energies: synthesis gives 113,925 cells (detector 26,534,
  was 12,721), above the about 110,000 synthesized cells that the sign-off machine fits. The
  layout and sign-off figures above are of the netlist before this change.
- The NR and LTE base-sequence tables and the RM basis were typed in from the standards,
  whose text is not on this machine, and no Python package that the model could import
  holds them either. We read py3gpp 0.6.0, which the polar tests already use,
  sionna-no-rt 2.2.0, neoradium 0.5.3, pyphynr 0.3.0, NRlabdtsc 1.0.0, commpy 1.2.0 and
  deepwireless 0.9.3, and none has the length-12 base sequences or an RM basis table. So no
  test compares the entries with the standards. `make unit` checks only their properties
  (shape, rows distinct under every cyclic shift and quarter turn, PAPR within our own
  bounds of 3.0 dB NR and 4.25 dB LTE, the detector's wrong-group shares, the minimum
  distances of the (32,A) and (20,A) codes up to A = 11) and that the RTL's phase ROM and
  RM decoder basis equal the model's (Verification, section "Standard tables"). Of the
  1,080 changes of one entry to another phi value in each table, 8 (NR) and 99 (LTE) would
  keep every property.
- Four mutants of the sign-off draw survive. Two are proved equal to the original in
  scratch runs outside the make targets, mutant 4 by the equivalence checker and mutant 91
  by an open model checker, after every run of the equivalence checker from reset on it
  ended without an answer. Of the other two, one shows only after 262,143 reports, which no
  bench run sends, and one changes only the order of table reports, which the interface
  leaves free (Verification, section "Mutation check").

## Documents

- [Specification](doc/specification.rst): the plan and specification, with units, floorplan and clocking
- [Interface](doc/interface.rst): ports, registers, reports and reset rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): the design review table
- [Verification](doc/verification.rst): model, cases, testbench and own checks
- [Runs](runs/): run table and records
