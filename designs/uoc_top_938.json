{
 "top": "uoc_top",
 "files": [
  "build/g938/src/rtl/uoc_pkg.sv",
  "build/g938/src/rtl/uoc_apb_bridge.sv",
  "build/g938/src/rtl/uoc_apb_regs.sv",
  "build/g938/src/rtl/uoc_bank.sv",
  "build/g938/src/rtl/uoc_bank_backptr.sv",
  "build/g938/src/rtl/uoc_bank_data.sv",
  "build/g938/src/rtl/uoc_bank_fill.sv",
  "build/g938/src/rtl/uoc_bank_state.sv",
  "build/g938/src/rtl/uoc_bank_tag.sv",
  "build/g938/src/rtl/uoc_core_reset.sv",
  "build/g938/src/rtl/uoc_counters.sv",
  "build/g938/src/rtl/uoc_icg.sv",
  "build/g938/src/rtl/uoc_lc_builder.sv",
  "build/g938/src/rtl/uoc_lc_commit.sv",
  "build/g938/src/rtl/uoc_lc_page_table.sv",
  "build/g938/src/rtl/uoc_lc_queue.sv",
  "build/g938/src/rtl/uoc_lc_sequencer.sv",
  "build/g938/src/rtl/uoc_line_ctl.sv",
  "build/g938/src/rtl/uoc_return.sv",
  "build/g938/src/rtl/uoc_return_pair.sv",
  "build/g938/src/rtl/uoc_rf_64x64.sv",
  "build/g938/src/rtl/uoc_sram_256x128.sv",
  "build/g938/src/rtl/uoc_sram_64x256.sv",
  "build/g938/src/rtl/uoc_sram_64x28.sv",
  "build/g938/src/rtl/uoc_steer.sv",
  "build/g938/src/rtl/uoc_sync.sv",
  "build/g938/src/rtl/uoc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0666,
   "target_ns": 1.0666
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "uoc_tb",
  "files": [
   "build/g938/src/model/uoc_model_pkg.sv",
   "build/g938/src/tb/uoc_stim_pkg.sv",
   "build/g938/src/tb/uoc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=build,build_gap,three_branches,expand_runs",
   "+test=snoop_back_to_back,stale_group",
   "+test=remap_2mb,fill_drop,fill_pair",
   "+test=shared_set_evict,page_cross,fill_gaps",
   "+test=flush_sweep,fill_rows",
   "+test=fill_collide,same_line,kept_line,busy_miss",
   "+test=repeat_miss,hot_rebuild",
   "+test=reset_core,fill_line,fill_paths",
   "+test=reset_apb,replacement,fill_sweep",
   "+test=registers",
   "+test=random"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/g938/src/model/uoc_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_64x28",
  "fakeregfile_64x64",
  "uoc_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/uoc_top_938.sdc"
  ]
 },
 "goal": {
  "figure": "bench_uops_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
