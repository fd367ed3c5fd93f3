rtl/tsq_pkg.sv
rtl/tsq_clock_gate.sv
rtl/tsq_clock_out.sv
rtl/tsq_scan_out.sv
rtl/tsq_clock_mux.sv
rtl/tsq_clock_delay.sv
rtl/tsq_sync2.sv
rtl/tsq_clocks.sv
rtl/tsq_sram_256x64.sv
rtl/tsq_sram_256x128.sv
rtl/tsq_sram_64x256.sv
rtl/tsq_sram_128x64.sv
rtl/tsq_pkt_in.sv
rtl/tsq_pkt_out.sv
rtl/tsq_ring_node.sv
rtl/tsq_config.sv
rtl/tsq_counters.sv
rtl/tsq_pick.sv
rtl/tsq_tag_read.sv
rtl/tsq_tag_alloc.sv
rtl/tsq_builder.sv
rtl/tsq_issue.sv
rtl/tsq_framer.sv
rtl/tsq_receiver.sv
rtl/tsq_matcher.sv
rtl/tsq_chainer.sv
rtl/tsq_rob.sv
rtl/kumasi_tsq.sv
