rtl/spey_dfe_pkg.sv
rtl/carry_save_macc.sv
rtl/ihp/clock_gate.sv
rtl/ihp/sram_1p_256x32.sv
rtl/ihp/sram_2p_256x32.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ideal_point.sv
rtl/ffe.sv
rtl/volterra.sv
rtl/slicer.sv
rtl/dfe_loop.sv
rtl/dfe_terms.sv
rtl/centroid_store.sv
rtl/lms.sv
rtl/carrier_port.sv
rtl/step_control.sv
rtl/eq_core.sv
rtl/ingress.sv
rtl/header_wait.sv
rtl/egress.sv
rtl/ring_node.sv
rtl/ring_sync.sv
rtl/spey_dfe.sv
