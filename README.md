# Eridanus-UCI

Eridanus-UCI is the blind PUCCH extractor of an uplink test receiver. It watches the
resource-element stream of one NR or LTE carrier, forwards it unchanged to the
shared-channel demodulator, tests every PRB of every symbol against all 360 sequence
hypotheses, decodes the format 0, 1 and 2 users it finds and the format 3 and 4 LLRs that
the demodulator returns (RM and CRC-aided polar list decoding), and reports every user on
an AXI4-Stream. It is one flat ASAP7 block at 1474.56 MHz with 19 SRAM macros, placed four
times on the chip.

![Placement density of the routed block, with the SRAMs and pins](runs/eridanus.png)

**Status.** The sign-off command gives `SIGNOFF PASS` on the routed 24-lane layout (run
`signoff-final`, [runs/final_signoff.rst](runs/final_signoff.rst)), and the project's own
scan-shift, four-state and layout checks pass on it. One own item is open: the team's
equivalence checker proves the routed netlist equal to the synthesized one but gives no answer
for the RTL link (listed in [signoff/pending](signoff/pending), record
[runs/equivalence.rst](runs/equivalence.rst)). The sign-off command's own `equiv` and `rtl`
checks pass. See [Open items](#open-items).

## Targets and results

Figures come from the run in the last column (records in [runs/](runs/)). `LANES` = 24.

| target | limit | measured | run |
|---|---|---|---|
| clock | 678.2 ps (1474.56 MHz) | met in mode func at SS, TT and FF | signoff-final |
| setup slack, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | +9.7 ps (func), +4,247 ps (shift) | signoff-final |
| hold slack, SS and FF, 8 ps uncertainty | >= 0 | +6.0 ps (FF), +16.9 ps (SS) | signoff-final |
| port budgets from the mean clock arrival | RE in 270, LLR in 340, forward out 340, reports out 300, ring 5,000 ps | met; worst port path +43.5 ps (`s_llr` in) | signoff-r24a (same layout) |
| registers on port paths to mean clock arrival | 30 ps | 12.0 ps | signoff-final |
| clock-pin slew at TT | 60 ps | 34.4 ps | signoff-final |
| SLVT share of cells | <= 25% | 13.8% (15,264 of 110,383) | final build, `make checks` |
| static IR drop per rail, feed points 40 um apart at most | <= 3% | 1.67% (11.7 mV), estimate: SRAMs typical only | signoff-final |
| RE forward latency | <= 5 cycles, equal on every beat | 3 cycles, asserted on every beat | bench, every run |
| correlator cycles per RE pair, full-carrier symbol | <= 15 (carrier: 16) | 15.00 | bench `test=workload` |
| scripted registers from their sites after detailed placement | <= 1 um | 0.000 um (6,294 registers) | final build, `make checks` |
| starting utilization, outline | 62%, 2:1 | 62.01%, 294.84 x 147.42 um core | final build, `make checks` |
| placed cells | about 86,000 planned | 110,383 (96,366 synthesized) | signoff-final |
| router and DRC violations (non-stock rules) | 0 | 0 and 0 (DRC on 90 of 450 windows) | signoff-final |
| LVS (metal and vias traced to every pin) | pass | pass | signoff-final |
| coverage, lines and branches | >= 90% | 98.1%, 96.0% | signoff-final |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-final |
| power, workload at TT | | 139.8 mW, of it 91.3 mW SRAMs (estimate) | signoff-final |

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, and
the team's synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Python packages are in `model/requirements.txt`.

    make ci             # the test command, run by .ci/run
    make                # synthesis to GDS, picture and the own layout checks (build/eridanus)
    make views          # GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF
    make signoff        # all of the above, the sign-off command and the own gate-level checks
    make cases          # regenerate tests/cases from the reference model

`make ci` runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the flow at full size through detailed routing with the own floorplan, scan, site
and slack checks and the early sign-off of the placed design, and the equivalence proof.

`build/` is a working folder and is not committed.

## Sizing

The sizing parameter `LANES` sets the correlator's rows of 12 lanes. Synthesis of the whole
block gives 96,385 cells at 24 lanes and 119,019 at 48, so 24 is the lane count nearest the
planned 86,000 placed cells. It tests one RE pair against all 360 hypotheses every 15
cycles, within the 16 cycles a 273-PRB carrier at 30 kHz allows.

## RTL freeze

The RTL is frozen at commit bcb04cf ("Set LANES to 24 and fix two soft-path faults found by
the bench"); `LANES` = 24 gives `re_pair_cycles` = 15.00. The outline follows from that
netlist at 62% starting utilization: core 294.84 x 147.42 um, die 297.00 x 149.58 um. From
here an RTL change needs a reason from a report, a review or a failing test.

## Flat timing

The block is one flat level, so flat timing across a hierarchy does not apply: sign-off
times the whole layout at once.

## Open items

- Equivalence by the team's checker: the RTL link is unproven (see Status). The fix found is
  a word-level reference written by synthesis and a bounded read index in `re_delay`; both
  need a new layout.
- Size: 110,383 placed cells at the smallest lane count against 86,000 planned. The polar
  decoder (22,500 synthesized cells against 16,000) and the lanes (about 1,000 cells against
  800) were not reworked for area.
- From the second review of the plan: LTE format 1 is decided from the first slot only; the
  absolute cyclic-shift hop of NR format 0 is left to the host; the detector keeps four
  first-symbol format 2 runs a slot, so a fifth two-symbol user is lost
  ([doc/design_review.rst](doc/design_review.rst)).
- The detector's energies use a per-PRB block exponent and 8-bit components, not the full
  24-bit accumulators, to fit its area; the model and the specification define them so.
- The NR and LTE base-sequence tables and the RM basis tables were typed in and checked only
  for internal properties (distinct rows, low PAPR, code distance), not against the
  standards' text, which is not on this machine.
- `make signoff` was not run from a fresh clone for this landing (CI was).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan and specification, with units, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, reports and reset rules
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the design review table
- [doc/verification.rst](doc/verification.rst): model, cases, testbench and own checks
- [runs/](runs/): run table and records
