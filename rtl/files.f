rtl/tcc_pkg.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/reset_sync_edge.sv
rtl/clock_mux.sv
rtl/clock_div3.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/async_fifo.sv
rtl/port_rx.sv
rtl/align_buffer.sv
rtl/table_lane.sv
rtl/crossbar.sv
rtl/energy_rank.sv
rtl/group_tree.sv
rtl/top2_select.sv
rtl/float_encode.sv
rtl/output_tx.sv
rtl/datapath.sv
rtl/frame_counter.sv
rtl/ring_link.sv
rtl/reg_bank.sv
rtl/mbist.sv
rtl/tcc_core.sv
rtl/tcc_chip.sv
