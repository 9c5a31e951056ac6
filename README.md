# Eridanus-UCI

Eridanus-UCI is the blind PUCCH extractor of an uplink test receiver. It watches the
resource-element stream of one NR or LTE carrier, forwards it unchanged to the
shared-channel demodulator, tests every PRB of every symbol against all 360 sequence
hypotheses, decodes the format 0, 1 and 2 users it finds and the format 3 and 4 LLRs that
the demodulator returns (RM and CRC-aided polar list decoding), and reports every user on
an AXI4-Stream. It is one flat ASAP7 block at 1474.56 MHz with 19 SRAM macros, placed four
times on the chip.

![Placement density of the routed block, with the SRAMs and pins](runs/eridanus.png)

![Signal wiring of the streamed layout: M3 green, M4 red, M5 yellow, M6 magenta, M7 cyan (the short cyan marks in columns are the M7 landings of the supply stacks)](runs/eridanus_routing.png)

![Clock tree: the routed clock nets with their buffers and gates over the macros](runs/eridanus_clock.png)

The pictures are of the layout of run `signoff-release-15` (release 1.7), drawn by `make image`
in the build `ident-3`, whose final DEF is byte-equal to that run's.

**Status.** Release 1.7 (commit 2ae7f0d, run `signoff-release-15`) is signed off: `make
signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8` in a fresh clone of 2ae7f0d with an empty build
folder ended `SIGNOFF PASS eridanus: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` 2 h 7 min after the start, and the own checks that `make signoff`
runs after it (scan shift through all 16 chains, the four-state check on the synthesized and
the routed netlist, and the three equivalence proofs, each exit 0) passed in the same run,
2 h 18 min in all. Release 1.7 is release 1.6 with four mends of the RTL:

- the noise floor takes no sample from a PRB that the NR format 2 search finds to hold DMRS
  (a22607e), and a sample above twice the floor lifts it by `ceil(F / 1024)` at most
  (e82078a), so shared-channel data, crowded groups and unfound format 2 users no longer
  lift it above the users;
- the hop vote keeps 8 of its 16 reference places for each domain when both are on (af270be);
- a tied hop estimate waits until the cell's hopping identity, found from the slot's votes,
  decides it, and the event queue holds 48 events (05558ff, 2ae7f0d), so two users of one PRB
  and group with channels alike up to a common phase keep their own symbols.

Seven bench cases fail on the RTL before their mend (three of them on release 1.6 itself) and pass on it, and no listed miss is left. The judge's
share-test bounds moved one stage earlier (c766eb6) and the ECO stage feeds soft_mrc's
estimate gate one tree buffer higher (1131b1d), which took setup from +3.8 ps to +14.2 ps.
The first release run of this RTL, `signoff-release-14` (9dd7b34), failed only the check
`rtl` on a memory that its reading of the RTL could not map, mended in 2ae7f0d. Records
[Release 1.7](runs/release_1_7.rst), [Release 1.7 candidate](runs/release_1_7_candidate.rst),
[Release 1.6](runs/release_1_6.rst), [Release 1.5](runs/release_1_5.rst), [Release
1.4](runs/release_1_4.rst), [Hold buffers and clock tree of release
1.3](runs/clock_hold_breakdown.rst), [Release 1.3](runs/release_1_3.rst), [Power
recovery](runs/power_recovery.rst), [Release 1.2](runs/release_1_2.rst) and [Release
1.1](runs/release_1_1.rst). Aims missed in release 1.7 are listed below with their figures:
the skew of `clk` (48.3 ps at SS, 37.8 ps at FF), the port registers (17.5 ps against 14.6),
the first global route (669 gcell edges against 540), the placed cells (145,305 against
129,000) and DRC coverage.

Releases are named by commit, since a checkout of the landed branch carries no tags:

| release | commit | run | supply grid |
|---|---|---|---|
| 1.7 | 2ae7f0d | `signoff-release-15` | as 1.1; noise floor limit, hop estimate decided by the cell's hopping identity |
| 1.6 | e481e9c | `signoff-release-11` | as 1.1; hop estimate votes by PRB, group and antenna signature |
| 1.5 | 15f8efe | `signoff-release-10` | as 1.1; seven RTL faults mended, drop at SS, scan_en timed in mode shift |
| 1.4 | 32ec302 | `signoff-release-8` | as 1.1; clock tree planned, hold repaired on the routed stages (4,101 hold buffers against 10,448) |
| 1.3 | 2d13d87 | `signoff-release-7` | as 1.1; SRAM and configuration word clock gates (110.4 mW against 151.8 mW) |
| 1.2 | 9b44ffc | `signoff-release-6` | as 1.1; hand-off SPEF and models from an extraction equal to sign-off's |
| 1.1 | 6c2b01b | `signoff-release-5` | M8 and M9, via stacks only |
| 1.0 | c3637d7 | `signoff-release-4` | M8 and M9 over thin M7 straps ([Release 1.0](runs/release.rst)) |

To build an earlier release, clone the repository, check out its commit (2ae7f0d for release
1.7, e481e9c for release 1.6, 15f8efe for release 1.5, 32ec302 for release 1.4, 2d13d87 for release 1.3, 9b44ffc for release 1.2, c3637d7 for release 1.0), link an empty `build/` and run `make signoff
SIGNOFF_FLAGS=--release FLOW_THREADS=8`. Its layout and its figures are those of its run.

## Targets and results

Figures come from run `signoff-release-15`, `make signoff` with the release bars from a clean
clone of commit 2ae7f0d (release 1.7), unless the last column says otherwise (records in
[runs](runs/), [Release 1.7](runs/release_1_7.rst) and the earlier release records). The
build `ident-3` has the same final DEF, byte for byte. Release 1.6's figures are in
parentheses. `LANES` = 24.

| target | limit | measured | run |
|---|---|---|---|
| clock | 678.2 ps (1474.56 MHz) | met in mode func at SS, TT and FF | signoff-release-15 |
| setup slack, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0; release aim +11.9 ps (goal) | +14.2 ps (func; +14.4), +4,033 ps (shift; +4,136) | signoff-release-15 |
| hold slack, SS and FF, 8 ps uncertainty | >= the 6 ps reserve for flat timing at the top (goal) | +7.0 ps (FF; +6.7), +19.6 ps (SS; +20.1) | signoff-release-15 |
| hold buffers | aim <= 7,000 | 4,635 (3,687) | ident-3 build (same DEF), `make clock-breakdown` |
| skew of `clk`, late arrivals with derates (`make clock-report`) | aim <= 34.1 ps at SS, <= 30 ps at FF | 48.3 ps at SS (46.3), missed; 39.0 ps at TT (37.4); 37.8 ps at FF (34.9), missed | ident-3 build (same DEF) |
| port budgets from the mean clock arrival | RE in 270, LLR in 340, forward out 340, reports out 300, ring 5,000 ps | met (sign-off slack check) | signoff-release-15 |
| registers on port paths to mean clock arrival, mode func | 30 ps (the sign-off command applies 33.9 ps); aim <= 14.6 ps | 17.5 ps (16.2), aim missed | ident-3 build (same DEF), `make clock-report` |
| clock-pin slew at TT | 60 ps | 46.5 ps (39.2) | ident-3 build (same DEF), `make clock-report` |
| SLVT share of cells | <= 25% | 16.0% (23,243 of 145,305) | ident-3 build (same DEF), `make checks` |
| static IR drop per rail at SS (0.63 V, 100 C), feed points 40 um apart at most | <= 3%, 18.9 mV | 2.55% VSS (16.1 mV), 2.20% VDD (13.9 mV); estimate, SRAMs typical only (release 1.6: 2.07%, 13.1 mV) | signoff-release-15 |
| RE forward latency | <= 5 cycles, equal on every beat | 3 cycles, asserted on every beat | bench, every run |
| correlator cycles per RE pair, full-carrier symbol | <= 15 (carrier: 16) | 15.00 | bench `test=workload` |
| arithmetic | bit-exact to the model, 24-bit accumulators, truncated 32-bit energies | met: energies are the 24-bit accumulators squared, summed and truncated (Specification, Detector) | bench, every run |
| scripted registers from their sites after detailed placement | <= 1 um | 0.000 um (6,678 registers) | ident-3 build (same DEF), `make checks` |
| starting utilization, outline | 62%, 2:1, fixed at RTL freeze | 62.14% at the freeze (bcb04cf); outline 294.84 x 147.42 um core held | ident-3 build (same DEF), `make checks` |
| placed cells | about 86,000 planned; budget 114,217 synthesized (Specification, Cell budgets); aim <= 129,000 | 145,305 (132,713; 130,251 synthesized), aim missed | ident-3 build (same DEF), `make checks` |
| gcell edges over capacity, first global route and after repair | aim <= 540 | 669 and 633 (567 and 529), both over the aim | ident-3 build (same DEF), route log |
| signals on M1 to M7, power on M8 and M9 | | signals M2 to M7; power on M8 and M9, with only the landings of its via stacks on M3 to M7 (`scripts/check_floorplan.py`) | signoff-release-15 |
| router and DRC violations (non-stock rules) | 0 | 0 and 0 (DRC on the default 90 of 450 windows; 0 in 4 further draws; 277 windows in all, 173 not checked) | signoff-release-15; further draws in [Release 1.7](runs/release_1_7.rst) |
| LVS (metal and vias traced to every pin) | pass | pass | signoff-release-15 |
| coverage, lines and branches | >= 90% | 98.6%, 97.3% (98.7%, 97.1%) | signoff-release-15 |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (27 of 30, 19 of 20) | signoff-release-15 |
| equivalence, routed netlist to RTL (`make equiv`) | all three proofs exit 0 | exit 0, exit 0, exit 0 | signoff-release-15, `make signoff` |
| power, workload at SS (0.63 V, 100 C), the sign-off configuration's power corner | at most 130 mW (goal of the sign-off configuration) | 101.05 mW (estimate; release 1.6: 102.21 mW) | signoff-release-15 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, and
the team's synthesis, place-and-route, simulation and equivalence tools named in
[Team tools](tools/README.rst). Python packages are in `model/requirements.txt`.

    make ci             # the test command, run by .ci/run
    make unit           # model tests, unit benches and the listed misses, about 40 seconds
    make                # synthesis to GDS, picture and the own layout checks (build/eridanus)
    make views          # GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF
    make signoff        # all of the above, the sign-off command, the own gate-level checks and make equiv
    make clock-report   # insertion delay and skew of each clock tree, per corner
    make equiv          # equivalence of the routed netlist with the RTL (three proofs)
    make cases          # regenerate tests/cases from the reference model

`make ci` runs the unit tests, then side by side the sign-off command's function checks
(lock, design, bench, coverage, mutants) and the flow at full size through detailed routing
and the ECO with the own floorplan, scan, site and slack checks, the early sign-off of the
placed design and the equivalence proofs of the ECO stage's netlist. The final stage (fill,
extraction, final reports) is left to `make signoff`; its netlist was byte-equal to the ECO
stage's on the build of `signoff-release-10`. `.ci/run` in a fresh clone of commit 00b3b00
with an empty build folder and an empty HOME, alone on this machine (15 cores), passed in
1,653 s, against the 30-minute aim. Before these changes it took 2,801 s (commit 48dd55b),
and with two jobs in place of three 1,937 s.

`build/` is a working folder and is not committed.

## Sizing

The sizing parameter `LANES` sets the correlator's rows of 12 lanes. At the smallest lane count
in range, 24, the block tests one RE pair against all 360 hypotheses every 15 cycles, within
the 16 cycles a 273-PRB carrier at 30 kHz allows, and synthesis of the release commit gives
130,251 cells ([Lane count](runs/lane_count.rst) for the first synthesis at 24 and 48 lanes).
The cell budget of each unit is restated in the specification (Cell budgets) from the
synthesis of commit 134ab5f, 114,217 cells; releases 1.1 and 1.2 are 974 cells under it, and
release 1.3, with its 35 new clock gates, 844. Release 1.6, with the hop vote, is 4,843 cells
over it, and release 1.7, with the hopping-identity search and the 48-place event queue,
16,034.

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
  24-bit accumulators. The detector grew from 12,721 to 26,636 synthesized cells.
- Register bits that nothing read were removed (commits 3695545, bac2629 and 762c1a1): tag
  and control fields that travelled unused through the RE path, the correlator rows and the
  RE delay, low product bits of the candidate and report units, a bit of the polar sorter's
  key, the top bits of the rate recovery's interleaver index and the format 2 job id. An
  independent reading of the RTL pairs every register only without them, and `make equiv`
  proves it.
- The LLR ingress ends a codeword whose demodulator leaves `s_llr_tvalid` low for the time-out
  of `CFG_DECODE0` [15:8] (commit 121cdf7), because a codeword that stopped part way held the
  rate-recovery engine and its slot until reset and stopped every format 2 decode. The `llr`
  bench run covers it.
- The report output masks a format 1 table report's payload to the A of its own header
  (commit ec99a35), because the `backpressure` run failed when the report width (word 7)
  was written while table reports waited: the header took the new A = 1 and the payload
  kept bit 1 of the two bits decided at the scan.
- The candidates' queue head drops an entry that waits for the hop estimate of a symbol that
  detection off cut (commit 41c895d), because `shared_data` with detection turned off
  in symbol 13 failed: the waiting detection held the queue, so the cut slot stayed open with
  detection off and was closed by the next slot's event (error bit 8).
- The SRAM wrappers gate their macro's clock with the access enable, with `scan_en` as the
  test enable and core reset opening the gate, and each of the 16 configuration words in
  `config_regs` has a clock gate opened by its write or by reset (commit 6f9f15a; units
  `re_delay`, `soft_memory`, `uci_reports`, `polar_decoder` and the register ring). The power
  report of release 1.2 showed every macro on `clk` drawing its full clock-pin power
  (3.97 mW each, 43.7 mW in all) whatever its access duty, which was 30% for the RE-delay
  banks and under 1% for the other eight macros on `clk`, and the configuration words drawing
  0.99 mW while they change a few times a run ([Power recovery](runs/power_recovery.rst)).
  Release 1.3 draws 110.4 mW on the workload, against 151.8 mW.
- `rm_decoder` keeps every stage of its transform one bit wider (commit e6a7df0), because
  four LLRs of -128 negated by a mask or by the sign of u overflowed the first-stage sums and
  codewords of 7 to 11 bits decoded to a wrong payload with valid 1.
- `soft_mrc` windows its rounded estimate with an arithmetic shift (commit e6a7df0), because
  at shift 15 a negative format 2 estimate read as about +127.
- `soft_slots` gives up a staged format 2 first symbol while detection is off or when its
  first symbol is 13 (commit 0eabb70), because open first symbols otherwise held every
  soft-bit slot and stopped LLR input codewords while detection stayed off.
- `llr_ingress` pulses its time-out error once, at expiry, in every state (commit 0eabb70),
  because a header waiting for a slot or the RM decoder was counted only once it was taken.
- `rpt_output` ANDs `m_rpt_tvalid` with the synchronized core reset (commit 0eabb70), because
  the bare register could transfer a beat at the first edge in reset.
- `det_f2_search` steps the DMRS sequence toward the newest pass-0 PRB in any state (commit
  cc614b8), because a PUCCH region high in the carrier lost its first PRBs.
- The hop estimate weighs each detection by its log energy in 1/16-octave steps (commit
  4d0c465; `cand_hop`, `cand_intake`, `cand_pkg`), because a weight of the energy's top
  exponent bits gave users of similar power the same weight.
- The hop estimate votes each detection for the hops that refer it to the start symbol's
  detections of its PRB and group, weighted by their antenna signatures (new unit
  `cand_vote`; `cand_hop`, `cand_intake`, `cand_pkg`, `uci_reports`), because the energy
  profile alone exchanged format 1 users of equal energy 6, 4 or 3 shifts apart and made up
  users that nobody sent. The candidates and reports unit grew by about 5,600 synthesized
  cells.
- A PRB that the format 2 search finds to hold DMRS, or a second-symbol PRB inside a kept
  run, gives the noise floor no sample (commit a22607e; `det_f2_search`, `det_select`,
  `det_noise_floor`, `detector`), because format 2 PRBs have no admitted group and their
  whole energy lifted the floor until later format 2 users were lost and runs nobody sent
  were reported (`nr_f2_floor`, `nr_f2_floor_power`).
- With both hop domains on, each keeps 8 of the 16 places of the vote's reference list
  (commit af270be; `cand_vote`), because 16 format 0 detections in symbol 0 filled the list
  ahead of the format 1 start symbol and two format 1 users were exchanged
  (`nr_f1_hop_crowded`).
- A noise sample above twice the floor lifts the floor by F/1024 at most (commit e82078a;
  `det_noise_floor`), because region PRBs with no admitted group gave their whole total:
  shared-channel data 10 dB above 8 format 1 users on 16 of 24 region PRBs lifted the floor
  above every user's hypotheses and the users were lost for the rest of the slot
  (`nr_f1_data_floor`).
- The detector's judge forms the share tests' bounds and the pair's sum one stage earlier
  (commit c766eb6; `det_select`), because the three-operand sums of the admission stage
  were the worst path of the layout, at +6.1 ps after the ECO against the goal of +11.9 ps.
  Its decisions are the same in every cycle.
- A symbol whose hop estimate ties within 1/16 waits until the cell's hopping identity,
  found from the slot's votes, decides it (commit 05558ff; new unit `cand_identity`,
  `cand_hop`, `cand_head`, `cand_queue`, `cand_pkg`), and the event queue holds 48 events
  instead of 16 for the detections that wait meanwhile, because two users of one PRB and
  group with channels alike up to a common phase tied in the vote, were exchanged in some
  symbols and gave reports that nobody sent (`nr_f1_hop_alike`, `nr_f1_hop_identity`).
  Synthesis grew from 120,190 to 130,251 cells.

## Flat timing

The block is one flat level, so flat timing across a hierarchy does not apply: sign-off
times the whole layout at once.

## Open items

- Size: the block has 145,159 placed cells (130,251 synthesized) at the smallest lane count,
  against about 86,000 planned and the aim of 129,000. The exact detector energies of the
  arithmetic requirement took the detector from 12,721 to 26,636 synthesized cells, the
  correlator grew by 2,700 cells because the detector now reads the upper accumulator bits,
  the hop vote of release 1.6 took candidates and reports from 12,873 to 18,535, and the
  hopping-identity search and event queue of release 1.7 to 28,046. The budgets are
  restated per unit in the specification (Cell budgets); closing the gap to the plan needs
  architecture changes ([Area of the polar decoder and the correlator lanes](runs/area.rst)).
  The synthesized count is past the 110,000 cells near which the sign-off command's memory
  use on this machine was last measured.
- Supply grid margin: with the supply on M8 and M9 alone the static drop rose from 1.49% and
  1.56% (release 1.0) to 2.45% and 2.16%, 3.8 mV under the limit on VDD. The kit's DRC deck
  keeps every long M8 edge 1 um from all other M8, so each net has half the east-west M8 of
  release 1.0, rails that a segment blocks reach M9 every 16 um, and 117 segments are cut
  for the rails of the narrow channels, among them every VSS segment between the first two
  VSS straps beside the west strip ([Power grid on M8 and M9](runs/grid_m8_m9.rst)).
- From the second review of the plan: LTE format 1 is decided from the first slot only; the
  absolute cyclic-shift hop of NR format 0 is left to the host; soft-bit slots are not
  allocated by codeword length ([Design review](doc/design_review.rst)).
- Soft-bit slots: the model does not time LLR input codewords against format 2 jobs, and
  frees a format 2 slot at its last replay rather than after decoding. The cases that make
  held and kept slots bind (`nr_f2_eight`, `nr_f2_rm`) state the held slots themselves and
  rest on margins measured at 24 lanes only. Kept slots are not made to bind on LTE format 2,
  and the peak count of slots in use is not compared.
- Hop estimate: a tied symbol is decided by the cell's hopping identity only once the slot's
  votes hold 20 bits, about eight tied symbols of a pair of alike users. A slot with less
  (format 1 of four symbols alone, format 0 alone) keeps the first best hop in its tied
  symbols, so alike users there can still be exchanged; no case has one. The identity is
  found again in every slot, not carried over. While symbols wait, their detections and the
  events behind them fill the event queue: `lte_hop_equal` (four users a symbol, eight
  symbols) reached 35 of its 48 places, so an LTE subframe with more users a symbol can drop
  events (Specification, Candidates and reports, Cyclic-shift hop estimate and Event queue).
  When detection is turned off and on again while a symbol waits, the block drops the
  waiting detections and the model refers them at the next slot; no case does this.
- Clock tree: each new netlist gives a different tree. Skew of `clk` is 48.3 ps at SS and
  37.8 ps at FF (46.3 and 34.9 in release 1.6, 54.2 and 47.2 in release 1.5, 40.2 and 30.0 in
  release 1.4), against the aims of 34.1 and 30; the registers on port paths lie 17.5 ps from
  the mean arrival against the aim of 14.6. No run went into it. In release 1.4 the best tree
  (`tree-1`, 25.3 ps at SS) came at 659 gcell edges over capacity, and the ECO's moves of
  clock cells beside the SRAMs, which the static drop needs, cost about 7 ps ([Release
  1.4](runs/release_1_4.rst)).
- Setup margin: +14.2 ps at sign-off against the goal of +11.9 ps. The layouts of this
  release moved from +3.8 to +14.2 ps through two RTL-side causes (soft_mrc's estimate gate
  fed one tree buffer higher by the ECO, the judge's share tests one stage earlier); the
  next paths of the candidate (polar path writes, the detector's noise threshold,
  correlator accumulators) lay at about +10 ps at the flow, and a new netlist can bring them
  back.
- Noise floor start: with a one-PRB PUCCH region the start symbol's only sample is not ready
  when the next symbol starts, so the floor loads in the third symbol, and a region whose
  every PRB carries users that the share tests reject never loads it. Both are stated in the
  detector section; no case covers them.
- Interface outcomes without a bench case (Verification, section on the untested outcomes):
  a ninth NR format 2 run that finds a free soft-bit slot (the usual ninth run, dropped
  for want of a slot, is the bench case `nr_f2_nine`), configuration writes other than the report width
  (word 7) while reports wait under backpressure, detection turned on in a symbol that
  started with detection off (off and on again within one symbol is the bench case
  `mid_symbol`), a counter read in the cycle it counts, an
  error pulse in the cycle of its clear, the full table of held symbols in the RE delay and
  the same-cycle order of soft-bit slot claims. The `shared_data` run turns detection off in
  symbol 13, whose detections wait for the hop estimate, and checks the cut slot's close, the
  restart and a slot closed by turning detection off.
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
- Mutants: of the release 1.7 draw over all modules 26 of 30 are caught (the bar is 85%, 26 of
  30), and of the control draw 19 of 20 (`signoff-release-15`; `signoff-release-14` drew the
  same survivors). The new units renumbered the draw, and none of the survivors has been
  answered with a better test yet:
  - 5: bit 2 of `final_slot` inverted in `final_slot < 4'd8` (`polar_control`). By reading,
    if `final_slot` never exceeds 7, the comparison holds either way, which would make it an
    equal mutant; not proved.
  - 16: bit 17 of the sent-report count's carry test stuck at 0 (`cand_pkg`, used by
    `rpt_output`). It shows only after 2^17 reports, past every bench run; the report count
    unit test that CI runs carries the count past bit 18, but was not run against this mutant.
  - 23: bit 2 of the judge's single-group bound `T - (T >> a)` inverted (`det_select`). It
    moves the bound by 4 energy units, which changes a decision only where a group's energy
    lies within 4 units of its share bound; no case puts one there. A unit case with an
    energy on the bound is the test it needs; not written.
  - 26: the reset term of the clock gate of event queue place 18 stuck at 1 (`cand_queue`), so
    that gate stays open. By reading, the place then takes every later push and loses an
    entry that waits there; no bench run had an entry waiting in place 18 while later events
    were pushed, since where the write pointer stands depends on all events since reset. A
    queue unit test that fills every place behind a waiting head is the test it needs; not
    written.
  - control 91: as in release 1.5, proved equal by an open model checker in an earlier release.
  Verification, section "Mutation check", describes the earlier draws.
- SRAM clock gate mutants: a mutant that ties an SRAM gate's enable or test enable to 1, or
  drops or inverts the gate's reset term, changes no port of the design with the project's
  SRAM models, because `ce_in` still blocks every access. The top-level bench, which is all
  that the sign-off command's mutant draw runs, cannot kill such a mutant; the unit bench
  `tests/unit/sram_gate` counts the gated edges and kills each of them. No such mutant was in
  the release run's draw (Design review, SRAM clock gate review, G3 and G15).
- DRC: on the release 1.7 layout the sign-off deck ran on its default draw of 90 of the 450
  windows and on four further draws (seeds 1 to 4, on the build of `ident-3`), all without a
  violation. Together they checked 277 windows (61.6%), counted by `scripts/drc_windows.py`,
  short of the 90% (405) aimed at. Six draws on the superseded layout of `ident-2` (304
  windows) found none either ([Release 1.7](runs/release_1_7.rst)). A draw takes about 30
  minutes at two jobs on this machine.
- SRAM timing, power and drop rest on typical-only views. The kit's behavioural model of
  `fakeram_256x64` ORs each write into the stored word, sets `rd_out` unknown on an edge with
  `ce_in` low and loads the old word on a write; the project's models, which the benches use,
  replace the word and hold `rd_out`. With the kit's model all 12 runs of the top testbench
  fail on the OR (`make bench-kit-models`); with the OR taken out of a diagnostic copy they
  pass. The report scan takes `rd_out` of the candidate table's word-0 macros after its clear
  write to the same entry, so it needs the old word after a write edge, which both models give
  and a write-through macro would not (Design review, G2).
- Integration tables: `doc/integration_tables.rst` is written from `signoff-release-11` and its
  build, after `make ir` in that build.
- Run-to-run spread of the layout: two runs at placement density 0.68 that differed only in
  the SRAM checks' derate had 458 and 616 gcell edges over capacity, and moving 26 gates by up
  to 3 um before the tree's repair turned 13,971 resized cells into 188 and the overflow into
  2,312. The release layout's 476 edges leave 64 under the aim. With the same flow, the RTL of
  release 1.5 moved the mean insertion of `clk` at SS from 285.6 to 354.5 ps in one run
  (`fix-1`) and back to 284.0 in the next.
- Hold reserve: the 6 ps kept for flat timing at the chip's top stands for a difference
  measured in the sign-off command's notes, not for a run of our own. The chip grid's uneven
  drop over the block is left out, and no flat timing of the four instances was run (Design
  review, H3 and H4). The worst hold paths are scan links between gate branches (Design review,
  H6); reordering the chains by branch was not tried.
- `m_rpt_tready` reaches the enable of the report output's clock gate through logic only, so
  a gate whose clock leads the mean arrival by about 76 ps at SS sits on a port path. It meets
  with +90.7 ps on tree-1, and the clock report does not count it among the port registers
  (Design review, H7).
- Power not taken: the LLR input register's clock gate is open in 99.999% of the workload's
  cycles (65 flops, 0.12 mW), and the soft memory's read registers, the RE-delay table and
  the forward pipeline registers load in every cycle (0.1 to 0.5 mW each). Gating them would
  put a port's valid or a memory output on a gate enable, on paths that hold the port budgets
  and the scripted register sites ([Power recovery](runs/power_recovery.rst), Prediction).

## Documents

- [Specification](doc/specification.rst): the plan and specification, with units, floorplan and clocking
- [Interface](doc/interface.rst): ports, registers, reports and reset rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): the design review table
- [Verification](doc/verification.rst): model, cases, testbench and own checks
- [Runs](runs/): run table and records
