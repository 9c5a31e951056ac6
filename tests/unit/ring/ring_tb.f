rtl/eridanus_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ring_node.sv
rtl/clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/config_regs.sv
rtl/register_ring.sv
tests/unit/ring/ring_tb.sv
