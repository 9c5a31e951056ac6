{
  "top": "eridanus",
  "files": [
    "rtl/eridanus_pkg.sv",
    "rtl/cand_pkg.sv",
    "rtl/cand_head.sv",
    "rtl/cand_hop.sv",
    "rtl/cand_identity.sv",
    "rtl/cand_vote.sv",
    "rtl/cand_intake.sv",
    "rtl/cand_queue.sv",
    "rtl/cand_update.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/corr_phase_rom.sv",
    "rtl/correlator_array.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator_row.sv",
    "rtl/det_energy.sv",
    "rtl/det_f2_search.sv",
    "rtl/det_gold.sv",
    "rtl/det_noise_floor.sv",
    "rtl/det_select.sv",
    "rtl/detector.sv",
    "rtl/eridanus.sv",
    "rtl/llr_ingress.sv",
    "rtl/llr_recovery.sv",
    "rtl/phase_generator.sv",
    "rtl/polar_construct.sv",
    "rtl/polar_control.sv",
    "rtl/polar_decoder.sv",
    "rtl/polar_lane.sv",
    "rtl/polar_path.sv",
    "rtl/polar_rank_rom.sv",
    "rtl/polar_sequence_rom.sv",
    "rtl/polar_sorter.sv",
    "rtl/re_delay.sv",
    "rtl/re_ingress.sv",
    "rtl/register_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rm_decoder.sv",
    "rtl/rotator_bank.sv",
    "rtl/rpt_output.sv",
    "rtl/rpt_scan.sv",
    "rtl/soft_demapper.sv",
    "rtl/soft_dmrs_ring.sv",
    "rtl/soft_gold_jump.sv",
    "rtl/soft_gold_step.sv",
    "rtl/soft_memory.sv",
    "rtl/soft_mrc.sv",
    "rtl/soft_path.sv",
    "rtl/soft_serial_multiply.sv",
    "rtl/soft_slots.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/uci_reports.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6782,
      "target_ns": 0.6782
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eridanus_tb",
    "files": [
      "tb/eridanus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*.hex"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nr_f01 +then=nr_f1_hop +then2=nr_f1_hop_equal",
      "+test=lte +then=nr_f2_high +then2=lte_hop_equal",
      "+test=nr_f2_rm +then=rm_saturated +then2=nr_f1_hop_alike",
      "+test=nr_f2_polar +then=nr_f2_shift15 +then2=nr_f1_hop_crowded",
      "+test=nr_f2_eight +then=nr_f2_nine +then2=nr_f2_floor_power",
      "+test=llr +then=llr_waiting +then2=nr_f1_data_floor",
      "+test=shared_data +then=mid_symbol +then2=nr_f1_hop_identity",
      "+test=overflow +then=report_reset +then2=nr_f2_floor",
      "+test=backpressure +then=llr_detection_off",
      "+test=ring_resets +then=nr_f1_hop_apart",
      "+test=table_full +then=nr_f2_shift14 +then2=nr_f0_hop_equal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eridanus_model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
