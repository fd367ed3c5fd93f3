{
 "top": "kumasi_tsq",
 "files": [
  "build/mends/src/rtl/tsq_pkg.sv",
  "build/mends/src/rtl/tsq_clock_gate.sv",
  "build/mends/src/rtl/tsq_clock_out.sv",
  "build/mends/src/rtl/tsq_scan_out.sv",
  "build/mends/src/rtl/tsq_clock_mux.sv",
  "build/mends/src/rtl/tsq_clock_delay.sv",
  "build/mends/src/rtl/tsq_sync2.sv",
  "build/mends/src/rtl/tsq_clocks.sv",
  "build/mends/src/rtl/tsq_sram_256x64.sv",
  "build/mends/src/rtl/tsq_sram_256x128.sv",
  "build/mends/src/rtl/tsq_sram_64x256.sv",
  "build/mends/src/rtl/tsq_sram_128x64.sv",
  "build/mends/src/rtl/tsq_pkt_in.sv",
  "build/mends/src/rtl/tsq_pkt_out.sv",
  "build/mends/src/rtl/tsq_ring_node.sv",
  "build/mends/src/rtl/tsq_config.sv",
  "build/mends/src/rtl/tsq_counters.sv",
  "build/mends/src/rtl/tsq_pick.sv",
  "build/mends/src/rtl/tsq_tag_read.sv",
  "build/mends/src/rtl/tsq_tag_alloc.sv",
  "build/mends/src/rtl/tsq_builder.sv",
  "build/mends/src/rtl/tsq_issue.sv",
  "build/mends/src/rtl/tsq_framer.sv",
  "build/mends/src/rtl/tsq_receiver.sv",
  "build/mends/src/rtl/tsq_matcher.sv",
  "build/mends/src/rtl/tsq_chainer.sv",
  "build/mends/src/rtl/tsq_rob.sv",
  "build/mends/src/rtl/kumasi_tsq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_ring",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_link_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tsq_tb",
  "files": [
   "build/mends/src/tb/tsq_tb_ref.sv",
   "build/mends/src/tb/tsq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mixed",
   "+test=turnaround",
   "+test=replay",
   "+test=resets",
   "+test=phase",
   "+test=bursts",
   "+test=exhaustion",
   "+test=ring",
   "+test=testmode",
   "+test=spread",
   "+test=first_request"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/mends/src/model/tsq_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/kumasi_tsq_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_packets_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}